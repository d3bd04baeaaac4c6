Floorplan
=========

The LFE5U-85F is 127 tile columns wide and 96 rows high. Its block RAMs sit in four
rows (y = 22, 46, 70 and 82) and its multipliers in three (y = 10, 34 and 58), each
with 52 sites spread from x = 4 to x = 120. The PHY pins are on the left edge
(x = 0, rows 38 to 56) and the SDRAM pins on the right edge (x = 126, rows 35 to
89), as the pin and bank plan fixes them.

The search takes most of the device: 96 store blocks, its index tables and 115
multipliers, so it fills every block RAM and multiplier row. The other units are
small beside it, and left to itself the placer puts them wherever the search leaves
room. The first routed images showed what that costs. The network unit's FIFO block
RAMs landed at x = 87 to 89, so the result queue's read data crossed the whole
device to the transmit slice at x = 11 (io_clk slack -2.59 ns), and the receive
queue's write enable crossed it the other way (rx_clk -1.20 ns). The upload DMA
sat at the top centre, between the network unit and the SDRAM controller, where
its state decode took 9.4 ns of routing to reach its own registers
(runs/pnr-router1).

Regions
-------

The floorplan binds the block RAMs of the two units that talk to pins to regions
beside those pins. The logic around a block RAM follows it, so the unit moves with
its memories.

.. table:: Regions

   =========  ==================  ===============================  ==============================================
   Region     Tiles               Cells                            Reason
   =========  ==================  ===============================  ==============================================
   network    x 0 to 30,          the 8 block RAMs of the network  The receive, command, message and result
              y 40 to 52          unit                             queues are read and written by logic that
                                                                   must sit beside the PHY pins.
   sdram      x 98 to 126,        the 9 block RAMs of the upload   The upload buffers feed SDRAM write data,
              y 40 to 76          DMA, the 2 of the scan point     which leaves from the DQ pins' output
                                  FIFO and the 4 of the two        registers at x = 126. The FIFOs' io
                                  sort-run FIFOs                   sides sit with the scan reader and the
                                                                   sort port beside the SDRAM controller.
   elsewhere  the 174 block RAM   the other 142 block RAMs         A block RAM never takes a site of another
              sites outside the                                    region, so the refinement cannot push a
              two regions                                          region's block RAM out (see below).
   =========  ==================  ===============================  ==============================================

The network region spans only the block RAM row at y = 46, whose 12 sites at
x = 4 to 28 take its 8 block RAMs. The sdram region spans the rows at y = 46 and
70 from x = 98, 22 sites for its 15 block RAMs, and leaves the other units 174
sites for their 142 block RAMs.

The sdram region first ran from x = 86 to 126 and from y = 24 to 95, 48 sites in
three rows. Its 34 spare sites stayed empty, and the 142 other block RAMs filled
142 of the 148 sites left to them, the whole row at y = 22 and all but 6 of the
sites west of x = 86 in the other three rows. The search's store blocks and the
logic that carries their points into the multiplier rows were crowded into the
left two thirds of the device, and on some seeds the router could not clear the
congestion there within its bound (runs/pnr-seeds-closure). With the narrow
region the search can also take the row at y = 82 east of x = 86 and the rows at
y = 46 and 70 from x = 87 to 96.

The network region first ran from y = 8 to 88. With the sequencer fixes after
release 1.0 the placer spread the network unit's block RAMs over the rows at
y = 22, 46 and 70, the command FIFO's write side landed 22 to 37 rows from the
frame parser, and the path from the FIFO's hold to the parser's state took 5.8 ns
of routing (io_clk slack -0.14 to -0.25 ns on seeds 2, 3 and 4, runs/pnr-network-row). The scan point FIFO joined the sdram region after two seeds of commit
15ecb38 put its block RAMs at y = 82 in the search, 15 to 30 tiles from the
scan reader's write pointer, which then took 6.3 to 7.0 ns of routing to reach
the address pins (io_clk slack down to -0.65 ns). The sort-run FIFOs joined it for
the same reason after the release run of c4b51f2, in which two seeds put their
block RAMs at x = 64, 37 columns from the sort port, and missed io_clk by up to
0.29 ns on the write pointers into the RAMs' address pins (runs/release-run). Their
core sides are the builder's, which has 11.1 ns for the longer route.
Every other block RAM is bound to a third region, elsewhere, which holds exactly
the block RAM sites that the two regions leave. The static placer ends with a
simulated-annealing refinement, and its swap of two cells tests the region of the
cell it moves but not of the cell it displaces. A search block RAM could therefore
take a site inside the network region and push the network unit's block RAM out to
its own old site, for example in the row at y = 22. Once the refinement's search
diameter falls to one tile, it looks for a new site for that block RAM inside its
region and within one tile of it, finds none, and tries again forever. That was
the placer stall of seeds 2 and 3 (runs/pnr-stall). With all block RAMs in
regions that share no site, a swap only ever exchanges two block RAMs of one
region. scripts/check_regions.py checks every routed image of the release for a
block RAM outside its region.

The script is flow/floorplan.py, run by nextpnr before placement
(--pre-place), and the place-and-route stage's cache key includes it.

The receive domain
------------------

The receive domain is small (609 flip-flops and distributed RAM cells and about
170 LUTs in release 1.1.1), and its only fixed points are the input registers in
the I/O cells at x = 0, rows 47 to 50. On seed 2 of release 1.1.1 the receive
counters' crossing registers sat at y = 85 to 93 beside the control domain they
report to, the MAC followed them, and its error flag at (36,90) reached the write
commit flag at (14,14) through 7.52 ns of routing (rx_clk 111.17 MHz). The MAC now
registers its verdict, so that path is split in two (runs/rx-reset-rewind).

A region beside the receive pins that bound only the receive domain's clusters
(573 cells, every cell of each bound pack cluster on the receive clock) placed
and routed all four seeds of runs/pnr-seeds-closure, with 1.8 to 2.4 ns of rx_clk
slack. On the next netlist, seeds 2 and 3 then stayed in the static placer's strict
legaliser for more than half an hour, as the regions described below did, while
seeds 1 and 4 went on. The region is therefore not used, and the receive domain is
placed freely.

What is not constrained, and why
--------------------------------

Only block RAMs are bound. Binding the network
unit's LUTs and flip-flops to its region stopped the placer: nextpnr packs a LUT
with the flip-flop it drives and places a carry chain as one cluster, and at a
unit's boundary such a pair can join a cell of the network unit with a cell
outside it. The static placer's strict
legaliser then ran for half an hour without placing the design, and the HeAP
placer stopped with "Unable to find legal placement" for such a LUT. The same
limit of the static placer is described in nextpnr's public issue "Region
constraints are hard to use on a large design". Even a region of six flip-flops,
which held the io and core reset synchronizers beside the DCCAs that once put
their outputs on global nets, stopped three seeds of eight in the strict
legaliser for 20 minutes, until they were stopped (seed 2 of commit 19ca2b4 and
seeds 2 and 3 of commit cfc4b6e). That region went when the reset trees moved
into the fabric (see the clock and reset plan).

The builder, the packer and the control domain are not constrained. Their paths
to the search and the SDRAM side are registered at each end (the upload stream,
the scan requests, the held command bus and the FIFOs), so their place matters
less than the network and upload units'.

Placement
---------

.. image:: ../runs/short-frames/placement-fe4a10d-s2.png

The picture is drawn by scripts/placement_picture.py from the routed netlist of
seed 2 of release 1.4, whose placement is that of the trial of fe4a10d
(runs/short-frames). The memory unit sits on the right beside the SDRAM pins,
the builder above it, and the network unit on the left beside the PHY pins. Blue is the network unit, red the memory unit, yellow the control
domain, green the tree builder, purple the search and cyan the packer.
