# k = 1 accuracy on the generated scenes

This run decides the split rule, the depth and the window W. The requirement is the
true nearest neighbor for at least 95% of in-map queries at k = 1 on each scene type.
The specification's rule (widest spread, widest gap on a 16-rank window) misses it on
both scenes. The layer rule below meets it on every seed of both, at depth 6 and W = 4.

## What is measured

Each scene is one map tile of 16,384 points and one 32,768-point scan. It is made by
`knnmodel.scenes` (see model/README.md). The scan is transformed by the true pose
through the engine's fixed-point transform (`pose_to_fixed`, then `transform_points`),
and the transformed points are the queries.

A query is **in-map** when its exact nearest tile point, found by brute force over all
16,384 points, lies within one voxel edge v of the tile's voxel filter, that is
d² ≤ v² with d in millimetres. v is 112 to 117 mm in the corridor and 153 to 159 mm in
the warehouse. A point on a mapped surface lies within about v / √2 of a centroid of
that surface, plus 15 mm of range noise, so the radius keeps those and drops points on
the people in the scan and on surfaces that the mapping sweeps never saw. 94% to 99.6%
of the queries are in-map.

A query is a **hit** when the model's returned distance equals the exact nearest
distance. A tie at that distance counts as a hit whichever point was returned.

A query costs max(rows, D + 1) cycles in its lane (specification, "k = 1"). The table
gives rows + 2, the figure with two cycles of overhead, averaged over all queries.

## Command

    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4

The defaults are seeds 1 to 10 of each scene and ten worker processes. The run takes
about a minute on 14 jobs. It writes every miss to
build/knnmodel/accuracy/misses-layer-d6-w4.csv and exits non-zero if any seed of
either scene is below 95%. Each row of the table below is the same command with
`--rule`, `--depth` and `--window` changed.

## Results

Rates are over all in-map queries of the ten seeds (about 319,000 a scene), with the
lowest single seed beside them.

| Rule | D | W | Corridor | Lowest | Warehouse | Lowest | Rows + 2 | Leaves |
|---|---|---|---|---|---|---|---|---|
| widest-gap (specification) | 6 | 4 | 94.79% | 93.07% | 93.22% | 92.51% | 18.5 | 144 to 320 |
| widest-gap | 6 | 8 | 95.78% | 93.88% | 93.72% | 92.64% | 19.1 | 32 to 320 |
| gap-value-only | 6 | 4 | 97.81% | 97.08% | 95.19% | 93.46% | 18.6 | 128 to 320 |
| layer-no-next-dim | 6 | 4 | 97.52% | 96.55% | 94.73% | 93.13% | 18.5 | 128 to 320 |
| layer-span0 | 6 | 4 | 96.97% | 95.32% | 95.98% | 95.17% | 18.4 | 128 to 320 |
| **layer** | **6** | **4** | **97.52%** | **96.55%** | **96.62%** | **95.96%** | **18.5** | **128 to 320** |
| layer | 6 | 2 | 97.48% | 96.58% | 96.42% | 95.93% | 18.2 | 144 to 320 |
| layer | 6 | 8 | 97.56% | 95.64% | 96.67% | 96.22% | 19.3 | 32 to 320 |
| layer | 7 | 4 | 95.68% | 95.10% | 94.74% | 92.57% | 11.3 | 16 to 288 |

Per seed with the chosen rule (`misplaced` counts tile points that lie on the far side
of a split plane, `dynamic` the scan points on the people):

```
scene      seed  voxel  in-map  share   hits    rate misses cycles   leaves  rows misplaced dynamic
corridor      1  112.1   32459  0.991  31791  0.9794    668  17.92 160-320  1024       283     214
corridor      2  112.1   31134  0.950  30571  0.9819    563  18.30 160-320  1024       265    1730
corridor      3  114.8   31411  0.959  30510  0.9713    901  18.05 176-320  1024       258    1358
corridor      4  115.8   32345  0.987  31230  0.9655   1115  18.54 160-320  1024       283     406
corridor      5  112.1   31262  0.954  30485  0.9751    777  19.86 144-320  1024       304    1493
corridor      6  116.8   32542  0.993  31648  0.9725    894  18.33 160-320  1024       247     194
corridor      7  114.4   32547  0.993  31723  0.9747    824  18.59 176-320  1024       259     197
corridor      8  111.7   32246  0.984  31691  0.9828    555  18.80 144-320  1024       280     447
corridor      9  112.2   31511  0.962  30856  0.9792    655  18.17 176-320  1024       236    1241
corridor     10  116.8   31803  0.971  30850  0.9700    953  18.50 128-320  1024       309     473
warehouse     1  158.1   32366  0.988  31382  0.9696    984  18.46 160-320  1024       313     436
warehouse     2  152.6   31814  0.971  30737  0.9661   1077  18.71 160-320  1024       266     931
warehouse     3  155.1   31861  0.972  30966  0.9719    895  19.03 144-320  1024       265     868
warehouse     4  158.5   31912  0.974  30724  0.9628   1188  18.50 160-320  1024       311     911
warehouse     5  154.7   30732  0.938  29490  0.9596   1242  17.96 144-320  1024       271    1815
warehouse     6  157.9   32452  0.990  31254  0.9631   1198  18.30 176-320  1024       301     338
warehouse     7  158.2   32647  0.996  31677  0.9703    970  18.51 160-320  1024       258      87
warehouse     8  156.9   32332  0.987  31057  0.9606   1275  18.47 128-320  1024       279     344
warehouse     9  158.0   31150  0.951  30165  0.9684    985  19.05 144-320  1024       263    1542
warehouse    10  159.2   31277  0.954  30312  0.9691    965  17.83 144-320  1024       261    1469
corridor: 0.9752 over 10 seeds, lowest seed 0.9655, PASS against 0.95
warehouse: 0.9662 over 10 seeds, lowest seed 0.9596, PASS against 0.95
```

## Causes and fixes

With the specification's rule two thirds of the misses came from z splits (10,963 of
16,646 in the corridor, 13,635 of 21,596 in the warehouse). Two causes stood out.

The floor is a layer of thousands of points within a few millimetres of z = 0. When
z has the widest spread and the median falls in the floor, every candidate of the
window lies inside it, so the floor is cut by tile index. Warehouse seed 1 split at
z = 4 mm in node 24, and in seeds 1 to 3, 13% to 16% of floor queries missed against
about 5% elsewhere.
The layer rule looks for 64 or more keys within 32 mm of the median key (no further
than 128 ranks away) and moves the cut to the layer's lower or upper edge. When
neither edge is an allowed cut it sorts the node on the next dimension by spread.
Without that last step the warehouse stays at 94.7%. In seeds 1 to 5 the fallback
sorted 0 to 4 nodes again per tile, at most 2,720 records.

The other z misses were cuts through walls and cabinet fronts near sensor height,
where the lidar's rings put the most queries. The voxel filter leaves points in rows
about one voxel apart, and a cut is good only when its split value falls in the gap
between two rows. The 16-rank grid of candidates rarely lands on a row boundary, so
the split value fell inside a row. In corridor seed 1 with the layer step alone, node 25 split at z = 834 with
rows at 730 and 845, and a ring at z = 798 on a cabinet 0.9 m from the sensor lost its
neighbors in the upper row. The fix keeps each cut on the 16-point grid, because a
full tile has no spare rows, but takes the split value from the widest gap within 8
ranks of a grid cut. Up to 12 points of a split can then lie on its far side (about
280 of 16,384 per tile). Stray points between rows (partly covered voxels, box tops)
still hid the row gap, as in corridor seed 4, where keys 1002, 1019, 1050 and 1051 sat
between rows at 990 and 1096 and the split landed at 1071. Measuring the gap from the
fifth key below to the fourth key above (span 4) puts it at the row gap. This also
removed the 20 mm ICP bias of corridor seed 4 (runs/icp).

The layer parameters (32 mm, 64 points, 8 ranks, W = 4) were chosen on seeds 1 to 3
and checked on seeds 4 to 10. The span was compared for 0 to 4 on all ten seeds with a
scratch script that was not kept, and span 4 had the best lowest seed over both scenes
(span 3 gave 96.6% and 95.7%). There is no held-out check of the span.

Depth 6 is the only depth that serves a full tile at this accuracy. Depth 5 is
refused (512-point leaves) and depth 7 misses the warehouse. W = 2, 4 and 8 all pass.
W = 8 lets leaves shrink to 32 points and costs about one more cycle a query, and W = 4
has the better lowest seed of the other two.

## Misses

The first misses of the chosen run (query, returned point and squared distance, true
point and squared distance, the true point's leaf and the split that separates them):

```
corridor 1    60 (2573,923,783) leaf 44 -> 11283 (2589,956,733) 3845 | 11274 (2585,886,750) 2602, leaf 46, node 26 z=785
corridor 1    64 (2558,924,780) leaf 44 -> 11168 (2527,926,730) 3465 | 11274 (2585,886,750) 3073, leaf 46, node 26 z=785
corridor 1   242 (657,338,3) leaf 34 ->  9134 (614,397,-4) 5379 |  9133 (617,281,5) 4853, leaf 32, node 23 y=335
corridor 1   249 (676,246,8) leaf 32 ->  9133 (617,281,5) 4715 |  9240 (729,261,4) 3050, leaf 33, node 47 x=683
corridor 1   257 (674,139,-1) leaf 32 ->  9131 (621,171,4) 3858 |  9238 (723,155,5) 2693, leaf 33, node 47 x=683
corridor 1   258 (678,125,0) leaf 32 ->  9131 (621,171,4) 5381 |  9238 (723,155,5) 2950, leaf 33, node 47 x=683
corridor 1   259 (681,113,1) leaf 32 ->  9131 (621,171,4) 6973 |  9238 (723,155,5) 3544, leaf 33, node 47 x=683
corridor 1   260 (679,98,-3) leaf 32 ->  9129 (602,60,3) 7409 |  9236 (732,52,6) 5006, leaf 33, node 47 x=683
corridor 1   389 (1782,-1040,138) leaf 40 -> 10330 (1852,-1030,181) 6849 | 10202 (1739,-1045,181) 3723, leaf 33, node 5 x=1775
corridor 1   466 (2685,-627,477) leaf 40 -> 11242 (2625,-617,507) 4600 | 11360 (2741,-607,509) 4560, leaf 41, node 51 x=2688
corridor 1   622 (3707,-307,448) leaf 41 -> 12232 (3645,-301,401) 6089 | 12344 (3750,-294,401) 4227, leaf 48, node 2 x=3718
corridor 1   623 (3707,-299,451) leaf 41 -> 12232 (3645,-301,401) 6348 | 12344 (3750,-294,401) 4374, leaf 48, node 2 x=3718
corridor 1   624 (3710,-291,452) leaf 41 -> 12232 (3645,-301,401) 6926 | 12344 (3750,-294,401) 4210, leaf 48, node 2 x=3718
corridor 1   671 (4761,-407,3) leaf 48 -> 13388 (4729,-242,-4) 28298 | 13485 (4825,-349,6) 7469, leaf 49, node 55 x=4821
corridor 1   672 (4769,-395,3) leaf 48 -> 13388 (4729,-242,-4) 25058 | 13485 (4825,-349,6) 5261, leaf 49, node 55 x=4821
corridor 1   673 (4809,-399,-15) leaf 48 -> 13388 (4729,-242,-4) 31170 | 13485 (4825,-349,6) 3197, leaf 49, node 55 x=4821
corridor 1   674 (4792,-377,-4) leaf 48 -> 13388 (4729,-242,-4) 22194 | 13485 (4825,-349,6) 1973, leaf 49, node 55 x=4821
corridor 1   675 (4804,-367,-7) leaf 48 -> 13388 (4729,-242,-4) 21259 | 13485 (4825,-349,6) 934, leaf 49, node 55 x=4821
corridor 1   676 (4791,-348,2) leaf 48 -> 13388 (4729,-242,-4) 15116 | 13485 (4825,-349,6) 1173, leaf 49, node 55 x=4821
corridor 1   677 (4813,-344,-6) leaf 48 -> 13388 (4729,-242,-4) 17464 | 13485 (4825,-349,6) 313, leaf 49, node 55 x=4821
```

Most remaining misses are x and y cuts through the floor near the sensor, where the
rings are densest, and they come in runs along one ring (queries 671 to 677). Misses
by the level of the separating split and its dimension, and the leaves with the most
misses (scene, seed, leaf, points, in-map queries, misses, rate):

```
corridor: levels [288, 814, 816, 902, 2821, 2264], x 2233 y 1870 z 3802
warehouse: levels [773, 683, 892, 2204, 2389, 3838], x 3645 y 3364 z 3770
corridor 10 26 224  3977  301 0.076
corridor 5 25 304   770  283 0.368
warehouse 9 27 304  3042  226 0.074
corridor 4 48 208  2893  221 0.076
corridor 3 39 176  1798  204 0.113
warehouse 5 30 256  1369  187 0.137
corridor 4 39 240  2130  170 0.080
warehouse 8 27 288  4376  166 0.038
warehouse 3 54 304  2864  161 0.056
corridor 1 40 272  1246  159 0.128
```

The worst leaf, corridor 5 leaf 25, is the cost of the far-side points. A small
horizontal surface at z ≈ 620 mm holds fewer than 64 points, so it is not a layer. The
split value of node 21 went to z = 676 mm, but the cut on the 16-point grid left some of
the surface's points on the right, and 272 of the leaf's 283 misses are queries near
z = 620 whose neighbor is one of them.

## Build limits

The row and leaf asserts of `build_tree` were swept over every depth and a selection
of tile sizes: every N up to 1,300, the edges of each depth's range, of the
granularity switch and of 16,384 (±17), and every N ≡ 0, 1, 8 or 15 mod 16 with
N mod 97 < 8. Each pair is built from eight kinds of data: uniform, all points equal,
one plane, two planes, three values a coordinate, geometric gaps (the widest gap
always at the window's edge), a line, and four decks.

    PYTHONPATH=model python3 -m knnmodel.limits --rule layer --windows 4

| Rule | Smallest leaf of a cut | Pairs | Builds | Failures |
|---|---|---|---|---|
| layer, W = 4 | max(min(N, 8), g) | 8,227 | 65,816 | 0 |
| widest-gap, W = 4 and 8 | max(min(N, 8), g) | 16,454 | 131,632 | 0 |
| widest-gap, W = 4 (`--eight`) | min(N, 8) | 8,227 | 65,816 | 36 |

The last row is the earlier form of the rule, with a smallest leaf of 8 at any
granularity. All 36 failures are at depth 8 with N from 16,369 to 16,384, where a
16-point subtree split 8 and 8 adds a row and the tile needs 1,025 or 1,026 rows.
Uniform data fails too (N = 16,384 needs 1,026). The specification already carries
the fix.

## Sort budget

The layer rule now charges every further sort of a node to a budget of 16,384
records a build (specification, "Split rule", step 9), so that no tile can take
longer than 50 ms to build. A node that the budget cannot cover is split by the gap
search on the dimension it is sorted on. We ran the study again on the working tree
after commit eadd5bc with the bounded rule, and built every tile a second time with
the rule as it was (`layer-unbounded`, the same rule with no budget) to compare the
trees:

    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4 --jobs 1 --compare layer-unbounded

No scene tile comes near the budget. The most that any of them sorts again is 3,008
records (warehouse seed 7), and all twenty trees are the same as before, node for
node and leaf for leaf. The figures are therefore unchanged:

| Rule | D | W | Corridor | Lowest | Warehouse | Lowest | Records sorted again |
|---|---|---|---|---|---|---|---|
| layer, before the budget | 6 | 4 | 97.52% | 96.55% | 96.62% | 95.96% | 0 to 3,008 |
| layer with the budget | 6 | 4 | 97.52% | 96.55% | 96.62% | 95.96% | 0 to 3,008 |

```
scene      seed  voxel  in-map  share   hits    rate misses cycles   leaves  rows misplaced dynamic resorted same-as-layer-unbounded
corridor      4  115.8   32345  0.987  31230  0.9655   1115  18.54 160-320  1024       283     406      528 yes
warehouse     5  154.7   30732  0.938  29490  0.9596   1242  17.96 144-320  1024       271    1815      528 yes
warehouse     7  158.2   32647  0.996  31677  0.9703    970  18.51 160-320  1024       258      87     3008 yes
corridor: 0.9752 over 10 seeds, lowest seed 0.9655, PASS against 0.95
warehouse: 0.9662 over 10 seeds, lowest seed 0.9596, PASS against 0.95
```

The misses printed are the same as under "Misses" above. The same comparison at
depth 7 (a scratch script, not kept) also found all twenty trees unchanged, with at
most 3,008 records sorted again. A tile that does reach the budget, such as one
whose floor holds most of its points, is not covered by this study.

`knnmodel.limits --rule layer` passes no rule to `build_tree`, so it builds with the
model's default, the widest-gap rule, and the layer row of the table under "Build
limits" repeats the widest-gap sweep. We therefore ran the same pairs and data kinds
(`limits.pairs(1300)`, `limits.KINDS`) through `build_tree` with `LayerSplit()` and
the budget, from a scratch script that was not kept. All 65,816 builds of the 8,227
pairs kept the row, leaf and partition checks, and none charged more than 16,384
records.

## Seeds 11 to 30

The layer parameters and the span were chosen on seeds 1 to 10. To see whether
they carry over, the study ran on seeds 11 to 30 of both scenes, which no recorded
run had used, with the chosen rule, with span 0 and with the first plan's rule,
on the work tree of commit a40196f (the model and the split rule are those of
release 1.0):

    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4 --seeds 11-30

| Rule | D | W | Corridor | Lowest | Warehouse | Lowest | Records sorted again |
|---|---|---|---|---|---|---|---|
| **layer (span 4)** | **6** | **4** | **97.45%** | **95.67%** | **96.61%** | **95.62%** | **0 to 3,104** |
| layer-span0 | 6 | 4 | 97.04% | 95.00% | 96.19% | 95.01% | |
| widest-gap (first plan) | 6 | 4 | 95.34% | 94.16% | 93.36% | 91.26% | |

The chosen rule passes on every one of the forty new tiles, and its rates are
within 0.1 point of seeds 1 to 10. Span 4 beats span 0 on both scenes here as
well, by about 0.4 point overall and 0.6 point on the lowest seed, while span 0
only just passes (its lowest corridor seed is at 95.00%). Spans 1 to 3 were not run on
these seeds, because the scratch script that compared them was not kept. The most
records sorted again is 3,104 (warehouse seed 23), far below the budget of 16,384,
so these trees are also those of the rule without step 9. The three lowest seeds
of each scene with the chosen rule:

```
scene      seed  voxel  in-map  share   hits    rate misses cycles   leaves  rows misplaced dynamic resorted
corridor     14  113.0   31928  0.974  30544  0.9567   1384  18.34 144-320  1024       269     838        0
corridor     17  115.2   31800  0.970  30663  0.9642   1137  19.46 176-320  1024       267    1068        0
corridor     29  115.4   31693  0.967  30719  0.9693    974  18.58 160-320  1024       240    1115      624
warehouse    16  158.8   31254  0.954  29885  0.9562   1369  18.83 160-320  1024       261    1491     1104
warehouse    27  155.7   32358  0.987  31006  0.9582   1352  18.55 144-320  1024       290     334     1024
warehouse    30  158.3   31554  0.963  30378  0.9627   1176  18.85 160-320  1024       260    1216      416
corridor: 0.9745 over 20 seeds, lowest seed 0.9567, PASS against 0.95
warehouse: 0.9661 over 20 seeds, lowest seed 0.9562, PASS against 0.95
```

## Rejection radius off

The engine now applies a host-set rejection radius in its packer. The register resets
to 0xFFFFFFFF, which turns rejection off, and the accuracy figures must not move with
it. `--radius-squared` takes the model's k = 1 answers through the engine's result
frames at the given RADIUS_SQUARED and back through the host's side
(`host.receive_batch`, which also checks the frames against a BATCH_DONE built from the
batch's tallies). A query that the radius dropped returns no point and counts as a miss.
We ran seeds 1 to 10 on the work tree after commit ce5c0c5 with the radius in the
model, and the study of ce5c0c5 itself for comparison, each with `--jobs 3`:

    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4 --radius-squared 0xFFFFFFFF
    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4 --radius-squared 40000
    python3 scripts/accuracy_study.py --rule layer --depth 6 --window 4 --radius-squared 10000

With the radius off every line of the output is the same as on ce5c0c5 apart from the
title, the file name of the misses and a last line that counts 0 dropped queries. The
misses files are equal byte for byte (18,684 misses). The same command without
`--radius-squared` also gives the same output. To be sure that the comparison can see
a radius at all, we also ran two that drop:

| RADIUS_SQUARED | Corridor | Lowest | Warehouse | Lowest | Queries dropped | In-map |
|---|---|---|---|---|---|---|
| none (ce5c0c5) | 97.52% | 96.55% | 96.62% | 95.96% | | |
| 0xFFFFFFFF (off) | 97.52% | 96.55% | 96.62% | 95.96% | 0 | 0 |
| 40,000 (200 mm) | 97.52% | 96.55% | 96.62% | 95.96% | 16,586 | 389 |
| 10,000 (100 mm) | 97.43% | 96.40% | 95.32% | 94.10% | 27,002 | 9,445 |

At 200 mm, the final radius of the ICP study, the figures do not change either,
although 389 in-map queries are dropped. An in-map query's true nearest point lies
within one voxel edge (at most 159.2 mm on these seeds), so a returned distance beyond
200 mm was a miss already, and any radius above the largest voxel edge can only drop
misses. At 100 mm, below the voxel edge, the radius drops hits too, and the warehouse
falls under the 95% bar, as it should.

## Not run

- k above 1. The misses are leaf-boundary misses, and the study did not measure how
  often the k-th neighbor is wrong.
- Scenes other than the two generators, seeds above 30, and tiles below 16,384 points.
- The builder RTL in this study. tests/unit/build compares it with the model's layer
  rule, budget included, node for node.
- Spans 1 to 3 on seeds 11 to 30 (see "Seeds 11 to 30").
- Seeds 11 to 30 with the radius off, and k above 1 through the radius.
