# ICP on the model

This run checks that ICP recovers the known sensor pose to within 20 mm and 0.5
degrees when every correspondence comes from the engine's k = 1 search. The study
now uses point-to-plane ICP. With it and the layer split rule all 200 runs of seeds
1 to 5 and 11 to 30 pass, the worst ending 10.1 mm and 0.26 degrees from the true
pose ("Point-to-plane" below). The sections before it were run with point-to-point
ICP, which passed all 40 runs of seeds 1 to 5 but missed one run of seed 20 of the
warehouse at 0.57 degrees. With the specification's rule 12 of the 40
point-to-point runs of seeds 1 to 5 fail (every trial of corridor seeds 1, 3 and 4).
Since the rejection radius was added to the engine, the engine drops the
correspondences beyond it and the host only fits what arrives. The 200 runs end
exactly where they ended with the host's own rejection ("Rejection radius in the
engine").

## Method

`knnmodel.icp.icp` is point-to-point ICP as the host would run it. Each iteration
rounds the current pose to the 18-bit rotation and 32-bit translation of a BATCH
message (`pose_to_fixed`), transforms the stored scan with the engine's fixed-point
rule, and takes the k = 1 neighbor of every query from the tree. The host side then
drops pairs that are saturated, empty or beyond the rejection radius, and fits a new
pose in floating point with an SVD (Kabsch) of the kept sensor-frame points against
their map points. The radius starts at 600 mm, shrinks by 0.8 an iteration, and stays
at 200 mm. ICP stops once the radius is final and a step moves the pose less than
0.05 mm and 0.001 degrees, or after 40 iterations.

Each scene and seed gets four starts. Trial j moves the true pose by 150 mm
horizontally at an azimuth of 45 + 90 j degrees and 30 mm vertically, and turns it by
3 degrees of yaw and 0.5 degrees each of roll and pitch, with the signs taken from
the bits of j. Every start is 153 mm and 3.08 degrees from the truth, which covers the
error between two lidar frames of a tracking robot. The pose error is the distance
between the translations and the angle of the relative rotation.

With `--engine`, trial 0 of every seed runs a second time through `knnmodel.engine`:
the tile and scan go up as TILE_DATA and SCAN_DATA frames, a BUILD makes the tree, and
each iteration sends a BATCH and parses the RESULT frames. That pose must equal the
direct one exactly.

## Command

    python3 scripts/icp_study.py --engine

The defaults are seeds 1 to 5 of each scene, four trials, depth 6 and the layer rule.
It exits non-zero if any run misses 20 mm or 0.5 degrees, or if the engine path
differs. The comparison rows below use
`--rule layer-span0`, `--rule widest-gap` and `--exact` (brute-force neighbors in
place of the tree).

## Results

| Neighbors from | Corridor worst | Warehouse worst | Passed |
|---|---|---|---|
| layer rule, depth 6, W = 4 | 10.43 mm, 0.299° | 6.00 mm, 0.151° | 40 of 40 |
| layer rule with span 0 | 21.11 mm, 0.572° | 7.94 mm, 0.152° | 36 of 40 |
| widest-gap rule (specification) | 28.05 mm, 0.817° | 7.16 mm, 0.280° | 28 of 40 |
| exact search | 11.51 mm, 0.174° | 4.97 mm, 0.152° | 40 of 40 |

The engine path gave the same pose as the direct model on all ten seeds.

```
scene      seed trial start mm start deg  end mm end deg iter  pairs rms mm  engine result
corridor      2     1    153.0     3.084   10.35   0.093   40  31261   45.4       - PASS
corridor      2     3    153.0     3.084   10.43   0.101   40  31262   45.4       - PASS
corridor      3     3    153.0     3.084    1.56   0.299   40  31462   45.8       - PASS
corridor      4     0    153.0     3.080    1.40   0.043   40  32404   44.5    same PASS
warehouse     4     1    153.0     3.084    6.00   0.143   31  31842   59.5       - PASS
warehouse     5     0    153.0     3.080    5.19   0.137   32  30794   61.7    same PASS
corridor: worst end 10.43 mm, 0.299 deg over 20 runs
warehouse: worst end 6.00 mm, 0.151 deg over 20 runs
40 passed, 0 failed
```

## Sort budget

The layer rule now charges every further sort of a node to a budget of 16,384
records a build (specification, "Split rule", step 9). We ran the study again on
the working tree after commit eadd5bc with the bounded rule, with the same command
and two worker processes (`--jobs 2`). No tile of seeds 1 to 5 comes near the
budget (at most 3,008 records sorted again, see runs/accuracy), so every tree is
the one built before, and every run ended exactly where it did:

| Neighbors from | Corridor worst | Warehouse worst | Passed |
|---|---|---|---|
| layer rule, before the budget | 10.43 mm, 0.299° | 6.00 mm, 0.151° | 40 of 40 |
| layer rule with the budget | 10.43 mm, 0.299° | 6.00 mm, 0.151° | 40 of 40 |

```
corridor      2     1    153.0     3.084   10.35   0.093   40  31261   45.4       - PASS
warehouse     4     1    153.0     3.084    6.00   0.143   31  31842   59.5       - PASS
corridor: worst end 10.43 mm, 0.299 deg over 20 runs
warehouse: worst end 6.00 mm, 0.151 deg over 20 runs
40 passed, 0 failed
```

The engine path, which builds through `Engine` and so starts the budget at each
BUILD, gave the same pose as the direct model on all ten seeds again. The
comparison rows (span 0, widest gap, exact search) were not run again.

## Cause of the failures before the fix

The failures were a bias, not a failure to converge. Corridor seed 4 ended 20 mm low
and tilted 0.57 degrees from all four starts with the span-0 rule, and 20 mm and
0.57 degrees even when started at the true pose, while exact neighbors from the same
start gave 1.5 mm and 0.05 degrees. At the true pose, the neighbors that the tree
returned in place of the true ones were on average 2.2 mm lower, and almost all of
that came from three z splits near sensor height (z = 1071, 831 and 828 mm) that cut
walls inside a voxel row. Queries just below such a split lose the row above, so the
misses pull down. Only the floor and ceiling resist a vertical shift in a corridor,
so ICP settles about 20 mm low. Measuring the split gap over four keys on each side
(span 4, runs/accuracy) puts these splits in the gap between rows. The mean pull at
the true pose dropped to at most 0.45 mm in z over the ten corridor seeds, and the
seed-4 runs now end within 1.9 mm and 0.07 degrees.

Most corridor runs stop at the 40-iteration limit while the steps are still 0.03 to
0.1 mm and a few thousandths of a degree, just above the stop rule. Corridor seed 2,
trial 1, run to 120 iterations, stops at iteration 43 with the same pose. Its 10.3 mm
error is vertical (0.4 mm along the corridor and 0.1 mm across it). Exact neighbors end
the same two trials 11.5 and 11.1 mm out, so this error comes from point-to-point ICP
on a voxel map with 112 mm spacing, not from the tree.

## Point-to-plane

Run on seeds 11 to 20 at commit a40196f, point-to-point ICP ended warehouse seed
20, trial 1, 5.05 mm and 0.572 degrees from the true pose, over the 0.5 degrees of
the requirements. The other 79 runs passed. Exact neighbors from the same start end
it at 0.540 degrees, so the tree is not the cause. All four starts of that seed
converge, but to tilts of about 0.27 degrees about a horizontal axis, and trial 1
lands on the other side at 0.54. Shrinking the final radius to 150 or 100 mm did not
change this. The map is voxel centroids about 158 mm apart, and a point-to-point
fit lets the scan's floor and rack faces slide and tilt over that grid with little
change in the sum of squares. This is the weakness that "Cause of the failures
before the fix" already found in corridor seed 2.

The study therefore fits each step point-to-plane, the usual form for a sparse map.
`knnmodel.icp.plane_normals` takes each map point's normal from the smallest
principal axis of its eight nearest map points, which the host can do once a tile
because it holds the map. Each step then solves the linearized problem for a small
turn and shift that minimizes the sum of ((R s + t - q) . n)² over the kept pairs.
The correspondences, the rejection schedule and the stop rule are unchanged, and
`--metric point` gives the old fit.

    python3 scripts/icp_study.py --engine                     # seeds 1 to 5
    python3 scripts/icp_study.py --seeds 11-20
    python3 scripts/icp_study.py --seeds 21-30

Seeds 21 to 30 were run only after the change, as a check on seeds that played no
part in it. The runs were made on the work tree after commit cbe9c45 with this
change to icp.py and icp_study.py, except the first point-to-point row of seeds 11
to 20, which is the run on a40196f above:

| Fit | Neighbors from | Seeds | Corridor worst | Warehouse worst | Passed |
|---|---|---|---|---|---|
| point-to-plane | layer rule, depth 6 | 1 to 5 | 7.27 mm, 0.132° | 2.16 mm, 0.030° | 40 of 40 |
| point-to-plane | layer rule, depth 6 | 11 to 20 | 10.14 mm, 0.255° | 2.64 mm, 0.050° | 80 of 80 |
| point-to-plane | layer rule, depth 6 | 21 to 30 | 5.94 mm, 0.090° | 2.09 mm, 0.035° | 80 of 80 |
| point-to-plane | exact search | 11 to 20 | 10.24 mm, 0.263° | 2.84 mm, 0.056° | 80 of 80 |
| point-to-point | layer rule, depth 6 | 11 to 20 | 13.92 mm, 0.278° | 11.66 mm, 0.572° | 79 of 80 |
| point-to-point | layer rule, depth 6 | 21 to 30 | 10.57 mm, 0.379° | 6.46 mm, 0.214° | 80 of 80 |

The engine path gave the same pose as the direct model on all ten seeds of 1 to 5.
Point-to-plane runs stop after 7 to 12 iterations, against 28 to 40 for
point-to-point, except corridor seed 24, whose trials 1 to 3 run to the 40-iteration
limit while within 2.8 mm and 0.05 degrees. The worst point-to-plane run, corridor
seed 15, ends 10.1 mm out with the tree and 10.2 mm with exact neighbors, so that
error is the scene's, not the tree's. The failing point-to-point run:

```
scene      seed trial start mm start deg  end mm end deg iter  pairs rms mm  engine result
warehouse    20     1    153.0     3.084    5.05   0.572   29  31242   60.2       - FAIL
warehouse    20     1    153.0     3.084    1.68   0.012    7  31307   59.0       - PASS   (point-to-plane)
```

## Rejection radius in the engine

The engine now drops every neighbor beyond its RADIUS_SQUARED register (interface
specification, "Rejection radius"), so the study hands the rejection to it. Before
each BATCH the host writes the radius of that iteration, rounded down to whole mm²
(`icp.radius_value`), and takes the correspondences from the frames as they arrive.
A query that the radius dropped has no record, and `host.receive_batch` checks the
frames against the end status. The host still drops saturated queries itself. If a
pair beyond the radius ever arrived, `icp.icp` would stop with an error. The direct
model path applies the same rule (`frames.reject`), and `--engine` repeats trial 0 of
every seed through `knnmodel.engine` with the register writes, batches and frames.

We kept the schedule that the host used, 600 mm shrinking by 0.8 an iteration to
200 mm, and checked it against the scenes before running. It is written as
360,000, 230,400, 147,456, 94,371, 60,397 and then 40,000 mm². The start radius has to
keep the in-map points of the starting pose. A start 153 mm and 3.08 degrees off moves
a point at range ρ by up to about 153 mm + 0.054 ρ, and 99% of scan points lie within
6.9 to 10.5 m, so the in-map points start up to 726 mm from where they belong.
Surfaces slide along themselves, though, and the nearest map point is nearer than
that. The final radius has to keep the in-map points at the true pose (exact nearest
map point within one voxel edge, at most 160.6 mm) with room for the remaining pose
error and the tree's misses, and it should drop the people, which the map does not
hold. `--geometry` measures all of this for every start of every seed (model
neighbors from the layer rule at depth 6):

| Figure, over seeds 1 to 5 and 11 to 30 and four starts each | Corridor | Warehouse |
|---|---|---|
| voxel edge | 109.7 to 116.8 mm | 152.2 to 160.6 mm |
| start error of in-map points, 99th percentile of a start | 318 to 662 mm | 400 to 686 mm |
| in-map points with a map point within 600 mm at the start | 98.42% at least, 99.85% on average | 96.23% at least, 99.48% on average |
| in-map points with a map point within 200 mm at the true pose | 99.79% at least | 99.75% at least |
| people points beyond 200 mm at the true pose | 54% to 99%, 85% on average | 82% to 100%, 92% on average |

So 600 mm keeps nearly every in-map point at the start, and 200 mm keeps nearly every
one at the end while it drops most of the people. The warehouse start that keeps only
96.2% is seed 18, trial 2, which still ends 1.4 mm and 0.02 degrees out. This is the
only schedule we ran.

    python3 scripts/icp_study.py --geometry --seeds 1-5,11-30 --jobs 3
    python3 scripts/icp_study.py --engine --seeds 1-5 --jobs 3
    python3 scripts/icp_study.py --engine --seeds 11-30 --jobs 3

The runs were made on the work tree after commit ce5c0c5 with the radius in the
model, on a shared machine (34 s, 130 s and 138 s). For the before column, the study of
ce5c0c5 itself, with the host's rejection, was run on the same seeds. All 200 runs
pass, and every one ends with the same pose error, iteration count, pair count and
RMS as the run with the host's rejection. The engine path gave the same pose as the
direct model on all 50 trial-0 runs, seeds 11 to 30 included, which had not been run
through the engine before.

| Rejection | Seeds | Corridor worst | Warehouse worst | Passed |
|---|---|---|---|---|
| host, ce5c0c5 | 1 to 5 | 7.27 mm, 0.132° | 2.16 mm, 0.030° | 40 of 40 |
| engine | 1 to 5 | 7.27 mm, 0.132° | 2.16 mm, 0.030° | 40 of 40 |
| host, ce5c0c5 | 11 to 20 | 10.14 mm, 0.255° | 2.64 mm, 0.050° | 80 of 80 |
| engine | 11 to 20 | 10.14 mm, 0.255° | 2.64 mm, 0.050° | 80 of 80 |
| host, ce5c0c5 | 21 to 30 | 5.94 mm, 0.090° | 2.09 mm, 0.035° | 80 of 80 |
| engine | 21 to 30 | 5.94 mm, 0.090° | 2.09 mm, 0.035° | 80 of 80 |

The new last column counts the scan points left without a pair in the last iteration,
108 to 1,976 a run. They are the queries that the engine's radius dropped and any
saturated ones, and a saturated query needs a point more than 32 m out:

```
scene      seed trial start mm start deg  end mm end deg iter  pairs rms mm  engine result unpaired
corridor     15     0    153.0     3.080   10.14   0.180    9  31301   46.0    same PASS     1467
corridor     24     1    153.0     3.084    2.79   0.046   40  32291   46.5       - PASS      477
warehouse     5     0    153.0     3.080    1.85   0.030    8  30792   61.7    same PASS     1976
warehouse    16     0    153.0     3.080    1.41   0.015    8  31186   61.8    same PASS     1582
corridor: worst end 10.14 mm, 0.255 deg over 80 runs
warehouse: worst end 2.64 mm, 0.050 deg over 80 runs
160 passed, 0 failed
```

Because the kept pairs are the same, the radius changes nothing in the fit. What it
changes is the link. At 200 mm the engine leaves out up to about 2,000 records of a
32,768-query batch, which the host would otherwise have received and thrown away.
The point-to-point fit and the comparison rows were not run again with the engine's
rejection, nor was any other radius.

## Not run

- Starts beyond 150 mm and 3 degrees, and convergence from a random start.
- Seeds 6 to 10 (the accuracy run uses them) and seeds above 30.
- k above 1, and rejection by anything other than distance.
- Rejection radii other than the 600 to 200 mm schedule.
- The comparison rows of "Results" (span 0, widest gap) with point-to-plane.
- The RTL. The engine path is the model's own message handling.
