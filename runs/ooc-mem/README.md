# Out-of-context run of mem_top

mem_top (rtl/mem with the crossing cells from rtl/common) was synthesized alone
and placed and routed out of context, with every clock 1.33 times its
frequency: io_clk 166.25 MHz, core_clk 119.7 MHz and ctrl_clk 66.5 MHz. The
three clocks are unrelated, so nextpnr does not time the crossings.

    yosys -p "read_verilog rtl/common/sync_bits.v rtl/common/cdc_bus.v rtl/common/async_fifo.v rtl/mem/*.v;
              synth_ecp5 -nowidelut -top mem_top; stat;
              setattr -unset syn_useioff; write_json build/mem/ooc/real.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --out-of-context \
        --json build/mem/ooc/real.json --sdc build/mem/ooc/clocks.sdc --seed N

with build/mem/ooc/clocks.sdc holding

    create_clock -period 6.015 -name io_clk [get_ports io_clk]
    create_clock -period 8.354 -name core_clk [get_ports core_clk]
    create_clock -period 15.04 -name ctrl_clk [get_ports ctrl_clk]

The pin flops carry syn_useioff so that nextpnr packs them into the I/O cells.
Out of context there are no I/O cells and packing stops with "Failed to pack
flipflop ... into IOLOGIC", so the attribute is removed after synthesis for
this run only.

## Resources

| Resource | Used | Budget |
|---|---|---|
| LUT4, logic | 2,092 | |
| LUT4, carry (560 CCU2C) | 1,120 | |
| LUT4 as distributed RAM (11 DPR16X4) | 66 | |
| LUT4 total | 3,278 | 3,900 |
| Flip-flops | 2,824 | |
| DP16KD | 14 | 8 |

The block RAMs are the four received bitmaps (6), the two frame slots of the
upload DMA (2) and the three crossing FIFOs of 512 entries (scan points, sort-run
reads and writes, 2 each). The 16-entry sort-run request FIFO is distributed
RAM. The budget of 8 covers the first two only.

## Timing

| Seed | io_clk (166.25) | core_clk (119.7) | ctrl_clk (66.5) |
|---|---|---|---|
| 1 | 154.2 MHz, fail | 173.7 MHz | 192.1 MHz |
| 2 | 156.0 MHz, fail | 169.7 MHz | 232.0 MHz |
| 3 | 165.2 MHz, fail | 172.5 MHz | 257.1 MHz |
| 4 | 159.3 MHz, fail | 179.7 MHz | 214.6 MHz |

io_clk misses 1.33 times 125 MHz on every seed by 1 to 7%, and still has 23% or
more over 125 MHz. On all four seeds the worst path lies inside async_fifo, on
the write side of the scan-point FIFO:

    clk-to-q  0.40   0.40  scan_point_fifo.wr_bin
    logic            ...   wr_used = wr_bin - rd_bin_at_wr, carry chain
    logic     0.18   5.18  scan_point_fifo.wr_fire
    routing   1.10   6.28  scan_point_fifo.wr_fire
    setup     0.20   6.48  scan_point_fifo.mem.0.1.ADA1   (seed 1)

The subtraction, the full compare and the write enable sit in one cycle in
front of the block RAM's byte enables. The cell is common and was left as it is.
Registering the full flag there (computed from the pointers of the cycle
before, which only makes the FIFO more cautious) should remove this path.

To see what the rest of the subsystem reaches, the same run was repeated with a
copy of async_fifo whose wr_ready is only !wr_hold. That copy is a timing probe
and does not work as a FIFO. io_clk then reached 181.5, 180.0 and 178.7 MHz on
seeds 2 to 4. Seed 1 reached 161.9 MHz on the read of a bitmap block RAM into
its fabric register: 4.26 ns of clock-to-output, because the block RAM output
register is not used, and 1.9 ns of routing.

## How the figure was reached

The first run closed at 61.5 MHz. The paths that were cut on the way, seed 1
each time:

| Change | io_clk |
|---|---|
| first run: bitmap read, popcount and area count in one cycle | 61.5 MHz |
| marking pipeline of four stages | 82.6 MHz |
| burst sizes and FIFO room checks registered, issue waits for them to settle | 130.7 MHz |
| area and claim lookups one state ahead, write records staged in fabric flops | 143.6 MHz |
| bitmap split into one memory an area, controller wait and data-phase flags, registered grant, parser checks ahead of the last byte | 154 to 165 MHz, limited by async_fifo |

Every change was run through tests/unit/mem/run.sh before the next.

## In-context check of the I/O flops

A throwaway top in build/mem/ioff put BB cells and an ODDRX1F on mem_top's pins
at the LPF sites of constraints/novella_knn.lpf and was placed in context. All
70 pin flops (command, address, DQM, DQ out, DQ output enable and DQ in) went
into IOLOGIC, 39 cells with the forwarded clock. One spare output of that top
needed --lpf-allow-unconstrained, so it is not a sign-off run.

## Not checked here

The routed delays of the crossings, the I/O timing against the part, and the
design in context at 125 MHz are left to the full place and route.
