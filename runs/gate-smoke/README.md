# Gate-level smoke test

The gate-level smoke test runs the scan_basic case of the top-level testbench
against the synthesized netlist of the whole design instead of the RTL:

    make gate-smoke

Yosys synthesizes the design exactly as flow/synth.ys does (`synth_ecp5
-nowidelut`), except that `hierarchy -chparam SIM_SHORT 1` sets the simulation
parameter, so the SDRAM pause and the PHY reset are as short as the testbench
expects. Only these three wait lengths differ from the image. The mapped netlist
is written with `write_verilog -noattr` into build/gate/rtl and simulated in
Verilator with:

| Cells | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4, TRELLIS_IO | cells_sim.v of the installed Yosys, from a copy in build/gate/cells |
| DP16KD, MULT18X18D | tests/gate/ecp5_blocks.v |
| EHXPLLL, IDDRX1F, ODDRX1F, DCCA | the models in sim/ that the RTL runs use |
| PHY and SDRAM | sim/phy_model.v and sim/sdram_check_model.v |

The Yosys library ships DP16KD and MULT18X18D as black boxes, so we wrote
models for the modes that synth_ecp5 picks for this design: DP16KD at widths 1,
4, 9 and 18 with read-before-write on both ports, at width 36 as a
write-port/read-port pair with byte enables, no output register and no INITVAL,
and MULT18X18D without any of its registers. Any other setting stops the run.
The copy of cells_sim.v has its DP16KD black box removed, and its TRELLIS_IO
loses the `T === 1'bz` test, which Verilator reads as a tristate top-level port
and refuses. Every T in the netlist is driven, so the test never matters.

## Runs

The netlist of commit eadd5bc has 22,382 LUT4, 6,973 CCU2C, 42,551 TRELLIS_FF,
191 TRELLIS_DPR16X4, 164 DP16KD and 115 MULT18X18D and is 38.7 MB of Verilog.
Synthesis took 7 minutes.

The first run failed at the first step. No frame ever came back from the
design, so the start-up poll of the status register timed out:

    FAIL scan_basic step 1: poll of register 0x20 never showed 0x3 under mask 0x3 (last 0x0) (at 3008178.8 ns)
    first failure in step 1: start-up: link, RX clock and first register read
    80 passed, 22 failed

The cause was in the test, not the netlist. cells_sim.v declares DP16KD as an
empty black box, and with duplicate modules allowed (`-Wno-MODDUP`) Verilator
kept that first definition and dropped our model, so all 164 block RAMs read
zero and the receive queue never delivered a frame. The fix takes the black box
out of the copy, leaves out the Yosys flip-flop and pad wrappers with
`NO_INCLUDES` (their BB clashed with the one in sim/ecp5_models.v) and makes a
duplicate module an error (`-Werror-MODDUP`), so a shadowed model now stops the
build.

| Run | Tree | scan_basic | Build and run |
|---|---|---|---|
| 1 | eadd5bc | 0 passed, 22 failed, aborted in step 1 | 945 s |
| 2 | eadd5bc | 3,763 passed, 0 failed | 2,224 s |

After the fix the netlist passes every check of scan_basic, the same 3,763 that
the RTL passes, so the netlist and the RTL agree on this case. The build takes
most of the time: Verilator turns the flat netlist into 151 MB of C++, and two
of its files took about half an hour each to compile with three jobs. The simulation
itself ran 737 us in 72 s (10.5 us/s, about twelve times slower than the RTL).

    verilator scan_basic               passed    3763  failed     0  complete
    3843 passed, 0 failed
    gate-smoke: 2224 s

A run on commit f4add60 synthesized its netlist but was stopped while its model
was still compiling, so that commit has no gate-level result.

## The failure after the SDRAM clock phase moved

From commit 9bb6539 on, every gate-level run failed in the same way. Start-up,
the uploads and the build passed, and then every query of every batch came back
with the same neighbors:

    FAIL scan_basic step 7: result frame 37 (batch 1, sequence 0), query 0: neighbor 0 index 208, expected 2 (at 772476.3 ns)
    FAIL scan_basic step 7: result frame 37 (batch 1, sequence 0), query 0: neighbor 0 distance 9245915, expected 2277205529 (at 772476.3 ns)

A whole netlist takes half an hour to build, so we split the question instead of
bisecting commits. scripts/gate_hybrid.py (make gate-hybrid PART=...) synthesizes
one part alone with synth_ecp5 and runs scan_basic with that netlist inside the RTL
of the rest. With PART=top the top level's own logic (pads, PLL, reset
synchronizers and copies, crossings, register slices) is synthesized with the
seven units kept as black boxes. The unit runs below used a scratch script with
the same steps, on the RTL of aa475ec, before gate_hybrid.py was committed; the
top runs used the committed script at 222b300 (same RTL).

| Part as netlist | scan_basic | Synthesis, build and run |
|---|---|---|
| net_top | 3,763 passed, 0 failed | 214 s |
| mem_top | 3,763 passed, 0 failed | 218 s |
| ctrl_top | 3,763 passed, 0 failed | 325 s |
| core_control | 3,763 passed, 0 failed | 103 s |
| tree_builder | 3,763 passed, 0 failed | 897 s |
| search_core | 3,763 passed, 0 failed | 1,801 s |
| packer | 3,763 passed, 0 failed | 118 s |
| top, pads as synthesized (gate_pads.py call taken out of a copy) | 1,251 passed, 2,592 failed | 101 s |
| top, pads through gate_pads.py | 3,763 passed, 0 failed | 75 s |

So the fault was in the top level's own logic. With monitors on both sides of the
core command crossing, the BUILD and BATCH commands arrived bit for bit as in the
RTL run, but the build took 497 us instead of 289 us, which pointed at the data
the builder read from SDRAM.

The cause was the pads. The RTL instantiates BB for the 16 DQ pins and MDIO, and
the RTL runs simulate BB with sim/ecp5_models.v, whose input path carries the
round trip from the SDRAM clock pad to the DQ input registers. Commit 9bb6539
moved the SDRAM clock to lag io_clk by 3.33 ns instead of 6.0 ns and added that
delay, because the read capture on the fourth io_clk edge depends on it.
synth_ecp5 turns every BB into a TRELLIS_IO with DIR "BIDIR", and the Yosys model
of TRELLIS_IO has no delay, so in the netlist each SDRAM read was taken one edge
early. eadd5bc passed because it predates the phase change. The design itself
was not at fault. The flow now runs scripts/gate_pads.py on the netlist, which
turns each BIDIR TRELLIS_IO back into BB and fails unless the pads are exactly the
inout pins of constraints/ports.txt, so the netlist and the RTL see the same
board model.

| Run | Tree | scan_basic | Build and run |
|---|---|---|---|
| 3 | work tree of 222b300 | 3,763 passed, 0 failed | 1,546 s |
| 4 | release run, clean clone of 222b300 | 3,763 passed, 0 failed | 2,005 s |

CI now runs make gate-top (the PART=top run, about 80 s), which failed with the
counts above before gate_pads.py and would catch the same class of mismatch.

Not checked: timing (the netlist has no delays), the other cases, and the
models of tests/gate against the silicon beyond the modes listed above. The
output and input pads keep the zero-delay TRELLIS_IO model, as the RTL runs have
no pad cell there either.
