Tile detailed route 1
=====================

Detailed routing takes 4,801 of the tile's 5,732 s in clean build 2 (commit
38755b9, 14 threads): seven iterations, 13 h 39 min of CPU, 13.1 GB at
peak. This run looked for where its violations come from and tried two
causes, each from clean build 2's databases, at 5 to 8 threads beside
other jobs, so only violation counts and CPU times are compared.

Iteration 0 of the clean build's global route, run again, gave the same
12,613 violations::

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
   EOL              0    514      0    194      0    121      0     14
   Metal Spacing  405    487      0    877      0    289      0    118
   Recheck          3   1410      0   1111      0    378      0     75
   Short            0   1353     73    508     14    188      8     57
   eolKeepOut       0   2622      0    734      0    585      0     69

Binned over the die, the markers are not at the tile's edge (21 a 100 um2
within 2 um of it, against 276 inside), so the mesh and control pins are
not the cause. The context store in the west third holds 40% of them on
25% of the area, where cell density rose from 70% at placement to 87% after
the tree stage (bins of 4.5 um up to 105%); the switchbox in the centre
holds 20% on 12% of the area at 55 to 65% density, where the mesh wiring
of all four edges meets. Global route shows no overflow, with M2 60% and M3
55% used against M5 23% and M6 10%.

The tree stage adds 2,782 hold buffers, 2,473 of them on SI pins of the
scan chains, 1,462 of them in the store. After the tree, 2,477 of the 3,761
SI pins have less than the stage's 10 ps hold margin at FF (median +6.9
ps, 426 below 0), because a chain taken row by row passes between flops of
different gated clocks.

.. list-table::
   :header-rows: 1

   * - trial, from clean build 2
     - global route after repair, setup / hold
     - iteration 0 violations
     - iteration 0 CPU
   * - clean build 2 (M2 to M6 adjustment 0.25)
     - +6.5 / +8.1 ps
     - 12,613
     - 2:56:36
   * - adjustment M2 0.65, M3 0.5, M4 to M6 0.15
     - -8.6 / +5.9 ps
     - 9,311 (iteration 1: 1,591 against 2,494)
     - 2:17:25
   * - adjustment M2 0.5, M3 0.4, M4 to M6 0.2
     - -0.4 / +6.1 ps
     - not run
     - not run
   * - chains stitched by clock net (122 hold buffers at the tree stage,
       not 2,782; scan wire +17% at stitching)
     - -31.3 / +8.7 ps
     - 13,706
     - 2:56:21

Neither cause holds. The layer adjustments cut the violations by a quarter
to a third but cost 7 to 15 ps of setup at global route. Chaining by clock
net removes 2,660 hold buffers, yet iteration 0 takes the same CPU time
with more violations, so the buffers are not what slows the router; its
setup after the global route's repair also read 38 ps worse, on a path from
the context store's entry registers whose clock arrives 80 ps after the
clone it feeds. Both trials were stopped in detailed route; neither change
was taken into the flow, and the tile's detailed route time stays open.
