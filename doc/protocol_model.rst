Protocol model
==============

The sequencer in the control domain decides everything that can collide: which
data frames may write an area, which copy a build overwrites, which copy a batch
reads, and which status frame the host gets for every command. io and core only
carry out its commands and report back across asynchronous crossings. Because
the ordering of those commands and reports is the main job of the block, we
check it with two Murphi models. Both are in
model/protocol and run with ``make model`` (rumur). A run takes 10 to 13 minutes
on 15 cores with ``make -j3 model``, most of it compiling the checkers.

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
runs far past five minutes (an earlier version had not finished after 77
million states in five minutes), so ``make model`` checks it in five cuts. Each cut is the same file with a few
constants changed. An area kind that a cut does not upload counts as complete
for any identifier.

.. table:: Configurations of the message model

   ================  ===========================================  =====================  ==========  =======
   Configuration     Host traffic                                 Disturbances           States      Time
   ================  ===========================================  =====================  ==========  =======
   host_tiles        tile data into two areas, BUILD, BATCH       frame loss             2,464,810   140 s
   host_tiles_reset  tile data into one area, BUILD, BATCH        frame loss, io reset   832,156     35 s
   host_scans        scan data into two areas, BUILD, BATCH of    frame loss             920,536     49 s
                     two frames
   host_scans_abort  scan data into one area, BUILD, BATCH of     frame loss, link       1,886,218   73 s
                     two frames, ABORT                            loss, io reset
   host_faults       BUILD, BATCH (three batch numbers), ABORT    all                    1,396,672   91 s
   ================  ===========================================  =====================  ==========  =======

The times are for the whole checker run on 15 cores with other jobs running,
and the liveness proof takes about two thirds of each. host_tiles has the least
margin against the five-minute limit.

Pipeline model
--------------

upload_pipeline.m looks at one place in the upload path cycle by cycle: a data
frame is checked when its header is parsed, but its points reach the SDRAM later,
while a BUILD may be taken in between. Each rule is one clock edge of io, ctrl or
core, and each domain's registers change together on its edge. The model has the
io parser, the DMA write queue (four frames of two beats, like the upload DMA's
four frame slots), the io to ctrl FIFO, the held buses between ctrl and io, the
START and DONE crossings to and from core, and the tables of two areas: received
bitmap, claim or lock, and the count of accepted frames not yet written. Every
crossing takes two edges of the receiving clock. The stalls are the ones the
design has: the upload DMA writes a beat only when the arbiter grants it, the
parser waits for room in the queue and the FIFO, and the sequencer takes one
message a cycle. There is no bypass, so a queue entry freed on an edge is used on
the next one.

The check is that no beat is written into an area between the builder's first
read of it and its DONE, and that the builder reads only frames whose last beat
has been written. From every state the pipeline must be able to drain.

The model places the data check and the claims in one of three ways.

.. table:: Where the data check and the claims are decided

   ===============================  ==========================================  ===============================
   Placement                        Result                                      Run
   ===============================  ==========================================  ===============================
   io checks headers against claim  fails: a resend two io cycles after the     upload_pipeline--CHECK_IN_CTRL
   bits synchronized from ctrl      claim passes, and ctrl learns of it only
                                    after the build has started
   ctrl answers every header, in    passes when a build waits until no          upload_pipeline
   order with commands              accepted frame of its area is unwritten
   io keeps the locks, and ctrl     passes when io answers a claim only with    upload_pipeline_io
   asks it for each claim           its write queue empty
   ===============================  ==========================================  ===============================

In both placements that pass, the second condition is needed. Without it a build
can start reading an area while an accepted frame is still being written,
because accepting a frame marks its points received at once while the write
waits for the arbiter (upload_pipeline--WAIT_FOR_WRITES and
upload_pipeline_io--WAIT_FOR_WRITES). With the write queue four frames deep the
ctrl placement passes in 5,605,306 states (84 s) and the io placement in
9,933,170 states (186 s), in one make model run on 15 shared cores.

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
  checked, and a status frame reaches the host as soon as it is queued while
  the link is up. The pipeline model covers the first gap, and the model keeps
  only the race of a status frame with result frames in the result FIFO from
  the second.
- In the pipeline model: batches (a batch claims its scan area the same way a
  build claims its tile area), identifiers and restarts, and resets.
- Resets take no time in the message model. A command that arrives while core
  is in reset is refused RESET by the interface, and no model checks that.
- The cuts above. No single run holds two areas of both kinds together with
  link loss, resets and timeouts.

What the models found
---------------------

Each row is a rule the model needed. With the rule turned off, ``make model``
requires the checker to stop on the broken property. The step-by-step case for
the testbench is in tests/cases/protocol. Its sizes map each step of the model
onto real frames: a tile of 32 points in two TILE_DATA frames of 16 at depth 1,
and a scan of 292 points in two SCAN_DATA frames of 146 (two result frames at
k = 1) or of 100 points in one frame.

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
   io grants a claim with writes        no write during a read          io answers a claim only with its write queue     claim_granted_with_writes_queued.txt
   queued                                                               empty
   ===================================  ==============================  ===============================================  ============================================

Most rows are hazards we expected from reading the rules and confirmed with the
model. The result gap after a link loss was not expected: the first run of the
message model stopped on it. The interface specification already gives a
dropped waiting batch its own status for ABORT, and the first row shows why it
is needed, but no text covers it for resets.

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
   the batch is refused NO_TILE" therefore never happens (host_faults never
   reaches that refusal when it is made an error), and the outcome table
   must say that the waiting batch ends BATCH_ABORTED with code RESET or TIMEOUT
   (changed).
3. The end status of a batch enters the engine message FIFO only after io reports
   that the batch's last result frame has left the transmitter or been dropped.
4. Once the transmitter drops a result frame of a batch, it drops every later
   frame of that batch. The host always holds a gap-free prefix of the records,
   and the status counts exactly the records sent. Whether whole frames already
   in the result FIFO still leave after an ABORT is free (the interface lets
   them leave, the model drops them), as long as they leave before the
   BATCH_ABORTED frame.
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
   effects of a core reset and code TIMEOUT, except that a batch whose abort
   timed out keeps the abort's code. The held command bus cannot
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
13. When both copies are EMPTY a build takes copy 0. The model treats the two
    copies as interchangeable, so it covers either choice.
14. An ABORT that finds no batch has no effect and no status frame. The host
    cannot tell it from a lost ABORT, and must rely on the end status of its
    batch.
15. A ctrl reset ends every command taken before it without a status frame.
    After a ctrl reset the host treats every command still unanswered as lost.
16. The data check and every claim of an area are decided by one process in one
    domain, in the order that process sees them, and a claim takes effect only
    when every frame accepted before it has been written. Two forms pass. In one
    the sequencer answers every data header while the io parser holds the frame
    (under 200 ns), counts accepted frames not yet written for each area, and
    starts a build or batch only at a count of zero. In the other the upload
    DMA keeps the area locks and answers each claim from the sequencer only
    between frames, with its write queue empty. Checking headers in io against
    claim bits synchronized from ctrl fails.
17. In the second form a data frame received after a BUILD or BATCH can still
    reach the area before the claim does. The interface's promise that a
    command sees every frame received before it is then all that holds, and a
    frame with a new identifier that gets in this way makes the command fail
    INCOMPLETE or WRONG_SCAN.

The model's host also keeps two rules that the interface must give the host:

- A batch number is not used again until the end status of the last batch with
  that number has arrived.
- A tile id or scan id stands for one content. An upload of new points must
  use a new id, because a partial upload under an old id would be counted
  complete with old and new points mixed.

Testbench cases
---------------

Every counterexample has a case of its own in the top-level testbench, named
after its file in tests/cases/protocol. The cases act on the engine only at its
pins, apart from the core clock of the timeout case, so each one reaches the
model's step from what the host can see or do.

Three checks run in every case of the testbench, because they are rules of the
interface specification and not of one case. The result frames of a batch must
reach the host with sequence numbers 0, 1, 2 and so on with no gap, and none may
follow the batch's end status. A watch on the SDRAM pins, which places each
address with the SDRAM map of the specification, fails the case when a
tile area is written after a read of it and before the next BUILD_DONE or
BUILD_ABORTED frame, or a scan area after a read of it and before the next
BATCH_DONE or BATCH_ABORTED frame. Only a build reads a tile area and only a batch
reads a scan area, so such a write is a data frame that got into an area under a
claim.

Some steps need a way in from the pins:

- A BATCH taken while the link is down. After the in-band status comes back, the
  engine keeps its link down until an MDIO poll started after that has said up.
  Two reads at 2.5 MHz take over 50 µs, and frames that the host sends in that
  time reach the sequencer with the link down.
- A handshake timeout. The testbench holds core_clk low without a loss of lock,
  with TIMEOUT lowered to 100 µs, so core never takes the START.
- A DONE that meets a CANCEL, and a loss of lock after the builder's last node
  write. These points cannot be seen at the pins. The case times one run from
  its message to its first result frame or to BUILD_DONE, and then sweeps the
  ABORT (the message, then the abort bit of CONTROL) or the loss of lock across
  that time in later runs. Either end status is accepted, but exactly one.
- A link drop at a given result frame. The testbench waits until the host holds
  n frames of the batch and drops the link as frame n is about to leave.

.. table:: Testbench cases of the rules and counterexamples

   =================================================  ===========================================  ======
   Rule of the interface and counterexample           Case                                         Set
   =================================================  ===========================================  ======
   1, waiting batch dropped by link loss              waiting_batch_dropped_by_link_loss           CI
   1, waiting batch survives io reset                 waiting_batch_survives_io_reset              CI
   3, BATCH_DONE overtakes the last result frame      batch_done_passes_last_result,               CI,
                                                      long_batch_order                             long
   4, result frames resume after a link loss          result_gap_after_link_return                 CI
   5, link loss after the search finished             link_loss_after_search_finished              CI
   6, BATCH taken while the link is down              batch_taken_while_link_down                  CI
   7, statuses kept during a link loss overflow       status_frames_overflow_during_link_loss      CI
   7, queue at its limit with three commands held     status_queue_full_with_three_commands_held   CI
   7, core reset while link-loss aborts are ended     core_reset_while_link_loss_ends_batches      CI
   8, aborted build restores the old tile id          aborted_build_leaves_old_tile,               CI,
                                                      long_aborted_build                           long
   9, START delivered after the timeout               late_start_after_build_timeout               CI
   10, DONE crosses CANCEL                            done_crosses_cancel,                         CI,
                                                      long_done_crosses_cancel                     long
   12, build reads while accepted frames are written  build_reads_area_under_upload                CI
   12, io checks a stale claim bit                    stale_claim_in_io_parser                     CI
   12, io grants a claim with writes queued           claim_granted_with_writes_queued             CI
   =================================================  ===========================================  ======

``make tb-protocol`` runs the CI cases of the table, and ``RTL_ROOT`` points it
at another copy of the RTL.

The cases differ from the traces in a few places. A frame that arrives after its
BUILD may be written before the claim or refused (decision 17 above), so the three
cases of rule 12 accept either and check the build's tree against the model and
the SDRAM watch instead of the refusal count. The short form of the io reset
trace, a loss of lock between BUILD_DONE and the start of the waiting batch, is a
window of a few cycles. We found no way to place it from the pins, so only the
longer form with a running batch is run. The burst of the overflow trace is 40 BUILD messages
instead of 100, because only the MDIO poll window lets frames in while the
engine's link is down. The case checks that every BUILD of the burst is answered
once or counted in RX_DROPPED.
