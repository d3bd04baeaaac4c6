Protocol model
==============

The sequencer in the control domain decides everything that can collide: which
data frames may write an area, which copy a build overwrites, which copy a batch
reads, and which status frame the host gets for every command. io and core only
carry out its commands and report back across asynchronous crossings. Because
the ordering of those commands and reports is the main job of the block, we
checked it with two Murphi models before writing the RTL. Both are in
model/protocol and run with ``make model`` (rumur, about ten minutes on 15
cores, most of it compiling).

Message model
-------------

host_protocol.m follows every host message through the engine. The host sends
any message at any time: TILE_DATA and SCAN_DATA for one frame of an area,
BUILD, BATCH and ABORT. Up to two host frames are in flight at once, and the
sequencer takes them in any order, so a frame can be lost, resent, late or
overtaken. The link can drop and return, and io, core and ctrl can each be
reset at any point.

The sequencer holds the tables of the interface specification: for each area its
identifier and received bitmap, for each copy its state (EMPTY, BUILDING, READY
with a tile id), the build, the running batch and the waiting batch. It talks to
the builder and to the search over held command buses (START, CANCEL) and gets
STARTED, DONE or STOPPED back, one report at a time, so a CANCEL and a DONE can
cross. Result frames go through the result FIFO and status frames through the
engine message FIFO, and the two meet at the transmitter. A report or message
that a state does not expect stops the check with an error. The only message
that the rules allow to have no effect is an ABORT that finds no batch.

The model also keeps what the hardware really holds: which tile the RAM of each
copy contains and which points each area holds. The checks are these.

.. table:: Checks of the message model

   ==========  ===================================================================
   Kind        Check
   ==========  ===================================================================
   Ownership   No data frame is written into an area while the builder or the
               search reads it. The builder never writes a copy that the running
               batch or the waiting batch holds, or that the search is reading.
   Data        A build ends with a tree of exactly its tile. A batch searches only
               a copy whose RAM holds its named tile, and reads only scan points of
               the scan id it names.
   Order       Result frames of a batch reach the host in sequence from 0. Every
               accepted batch has exactly one end status (BATCH_DONE, BATCH_ABORTED
               or BATCH_REFUSED), and BATCH_DONE follows all of its result frames.
               Every BUILD has exactly one status. No status frame is lost.
   Deadlock    From every state the engine can return to idle with nothing owed
               to the host (a rumur liveness property).
   ==========  ===================================================================

Every disturbance (frame loss, link loss, resets, watchdog timeouts) is allowed
only while a flag is set, and one rule clears the flag for good. Idle is
reachable from every state with the flag cleared, so the liveness check shows
that the engine finishes its work with no reset and no timeout to help it. A
watchdog may fire at any time while the flag is set, which covers a worker that
is only slow as well as one that hangs.

Sizes
~~~~~

The smallest size at which requests collide is two tile areas, two scan areas,
two copies, two tile ids, two scan ids, two batch numbers (a running and a
waiting batch) and two frames per upload. With every disturbance on, that model
runs far past five minutes (we stopped it at 25 million states), so
``make model`` checks it in five cuts. Each cut is the same file with a few
constants changed. An area kind that a cut does not upload counts as complete
for any identifier.

.. table:: Configurations of the message model

   ================  ===========================================  =====================  ==========  =======
   Configuration     Host traffic                                 Disturbances           States      Time
   ================  ===========================================  =====================  ==========  =======
   host_tiles        tile data into two areas, BUILD, BATCH       frame loss             2,464,810   TIME1
   host_tiles_reset  tile data into one area, BUILD, BATCH        frame loss, io reset   832,156     TIME2
   host_scans        scan data into two areas, BUILD, BATCH of    frame loss             920,536     TIME3
                     two frames
   host_scans_abort  scan data into one area, BUILD, BATCH of     frame loss, link       1,886,218   TIME4
                     two frames, ABORT                            loss, io reset
   host_faults       BUILD, BATCH (three batch numbers), ABORT    all                    1,396,672   TIME5
   ================  ===========================================  =====================  ==========  =======

The times are for the whole checker run, of which the liveness proof takes
about two thirds, on the 15-core machine with other jobs running.

Pipeline model
--------------

upload_pipeline.m looks at one place in the upload path cycle by cycle: a data
frame is checked when its header is parsed, but its points reach the SDRAM
later, while a BUILD may be taken in between. Each rule is one clock edge of io,
ctrl or core, and each domain's registers change together on its edge. The
model has the io parser, the DMA write queue (two frames of two beats), the io
to ctrl FIFO, the answer from ctrl, the START and DONE crossings to and from
core, and the sequencer's tables for two areas: received bitmap, claim, and the
count of accepted frames not yet written. Every crossing takes two edges of the
receiving clock. The stalls are the ones the design has: the upload DMA writes
a beat only when the arbiter grants it, the parser waits for room in the queue
and the FIFO, and the sequencer takes one message a cycle. There is no bypass:
a queue entry freed on an edge is used on the next one.

The check is that no beat is written into an area between the builder's first
read of it and its DONE, and that the builder reads only frames whose last beat
has been written. From every state the pipeline must be able to drain.

Two questions were checked, each by turning one rule off:

1. Can a build start reading an area while an accepted frame is still being
   written? Yes, if the sequencer claims the area and starts the build as soon
   as the bitmap is full. Accepting a frame marks its points received, while
   the write waits for the arbiter. So the build must wait until every frame
   accepted for its area has been written.
2. May io check a data header against a synchronized copy of the claim bits?
   No. A resend arriving two io cycles after the claim passes the check, and
   its report reaches the sequencer after the build has started. The check
   must be made by the sequencer, in the same order as it takes commands.

With both rules the model passes (374,890 states, TIME6).

What the models leave out
-------------------------

- Field checks (BAD_K, BAD_LENGTH, BAD_TRANSFORM, BAD_DEPTH). They depend on the
  message alone and end in one refusal, like any other refusal in the model.
- Lengths that differ from the upload size. The completeness rule (count equal
  to the length and high-water mark within it) is a function of the bitmap and
  is left to the testbench.
- REG_READ and REG_WRITE. The status reserve counts one reply for any message,
  so a register reply takes the place of a refusal.
- DATA_REFUSED status frames and all counters.
- Engine-to-host frame loss on the wire. The host would see missing frames and
  no reordering.
- rx reset, which is a lost frame, and ARP and MDIO.
- The abort bit of the CONTROL register, which behaves as an ABORT message.
- In the message model a data frame is written in the same step as it is
  checked. The pipeline model covers the gap between the two.
- In the pipeline model: batches (a batch claims its scan area the same way a
  build claims its tile area), identifiers and restarts, and resets.
- The cuts above. No single run holds two areas of both kinds together with
  link loss, resets and timeouts.

What the models found
---------------------

Each row is a rule the model needed. With the rule turned off, ``make model``
requires the checker to stop on the broken property. The step-by-step case for
the testbench is in tests/cases/protocol.

.. table:: Counterexamples

   ===================================  ==============================  ===============================================  ============================================
   Case                                 Property broken                 Rule                                             Test case
   ===================================  ==============================  ===============================================  ============================================
   Waiting batch dropped by link loss   one end status per batch        a dropped waiting batch gets its own              waiting_batch_dropped_by_link_loss.txt
   has no status of its own                                             BATCH_ABORTED
   BATCH_DONE overtakes the last        BATCH_DONE after all results    end status only after the last result frame      batch_done_passes_last_result.txt
   result frame                                                         has left or been dropped
   Result frames resume after a link    results in sequence from 0      after one dropped frame, the rest of the batch   result_gap_after_link_return.txt
   loss, leaving a gap                                                  is dropped
   Link loss after the search finished  BATCH_DONE after all results    a batch runs until its end status is queued      link_loss_after_search_finished.txt
   BATCH taken while the link is down   BATCH_DONE after all results    refused LINK_LOST while the link is down         batch_taken_while_link_down.txt
   Statuses kept during a link loss     no status lost                  take a message only with room for every status   status_frames_overflow_during_link_loss.txt
   overflow the FIFO                                                    owed plus one
   Waiting batch survives io reset      batch reads its named scan      io and core resets drop the waiting batch         waiting_batch_survives_io_reset.txt
   Aborted build restores old tile id   batch searches its named tile   aborted build leaves its target copy EMPTY       aborted_build_leaves_old_tile.txt
   START delivered after the timeout    unexpected message              a timeout resets the worker's domain             late_start_after_build_timeout.txt
   DONE crosses CANCEL                  return to idle                  a DONE during a cancel ends the job              done_crosses_cancel.txt
   Build reads while accepted frames    no write during a read          a build waits until its area has no              build_reads_area_under_upload.txt
   are written                                                          unwritten accepted frames
   io checks a stale claim bit          no write during a read          the sequencer decides every data header          stale_claim_in_io_parser.txt
   ===================================  ==============================  ===============================================  ============================================

Most rows are hazards we expected from reading the rules and confirmed with the
model. The result gap after a link loss was not expected: the first run of the
message model stopped on it. The interface specification already gives a
dropped waiting batch its own status for ABORT. The working notes it was written
from did not, and no text covers it for resets.

Decisions for the specification
-------------------------------

The models pass with the rules below. Each one must be stated in the interface
specification, and those that change present text are marked.

1. A waiting batch that is dropped by ABORT, link loss, an io reset or a core
   reset gets its own BATCH_ABORTED status frame with its batch number (code
   HOST_ABORT, LINK_LOST or RESET), sent after the running batch's. The reset
   table must say that the waiting batch is dropped (changed).
2. A build that has been accepted ends in BUILD_DONE unless a reset or a timeout
   aborts it, and both of those drop the waiting batch. "If the build is aborted
   the batch is refused NO_TILE" therefore never happens, and the outcome table
   must say that the waiting batch ends BATCH_ABORTED with code RESET or TIMEOUT
   (changed).
3. The end status of a batch enters the engine message FIFO only after io reports
   that the batch's last result frame has left the transmitter or been dropped.
4. Once the transmitter drops a result frame of a batch, it drops every later
   frame of that batch. The host always holds a gap-free prefix of the records,
   and the status counts exactly the records sent.
5. A batch counts as running until its end status is queued. A link loss before
   that ends it BATCH_ABORTED, code LINK_LOST, even if the search has finished.
6. A BATCH taken from the receive FIFO while the link is down is refused with
   code LINK_LOST (the code table says "aborted by", changed). Its status frame
   is kept until the link returns. Data frames and BUILD are handled as usual.
7. The sequencer takes the next host message only when the engine message FIFO
   has room for one status frame for each command it holds (build, running
   batch, waiting batch) plus one. The FIFO therefore needs room for four status
   frames and one register reply. Its reason in the FIFO table must say so
   (changed). A DATA_REFUSED frame is sent only when the FIFO has room beyond
   that reserve, and the refused count of the next status frame covers any that
   were skipped.
8. A build that ends in anything but BUILD_DONE leaves its target copy EMPTY,
   whatever tile it held before. "Both tree copies are kept" after an io reset
   holds for the other copy only (changed).
9. Every cross-domain timeout on the builder or the search resets core, with the
   effects of a core reset and code TIMEOUT. The held command bus cannot
   withdraw a request, and without the reset a late START starts work that the
   sequencer has already reported as aborted.
10. A worker ignores a CANCEL that finds it idle. A DONE that reaches the
    sequencer while it cancels that job ends the job as aborted, and no STOPPED
    follows.
11. A BATCH that arrives while a batch waits and none runs (the waiting one is
    waiting for its tile's build) is refused BUSY, so batches never overtake
    one another. The outcome table has no row for this case (new).
12. A batch naming a tile that is READY in one copy and being built into the
    other waits for the build, as the interface says, and then runs on the new
    copy.
13. When both copies are EMPTY a build takes copy 0. The model shows that the
    choice between two EMPTY copies does not matter.
14. An ABORT that finds no batch has no effect and no status frame. The host
    cannot tell it from a lost ABORT, and must rely on the end status of its
    batch.
15. A ctrl reset ends every command taken before it without a status frame.
    After a ctrl reset the host treats every command still unanswered as lost.
16. Every data header is checked by the sequencer in ctrl, in the order it takes
    host messages, and the io parser holds the frame until the answer comes
    back. A build or batch starts reading its area only when every frame
    accepted for that area has been written. The sequencer counts accepted
    frames not yet written for each area, and io reports each frame once its
    last beat is written.

The model's host also keeps two rules that the interface must give the host:

- A batch number is not used again until the end status of the last batch with
  that number has arrived.
- A tile id or scan id stands for one content. An upload of new points must
  use a new id, because a partial upload under an old id would be counted
  complete with old and new points mixed.
