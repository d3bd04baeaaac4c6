novella-knn specification
=========================

novella-knn is the FPGA image of a lidar localization module. It holds one map
tile of up to 16,384 points as an approximate k-d tree in block RAM, keeps lidar
scans of up to 32,768 points in SDRAM, and for every rigid transform the host
sends it transforms the stored scan, finds the k nearest map points of every scan
point (k = 1 to 8) and returns each neighbor's tile index and squared distance.
While queries run on one copy of the tree, the next tile is sorted and built into
the other copy. The host reaches the engine over one gigabit RGMII link with UDP
frames. The device is the LFE5U-85F, speed grade 8, in the CABGA554 package.

The search follows the approximate k-d tree of *Design and FPGA implementation
of approximate KD-Tree searching accelerator for ICP* (section 1): the tree is
built from median splits found by a merge sort (section 2.2), a query walks the
split planes to one leaf with no backtracking, and the whole leaf bucket is
searched exhaustively (section 2.3). We differ from the paper in three places.
The split may move off the median to a gap in the key, because a rank median cuts
flat surfaces in half. Each leaf is searched in 16-point rows across two lanes.
And k-selection keeps an exact order with a defined tie rule, so the RTL and the
model agree bit for bit.

The host protocol, registers and pins are in the interface specification
(doc/interface.rst). This document describes the design as built and derives its
sizes and margins.

Units and clocks
----------------

.. table:: Units

   ====================================================  =====  ===========  ==========================================
   Unit                                                  Count  Clock        Source
   ====================================================  =====  ===========  ==========================================
   RGMII MAC, UDP framing, message router                1      rx, io       rtl/net
   Register bus, sequencer, counters, MDIO, watchdog     1      ctrl         rtl/ctrl
   SDRAM controller, arbiter, upload and scan DMA        1      io           rtl/mem
   Tree builder: merge sorter, split, bucket writer      1      core         rtl/build
   Banked reference store, double-buffered               1      core         rtl/search
   Lane front: rigid transform, leaf locator             2      core         rtl/search
   Squared-distance unit                                 32     core         rtl/search
   Comparator tree and k-nearest selector                2      core         rtl/search
   Result reorder and packer                             1      core         rtl/search
   ====================================================  =====  ===========  ==========================================

.. table:: Clocks

   ==========  =========  ====================================================  ==============================================
   Clock       Frequency  Source                                                Logic
   ==========  =========  ====================================================  ==============================================
   rx_clk      125 MHz    PHY RXC on a primary clock pin                        RGMII input cells, MAC receive, CRC check,
                                                                                receive FIFO write side
   io_clk      125 MHz    PLL A: CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 6           MAC transmit, frame parse and build, SDRAM
                          (VCO 750 MHz)                                         controller, upload and scan DMA
   core_clk    90 MHz     PLL B: CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 8          lanes, reference store, distance units,
                          (VCO 720 MHz)                                         selectors, tree builder, packer
   ctrl_clk    50 MHz     PLL C: CLKI_DIV 1, CLKFB_DIV 2, CLKOP_DIV 12          register bus, sequencer, counters, MDIO,
                          (VCO 600 MHz)                                         watchdogs
   ==========  =========  ====================================================  ==============================================

All three PLLs take the 25 MHz oscillator, which sits on the upper-right PLL
input. PLL A sits at that input. PLLs B and C take the oscillator through the
primary clock network. No VCO in range serves both 125 MHz and 90 MHz, because
their least common multiple is 2,250 MHz, so the core has its own PLL. The control
domain has its own PLL too, so that a loss of lock in PLL A resets io alone and
the register bus stays up to report it. Every crossing between the four domains
is asynchronous.

TXC and the SDRAM clock are forwarded from io_clk through ODDRX1F cells. The
phases are set in the interface budget (doc/interface.rst, "Timing budgets").

Data formats
------------

Points
~~~~~~

A point is three signed 16-bit millimetre coordinates (x, y, z). A tile point's
index is its position in the upload, 0 to N-1, in 14 bits. A scan point's query
number is its position in the scan, 0 to L-1, in 15 bits.

Rigid transform
~~~~~~~~~~~~~~~

The rotation is nine signed 18-bit entries in row-major order with 1.0 = 2\ :sup:`16`.
The translation is three signed 32-bit values in units of 2\ :sup:`-16` mm. For
a scan point p and each output row i the lane computes the exact sum

   acc\ :sub:`i` = r\ :sub:`i0` x + r\ :sub:`i1` y + r\ :sub:`i2` z + t\ :sub:`i`

which needs 37 signed bits, then rounds half up and shifts:

   q\ :sub:`i` = (acc\ :sub:`i` + 2\ :sup:`15`) >> 16   (arithmetic shift)

A result above 32,767 or below -32,768 is clamped to that bound and the query's
saturation flag is set. A saturated query is still searched. Its record carries
the flag, so the host can drop it. Each product is one MULT18X18D (the point is
sign-extended to 18 bits), so a lane front uses nine.

Neighbors and records
~~~~~~~~~~~~~~~~~~~~~

A neighbor is 48 bits: the 14-bit tile index above the 34-bit squared distance
in mm². The largest true squared distance is 3 × 65,535² = 12,884,508,675, which
is below 2\ :sup:`34` - 1 = 17,179,869,183. An empty neighbor slot therefore
carries index 0x3FFF and distance 2\ :sup:`34` - 1. Empty slots appear when the
leaf holds fewer than k points, which the depth check allows only for tiles of
fewer than 8 points, and in place of neighbors dropped by the rejection radius.

A result record is the batch number (16 bits), the saturation flag and the query
number (1 + 15 bits), and k neighbors, so 4 + 6k bytes. The frame layout is in
the interface specification.

Tree
----

Shape
~~~~~

A tree of depth D (0 to 8) has 2\ :sup:`D` - 1 internal nodes and 2\ :sup:`D`
leaves in heap order: the root is node 0 and node i has children 2i + 1 and
2i + 2. Leaf j, counted from the left, is heap node 2\ :sup:`D` - 1 + j.

The build command is refused unless all of these hold for N points at depth D:

- 1 ≤ N ≤ 16,384 and 0 ≤ D ≤ 8.
- ceil(N / 2\ :sup:`D`) ≤ 320, the leaf cap that keeps the k = 1 rate.
- floor(N / 2\ :sup:`D`) ≥ min(N, 8), so that k = 8 finds 8 neighbors in every
  leaf of a tile of at least 8 points.

The depth limit of 8 comes from the node table, not from leaf sizes. One
1024 × 18 block holds both copies, 512 entries each, and depth 8 needs 255 nodes
and 256 leaves. A 16,384-point tile at depth 9 averages 32 points a leaf and
would pass the leaf checks, but its 1,023 entries would overwrite the other
copy's table. Tiles of fewer than 16 points can use only depth 0.

Records and sort order
~~~~~~~~~~~~~~~~~~~~~~

The builder sorts records of (x, y, z, tile index), 62 bits stored in 8 bytes.
At a node on dimension d the order is (coordinate d, tile index) ascending. This
is a total order, so every correct sort gives the same tree, and the model
reproduces the RTL's tree exactly.

Split rule
~~~~~~~~~~

A node holds the n records [s, s + n) of its parent's sorted range and has 2\ :sup:`r`
leaves below each child. Its split is chosen as follows.

1. The dimension d is the one with the largest spread (maximum minus minimum)
   over the node's points. Ties go to x, then y, then z.
2. The node's records are sorted by (coordinate d, tile index), and key[i] is
   coordinate d of sorted record s + i.
3. The granularity g is 16 when the tile's average leaf holds at least 32 points
   (N ≥ 32 · 2\ :sup:`D`), and 1 otherwise.
4. The median cut is m = floor(n / 2 / g) · g records to the left.
5. The smallest leaf is s\ :sub:`min` = max(min(N, 8), g). The allowed cuts are
   lo ≤ c ≤ hi, with lo = max(n - 320 · 2\ :sup:`r`, s\ :sub:`min` · 2\ :sup:`r`, 1) and
   hi = min(320 · 2\ :sup:`r`, n - s\ :sub:`min` · 2\ :sup:`r`, n - 1). The median is
   clamped into that range.
6. Layer test. Among the ranks m - 128 to m + 128, find where the keys with
   \|key - key[m]\| ≤ 32 mm start (a) and stop (b, the first rank past them). The
   start is known only when a > m - 128, because the key before it is outside the
   window, and the stop only when b ≤ m + 128. At the ends of the node both are
   known.
7. Where fewer than 64 keys form that layer (b - a < 64), the gap search decides.
   It looks at positions i from m - 16W - 8 to m + 16W + 8 and keeps those whose
   snapped cut lies within 8 ranks of i. Snapping rounds half up to a multiple of
   g and then clamps into [lo, hi]. Each position scores key[i + 4] - key[i - 5],
   with the indices clamped to the node. The widest score wins, ties go to the
   smaller \|i - m\| and then the smaller i, the cut is snap(i), and the split value
   is (key[i - 5] + key[i + 4] + 1) >> 1.
8. Where 64 or more keys form a layer, each known edge e strictly inside the node
   whose snapped cut lies within 8 ranks of e is a candidate, and the one with the
   smaller (\|cut - m\|, cut) wins, with the split value taken at e as in step 7. If
   neither edge is allowed, the node is sorted again on the dimension with the
   next largest spread and steps 2 to 8 repeat. If all three dimensions fail, the
   node is sorted again on the widest and the gap search of step 7 decides there.
9. Every sort again of step 8 is charged to the build's sort budget of 16,384
   records. The charge starts at 0 for each build, and a node of n records is
   sorted again only if the charge plus n is at most 16,384. The charge then grows
   by n. When it would pass 16,384, the node is not sorted again, and the gap search
   of step 7 decides on the dimension the node is sorted on at that moment.
10. The first c records go left.

A query goes left when q[d] < v and right otherwise. W is 4. This is the layer
rule that the accuracy study chose (see "Accuracy"). The first plan's rule, which
took the widest single gap at the 16-rank candidates m + 16j for j = -W to W and
kept every cut on its split plane, is still in the builder (parameter SPLIT_RULE = 0)
and in the model (tree.widest_gap_split, the default of build_tree), because the
model's tests were written against it. The image uses the layer rule.

Nodes are charged in the builder's order, depth first and left child first, so
whether a node may be sorted again depends on the nodes before it. Take an
all-equal tile of 16,384 points at depth 6. Its root fails the layer test on x, is
sorted again on y (charge 16,384), fails again, and is then split by the gap
search on y. Every later node fails on its widest dimension and takes the gap
search there, because one more sort would pass the budget.

Without step 9 a tile that defeats the layer test at every node sorts every node
four times, and the all-equal tile took 101.9 ms to build, twice the 50 ms of the
requirements. We chose a budget for the whole build over two other bounds. Allowing
one more sort a node still sorts every node of that tile twice, about
30.8 + 71.1 / 3 = 54.5 ms by the measured figures. Choosing the next dimension from
the spreads that the first pass gathers does not help by itself, because the node
must still be sorted on the dimension chosen, so it costs as much as one more sort
a node. The budget leaves the rule as it was wherever sorting again is
rare. The scene tiles of the accuracy study sort at most 3,008 records again, so
their trees are exactly those of the rule without step 9. The budget still pays for
one more sort of the root, which is where a floor is most likely to sit. The worst
build under the budget is derived in "Tree build time".

Because the split value may come from a gap up to 8 ranks from the cut, up to 12
points of a split can lie on the far side of its plane (about 280 of a 16,384-point
tile). A query at exactly such a point's coordinates does not find it.

The median alone fails on flat surfaces. Take a rack bay of 1,024 points with
three decks of 256 points at z = 0, 1,500 and 3,000 mm and 256 points on the
uprights. If z has the widest spread, rank 512 falls inside the middle deck and
cuts it 128 to 128 by tile index, so every query on that deck goes to one side and
about half of them miss their true neighbor. The layer test sees the deck around the
median and moves the cut to the deck's edge, so the deck stays whole on one side.
The floor of a scene is the same case with thousands of points.

Row budget
~~~~~~~~~~

The store has 1,024 rows of 16 points. A leaf of n points takes ceil(n / 16)
rows, so unaligned leaves waste slots. Suppose the root of a 16,384-point tile at
depth 6 moved one step to 8,208 and 8,176 and every later cut stayed at the median.
The left half becomes 16 leaves of 257 points and 16 of 256, which take
16 × 17 + 16 × 16 = 528 rows. The right half takes 512, for 1,040 rows in all.
Granularity 16 prevents this. When g = 16 every cut is a multiple of 16 from the
node's first record, unless the clamp of step 5 moves it, and every leaf holds at
least 16 points. At most one leaf of the tile then holds a number of points that is
not a multiple of 16, and the tile takes exactly ceil(N / 16) rows. (The odd leaf
need not be the last. 639 points at depth 1 are clamped to leaves of 319 and 320.)
The smallest leaf of 16 matters at depth 8, where a 16-point subtree split 8 and 8
would add a row. Without it, some full tiles at depth 8 need 1,025 or 1,026 rows. When g = 1 the average leaf
is under 32 points, so N < 32 · 2\ :sup:`D` and the rows are at most
N / 16 + 2\ :sup:`D` < 3 · 256 = 768. Either way every allowed tile fits.

Leaf layout
~~~~~~~~~~~

Leaves are placed left to right from row 0. Leaf j's points are stored in
ascending tile index, point i of the leaf at row base\ :sub:`j` + i / 16 and bank
i mod 16. The store location is row × 16 + bank, 14 bits, and it ascends with
the tile index inside a leaf. Slots after a leaf's last point are marked invalid.

.. table:: Node table entry (18 bits)

   =============  ===========================================================
   Entry          Bits
   =============  ===========================================================
   Internal node  17:16 dimension (0 x, 1 y, 2 z), 15:0 split value (signed)
   Leaf           14:10 row count (1 to 20), 9:0 base row
   =============  ===========================================================

Copy c occupies node table entries c · 512 to c · 512 + 510, internal nodes first
in heap order, then the leaves. Each lane has its own node table block, and the
builder writes both.

A store word is 18 bits: bit 16 is the valid flag and bits 15:0 the coordinate.
Each copy has an index table from store location to tile index, 16,384 × 14 bits
in fourteen 16K × 1 blocks.

Search
------

Datapath
~~~~~~~~

Each of the two lanes takes every other query: lane 0 the even query numbers and
lane 1 the odd ones. The lane front transforms the point and walks D levels of its
node table, one level a cycle, to a leaf entry. The lane then reads the leaf's rows
from the active copy, one row a cycle. Port A of every store block reads for lane
0 and port B for lane 1, so one row address gives each lane 16 points a cycle.

Sixteen squared-distance units per lane subtract in 17 bits and square with three
MULT18X18D, giving a 34-bit distance. Invalid slots are forced to lose.

Result order and ties
~~~~~~~~~~~~~~~~~~~~~

The k neighbors are the k candidates of the leaf with the smallest
(distance, tile index), in ascending order. Because a leaf is stored in ascending
tile index, comparing (distance, store location) gives the same order, and the
search never needs the tile index until the packer looks it up.

k = 1
~~~~~

A comparator tree reduces the 16 candidates of a row to one, preferring the lower
bank on a tie, and a running minimum keeps the best row winner, preferring the
earlier row. The loop holds one 34-bit comparator. Queries follow each other
with no gap, so a query costs max(rows, D + 1) cycles in its lane, where D + 1 is
the locator's walk. It never costs less than 2 cycles, because the two lanes share
one input of a point a cycle.

k = 2 to 8
~~~~~~~~~~

The lane issues one row every four cycles into four insertion lists. List i takes
banks 4i to 4i + 3, one candidate a cycle, so each list sees its candidates in
ascending location order, and a strict less-than keeps the earlier one on a tie.
The insertion loop is one comparator level deep. At the end of a query the four
lists are copied to shadow registers and merged there while the next query fills
the lists. The merge compares distance and then store location, because
candidates from different lists can tie: at k = 2, bank 15 of row 0 and bank 0 of
row 1 may tie for second place, and the earlier one (row 0, bank 15) is in list 3,
so no fixed list preference is right. A query costs max(4 × rows, 2k, D + 1)
cycles in the lane, where 2k is the shadow merge.

Index lookup, reorder and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Finished queries come out of each lane in order. The reorder stage takes them
alternately from lane 0 and lane 1, which restores query order. The packer looks
up each neighbor's tile index in the active copy's index table (one read a cycle,
at most 18.3 million reads a second at k = 8 against 90 million available) and
writes records into the result FIFO, committing each whole frame.

Batch timing
~~~~~~~~~~~~

The leaf locator's ring has three turns of three cycles each (node address, table
read, compare). A query enters on a free turn, comes round D + 1 times and leaves
3(D + 1) cycles later, so the ring finishes three queries every 3(D + 1) cycles.
The compare registers only the split decision beside both children's heap
numbers, and the node address cycle picks the child, to keep the table read, the
split compare and the child select out of one cycle.
Queries reach the ring through a two-entry queue and leave it through another. The
first keeps the transform moving while the ring is full, so a bubble behind the
query just taken never meets a turn that has just come free. The second lets
queries leave in consecutive cycles. A single register in either place would
cost a whole turn in each case, and below depth 3 the ring would settle into
losing a turn on every query, 4 cycles a query at depth 2 instead of 3. The row
sequencer takes the located queries from a two-entry register slice whose ready is
a register. The locator and the sequencer are placed beside their own block RAMs,
often far apart, and the slice keeps the sequencer's start decision out of the
route to the locator's output queue. It adds one cycle to every query's path.

The lanes are coupled in two places, and only the lane that is ahead ever waits:

- The scan enters through one input that gives the lanes a point each in turn,
  one point a cycle. A lane takes its point only when its transform can advance,
  which it does when the transform's output register is empty or the locator's
  queue has room. A lane whose front is full therefore holds up the other lane as
  well. A front holds at most eight queries that have not entered the ring, six in
  the transform and two in the queue.
- The gatherer takes records in query order, one neighbor a cycle. A lane reserves
  k entries of its 32-entry result buffer as it starts a query and gets each entry
  back two cycles after the gatherer takes it, so a lane can hold at most
  floor(32 / k) queries that have not been gathered.

The lane that is behind never waits, because it holds at least as many points as
the lane ahead and its records wait for no one. A pair of queries 2i and 2i + 1
therefore never costs more than the slower of the two. A batch whose leaves
differ between the lanes still takes longer than the slower lane's own sum. The
full suite's 600 queries at k = 8 and depth 8 have lane sums of 6,432 and 6,148
cycles and take 6,579. A batch whose lanes take 20-row and 11-row leaves in turn,
swapping every 128 queries, takes 23,119 cycles at k = 8 against lane sums of
19,392 and 17,808, and against 300 × 80 = 24,000 for the slower query of every
pair.

.. table:: Steps of a query, in cycles

   ==========================================================  =========================
   Step                                                        Cycles
   ==========================================================  =========================
   Transform                                                   T = 7
   Locator queue                                               1
   Locator ring                                                3(D + 1)
   Locator output register and slice to the first row issue    2
   Row register, store read and distance unit                  1 + S + U (S = 3, U = 6)
   Selector at k = 1                                           6
   Selector at k > 1                                           7, and 2 a neighbor
   Result buffer write and registered read                     2
   Gatherer's take to batch_done                               3
   ==========================================================  =========================

At k = 1 the selector's six cycles are the comparator tree's four, the running
minimum and the output register. At k > 1 they are the candidate register, four
insertions, the shadow copy and the output register, and the merge takes two
cycles a neighbor. The three cycles after the gatherer's last take are the record
register, the sent count and batch_done.

The testbench counts cycles from the one after the core takes the batch, offers
the first point one cycle later, and counts one more cycle to see batch_done.
Lane 0's first row then issues T + 3D + 7 cycles into the batch and lane 1's a
cycle later. When the lanes do not hold each other back and the locator does not
set the pace, a batch takes at most B + F cycles, where B is the slower lane's
sum of query costs and the fill F is T + S + U + 3D + 3k + 17, which is
3D + 3k + 33 today, with one more when the slower lane is lane 1. The 3k covers
the last query's merge and the other lane's last record, which the gatherer may
have to take after it. For example, the full suite's 2,000 queries at k = 1 and
depth 6 have lane sums of 16,502 and 16,517 cycles, so B + F is 16,572, and the
batch takes 16,571 because its last query is in the slower lane. A pipeline
register added to the transform or to the distance units adds one to T or U.

tb_search_core holds every batch that drains to the cycle count that
tests/unit/search/gen_cases.py derives from the batch's leaf rows. The derivation
applies the rules of this section query by query and follows only the transform
and the locator queue cycle by cycle, so it covers both couplings and the
locator's turns. The stage counts are set at the top of gen_cases.py, and a
change to a pipeline's length must change them too.

Held cycles
^^^^^^^^^^^

With stalls, the testbench counts a held cycle whenever it holds back a point
that the core would take (point_ready without point_valid) or a record that the
core offers (result_valid without result_ready). A cycle that holds back both
counts once. A batch with H held cycles must end within its derived count plus
3H, and a batch with none must end exactly in its derived cycle, with stalls or
without.

A held cycle makes the transfer it holds back one cycle late. Every step of a
query outside the locator's ring moves in the first cycle that its own rule
allows, and each rule waits a fixed number of cycles after the latest of some
earlier events. This covers the pipeline stages, the alternation of points
between the lanes, the row sequencer's spacing and merge gaps, the reservation of
result buffer entries and the gatherer's one neighbor a cycle. When none of the
events that such a step waits for is more than one cycle late, the step is at
most one cycle late as well. A held point reaches the lanes through the
alternation, and every later point moves with it. A held record stops the
gatherer for a cycle, and the lanes see it only through their result buffers,
whose entries come back a cycle later and can hold a start back by a cycle.
Outside the ring, one held cycle therefore costs at most one cycle, whether it
held back a point, a record or both.

The ring is different because a query there moves only on its own turn. A query
that reaches the ring's queue a cycle late may just miss a free position and
has to wait for the next one. At the latest it enters when the position it would
have taken comes round again, three cycles later, because only the query at the
head of the queue can take that position. A query whose predecessor left a cycle
late, or whose output queue stayed full a cycle longer, likewise leaves on its
next turn, three cycles later. A start held back at the row sequencer reaches
the ring in this way once the register slice and the output queue are full.
The ring's rules repeat every three cycles, so a delay of a whole turn passes
through it and the rest of the lane unchanged, and one held cycle costs at most
3 cycles.

This argument follows queries that keep their positions in the ring. A late
query can instead enter a cycle or two late in another position, and with the
rule that queries leave in order this can in principle cost a later query a
further turn. The same change of position can also let a query leave sooner, so a
batch with held cycles is held to no lower bound. The bound of 3 a held cycle is
therefore argued and not proved, and it holds on every batch below.

Most held cycles cost nothing, because the core was waiting for something else.
One held cycle was seen to cost 2, so an allowance of one cycle a held cycle
would fail a correct core. This was at depth 2 with one-row leaves at k = 1,
where the ring sets the pace, with one point held in the second, third or fourth
cycle of a 16-query batch. It came from a sweep with a copy of tb_search_core
that held one chosen cycle, or one cycle in every 2 to 12, in batches without
stalls, at depths 0, 2, 3 and 4 and k of 1, 2, 5 and 8. The sweep is not kept, and no
other batch in it ended more cycles above its count than it had held cycles. The
suites' batches with stalls came out as follows in the runs of run_tests.sh
(tiny mid, then full) on the commit that brought in the bound of 3, under
Verilator.

.. table:: Cycles above the derived count in batches with stalls

   =====  =======  ===========  ===========  ================
   Suite  Batches  Held cycles  Above count  Smallest spare
   =====  =======  ===========  ===========  ================
   tiny   8        2 to 15      0 to 6       6
   mid    12       10 to 35     0 to 3       28
   full   11       87 to 291    0 to 58      261
   =====  =======  ===========  ===========  ================

Under Icarus, whose $random gives other stall patterns, tiny came out 0 to 7
cycles above the count with a smallest spare of 5, and mid 0 to 3 with 35.

Rejection radius
~~~~~~~~~~~~~~~~

The host can set a rejection radius, so that correspondences too far apart for
ICP never cross the link. The radius is given as its square in mm², the unit of
the neighbors' distances, so the engine compares without a multiplier. A neighbor
is kept when its squared distance is at most the radius and dropped when it is
greater, so a neighbor exactly at the radius is kept. The value 0xFFFFFFFF turns
rejection off and keeps every neighbor, even one beyond 2\ :sup:`32` - 1 mm².
Any other value r keeps exactly the neighbors with distance ≤ r, so a radius of 0
keeps only points that coincide with their query.

Each batch takes the radius with its other parameters. The sequencer reads the
RADIUS_SQUARED register when it takes the BATCH message from the host command
stream, which handles messages one at a time in arrival order, and passes the
value to core with the batch on the held command bus, which grows from 334 to 366 bits,
so the radius is one more field of an existing crossing. The packer registers it
at the batch start. A later write therefore never changes a batch that has
been taken, running or waiting, and a reset of core alone, which ends the
running batch, loses nothing that the next batch needs.

The packer does the compare, one 34-bit comparator on the neighbor it is about to
write and one on the first neighbor of the record it takes next. Neighbors come
out nearest first, so the dropped neighbors of a record are always its last ones:

* If the nearest neighbor is beyond the radius, the whole record is dropped, at
  k = 1 and at k > 1 alike. It costs the packer one cycle.
* Otherwise the record is written at its full length of 4 + 6k bytes, and each
  neighbor beyond the radius is written as an empty slot (index 0x3FFF, distance
  2\ :sup:`34` - 1), the code that a leaf with fewer than k points already uses.

A dropped correspondence is a real neighbor beyond the radius. Empty slots of a
small leaf are not neighbors and are never counted. So a dropped record at k = 8
in a leaf of 5 points counts one dropped query and 5 dropped correspondences.

Frames cover fixed query ranges, so that the host can always tell a dropped query
from a lost one. Frame n of a batch covers queries n·Q to n·Q + Q - 1, where Q is
the number of records per frame for the batch's k (146, 91, 66, 52, 42, 36, 31
and 28 for k = 1 to 8), and the last frame covers the rest. Q is this table, not
a formula: at k = 5 a 1,500-byte packet would take 43 records, but release 1.0
sends 42 and the table keeps it. It carries a record
for each query of its range that keeps a neighbor, and is sent even when its
whole range is dropped, with no records. Every batch of L queries therefore sends
exactly ceil(L / Q) frames. The record count of a frame is known only when its
range ends, but the header goes into the result FIFO first, so the packer passes
the count with the frame's commit and io writes it into the header's count byte
as the frame leaves. The frame's length, and with it the IPv4 and UDP lengths,
come from the FIFO's frame descriptor as before. A frame with no records has an
8-byte payload and is padded to the 60-byte minimum. With rejection off every
record is kept, and the frames are the same, byte for byte, as those of an engine
without a radius.

The packer counts the dropped correspondences of each frame and passes the
count with the frame's commit, beside the record count. io adds both to running
totals as each frame leaves, in the same snapshot crossing that already carries
the count of frames sent, so ctrl always sees the three totals agree. The
sequencer takes the totals at the start of a batch, and at its end reports the
differences: the frames and records that left, the dropped correspondences in
them, and the dropped queries, which are the queries those frames cover less
their records. This holds for every way a batch ends, BATCH_DONE and
BATCH_ABORTED with any code, because only frames that left are counted. The
sequencer adds the two dropped figures to the statistics counters when it queues
the end status, so each counter equals the sum of those fields over the end
statuses queued since the last ctrl reset, modulo 2\ :sup:`32`.

The compare adds no cycles to a kept record. The packer writes 2 + 3k words for a
kept record and takes one cycle for a dropped one, so its cost per query is at
most one cycle above its cost without the radius, and dropping only shortens the
frames. The rates below therefore hold at every radius. A rate at the port counts
the queries that the frames leaving it cover, which at k = 8 is also the link's
record rate while no record is dropped.

The requirements let the radius grow the k-nearest selectors and the packer by a
tenth. The bar is the sum of the two selectors, the packer and the core
statistics, each synthesized alone (scripts/unit_resources.py) at release 1.0.1:
12,533 LUTs, counting LUT4s and carry halves, and 10,013 flip-flops, with no block
RAM or multiplier. The change may add at most 1,253 LUTs and 1,001 flip-flops to
that sum, and no block RAM or multiplier. The rest of the radius's logic lies in
ctrl (the register, its capture and the counters) and io (the count byte and the
totals), outside the bar, and its size is reported beside it.

Tree builder
------------

The builder reads the tile area, sorts each level's nodes on their split
dimensions with a merge sort whose runs live in SDRAM, chooses each split by the
rule above, and finally writes each leaf in tile-index order into the standby
copy together with the node and index tables. Sorted runs of up to 1,024 records
are formed on chip and merged by a multiway merge tree. The merge inputs select
the key from the node's dimension and register it. Ranges of 1,024 records or
fewer sort on chip only. A build never writes a copy that a running or waiting
batch holds (see "Sequencing").

Nodes are taken depth first, left child first, so leaves come out left to right.
For a tile of more than 1,024 points one read of the tile gives the root's spread.
A node of more than 1,024 records is loaded in chunks of 1,024, each sorted on chip
by two-way merge passes between two buffers and written to sort-run buffer 1, and
then one 16-way merge (a loser tree) writes the node back to sort-run buffer 0.
The split unit watches that output stream and finds the cut, the split value and
both children's spreads, keeping a prefix spread at the best cut so far and a
spread restarted there. A node of 1,024 or fewer records is loaded once and its
whole subtree is built on chip. Every location of the target copy is written
exactly once per build, so no stale valid flag survives from an earlier tile.

.. table:: Build of a 16,384-point tile at depth 6 (warehouse tile, tests/unit/build)

   =============================================  ===========
   SDRAM traffic                                  Bytes
   =============================================  ===========
   root spread pass                               98,304
   level 0, tile read at 6 bytes a point          491,520
   levels 1 to 3                                  1,572,864
   level-4 nodes over 1,024 records               241,664
   subtree loads                                  131,072
   total                                          2,535,424
   =============================================  ===========

At the builder's planned share of 107 MB/s the transfers take 23.7 ms. The unit
testbench measured 30.1 ms, because about 6.4 ms of on-chip subtree sorting is not
hidden behind transfers. Depth 8 took 32.9 ms. During a line-rate upload with a
batch running the builder gets 175 - 119.0 - 56.0 = 0 MB/s in the 70% budget, so a
build then waits for the upload to end. Without an upload it gets at least
101.5 MB/s (see "Tree build time").

The layer rule's split unit stores the 273 records within 136 ranks of the median
in a window memory of three block RAMs while the sorted stream passes, together
with the spreads of the whole node and of the records before and after the window.
After the stream it makes four short passes over the window: the layer around the
median, the widest gap near a grid cut, the split value at a chosen layer edge, and
the children's spreads for the chosen cut. This adds 600 to 700 cycles a node. When
a node must be sorted again on another dimension, a node held on chip is sorted in
place and a node in SDRAM is dispatched again from sort-run buffer 0, or from the
tile for the root. The builder then uses 15 of its 16 block RAMs.

The sequencer keeps the sort budget of the split rule. It clears a 15-bit count of
records sorted again when it takes the build command and adds the node's count
each time it dispatches a node again. While a node streams past, the split unit
gets one registered bit that says whether the count plus the node's count is still
within 16,384. When the bit is clear and the layer has no allowed edge, the unit
finishes the node with its gap search instead of asking for another sort.

.. table:: Build time of 16,384-point tiles with the layer rule (tests/unit/build)

   =========================  ============  =============  ========  =================
   Tile                       Sorted again  SDRAM traffic  Time at   Time at 100 MB/s
                              (records)     (bytes)        107 MB/s  beside scan reads
   =========================  ============  =============  ========  =================
   warehouse scene, depth 6   2,640         2,567,680      31.2 ms   32.6 ms
   corridor scene, depth 6    0             2,530,816      30.6 ms   32.0 ms
   decks, depth 6             0             2,564,608      30.8 ms   32.3 ms
   uniform, depth 8           0             2,533,888      34.3 ms   35.7 ms
   floor of 55%, depth 6      16,384        3,058,688      35.6 ms   37.3 ms
   geometric gaps, depth 6    16,384        3,028,992      35.3 ms   37.0 ms
   all points equal, depth 6  16,384        2,785,280      33.1 ms   34.7 ms
   twelve shelves, depth 8    16,384        3,070,976      39.4 ms   41.1 ms
   =========================  ============  =============  ========  =================

The first column of times is the builder's planned share alone. For the second the
testbench's memory gives 172 MB/s in all and serves 72 MB/s of scan reads in
32-point bursts ahead of the builder, which leaves it at most 100 MB/s. Without
the sort budget the floor, geometric and all-equal tiles took 44.6, 48.2 and
101.9 ms at 107 MB/s. The worst case is derived in "Tree build time".

Accuracy
--------

The accuracy study runs the model on generated corridor and warehouse-rack scenes
(knnmodel.scenes), ten seeds each. Each map tile is made the way maps are made:
dense surface samples with sensor noise, voxel-filtered to 16,384 points. Each scan
is 32,768 returns of a simulated spinning lidar with range noise, taken at a known
pose. The scan is transformed by the true pose through the engine's fixed-point
transform, and the transformed points are the queries.

A query is in-map when its exact nearest tile point, found by brute force, lies
within one voxel edge v of the tile's voxel filter (d² ≤ v²). v is 112 to 117 mm in
the corridor and 153 to 159 mm in the warehouse, and 94% to 99.6% of the queries are
in-map. A query is a hit when the returned distance equals the exact nearest
distance, so a tie counts as a hit whichever point was returned.

.. table:: True nearest neighbor at k = 1, in-map queries, ten seeds (runs/accuracy)

   ==========================  =======  =================  =================
   Rule                        Depth    Corridor (lowest)  Warehouse (lowest)
   ==========================  =======  =================  =================
   first plan (widest gap)     6        94.79% (93.07%)    93.22% (92.51%)
   layer                       6        97.52% (96.55%)    96.62% (95.96%)
   layer                       7        95.68% (95.10%)    94.74% (92.57%)
   ==========================  =======  =================  =================

Depth 6 is therefore the depth for a full tile. With the first plan's rule two
thirds of the misses came from z splits through the floor and through rows of
points on walls, which the layer test and the span of the gap score remove. ICP on
the model, from starts of 150 mm horizontal and 30 mm vertical offset, 3° of yaw and
0.5° of roll and pitch, recovers the pose within 10.1 mm and 0.26° in all 200 runs
of seeds 1 to 5 and 11 to 30 with the layer rule and a point-to-plane fit on
normals that the host takes from the map (runs/icp). With a point-to-point fit the
first plan's rule fails 12 of the 40 runs of seeds 1 to 5, and even the layer rule
misses one run of seed 20 of the warehouse at 0.57°, as exact neighbors do.

The sort budget of step 9 leaves every scene tile of the study as it was. At depth
6 and 7 no tile sorts more than 3,008 records again, and the study run again with
the budget gave the same trees and the same figures (runs/accuracy), as did the
ICP study (runs/icp).

Sequencing
----------

The sequencer in the control domain owns the state of the four data areas and the
two tree copies. A build takes its tile area and a copy that no batch holds, and
marks the copy BUILDING. When it finishes, the copy becomes READY with the tile's
identifier. A batch chooses its copy when it starts and holds it to its end, so a
swap happens only between batches. The full rules, with the outcome wherever two
requests meet, are in the interface specification.

Resets
------

Each domain has a reset synchronizer with asynchronous assertion and synchronous
release. The reset causes and effects are these.

.. table:: Domain resets

   =====  ===================================================  ==========================================================
   Reset  Cause                                                Effect
   =====  ===================================================  ==========================================================
   rx     RX clock watchdog (no RXC edge seen for 1 µs), link  The frame in progress is dropped. Nothing else changes.
          down, power-on
   io     PLL A loss of lock, power-on                         The running batch and build are aborted with a status
                                                               frame (code RESET). The SDRAM is initialized again and all
                                                               four data areas become invalid. Both tree copies are kept.
   core   PLL B loss of lock, a sequencer timeout on core,     The running batch and build are aborted (code RESET, or
          power-on                                             TIMEOUT after a timeout, but a batch whose abort timed
                                                               out keeps the abort's code), the scan DMA is cancelled
                                                               and both copies become EMPTY. The data areas are kept.
                                                               io drops the result frames still in the result FIFO,
                                                               and the batch's end status waits until it has.
   ctrl   PLL C loss of lock, board reset, power-on            Everything returns to its power-on state, because the ctrl
                                                               reset is fed into the other three.
   =====  ===================================================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. Every
asynchronous FIFO resets as a unit: a reset on either side clears both pointers,
and neither side moves until both have left reset (rtl/common/async_fifo.v). The
result queue's FIFOs reset with io only. A core reset does not reset them but
rewinds the frame that the packer has not committed, so the frames committed
before it stay, and io drops them (interface specification, "Core reset during a
batch"). A held
command bus drops a transfer caught by a reset on the receiving side and never
delivers it late. The message router treats the host command FIFO the same way. When
a ctrl reset holds the FIFO, the router drops the rest of a command it has begun,
whose first bytes the reset has already cleared, and sends a command it has not
begun whole once the hold ends. On the other side, when an io reset holds the FIFO,
ctrl drops and counts a message that it has begun to take, so its first bytes are
never joined to the next message (interface specification, "Host command path").
Every wait on another domain has a timeout that aborts with
status code TIMEOUT: the TIMEOUT register's value (1 ms at reset) for the
sequencer's handshakes, and 10 ms for the builder's SDRAM waits, because the
builder is the last SDRAM client and can wait most of a millisecond behind a
line-rate upload and a batch. A BUILD or BATCH that arrives while core is in
reset is refused with code RESET.

A timeout on a wait for core also resets core. The held command bus cannot take
back a command that core has not yet taken, so without the reset a slow core
would start a build or batch that has already been reported as aborted. The
sequencer sets its core reset request, a ctrl register that feeds the
asynchronous input of core's reset synchronizer beside the PLL B lock and the
ctrl reset. It holds the request, and takes no new command, until its own
synchronized copy of the core reset shows core in reset. The reset therefore
lasts at least that round trip, even with core_clk stopped, and its release
stays synchronous to core_clk. The builder's own 10 ms timeout ends the build
with an event and needs no reset.

A stopped RX clock or a dropped link aborts the running batch. The sequencer stops
issuing, the lanes drain, results not yet sent are dropped, and the abort is
counted and reported when the link returns. Both tree copies, the data areas and
any running build are kept, and the next valid batch message runs with no reload.

Rates and margins
-----------------

k = 1 query rate
~~~~~~~~~~~~~~~~

A 16,384-point tile at depth 6 has leaves of 256 points nominally, or 16 rows,
and a query costs 16 cycles in its lane. Two lanes at 90 MHz give
2 × 90 / 16 = 11.25 million queries a second. The 320-point cap limits the worst
leaf to 20 rows. Because a pair of queries never costs more than its slower query
(see "Batch timing"), no tile gives less than 2 × 90 / 20 = 9.0 million a second,
which meets the 8 million of the requirements with 12% to spare. The locator's
D + 1 is at most 9 cycles, below the worst leaf. The packer takes 3k + 3 cycles a
record and 5 cycles a frame, so at k = 1 it keeps up with 14.9 million records a
second. The search unit testbench measures 16,571 cycles for 2,000 queries at
depth 6 (tests/unit/search, full suite), the derived count, which is 10.9 million
a second with the batch's fill.

k = 1 batch time
~~~~~~~~~~~~~~~~

A 32,768-query batch is 16,384 pairs of at most 20 cycles, which is 327,680
cycles or 3.64 ms of search at worst. Its fill adds 3D + 37 cycles at most, 61 at
depth 8 (0.7 µs).
The scan is read from SDRAM at 6 bytes a query. During a line-rate upload the
arbiter still leaves scan reads 56.0 MB/s (see "SDRAM budget"), or 9.33 million
queries a second, so the reads do not limit. The link carries 146 records a
frame, so the batch is 225 frames of 1,538 bytes on the wire, 2.77 ms, which does
not limit either. The packer writes 16-bit words at 90 MHz, 180 MB/s, against
10 bytes a query. The last result leaves within about 3.65 ms plus the last
frame's 12.3 µs, against the 5 ms of the requirements.

k = 8 rate
~~~~~~~~~~

A 16-row leaf costs 4 × 16 = 64 cycles, so two lanes give 2.81 million queries a
second, and the worst 20-row leaf 80 cycles and 2.25 million. As at k = 1, a pair
of queries never costs more than its slower query, so 2.25 million holds on any
tile. A pair needs 2k = 16 cycles at the gatherer and 2 × 27 cycles at the packer
(3k + 3 a record), both below the 64 cycles of a nominal pair. The link carries 28
records of 52 bytes in a 1,530-byte frame, or 2.29 million a second, so the port
rate is 2.25 to 2.29 million, above the 2 million of the requirements. A byte-wide
result FIFO would have capped k = 8 at 90 million bytes / 52 = 1.73 million, which
is why the packer writes 16-bit words.

SDRAM budget
~~~~~~~~~~~~

The assumed part is a 256 Mbit x16 SDR SDRAM at 125 MHz with CAS latency 3, so
the raw bandwidth is 250 MB/s. The budget takes 70% of that, 175 MB/s.

.. table:: SDRAM clients at 70% efficiency

   ================  ==============  ================================================================
   Client            Rate            Derivation
   ================  ==============  ================================================================
   Upload writes     119.0 MB/s      1,464 payload bytes in 1,538 wire bytes at 125 MB/s, 6 bytes a
                                     point with no padding
   Scan reads        at least 56.0   the remainder during a line-rate upload, 9.33 million queries a
                     MB/s            second at 6 bytes
   Builder           the rest        sort-run reads and writes, 8 bytes a record
   Refresh           about 1%        8,192 refreshes in 64 ms, 9 cycles each
   ================  ==============  ================================================================

Upload writes have priority over scan reads because the link cannot be stalled.
Upload bursts are limited so that scan reads keep their share when both are
pending. The arbiter grants upload writes first, then scan reads, then the
sort-run port, and a waiting scan read takes the next burst after at most two
upload bursts in a row. The upload DMA holds its turn while a whole frame waits
in one of its slots, also in the cycles between its requests. Without the hold a
sort-run burst of 128 words (about 1.1 µs with the row opened and closed) or a
scan burst of 96 words could be granted between two frames, and a one-point
frame takes only 84 byte times (0.67 µs) on the wire. The sort-run port is
therefore granted only while no frame waits, and a scan read only after two
upload bursts in a row or while no frame waits.

Tree build time
~~~~~~~~~~~~~~~

A new tile's tree must be ready within 50 ms while batches run. The builder is
the last SDRAM client, so its share is what scan reads and refresh leave. At
k = 1 the link carries at most 146 records in a 1,538-byte frame, which is
125 MB/s / 1,538 × 146 = 11.87 million records a second for any tree, so scan
reads never sustain more than 11.87 million × 6 bytes = 71.2 MB/s. Refresh takes
8,192 × 9 cycles every 64 ms, 0.9% of the raw 250 MB/s, or 2.3 MB/s. The
builder's share is therefore at least 175 - 71.2 - 2.3 = 101.5 MB/s. The planned
share of 107 MB/s in "Tree builder" is the same sum for a depth-6 tile at
11.25 million queries a second (67.5 MB/s) with refresh left out.

The worst allowed tile has 16,384 points, at depth 6, 7 or 8. A cut lies at
most 128 ranks from the median (a layer edge at the lookback limit), so from the
root down a node of level 4 holds 784 to 1,264 records and one of level 5 at most
768. Levels 0 to 3 are always sorted in SDRAM, level 5 and below always on chip.
At most eight level-4 nodes can pass 1,024 records, because 9 × 1,264 + 7 × 784 is
more than 16,384, and those eight hold at most 8 × 1,264 = 10,112 records. A sort
in SDRAM moves 32 bytes a record: the read from sort-run buffer 0, the run write,
the merge read and the write back. The root reads the tile at 6 bytes instead
of 8. A sort again in SDRAM costs the same 32 bytes a record, and the sort budget
limits it to 16,384 records.

.. table:: SDRAM traffic of the worst allowed tile

   ================================================  =========
   Traffic                                           Bytes
   ================================================  =========
   root spread pass, 6 bytes a point                 98,304
   level 0, 30 bytes a record                        491,520
   levels 1 to 3, 32 bytes a record                  1,572,864
   level-4 nodes over 1,024 records, at most 10,112  323,584
   subtree loads, 8 bytes a record                   131,072
   sorts again, at most 16,384 records               524,288
   total                                             3,141,632
   ================================================  =========

At 101.5 MB/s the transfers take 31.0 ms. On top of them comes the on-chip work
that transfers do not hide: sorting the subtrees of 1,024 records or fewer and the
split unit's sweeps. The builder testbench gives it as the measured time less the
traffic time, 7.0 to 7.2 ms at depth 6 and 10.4 to 10.7 ms at depth 8, where two
more levels sort on chip. We estimate that a sort again on chip costs at most
about 0.2 µs a record, because the smallest node that can hold a 64-key layer has
64 records and takes about 1,100 cycles. That is less than the 32 bytes / 101.5
MB/s = 0.32 µs of a sort again in SDRAM, so the worst tile spends its budget in
SDRAM. The worst build is therefore 31.0 + 10.7 = 41.7 ms, 8.3 ms (17%) inside the
50 ms. Put the other way, the build meets 50 ms while the builder averages at least
3,141,632 bytes / (50 - 10.7) ms = 80 MB/s. The heaviest tile we found, twelve
shelves at depth 8 with 3,070,976 bytes, took 41.1 ms in the testbench at
100 MB/s beside 72 MB/s of scan reads.

A line-rate upload beside a running batch stops the build while it lasts. A
32,768-point scan is 196,608 bytes, 1.65 ms at 119.0 MB/s, so the margin covers
five scan uploads during one build. Short frames take longer on the link but
leave the builder more. Beside a scan read at the k = 1 rate the sort-run port
keeps 56% of the SDRAM's data cycles during an upload in one-point frames and 24%
during one in full frames (tb_mem_short_frames). A 32,768-point scan in one-point
frames lasts 22 ms. Without an upload the sort-run port can have at most the 75%
that the scan reads (24%) and refresh leave, so such a scan costs the build at
most 22 × (1 - 56 / 75) = 5.6 ms, and the margin covers one of them during one
build.

SDRAM map
~~~~~~~~~

Addresses are 16-bit word addresses {row, bank, column}.

.. table:: SDRAM areas

   ========================  ============  ===============================================
   Area                      Base          Layout
   ========================  ============  ===============================================
   Tile area 0 and 1         0x000000,     point o at base + 3o as x, y, z
                             0x010000
   Scan area 0 and 1         0x020000,     point o at base + 3o as x, y, z
                             0x040000
   Sort-run buffer 0 and 1   0x060000,     record r at base + 4r as x, y, z, tile index
                             0x070000
   ========================  ============  ===============================================

Resources
~~~~~~~~~

The table gives each unit's share of the first routed image (runs/pnr-first),
counted from the placed netlist. A logic cell is a LUT4 or half of a carry cell,
as nextpnr counts TRELLIS_COMB. The requirements' estimates are in LUTs for the
same units.

.. table:: Resources by unit, first routed image

   ==========================================  ===========  ==========  ======  ===========  ===========
   Unit                                        Logic cells  Flip-flops  DP16KD  MULT18X18D   Estimate
   ==========================================  ===========  ==========  ======  ===========  ===========
   Search: store, lanes, distance, selectors   19,422       26,509      126     114          15,580
   Tree builder                                6,771        3,666       15      0            12,000
   Control domain                              4,093        3,213       1       1            with MAC
   SDRAM controller and DMA                    3,231        2,487       14      0            3,900
   RGMII MAC, UDP framing, router              3,027        3,939       8       0            4,000
   Packer and core dispatch                    811          1,034       0       0            3,000
   Top level: crossings, counters, resets      2,925        1,439       0       0
   Total                                       40,280       42,287      164     115          43,640
   ==========================================  ===========  ==========  ======  ===========  ===========

The search unit is above its estimate (two lane fronts, 32 distance units, two
selectors and the store, 15,580 LUTs together), mostly in the selectors' shadow
merge, whose load and shift multiplexers take about 6,000 LUTs a lane against
4,000. The whole image uses 48% of the logic cells, 78% of the block RAMs and 73%
of the multipliers.

FIFO depths
~~~~~~~~~~~

.. table:: Crossing FIFOs

   ==========================  ===========  ==========  ===================================================
   FIFO                        From, to     Depth       Reason
   ==========================  ===========  ==========  ===================================================
   Receive frames              rx, io       4,096 × 9   2.7 maximum frames, to ride out SDRAM refresh and
                                                        scan bursts while the upload DMA writes at line rate
   Host commands               io, ctrl     2,048 × 9   five maximum register messages
   Engine messages             ctrl, io     2,048 × 9   a status frame and a register response
   Result frames               core, io     8,192 × 9   five full frames, so the lanes keep running while
                                                        one frame is on the wire
   Scan points                 io, core     512 × 48    SDRAM read bursts of 48 words arrive well ahead of
                                                        need
   Sort-run requests           core, io     16 × 41     one request per run
   Sort-run read, write data   io, core     512 × 64    one 128-record burst in flight each way
   ==========================  ===========  ==========  ===================================================

The upload DMA keeps up to four whole data frames in one block RAM of 1,024 × 48
and writes them to SDRAM in the order they arrived. A full frame of 732 words
takes about 6.5 µs to write in eight bursts when the arbiter grants each at once,
against 12.3 µs on the wire, so the DMA falls behind only while the arbiter or a
restart holds it. Four slots let it fall three frames behind before the parser
stops taking bytes. A frame's points are written while its bitmap words are
marked, and the DMA keeps its turn at the arbiter while a frame waits (see "SDRAM
budget"). Short frames are the hard case, because a one-point frame takes only 84
io cycles on the wire. Beside continuous sort-run bursts and a scan read at the
k = 1 rate, one-point frames spend 63 io cycles on average in the DMA and at most
146, waits for the arbiter included, and 16-point frames spend 114 against 170 on
the wire
(tb_mem_short_frames, make unit-mem). A data frame with a new identifier clears
only the area's block flags, one for each 256 points. The 16 bitmap words of a
block are cleared when a frame of the new identifier first touches it, which
costs a frame at most two blocks, 32 io cycles. The receive FIFO therefore only
has to hold what arrives while the parser waits for a slot. Its descriptor FIFO
holds 32 frames, so for one-point frames about 30 frames (20 µs of line rate)
fit, not 4,096 bytes' worth.
