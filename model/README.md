# Reference model

knnmodel is the bit-exact Python model of the engine. The RTL's results are compared
with it, and the accuracy and ICP studies run on it. It needs only Python 3 and NumPy,
and it is imported with `PYTHONPATH=model`.

| Module | Contents |
|---|---|
| fixed | rigid transform in fixed point, pose rounding |
| tree | depth check, split rules, tree build, store layout, node and index tables |
| search | leaf locator, leaf search, exact brute force with the same tie rule |
| frames | packing and parsing of every UDP message, the rejection radius and the frame tallies |
| engine | host protocol: data areas, tree copies, build, batch, abort, link loss, resets, registers |
| host | the host's side of a batch: records, queries dropped by the radius, lost frames, count checks |
| scenes | generated corridor and warehouse-rack scenes (map tile and lidar scan) |
| icp | point-to-plane ICP (point-to-point as an option) that takes its correspondences from the engine or the model |
| limits | build-limit sweep over every accepted tile size and depth |

## Scenes

A scene is a set of axis-aligned boxes. The map tile is made as a real map would be:
a 32-beam spinning lidar (beams from -25° to +15°, 1,024 steps a turn, 15 mm range
noise) sweeps the scene from poses 1 m apart along the aisle, and the hits are
voxel-filtered in the map frame. The voxel edge is searched to 0.1 mm for the largest
one that leaves at least 16,384 centroids, and a seeded draw then keeps exactly
16,384. The building is turned by a seeded yaw in the map frame. The scan is one
sweep of the same lidar at the true pose, with one or two standing people that the
map does not hold. A scene takes about 3 s to make.

The corridor is 14 m long, 2.4 m wide and 2.8 m high, with door niches, pilasters,
a ceiling duct, lamps and cabinets along the walls. The warehouse is a 3.2 m aisle
between two racks of four 2.7 m bays, with decks at 1.5, 3.0 and 4.5 m, beams,
uprights and pallet loads.

## Split rules

`tree.DEFAULT_SPLIT` is the specification's rule (widest spread, widest gap in a
window of 16-rank steps). `tree.LayerSplit` is the rule that the accuracy study
chose (runs/accuracy), and the studies use it by name. Either is passed to
`build_tree(points, depth, window, splitter)` and to `Engine(splitter=...)`.

## Rejection radius

The engine model applies RADIUS_SQUARED as the packer does. `frames.reject` is the
rule itself, and `frames.pack_result_frames(..., radius_squared)` gives the frames of a
batch with dropped records left out, dropped neighbors as empty slots and one frame for
every range of Q queries, empty ones included. `frames.batch_tallies` gives the records,
dropped queries and dropped neighbors after each frame, so a testbench can check an end
status exactly. An end status counts only the frames that left the engine, so a
BATCH_DONE carries the last row and a BATCH_ABORTED whose frames field is n carries row
n. In deferred mode, `Engine.send_frames(n)` lets the first n frames of the running
batch leave, so that an abort, link loss or core reset lands after them.

`host.receive_batch(batch, length, k, payloads, end_status)` is what a host does with
what arrived. It returns the records by query, the queries the radius dropped, the lost
frames and the frames an aborted batch never sent, each with its query range, and a
list of every count that disagrees with the end status.

With the register at its reset value every payload is the same as before the radius,
which tests/model/test_radius.py shows by replaying the engine and frame cases of the
model tests against the digests in tests/cases/model/radius_off.json. The model now
packs 42 records a frame at k = 5, as the image always has, where it used to pack 43,
so the digests were written from the earlier model with that one value changed.

## Commands

    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4
    python3 scripts/icp_study.py --engine
    PYTHONPATH=model python3 -m knnmodel.limits --rule layer

Each study exits non-zero when its bar is missed, and the limit sweep when any build
breaks a row or leaf limit.
