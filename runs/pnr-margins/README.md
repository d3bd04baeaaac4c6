# The thin paths of release 1.0.1

Release 1.0.1 met every clock on seeds 1 and 4, but on thin margins. Five path
classes were read in the reports of its committed seed (seed 1) and of seed 3, and
each was fixed at its cause in the RTL:

| Class | Clock | Cause | Fix | Unit run |
|---|---|---|---|---|
| active rotation into the transform multipliers | core | the rotation registers sit in search_core, 3.46 ns of multiplier and 7.64 ns of routing to nine multipliers a lane | each multiplier holds its rotation entry in its own A register, loaded once a batch; tb_search_core asserts that no query enters before the load | runs/ooc-search |
| distance units' operands through the square multipliers | core | an unregistered MULT18X18D between two fabric registers | the MULT18X18D's input and output registers (registered_multiplier) | runs/ooc-search |
| merge comparators into candidate_key's enables | core | a 16-way select in front of a 31-bit register's CE and LSR | the run's end decided a cycle early and the seated bit kept in a register; run_merger's output enabled by the take alone | runs/ooc-build |
| command FIFO's hold into the frame parser | io | the hold's handshake registers reached the parser's state through the router | the router registers the hold, with the flow control it needs (tb_command_hold) | runs/ooc-net |
| message queue block RAM into the transmit slice | io | 4.80 ns of the DP16KD's own clock-to-output | an output register after the RAM's read register, also on the receive queue | runs/ooc-net |

## Intermediate run at commit 2aff385

Commit 2aff385 carries the fixes of the last three classes with the partitioned
floorplan (runs/pnr-stall), the control and memory fixes and the new leaf locator,
but not yet the multiplier registers or the rejection radius. It was placed and
routed on seeds 1 to 4 with `make -k -j4 pnr-seeds PNR_EXPLORE=--timing-allow-fail`
in a clean clone:

| Seed | rx_clk | io_clk | core_clk | ctrl_clk |
|---|---|---|---|---|
| 1 | 161.60 | 132.36 | 84.32 (not met) | 74.48 |
| 2 | 149.16 | 128.34 | 90.12 | 71.11 |
| 3 | 166.44 | 133.07 | 91.08 | 78.19 |
| 4 | router stopped by hand after 80 minutes (60,000 overused wires left) | | | |

The refinement took 4.4 to 6.1 minutes on every seed. Hold is met on seeds 1 to 3
(87,796 same-clock endpoints, none negative), and every block RAM is in its region.

Worst slack of each class, in ns, and its rank among its clock's endpoints:

| Class | 2155e7e seed 1 | 2155e7e seed 3 | 2aff385 seed 1 | 2aff385 seed 2 | 2aff385 seed 3 |
|---|---|---|---|---|---|
| rotation into transform multipliers | 0.010 (rank 1) | | 2.757 (570) | 3.164 (1,787) | 3.038 (918) |
| operands through square multipliers | 0.145 | | 2.348 (316) | 2.145 (481) | 1.289 (24) |
| merge comparators | 0.177 | | 1.497 (80) | 1.278 (30) | 1.397 (33) |
| command FIFO hold into the parser | | -0.23 (121.55 MHz) | gone: the hold ends at the router | gone | gone |
| message queue block RAM into the transmit slice | 0.56 | | gone: the RAM ends at its output register | gone | gone |

The rotation and square classes moved out of the worst twenty on this run before
their own fix, because a new class took the top of core_clk on all three seeds:
the leaf locator's output queue, whose pop follows the row sequencer's start, the
sequencer's test of the leaf's row count, across 35 rows of the device into the
queue's 79 clock enables and the held flag's reset:

    -0.749 | search.lane0.locator.out_rows_TRELLIS_FF_Q_4 | search.lane0.locator.held_valid_TRELLIS_FF_Q.LSR | 2.12 / 9.74 | (83,41) | (82,6)
     0.015 | search.lane1.locator.out_rows_TRELLIS_FF_Q_2 | search.lane1.locator.held_valid_TRELLIS_FF_Q.LSR | 2.12 / 8.97 | (95,11) | (57,4)
     0.132 | search.lane1.locator.out_rows_TRELLIS_FF_Q_4 | search.lane1.locator.out_query_TRELLIS_FF_Q_10.CE | 1.66 / 9.32 | (82,33) | (62,12)

The path existed before with one output register; the second entry of the queue
doubled its load. A register slice with a registered ready between the locator
and the sequencer would end the path at a register, at one cycle of fill, which
the derived batch counts of tests/unit/search/gen_cases.py would have to model.
It was not made in this round (see the README's known issues).

![placement of seed 3 of 2aff385](placement-m3.png)

## Release run of 3af8898

The sort-run FIFOs, the write data, the locator's slice, the sequencer's start and
the arbiter's address (runs/release-run, "Attempt at commit deb254e") were fixed
by commit 3af8898, whose release run met every clock on seeds 1 and 4. Worst
slack of each class in ns on its clock, with its rank among the clock's
endpoints, from scripts/timing_paths.py on the routed images of that run:

| Class | 2155e7e seed 1 | c4b51f2 seed 1 | 3af8898 seed 1 (committed) | 3af8898 seed 4 |
|---|---|---|---|---|
| rotation into transform multipliers | 0.010 (rank 1) | not in the worst 4,000 | 4.383 (3,943) | 3.646 (1,996) |
| operands through square multipliers | 0.145 | 3.123 (1,131) | 3.100 (534) | 3.651 (2,011) |
| merge comparators: taken into candidate_key's LSR | 0.177 | not read; candidate_key's LSR at 1.687 (12) from the reset copy | not in the worst 4,000 | not in the worst 4,000 |
| command FIFO hold into the parser (io) | -0.23 on seed 3 | not in the worst 4,000 | not in the worst 4,000 | not in the worst 4,000 |
| message queue block RAM into the transmit slice (io) | 0.56 | not in the worst 4,000 | 2.091 (122), the queue's RAM enable; the transmit slice first at 1.746 (28) from the result word slice | 1.982 (54) and 2.356 (108) |
| leaf locator's output queue | | -0.170 on seed 4 | 3.790 (2,056) | not in the worst 4,000 |

The merge tree keeps other paths near the top of core_clk. On seed 1 the builder's
reset copy reaches the asked registers' enables at 1.822 ns (rank 8) and
candidate_key's reset pin at 1.924 ns (rank 14), and taken reaches winner_spent at
1.879 ns (rank 12). On seed 4 the build abort flag reaches candidate_key's reset
pin at 1.336 ns (rank 9). The clock's worst path on seed 1 is the sorter's merge
comparator (builder.merger.position_b into pending_last_b, 1.391 ns), one of the
three paths that the requirements call hard. The hard paths on seed 1 are 2.611,
1.391 and 3.910 ns, and on seed 4 2.418, 1.336 and 3.405 ns.
