# Growth of the selectors and the packer with the rejection radius

The requirements let the rejection radius grow the k-nearest selectors and the
packer by no more than a tenth. We measure the two selectors, the packer and the
core statistics each synthesized alone with `synth_ecp5 -nowidelut`, counting LUT4s
plus two for each CCU2C (the carry halves, as nextpnr counts logic cells):

    python3 scripts/unit_resources.py --rtl <checkout of 2155e7e> --write runs/radius-growth/baseline.tsv
    make radius-growth

The baseline is release 1.0.1 (commit 2155e7e), taken before any RTL of the radius
was written. `make radius-growth` compares the working tree with it and fails if
either sum grows by more than 10% or a block RAM or multiplier is added. It is in
CI, and it was seen to fail with the limit set to -5% on the baseline itself. The
result reorder sits inside search_core and is not synthesized alone; the radius
does not touch it.

| Unit | LUTs, 1.0.1 | LUTs, radius | Flip-flops, 1.0.1 | Flip-flops, radius |
|---|---|---|---|---|
| k-nearest selectors (2) | 11,748 | 11,748 | 9,300 | 9,300 |
| packer | 746 | 935 | 573 | 632 |
| core statistics | 39 | 39 | 140 | 140 |
| Sum | 12,533 | 12,722 (+1.5%) | 10,013 | 10,072 (+0.6%) |

No block RAM or multiplier is used by these units, before or after. The compare
and the per-frame counts sit in the packer, so the selectors are unchanged. The
rest of the radius is outside the bar: ctrl_top grew by about 258 LUTs (138 LUT4
and 60 CCU2C), 384 flip-flops and 9 DPR16X4 (the register, the capture with the
batch, the bases and the two counters), and net_top by about 89 LUTs, 311
flip-flops and 5 DPR16X4 (the wider result descriptor, the count byte and the
totals), each synthesized alone against the tree before the radius.

Figures from the working tree of the radius RTL on top of commit 98db26f.
