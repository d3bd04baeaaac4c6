novella-knn interface specification
===================================

The host sees the engine as one IPv4 address on a gigabit Ethernet link. It
uploads map tiles and scans as UDP data messages, asks for a tree to be built,
starts batches with a rigid transform, and receives result frames and status
frames. A register bus behind the same UDP port carries configuration, status and
counters. This document gives everything seen at the ports and registers, and
the outcome wherever two requests meet on one area, copy or register.

Ports
-----

.. table:: Top-level ports of novella_knn_top

   =================  =====  =========  ======================================================
   Port               Width  Direction  Function
   =================  =====  =========  ======================================================
   clk_25m            1      in         25 MHz oscillator
   board_reset_n      1      in         board reset, active low, asynchronous
   phy_rxc            1      in         RGMII receive clock, 125 MHz
   phy_rx_ctl         1      in         RGMII RX_DV on the rising edge, RX_DV xor RX_ER on the
                                        falling edge
   phy_rxd            4      in         RGMII receive data, bits 3:0 on the rising edge, 7:4 on
                                        the falling edge
   phy_txc            1      out        RGMII transmit clock, 125 MHz, forwarded from io_clk
   phy_tx_ctl         1      out        RGMII TX_EN and TX_EN xor TX_ER
   phy_txd            4      out        RGMII transmit data
   phy_mdc            1      out        MDIO clock, 2.5 MHz
   phy_mdio           1      inout      MDIO data
   phy_reset_n        1      out        PHY reset, held low for 10 ms after ctrl reset
   sdram_clk          1      out        SDRAM clock, 125 MHz, forwarded from io_clk
   sdram_cke          1      out        clock enable
   sdram_cs_n         1      out        chip select
   sdram_ras_n        1      out        row address strobe
   sdram_cas_n        1      out        column address strobe
   sdram_we_n         1      out        write enable
   sdram_ba           2      out        bank address
   sdram_a            13     out        address
   sdram_dqm          2      out        byte masks
   sdram_dq           16     inout      data
   =================  =====  =========  ======================================================

The pin and bank plan is in doc/pins.rst and constraints/novella_knn.lpf. The PHY
sits in banks 6 and 7 at 2.5 V (LVCMOS25) and the SDRAM, the oscillator and the
board reset in banks 2 and 3 at 3.3 V (LVCMOS33).

Link layer
----------

The engine has one MAC address and one IPv4 address, both set by registers. It
answers ARP requests for its address and accepts IPv4 UDP frames addressed to it
on its UDP port (default 20,046). IPv4 frames with options, fragments, a bad header
checksum or another protocol are dropped and counted. The UDP checksum is ignored
on receive and sent as zero. Frames with a bad FCS, shorter than 64 bytes or
longer than 1,522 bytes are dropped and counted. The receive side takes a frame
behind any number of preamble bytes (0x55) before the SFD, none included. A frame
with any other byte ahead of its SFD is ignored and counted nowhere.

Every reply other than an ARP reply, which goes to the requester (the sender
addresses in its request), and every result or status frame goes to the source
MAC address, IP address and UDP port of the last accepted host frame. That reply
address survives an io reset, so the status frame of an aborted batch still
reaches the host, and is cleared only by a ctrl reset. The largest UDP payload is
1,472 bytes. Sent frames carry the engine's MAC address, IP address and UDP_PORT
as their source, DF set, TTL 64 and an identification that counts UDP frames from
zero.

The PHY must run at 1 Gb/s with in-band status enabled and must add its internal
clock delay in both directions: RXC arrives centred in its data, and TXC leaves
the engine aligned with its data. Link is up when the RX clock runs, the in-band
status says up, and, while CONTROL bit 1 is set, an MDIO poll of the PHY's basic
status register that started after the in-band status came up has said up. A poll
that was under way during an outage therefore cannot drop the link a second time. The poll reads that register twice, because its
link bit latches low, at the PHY address of the last MDIO_COMMAND (0 after
reset).

Messages
--------

Every message is one UDP payload. Multi-byte fields are big-endian, and the first
byte is the message type.

.. table:: Host to engine

   ====  ==========  ====================================================================  ===========
   Type  Name        Fields after the type byte                                            Length
   ====  ==========  ====================================================================  ===========
   0x01  REG_WRITE   n (8, 1 to 64), tag (16), then n × {address (16), data (32)}          4 + 6n
   0x02  REG_READ    n (8, 1 to 64), tag (16), then n × {address (16)}                     4 + 2n
   0x10  TILE_DATA   area (8, 0 or 1), tile id (16), offset (16), count (16, 1 to 244),    8 + 6 count
                     then count points of x, y, z (16 each)
   0x11  SCAN_DATA   area (8, 0 or 1), scan id (16), offset (16), count (16, 1 to 244),    8 + 6 count
                     then count points
   0x20  BUILD       tile area (8), tile id (16), point count (16, 1 to 16,384),           8
                     depth (8), pad (8)
   0x21  BATCH       scan area (8), batch number (16), tile id (16), scan id (16),         60
                     length (16, 1 to 32,768), k (8, 1 to 8), pad (8), rotation r00 to
                     r22 (9 × 32, row major), translation tx, ty, tz (3 × 32)
   0x22  ABORT       pad (8), tag (16)                                                     4
   ====  ==========  ====================================================================  ===========

.. table:: Engine to host

   ====  ===============  ===================================================================  ===========
   Type  Name             Fields after the type byte                                           Length
   ====  ===============  ===================================================================  ===========
   0x81  REG_WRITE_ACK    n (8), tag (16)                                                      4
   0x82  REG_READ_RESP    n (8), tag (16), then n × data (32)                                  4 + 4n
   0x90  RESULT           record count (8), batch number (16), tile id (16), frame sequence    8 + count
                          number (16), then records                                            × (4 + 6k)
   0xA0  STATUS           see "Status frames"                                                  32
   ====  ===============  ===================================================================  ===========

A message whose length disagrees with its fields, whose count is out of range
(including a register message with n = 0), or whose type is unknown is dropped and
counted in RX_UNKNOWN. An empty UDP payload, which has no type byte, is dropped and
counted in RX_DROPPED with the malformed frames. Nothing is sent back for either.

In a RESULT record an empty neighbor slot has distance 2\ :sup:`34` - 1 and index
0x3FFF. The host must test the distance, because 0x3FFF is also the index of a real
point in a full tile.

Host command path
~~~~~~~~~~~~~~~~~

Host messages (types 0x01, 0x02 and 0x20 to 0x22) cross from io to ctrl through
the host command FIFO a byte at a time. ctrl collects a whole message and checks
its length before it acts on any of it, and handles messages one at a time in the
order they arrive. It takes at most one byte a ctrl cycle (20 ns), so the 60 bytes
of a BATCH spend at least 1.2 µs entering ctrl.

An io reset (a loss of lock in PLL A, for example) empties the command FIFO and
holds it until both of its sides are out of reset. ctrl takes no byte from the
FIFO while it is held. What happens to a message that was on its way when the
reset came depends on how much of it ctrl had taken when the hold reached it.

.. table:: Host message caught by an io reset

   ==========================================  =========================================================
   ctrl had taken                              Outcome
   ==========================================  =========================================================
   none of its bytes                           lost in io with the reset. It is not counted, and nothing
                                               is sent back.
   its first byte and not its last             cut. ctrl drops the bytes it holds and counts the message
                                               once in RX_UNKNOWN. It is never executed, none of its
                                               register writes takes effect, and nothing is sent back
                                               (no acknowledge, reply or status frame).
   every byte, the last one included           whole. It is handled as sent, like any message that ctrl
                                               takes during an io reset, so a BUILD or BATCH whose area
                                               claim meets the reset is refused with code RESET. Its
                                               acknowledge, reply or status frame can still be lost if
                                               the reset catches it on its way out.
   ==========================================  =========================================================

A cut message is never joined to the next one. ctrl starts the first message after
the hold with an empty buffer, so that message is executed exactly as sent. A reset
that lands between two messages cuts nothing and counts nothing. For example, an
io reset that catches a BATCH after ctrl has taken 20 of its 60 bytes adds one to
RX_UNKNOWN, sends no BATCH_REFUSED frame and leaves BATCHES_REFUSED as it was, and a
REG_WRITE sent after the reset ends writes its own addresses with its own data.

An io reset also empties the engine message queue in io, so an acknowledge,
reply or status frame that ctrl had handed to io and that had not yet left is
lost. This includes status frames held while the link was down. The end status
of a batch or build lost this way is not sent again.

The host learns of the reset from IO_RESETS, which it reads once the link
answers again. Every batch and build that was running or waiting at the reset has
then ended (STATUS bits 2 to 4 show none held), so their numbers are free again.
The reset makes every data area invalid, so the host uploads the scan and any
tile again before it resends an unanswered BUILD or BATCH. Two register writes
act each time they are written, the abort bit of CONTROL and the start bit of
MDIO_COMMAND, so before resending one of them the host reads the state it acts
on. Every other unanswered message can simply be sent again.

Data upload
~~~~~~~~~~~

Each of the four data areas (tile areas 0 and 1, scan areas 0 and 1) keeps an
identifier, a received bitmap with one bit a point, a count of points written for
the first time, and a high-water mark (the highest offset written plus one). A data
frame writes its points at the offset it carries, so frames may be resent, lost or
reordered. A data frame whose identifier differs from the area's starts the area
again: the bitmap and count are cleared and the new identifier is stored before
the frame's points are written. A point beyond the area (16,384 tile points,
32,768 scan points) drops the whole frame, which is counted in RX_UNKNOWN.

An area is complete for a length L when its count equals L and its high-water mark
is at most L. Every accepted build or batch holds a claim on its area from its
acceptance to its end, and claims nest: a running and a waiting batch on one scan
area hold two, and the area takes data again only when both have ended. A claim is
decided only between data frames, and only after every data frame that is already
waiting in the upload path when the claim arrives. A frame sent right behind a
BUILD or BATCH can therefore still be written before the claim, and if it carries
a new identifier the command fails INCOMPLETE or WRONG_SCAN. Builds and batches
need their area complete for their length and holding the identifier they name.

Data aimed at an area that a running build, a running batch or a waiting batch is
reading is refused and counted, and a DATA_REFUSED status frame is sent, at most
one in each period of the TIMEOUT register (1 ms at reset). A BUILD or BATCH sees
every data frame that the engine received before it.

A DATA_REFUSED frame never takes the room that rule 7 ("Rules from the protocol
model") keeps in the status queue. It is queued only when one status frame for
each held command plus one still fits after it. A refusal that finds less room is
still counted at once in DATA_REFUSED and in the refused field of the next status
frame, and its DATA_REFUSED frame is queued once a held command has ended or the
host has taken enough status frames. Refusals in the meantime share that frame,
which names the area of the last one. Its own refused field can then be zero,
because the frames sent before it have already counted the refusals.

Build
~~~~~

BUILD asks for a tree of the tile in a tile area. It is checked in this order, and
the first failure refuses it with a BUILD_REFUSED status frame:

1. The depth check of the specification ("Tree", "Shape"): code BAD_LENGTH for a
   point count outside 1 to 16,384 or an area other than 0 or 1, BAD_DEPTH for a
   depth above 8 or a depth whose leaves fall outside min(N, 8) to 320 points.
2. No other build may be running, and a copy must be free of batches: code BUSY.
3. The area must hold the named tile id and be complete for the point count: code
   INCOMPLETE, or TIMEOUT when io does not answer this check within one TIMEOUT
   period.

An accepted build claims its tile area and a target copy. The target is a copy
that neither the running nor the waiting batch holds. An EMPTY copy is preferred
(copy 0 when both are), then the READY copy that was built first. The copy becomes BUILDING. When the
build finishes, the copy becomes READY with the tile id, a BUILD_DONE status frame
reports the depth and the rows used, and the tile area is released. If the other
copy held the same tile id it becomes EMPTY, after its batch ends if one holds it.

If core does not take an accepted build within one TIMEOUT period, the build ends
BUILD_ABORTED with code TIMEOUT and its target copy in the copy field, and the
tile area is released. ctrl resets core, and the reset has its usual effects
(specification, "Resets"), so both copies become EMPTY and a running batch ends
BATCH_ABORTED with code TIMEOUT.

Batch
~~~~~

BATCH runs the stored scan in a scan area against a tile. It is checked in this
order, and the first failure refuses it with a BATCH_REFUSED status frame:

1. k must be 1 to 8 (BAD_K), the length 1 to 32,768 and the area 0 or 1
   (BAD_LENGTH), and every rotation entry within the signed 18-bit range
   (BAD_TRANSFORM).
2. At most one batch runs and one waits (BUSY).
3. A copy must be READY with the tile id, or a build of that tile id must be
   running (NO_TILE).
4. The scan area must hold the named scan id (WRONG_SCAN) and be complete for the
   length (INCOMPLETE).

The scan id check means a batch never runs on an older scan that happens to fill
the same area. For example, scan 7 of 240 points fills area 0, then scan 9's only
frame to area 0 is lost. A batch for area 0 naming scan 9 is refused WRONG_SCAN,
although the area's bitmap is full.

An accepted batch claims its scan area. It has taken the value of the
RADIUS_SQUARED register when the sequencer took its BATCH message. It waits while another batch runs or while its tile is
being built. When it starts it takes the READY copy holding its tile and keeps it
to its end. Result frames carry records in query order, frame sequence numbers
from 0, and the tile id. At the end a BATCH_DONE status frame gives the records
and frames sent and the queries and neighbors dropped by the radius, and the scan
area is released.

Each frame covers a fixed range of queries. With Q records per frame for the
batch's k, frame n covers queries n·Q to n·Q + Q - 1, and the last frame the rest,
so a batch of L queries sends exactly ceil(L / Q) frames.

.. table:: Records per frame

   ===  ===  ===  ===  ===  ===  ===  ===  ===
   k    1    2    3    4    5    6    7    8
   Q    146  91   66   52   42   36   31   28
   ===  ===  ===  ===  ===  ===  ===  ===  ===

Rejection radius
~~~~~~~~~~~~~~~~

RADIUS_SQUARED holds the square of the rejection radius in mm². A neighbor whose
squared distance is greater than the value is dropped, and one exactly at the
value is kept. The reset value 0xFFFFFFFF turns rejection off, and with it every
frame and status frame is the same as without the radius. For example, a radius
of 500 mm is written as 250,000 (0x0003D090).

A record whose nearest neighbor is dropped is left out of its frame, at any k.
In every other record the dropped neighbors are the last ones, and each is sent as
an empty slot (index 0x3FFF, distance 2\ :sup:`34` - 1), so records keep their
length of 4 + 6k bytes. A frame carries a record for each query of its range that
keeps a neighbor, and its count field says how many. A frame whose whole range is
dropped is still sent, with count 0 and no records.

The host tells a dropped query from a lost one by the frame ranges. A query with no
record in a frame that arrived was dropped by the radius. A missing sequence
number is a lost frame, and its whole range is lost. The batch's end status gives
the frames sent, the records sent, the dropped queries and the dropped neighbors,
so the host can check that it holds everything. A dropped neighbor is a real
neighbor beyond the radius. The empty slots of a leaf with fewer than k points are
not counted. SATURATED counts every query searched with the saturation flag,
whether its record is dropped or not.

A write to RADIUS_SQUARED applies to every BATCH taken after it and never to a
batch already taken, running or waiting. Host messages are handled one at a time
in the order they arrive, and the sequencer reads the register when it takes a
BATCH message, before any later message is handled. A write sent before a BATCH
therefore applies to it, and one sent after it does not, even while the BATCH
still waits for its scan area's claim.
A ctrl reset sets the register back to 0xFFFFFFFF. A reset of io or of core alone
leaves it as it was. A core reset ends the running batch, and the next batch takes
the register again.

Abort
~~~~~

ABORT, a dropped link or a stopped RX clock aborts the running batch. The lanes
stop issuing and drain, unsent results are dropped, and a BATCH_ABORTED status
frame is sent with code HOST_ABORT, or with LINK_LOST once the link has returned.
Its frames field counts the result frames of the batch that left the engine, its
count field the records in them, and its dropped fields the queries and neighbors
dropped in them, the same figures the host can count in the frames it holds. Result frames already complete in the result
FIFO when a host ABORT lands still leave, so it may be followed by up to five more
full frames of the batch, or more shorter ones when the radius drops records (at
most 16, the depth of the result FIFO's frame descriptors), always before the
BATCH_ABORTED frame. After a link loss the
engine drops every later result frame of the batch, even once the link is back,
so the host holds the frames from sequence number 0 up to the first lost one. A
frame that leaves in the moment before the engine sees the loss is counted in the
frames field and may still be lost on the wire.
A waiting batch is dropped and reported in a BATCH_ABORTED frame of its own. A
running build continues. Both copies and all data areas are kept, and the next
valid BATCH runs with no reload.

If core does not confirm the abort within one TIMEOUT period, ctrl resets core as
after any timed-out wait on core and counts it in TIMEOUTS. The batch still ends
with HOST_ABORT (or LINK_LOST), because that is why it ended. The result frames
still in the result FIFO are dropped as after any core reset (see "Core reset
during a batch"), so the frames field counts only the frames that were sent. The
reset has its usual effects, so here the running build does not continue. It ends
BUILD_ABORTED with code TIMEOUT, and both copies become EMPTY. A waiting batch
still gets its own BATCH_ABORTED with the abort's code, and the data areas are
kept.

Core reset during a batch
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset ends the running batch with BATCH_ABORTED. The code is RESET when
PLL B lost lock and TIMEOUT when ctrl reset core after a timed-out wait on core,
whether that wait was for a build command, for the batch's own command or for the
confirmation of an abort (which keeps the abort's code, as above). The reset does
not clear the result FIFO, so it still holds the frames that core completed
before the reset, up to 16 frames and 8,192 bytes (at most five full frames).
From the moment the sequencer raises the drop and io
receives it, every one of them is read out and dropped. The end status is queued
only once io reports the result FIFO and its byte path empty, and only then does
the sequencer take the next host message or start a waiting batch.

A result frame that the transmitter began before io received the drop is sent
whole. The drop reaches io two to three io cycles after the sequencer raises it,
and after a loss of PLL B lock the sequencer raises it only when it takes the
reset, which can be as late as the end of the step it is in, up to one TIMEOUT
period. Any of the frames in the result FIFO can therefore still be sent after the
reset. The host must not assume that none are. What holds in every case is the
following:

- The frames of the batch that the host receives are a gap-free prefix from
  sequence number 0, and every one of them arrives before the BATCH_ABORTED frame.
- The frames, count, dropped queries and dropped neighbors fields of that
  BATCH_ABORTED frame are exactly the frames, records and radius drops of the
  frames that were sent, and RESULT_FRAMES grows by the same frames.
- No result frame of the batch is sent after its BATCH_ABORTED frame, and none is
  counted in the end status of a later batch.

For example, a k = 1 batch of 2,048 queries has sent frames 0 to 6 when PLL B
loses lock, and frames 7 to 10 wait complete in the result FIFO. If the
transmitter has already begun frame 7 when the drop reaches io, the host receives
frames 0 to 7 and then BATCH_ABORTED (RESET) with frames 8 and count 1,168. Frames
8 to 10 are dropped. A BUILD and a BATCH sent right behind are taken after the
BATCH_ABORTED frame, and the new batch starts on an empty result FIFO.

A loss of PLL B lock can stop core's clock along with the reset. Core's units
then take the reset only on the first clock edge after the clock returns, and on
that edge the packer can still complete a frame of the aborted batch. io
therefore goes on dropping result frames until core has left the reset and io
has reported the result path empty once more, at least 32 ctrl cycles later, and
no batch starts before then. Such a frame is never sent and is counted nowhere.
The end status does not wait for this.

While the sequencer waits for io's report it takes no BUILD, BATCH or ABORT.
ctrl answers register reads and writes itself, so they are answered during the
wait, except those that arrive behind a BUILD, BATCH or ABORT, because host
messages are handled in the order they arrive.

ctrl trusts io's report only 32 ctrl cycles (640 ns) after it has raised the drop
and, for a core reset, seen core in reset. The end status of a batch ended by a
core reset therefore comes at least that long after the reset. The clock and
reset plan derives the figure. The wait for the report is limited to one TIMEOUT
period. io drops a frame by reading it out a byte an io cycle, so emptying the
8,192 bytes that the FIFO can hold takes about 66 µs, behind a frame already on
the wire (12.3 µs for a full one) and longer while status and register frames
take the transmitter first. If the wait runs out, the end status is queued all
the same and counted in TIMEOUTS, io keeps dropping, and the next batch starts
only once io has reported the FIFO empty. With a running core clock that needs a
TIMEOUT below the time above. A core clock that stops with its reset keeps the
words of the frame the packer had open in the FIFO until the clock returns, so
the report cannot come and the end status follows the loss of lock by one
TIMEOUT period, with TIMEOUTS counting one. The three rules above assume that io has received the drop before ctrl
takes the status's figures, which the 32-cycle wait ensures for a TIMEOUT of at
least 32 cycles. With a smaller value a frame granted between the two can be
sent, counted in RESULT_FRAMES and missing from the status.

Drain time-out
~~~~~~~~~~~~~~

At the end of every batch the sequencer waits, for at most one TIMEOUT period,
until the frames that core reported for it have left the transmitter or been
dropped. If some are still held when the period runs out, the time-out is counted
in TIMEOUTS, and io drops the rest and empties the result FIFO as after a core
reset. Core is not reset. A batch that core reported complete then ends
BATCH_ABORTED with code TIMEOUT rather than BATCH_DONE, and a batch ended by an
abort keeps the abort's code. The fields of the end status count the frames sent,
as above. With the reset value of TIMEOUT (1 ms) a drain does not time out,
because the 8,192 bytes that the result FIFO can hold leave within about 80 µs
when nothing else takes the transmitter.

An io reset empties the result FIFO with the rest of io. The frames in it are
lost and counted neither as sent nor as dropped, the drain ends without waiting
for them and without a time-out, and the batch ends BATCH_ABORTED with code
RESET.

Status frames
-------------

.. table:: STATUS frame (32 bytes)

   ======  ===============  ==================================================================
   Bytes   Field            Meaning
   ======  ===============  ==================================================================
   0       type             0xA0
   1       kind             1 BUILD_DONE, 2 BUILD_REFUSED, 3 BATCH_DONE, 4 BATCH_REFUSED,
                            5 BATCH_ABORTED, 6 BUILD_ABORTED, 7 DATA_REFUSED
   2       code             see below
   3       copy             copy used (0 or 1), 0xFF where none
   4-5     id               batch number for batch kinds, tile id for build kinds, area for
                            DATA_REFUSED
   6-7     tile id          tile id of the build or of the batch's copy, and for
                            BATCH_REFUSED the tile id that the BATCH named
   8-11    count            records sent (batch kinds) or points built (build kinds)
   12-13   frames           result frames sent (batch kinds) or rows used (build kinds)
   14      depth            depth used (build kinds), and for BUILD_REFUSED the requested
                            depth (bits 3:0 of the BUILD's depth field)
   15      pad              zero
   16-17   aborts           BATCH_ABORTED frames queued since ctrl took the previous status
                            frame to send, this frame's own and any queued behind it
                            included
   18-19   refused          data frames refused since the previous status frame
   20-23   dropped queries  records dropped by the rejection radius in the frames that
                            left (BATCH_DONE, BATCH_ABORTED), otherwise zero
   24-27   dropped          neighbors dropped by the rejection radius in the frames that
           neighbors        left (BATCH_DONE, BATCH_ABORTED), otherwise zero
   28-31   pad              zero
   ======  ===============  ==================================================================

ctrl fills in the aborts and refused fields when it takes a status frame from its
queue to send it. When the link returns to the held BATCH_ABORTED frames of a
running and a waiting batch, the running batch's frame carries 2 in its aborts
field and the waiting batch's frame 0. After an ABORT with the link up, ctrl has
usually sent the running batch's frame before the waiting batch's is queued, so
each carries 1.

.. table:: Status codes

   ====  =============  ==========================================================
   Code  Name           Meaning
   ====  =============  ==========================================================
   0     OK             completed
   1     BAD_DEPTH      depth above 8, or leaves outside min(N, 8) to 320 points
   2     INCOMPLETE     the area is not complete for the named length
   3     BUSY           no room: a build running, or a batch running and one waiting
   4     NO_TILE        no copy holds the tile and no build of it runs
   5     BAD_TRANSFORM  a rotation entry outside the signed 18-bit range
   6     BAD_LENGTH     point count or scan length out of range
   7     WRONG_SCAN     the scan area holds another scan id
   8     LINK_LOST      aborted by a dropped link or stopped RX clock, or a BATCH
                        taken while the link was down
   9     RESET          aborted by a domain reset
   10    TIMEOUT        a wait on another domain timed out. A wait on core also
                        resets core.
   11    HOST_ABORT     aborted by an ABORT message or the abort register
   12    BAD_K          k outside 1 to 8
   ====  =============  ==========================================================

Registers
---------

Registers are 32 bits wide at 16-bit addresses. Writes to read-only registers and
to unused addresses are acknowledged and have no effect. Reads of unused
addresses return zero.

.. table:: Register map

   =======  ===============  ======  ===========  ====================================================
   Address  Name             Access  Reset        Meaning
   =======  ===============  ======  ===========  ====================================================
   0x0000   ID               RO      0x4E4B4E4E   identifies the image
   0x0004   VERSION          RO      0x00010004   major (31:16), minor (15:0)
   0x0010   MAC_HIGH         RW      0x0000024E   MAC address bytes 0 and 1 in bits 15:0
   0x0014   MAC_LOW          RW      0x4B4E4E01   MAC address bytes 2 to 5
   0x0018   IP_ADDRESS       RW      0xC0A80A02   IPv4 address
   0x001C   UDP_PORT         RW      0x00004E4E   UDP port in bits 15:0
   0x0020   STATUS           RO      see below    link and engine state
   0x0024   COPY_TILES       RO      0x00000000   tile id of copy 0 (15:0) and copy 1 (31:16), zero for
                                                  an EMPTY copy and not defined for a BUILDING one
   0x0028   LAST_BUILD       RO      0x00000000   depth (3:0), rows used (26:16) of the last build
   0x002C   CONTROL          RW      0x00000002   bit 0 abort (write 1, reads 0), bit 1 MDIO link poll
   0x0030   MDIO_COMMAND     RW      0x00000000   bit 31 start, bit 26 read, 25:21 PHY address, 20:16
                                                  register, 15:0 write data
   0x0034   MDIO_DATA        RO      0x00000000   bit 31 busy, 15:0 read data of the last MDIO_COMMAND
                                                  read
   0x0040   TIMEOUT          RW      0x0000C350   cross-domain wait limit in ctrl cycles (1 ms)
   0x0044   RADIUS_SQUARED   RW      0xFFFFFFFF   square of the rejection radius in mm², 0xFFFFFFFF
                                                  for no rejection (see "Rejection radius")
   0x0100   counters         RO      0            see "Counters"
   =======  ===============  ======  ===========  ====================================================

.. table:: STATUS register

   ======  =========================================================================
   Bits    Meaning
   ======  =========================================================================
   0       link up (in-band status and, when polled, the PHY)
   1       RX clock running
   2       batch running
   3       batch waiting
   4       build running
   6:5     copy 0 state (0 EMPTY, 1 BUILDING, 2 READY)
   8:7     copy 1 state
   12:9    data areas complete for their last claim (tile 0, tile 1, scan 0, scan 1).
           A bit is set when the last BUILD or BATCH claim of its area found the
           area complete and holding the named id. It is clear before the first
           claim and after an io reset.
   13      io in reset
   14      core in reset
   ======  =========================================================================

MAC, IP and UDP port writes take effect between frames. A frame that is being
received or sent when the write lands completes with the old values. Writes during
a batch have no effect on the batch, whose parameters are taken from its BATCH
message and, for the radius, from RADIUS_SQUARED when the BATCH was taken.

Counters
~~~~~~~~

Counters are 32 bits, wrap at 2\ :sup:`32`, and clear only on a ctrl reset. Each
is read as a snapshot taken when the read reaches it.

.. table:: Counters

   =======  =====================  ======================================================
   Address  Name                   Counts
   =======  =====================  ======================================================
   0x0100   RX_GOOD                frames of 64 to 1,522 bytes received with a good FCS,
                                   no RX_ER and room in the receive FIFO, whether
                                   addressed to the engine or not
   0x0104   RX_FCS_ERRORS          frames with a bad FCS or with RX_ER asserted
   0x0108   RX_DROPPED             frames not for us, shorter than 64 or longer than 1,522
                                   bytes, received while the receive FIFO was full, or
                                   malformed (IPv4 header, UDP length)
   0x010C   RX_UNKNOWN             messages of unknown type or bad length, and host
                                   messages cut by an io reset (see "Host command path")
   0x0110   DATA_ACCEPTED          data frames written
   0x0114   DATA_REFUSED           data frames refused because their area was being read
   0x0118   POINTS_FIRST           points written for the first time
   0x011C   POINTS_REPEATED        points written again
   0x0120   BUILDS_DONE            BUILD_DONE frames
   0x0124   BUILDS_REFUSED         BUILD_REFUSED frames
   0x0128   BATCHES_DONE           BATCH_DONE frames
   0x012C   BATCHES_REFUSED        BATCH_REFUSED frames
   0x0130   BATCHES_ABORTED        BATCH_ABORTED frames
   0x0134   RESULT_FRAMES          result frames sent, not those dropped after a link
                                   loss, a core reset or a drain time-out
   0x0138   SATURATED              queries with the saturation flag
   0x013C   LINK_DROPS             link-down events, a stopped RX clock included
   0x0140   RX_CLOCK_STOPS         RX clock watchdog events
   0x0144   TX_FRAMES              frames sent
   0x0148   TIMEOUTS               cross-domain timeouts
   0x014C   IO_RESETS              io domain resets not caused by a ctrl reset
   0x0150   CORE_RESETS            core domain resets not caused by a ctrl reset, those
                                   after a timeout included
   0x0154   DROPPED_QUERIES        records dropped by the rejection radius, the sum of the
                                   end statuses' dropped queries, added when each is queued
   0x0158   DROPPED_NEIGHBORS      neighbors dropped by the rejection radius, the sum of
                                   the end statuses' dropped neighbors
   =======  =====================  ======================================================

A data frame is counted in DATA_ACCEPTED, POINTS_FIRST and POINTS_REPEATED together,
once its last word is written to the SDRAM and its points are marked in the
area's bitmap. A frame cut by an io reset is
counted in none of the three, even if its points were already marked in the
area's bitmap, because the reset makes every data area invalid.

Where requests meet
-------------------

.. table:: Outcomes

   ========================================  ====================================================================
   Case                                      Outcome
   ========================================  ====================================================================
   BUILD while a build runs                  refused BUSY. Builds do not queue.
   BUILD while a batch runs and one waits    refused BUSY when both copies are held by those batches.
   Data into an area a build or batch reads  refused and counted, DATA_REFUSED status. The area is unchanged.
   Data into the other area of that kind     accepted. This is how the next tile or scan is uploaded.
   Data with a new id into an area           accepted. The area restarts with the new id, and the old upload
                                             is lost.
   Two data frames for one point             the later one's coordinates are stored, and the point counts once.
   BATCH naming a tile that is being built   accepted, waits for BUILD_DONE, then runs on the new copy, also
                                             when the other copy holds the tile READY. If the build is
                                             aborted, the batch runs on the other copy if that copy holds the
                                             tile, and otherwise ends BATCH_ABORTED with the build's code.
   BATCH naming a tile held by both copies   runs on the copy built last.
   BATCH while a batch runs                  accepted as the waiting batch. It starts in the cycle after the
                                             running one ends, with its own copy choice.
   BATCH while a batch runs and one waits    refused BUSY.
   BUILD finishing during a batch            the new copy becomes READY at once. The running batch keeps its
                                             copy. The swap happens at the next batch start.
   Register write during a batch             takes effect between frames. The batch is unaffected.
   RADIUS_SQUARED write with a batch         the running and the waiting batch keep the radius they were
   running or waiting                        taken with. The next BATCH taken uses the new value. This row,
                                             not the one above, decides for RADIUS_SQUARED.
   Register read and write in one message    done in message order.
   ABORT with no batch                       no effect, no status frame.
   Link loss during an upload                frames stop arriving. The area keeps what arrived, and the host
                                             resends the rest.
   Link loss during a build                  the build continues and its BUILD_DONE is sent when the link is
                                             back (status frames are kept while the link is down).
   Host messages while statuses are held     the sequencer takes a BUILD, BATCH or ABORT only with room in its
                                             status queue (rule 7). Later messages collect in the host command
                                             FIFO. Once it is full every frame waits, data frames too, and
                                             frames that find the receive FIFO full are dropped and counted in
                                             RX_DROPPED. Every held status frame is sent when the link returns.
   Link loss during a batch                  the batch is aborted and reported with LINK_LOST when the link
                                             returns. Copies, areas and the build are kept. This holds until
                                             the end status is queued, so a loss after the search has finished
                                             also gives LINK_LOST.
   BATCH while the link is down              refused LINK_LOST after the field checks and the RESET check. The
                                             status frame is sent when the link returns.
   BUILD or BATCH while core is in reset     refused with code RESET.
   Core event that meets a core reset        dropped, because the reset has already ended the batch or build
                                             with its own status frame.
   Core reset with result frames in the      the frames that the transmitter has not begun when the drop
   result FIFO                               reaches io are dropped. The BATCH_ABORTED frame follows every frame
                                             sent and counts exactly those ("Core reset during a batch").
   Result frame begun as core's reset is     sent whole, counted in the batch's end status and received before
   requested or taken                        it.
   BUILD and BATCH right after a core reset  taken only after the aborted batch's end status, which waits until
   or an abort time-out                      io has emptied the result FIFO. The new batch sends only its own
                                             frames, from sequence number 0.
   Drain that times out                      the rest of the batch's frames are dropped, and the batch ends
                                             BATCH_ABORTED, code TIMEOUT or the abort's code, after io has
                                             emptied the result FIFO.
   Core reset and link loss on one batch     the order is free. The batch ends with one BATCH_ABORTED frame,
                                             LINK_LOST if the sequencer took the link loss first and RESET if
                                             it took the reset first (for example while the abort waits for
                                             room in the status queue). A core reset that begins and ends
                                             while the sequencer is busy is still taken afterwards.
   First BUILD after reset                   goes to copy 0.
   io reset with a host message part-way     the message is dropped and counted once in RX_UNKNOWN, and never
   into ctrl                                 executed. The next message is executed exactly as sent (see
                                             "Host command path").
   io reset between two host messages        nothing is cut or counted in ctrl. A message still in io is lost
                                             with the reset and is not counted.
   ========================================  ====================================================================

Rules from the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models of doc/protocol_model.rst pass only with the rules below. The
last column says whether the RTL follows each one.

.. table:: Ordering rules

   ==  ========================================================================  ==============
   #   Rule                                                                      RTL
   ==  ========================================================================  ==============
   1   A waiting batch dropped by ABORT, link loss or a domain reset gets its    yes
       own BATCH_ABORTED frame, after the running batch's.
   2   A waiting batch whose build is aborted ends with one status frame,        yes
       BATCH_ABORTED with the build's code.
   3   A batch's end status is queued only after its last result frame has       yes
       left the transmitter or been dropped. After a core reset or a drain
       time-out that is when io reports the result FIFO empty.
   4   Once one result frame of a batch is dropped, every later frame of the     yes
       batch is dropped too, so the host holds a gap-free prefix.
   5   A batch counts as running until its end status is queued, so a link       yes
       loss during the final drain ends it LINK_LOST.
   6   A BATCH taken from the receive FIFO while the link is down is refused     yes
       LINK_LOST.
   7   A host message is taken only with room for one status frame per held      yes
       command plus one. A DATA_REFUSED frame is queued only with room beyond
       that.
   8   A build that does not end in BUILD_DONE leaves its target copy EMPTY.     yes
   9   A timeout on the builder or the search resets core, because the held      yes
       command bus cannot withdraw a request.
   10  A worker ignores a cancel that finds it idle, and a DONE that meets a     yes
       cancel ends the job.
   11  A BATCH that arrives while a batch waits is refused BUSY.                 yes
   12  The data check and every claim of an area are decided in one process,     yes
       and a claim takes effect only when every accepted frame of that area
       has been written.
   ==  ========================================================================  ==============

The host must not reuse a batch number until the end status of the last batch with
that number has arrived, and must give new content a new tile or scan id.

The DATA_REFUSED status frame carries code 0, copy 0xFF, the area in the id field
(0 and 1 for tile areas 0 and 1, 2 and 3 for scan areas 0 and 1), and zero tile id,
count and frames.

Timing budgets
--------------

Each budget below is worked at 125 MHz (T = 8.0 ns) from the figures in its
table. A figure marked (A) is assumed. Most of the FPGA figures come from the
Project Trellis timing database for the LFE5U-85F at speed grade 8, which is
neither a data sheet nor a routed report, because nextpnr reports no
pad-to-register times for these paths. They are to be replaced by the ECP5 and
ECP5-5G Family Data Sheet, External Switching Characteristics, and a board
bring-up must measure the rest first.

SDRAM
~~~~~

Commands, addresses, byte masks and write data leave from output registers in
the PIOs on the rising edge of io_clk. The SDRAM clock is PLL A's CLKOS,
forwarded through an ODDRX1F. It lags io_clk by L = 3.33 ns, which is 2.5 steps
of the 750 MHz VCO (CLKOS_CPHASE 7 and CLKOS_FPHASE 4 against CLKOP's 5 and 0).
Read data is captured in the PIO input registers on io_clk, READ_LATENCY = 4
edges after the edge that launched the READ. The controller takes each write word
from its client a cycle before the WRITE and holds it in a fabric register, so the
clients' word selects never reach the DQ output registers at the device's edge.

.. table:: SDRAM figures

   ===========================================  ============  ========================
   Item                                         Value (ns)    Source
   ===========================================  ============  ========================
   tIS, tIH of the part                         1.5, 0.8      \(A) 256 Mbit x16, CL 3
   tAC, tOH of the part                         5.4, 2.7      \(A)
   tRCD, tRP of the part                        20, 20        \(A)
   tRAS of the part                             44            \(A)
   tRC, tRFC of the part                        66, 66        \(A)
   tWR of the part                              15            \(A)
   tMRD of the part                             2 clocks      \(A)
   refreshes of the part in 64 ms               8,192         \(A)
   PIO output register, clock to pad cell       1.02          \(A) Trellis
   ODDRX1F, clock to pad cell                   0.74          \(A) Trellis
   LVCMOS33 output pad                          1.82 to 2.19  \(A) Trellis
   LVCMOS33 input pad                           0.92 to 0.97  \(A) Trellis
   PIO input register setup, hold               0.32, 0.26    \(A) Trellis
   io_clk to SDRAM clock skew at the I/O cells  ±0.3          \(A)
   output pad mismatch between two pins         ±0.1          \(A)
   clock to command trace mismatch              ±0.1          \(A)
   clock trace, DQ trace                        0.4 to 0.8    \(A) each
   ===========================================  ============  ========================

A command and the clock edge that samples it take the same kind of pad, and the
clock's ODDRX1F is 0.28 ns faster than the command's output register. The edge
therefore reaches the part L - 0.28 ns after the command changes, within a skew
of s = 0.3 + 0.1 + 0.1 = 0.5 ns. Byte masks and write data take the same path.

Read data comes back on the SDRAM clock, so it reaches the input registers
later than the io_clk edge by d = ODDRX1F + output pad + clock trace + DQ trace +
input pad, plus or minus the clock skew. That gives d = 3.98 ns at least and
5.80 ns at most. The word of a READ launched at 0 ns is valid at the registers
from 2T + L + tAC + d(max) = 30.53 ns to 3T + L + tOH + d(min) = 34.01 ns, and
the fourth edge samples it at 32 ns.

.. table:: SDRAM margins

   ====================================  ================================  ================================
   Path                                  Setup (ns)                        Hold (ns)
   ====================================  ================================  ================================
   command, mask, write data at part     L - 0.28 - s - tIS = 1.05         T - L + 0.28 - s - tIH = 3.65
   read data at PIO input registers      32 - 30.53 - 0.32 = 1.15          34.01 - 32 - 0.26 = 1.75
   ====================================  ================================  ================================

The phase L trades the command setup (L - 2.28) against the read setup
(4.48 - L). They are equal at L = 3.38 ns, and 3.33 ns is the nearest PLL step
(a step is an eighth of the VCO period, 0.167 ns). The earlier phase of 6.0 ns
left the read setup at -1.52 ns. READ_LATENCY and L must change together.

We considered capturing DQ on a second clock from a spare PLL A output. The
input, output and tristate registers of an ECP5 IOLOGIC share one clock, and
nextpnr stops with conflicting clocks when they differ, so each DQ pin would
lose either its capture register or its output registers. An input delay on DQ
does not help either, because it moves the data later and the setup side is
already the shorter one at the fourth edge.

RGMII
~~~~~

The PHY adds its internal 2 ns delay in both directions. On receive, RXC
arrives centred in its data, and each data bit is valid at the FPGA pins from
1.0 ns before to 1.0 ns after each RXC edge (A), board included. RXC passes its
own input pad, a route to the DCCA and the primary clock tree before it reaches
SCLK of the IDDRX1F cells. We call that whole delay from the RXC pin c. A data
bit passes only its input pad and two short IOLOGIC routes, so the sampling
point lands well after the data's window. To bring it back, RXD and RX_CTL each
pass a DELAYG of 82 taps (DEL_MODE USER_DEFINED), which nextpnr places in the
pin's IOLOGIC. A DELAYG takes at most 127 taps.

.. table:: RGMII receive figures

   =========================================  ============  ========================
   Item                                       Value (ns)    Source
   =========================================  ============  ========================
   PHY valid window around each edge          ±1.0          \(A)
   LVCMOS25 input pad p, RXC and data pins    0.83 to 0.88  \(A) Trellis
   RXC pad to DCCA route                      0.25          \(A) nextpnr, this pinout
   RXC clock tree insertion                   1.5 to 2.5    \(A)
   c, RXC pin to IDDRX1F SCLK                 2.58 to 3.63  sum of the three above
   IOLOGIC routes (pad to PADDI, INDD to DI)  0.15          \(A) Trellis
   DELAYG D, 82 taps of 25 ps                 2.05          \(A)
   IDDRX1F setup, hold                        0.31, 0.20    \(A) Trellis
   =========================================  ============  ========================

.. table:: RGMII receive margins

   ==========================================================  ===========
   Check                                                       Margin (ns)
   ==========================================================  ===========
   setup: c(min) + 1.0 - p(max) - 0.15 - D - 0.31              0.19
   hold: 1.0 + p(min) + 0.15 + D - c(max) - 0.20               0.20
   ==========================================================  ===========

The two margins always add up to 0.39 ns, and each tap moves 25 ps from the
setup side to the hold side. The closest balance is 82 taps (81 taps would
give 0.215 and 0.175 ns). Without the delay the hold margin is -1.85 ns. The earlier
44 taps left it at -0.75 ns, because c then counted only the clock tree. The
margins absorb an error of about 0.2 ns in c, or of about 10% in the tap size,
so those two are the first things to measure on a board.

On transmit, TXD, TX_CTL and TXC all leave through ODDRX1F cells clocked by
io_clk, so they are aligned at the pins within ±0.5 ns (A). The PHY samples
2.0 ns after each TXC edge and needs 1.0 ns (A) of setup and hold, which leaves
2.0 - 0.5 - 1.0 = 0.5 ns on each side.

Simulating the budgets
~~~~~~~~~~~~~~~~~~~~~~

The SDRAM clock phase counts on the read round trip d, so read data must not
come back in zero time. With d = 0 the word would leave the registers' window
at 30.03 ns, before the fourth edge. The BB model of the DQ pads therefore
always delays read data by the middle of d (4.89 ns), and the DELAYG model
always adds its 2.05 ns. That is more than a quarter period, so the IDDRX1F
model always samples on SCLK delayed by the middle of c less the middle of the
data path ahead of the DELAYG (3.105 - 1.005 = 2.10 ns), as the cells on the
device do. The other models keep their pins free of delay unless the testbench
is built with one of the defines below (TB_DEFINES of scripts/run_tb.sh).

.. table:: Board delay defines

   ==========================  =================================================================
   Define                      Effect
   ==========================  =================================================================
   BOARD_DELAYS_BUDGET         every figure of the tables above, at its worst end
   BOARD_DELAYS_OFF_SDRAM      as the budget, with both SDRAM traces 1.5 ns longer
   BOARD_DELAYS_OFF_RGMII_RX   as the budget, with the RXC clock tree insertion 0.5 ns longer
   BOARD_DELAYS_OFF_RGMII_TX   as the budget, with 0.6 ns more skew between the transmit pins
   BOARD_DELAYS_OFF_MARGIN     all three of the above
   ==========================  =================================================================

The SDRAM checking model applies the command figures to its setup and hold
checks. It delays its read data by the traces and drives a new random word
every 0.23 ns while a word is not yet sure at the FPGA pins. The BB model
carries the FPGA part of the read path and shows the inverse of each new value
until it is sure at the input register. The IDDRX1F model replaces any sample
whose data moves inside its window of the receive budget with a random bit. An
inverted sample would come out right when the sampling point has already slipped
into the neighbouring nibble, as it does with no DELAYG. The PHY model keeps
its receive pins ideal, because its self-test loops them back to its own
transmit side, and the PHY's ±1.0 ns window is applied in the IDDRX1F model
instead. A sample taken while the data is not sure is wrong in some bits, so a
wrong phase or delay corrupts data and fails the run.

make tb-io-timing runs the scan_basic and rx_errors cases under Verilator with
BOARD_DELAYS_BUDGET, which must pass, and with BOARD_DELAYS_OFF_MARGIN and
BOARD_DELAYS_OFF_RGMII_RX, in each of which both cases must run to their summary
and fail. The transmit side alone would already fail the BOARD_DELAYS_OFF_MARGIN
run, so the receive side gets a run of its own. We also ran the other two
interfaces past their margins alone, and the budget delays with the earlier
SDRAM clock phase, with the earlier 44 taps and with no DELAYG. The table gives
the failed checks out of all checks made. A case stops early once the link
cannot come up, and rx_errors reads no SDRAM data back, so it passes when only
the read path is broken.

.. table:: Board delay runs of scan_basic and rx_errors (Verilator)

   ============================================  ==============  ==============
   Build                                         scan_basic      rx_errors
   ============================================  ==============  ==============
   BOARD_DELAYS_BUDGET                           0 of 3763       0 of 132
   BOARD_DELAYS_OFF_MARGIN                       22 of 22        9 of 9
   BOARD_DELAYS_OFF_SDRAM                        2622 of 3763    0 of 132
   BOARD_DELAYS_OFF_RGMII_RX                     22 of 22        9 of 9
   BOARD_DELAYS_OFF_RGMII_TX                     258 of 258      245 of 245
   budget, SDRAM clock phase 6.0 ns              2615 of 3763    0 of 132
   budget, DELAYG of 44 taps                     22 of 22        9 of 9
   budget, RGMII data without DELAYG             22 of 22        9 of 9
   ============================================  ==============  ==============

scripts/check_io_packing.py reads the placed.json of a routed run and fails
unless every register on an RGMII or SDRAM pin (the ports of those interfaces in
constraints/ports.txt) is in the pin's IOLOGIC, as an input, output or
tristate register or a DDR cell.
