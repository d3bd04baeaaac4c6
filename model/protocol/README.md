# Protocol models

Two Murphi models checked with rumur (Debian package `rumur`):

- `host_protocol.m` is the message-level model: a host that sends any message at
  any time, a lossy and reordering link, the sequencer with its area and copy
  tables, the builder and search workers behind held command buses, the result
  and status paths, link loss and the io, core and ctrl resets.
- `upload_pipeline.m` is the cycle-level model of the upload path: the io parser,
  the DMA write queue, the crossings between io and ctrl with their
  synchronizers, the claim, lock and pending-write tables, and the builder, one
  rule per clock edge of each domain.

Run them with

    make model

(`make -j3 model` compiles the checkers side by side, and a lock still runs
them one at a time). The target needs `rumur`, `cc` and `flock` and installs
nothing. Outputs go to `build/model/`: the generated `.m` and
`.c` files, the checkers and their logs. A configuration passes only when its
checker exits 0, prints `No error found` and its state count, within 300 s.

Every rule the specification must state is a constant near the top of its
model. `make model` also builds each model with one of those rules turned off
and requires the checker to stop on the expected error. The traces of those
runs are written up as the cases in `tests/cases/protocol/`.

## Configurations

The constants at the top of `host_protocol.m` describe the full model. It runs
past five minutes, so `mk/model.mk` checks it in five cuts, each a copy of the
file with some constants changed:

| Configuration | Host traffic | Disturbances | Left out |
|---|---|---|---|
| host_tiles | tile data to two areas, BUILD, BATCH | frame loss | scan uploads, ABORT, link loss, resets, timeouts |
| host_tiles_reset | tile data to one area, BUILD, BATCH | frame loss, io reset | second tile area, scan uploads, ABORT, link loss, core and ctrl resets, timeouts |
| host_scans | scan data to two areas, BUILD, BATCH of two frames | frame loss | tile uploads, second tile id, ABORT, link loss, resets, timeouts |
| host_scans_abort | scan data to one area, BUILD, BATCH of two frames, ABORT | frame loss, link loss, io reset | tile uploads, second tile id, second scan area, core and ctrl resets, timeouts |
| host_faults | BUILD, BATCH (three batch numbers), ABORT | everything | all data uploads (areas always complete) |

Where a kind of upload is left out, its areas count as complete for any
identifier and its data checks always pass. No configuration sends register
messages, lengths other than the upload size, or field errors (BAD_K,
BAD_DEPTH and the like).

`upload_pipeline.m` runs whole (two areas, two-frame uploads, two-beat writes,
a two-entry write queue and FIFO, two-flop synchronizers) in two placements of
the data check and the claims: `upload_pipeline` has the sequencer answer every
data header, and `upload_pipeline_io` has the upload DMA keep the area locks.
It has builds only (a batch claims its scan area the same way), no resets and
no identifiers.
