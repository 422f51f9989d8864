Clean build 3
=============

``make signoff`` on a fresh checkout of commit 79ed584 with an empty build
folder, on the 15-core build machine::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

This is the first full run of the flow with ordered mirroring, stage
signatures over every file that a stage reads, the tile's ECO on extracted
port references, the top's final report against the signed-off slew limit,
and the top's global-route estimate with the clock scaled to extraction and
hold repaired on it.

The build was first started with ``SIGNOFF_ARGS="--release --record"``. The
tile flow ran to its views, and then the tile's sign-off stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` was stopped 11 minutes into the top's route stage and
started again in the same folder with ``SIGNOFF_ARGS=--record``. The stage
signatures kept every finished stage of both levels, and the top's route
stage ran again from its start. The tile's release run (``signoff run
--release``) was made by hand on the same build after its recorded run.

Step times so far (the stages' time files; ``build/checks/times.txt`` of
the second start)::

   top synthesis, beside the tile                56 s
   tile, synthesis to views                   8,377 s  (2 h 20 min)
     synth 106, floorplan 30, place 406, clone 78, cts 262, groute 589,
     droute 6,601, eco 100, final 72, gds 10, views 113
   tile sign-off --record, -j 3, beside the top  3,890 s
   tile sign-off --release, -j 3, by hand        3,110 s  (22:28 to 23:20)
   top, tile views to GDS, second start      10,502 s  (2 h 55 min)
     floorplan 29, pdn 8, scan 2, place 459, clone 70, stitch 78,
     cts 264, route 5,657, eco 203, patch 4,412, patch_eco 155,
     final 50, gds 14

The tile's stages took 46% longer than in clean build 2, because two top
runs of 7 threads each (the patch stages of run top-repeat-1) ran beside
it for its first 52 minutes, and the mutant draws of another seed and the
bench work for them ran beside it throughout. Those runs were stopped at
19:31 and took no part in the build.

The top's final stage ended at 00:19. This record was written while the
top's sign-off with ``--record`` (``-j 11``), the own checks, and by hand the
top's release run (``-j 3``) and its drc with another seed (``-j 1``) were
running, so their results are not in it.

Tile
----

Every tile database from placement to the detailed route came out
byte-equal to clean build 2 (placed, cloned, stitched, cts, groute,
droute and routed odb, compared with ``cmp``). mirror_cells, which replaced
optimize_mirroring at commit bed86de, gave the tile the same orientations.
The router took the same passes with the same violation counts (12,613,
2,494, 2,117 after the first three).

The ECO, which now reads the SPEF before the constraints, swapped 155 cells
(85 in clean build 2), as in run tile-eco-spef, and from there the tile
differs::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   setup func +12.0 ps at SS, +75.5 at TT, +110.2 at FF;
   shift +4,814.8 ps at SS
   hold +5.5 ps at FF, +10.9 at TT, +15.3 at SS (both modes)
   goals: die 5,080.8 um2, width less height 0 um
   22,712 placed cells, 149,370 um of wire, router violations 0,
   drc 0 judged markers (36 of 64 windows), lvs pass
   ir 0.30%, power 2.61 mW at TT, port skew 26.9 ps, mean latency 251.9 ps
   record: 17 figures written to runs/signoff.csv

Top
---

::

   global route, after repair    setup -2.1 ps (3), hold at FF +0.1 ps;
                                 1,099 endpoints under the hold margin,
                                 974 hold buffers, RSZ-0064
   detailed route                53 passes to 0 violations (29 in clean
                                 build 2), 1 h 23 min
   route, extracted              setup +2.4 ps (0), hold at FF -12.7 ps
                                 (70 endpoints, -240.9 ps in all)
   ECO, on the route's SPEF      before: setup +1.5 ps, hold at FF -7.3 ps
                                 taps 15.8, 10.2, 13.1, 4.6, 1.9 ps off
                                 the tiles' target; 5 tap, 10 setup,
                                 115 hold and 4 clock-leaf swaps
                                 after: setup +12.1 ps, hold at FF -6.4 ps
                                 (8 endpoints, -14.4 ps in all)
   patch                         35 endpoints under 4 ps (30 sample data
                                 inputs, the sample valid input, one
                                 sample entry, three result scan inputs),
                                 37 cells placed, 940 nets routed again;
                                 the first detailed route stopped after
                                 35 min on DRT-1231 at
                                 u_sample_edge/entry[1].value[45] SI and
                                 entry[2].value[52] SI, whose nets lost
                                 their wires; the second attempt routed
                                 to 0 violations in 7 passes; 4,412 s
   ECO after the patch           before: setup -12.7 ps, hold at FF +3.3 ps
                                 2 tap, 123 setup and 24 hold swaps
                                 after: setup +4.1 ps, hold at FF +2.4 ps
   final report                  setup +6.1 ps at SS, hold +3.2 ps at FF,
                                 +8.9 ps at SS; 0 slew and 0 capacitance
                                 violations against the signed-off SDC
                                 (58 slew violations in clean build 2's
                                 final report, against the repair target)

Against clean build 2, setup after the extracted route is 16 ps better
(+2.4 against -13.6 ps) and hold at FF 3 ps worse (-12.7 against -9.5 ps,
but on 70 endpoints against 177). The ECO left 8 endpoints under 0 ps and
35 under the patch's 4 ps (62 in clean build 2), and the patch still needed
its second detailed-route attempt. The tap delay chains stood up to 16 ps off
the tiles' target after extraction (up to 30 ps in clean build 2).

Another draw
------------

The drc and mutants checks were run once more with ``--seed 2027``, each
with its own output folder::

   tile drc      PASS, 0 judged markers on 36 of 64 windows (another
                 draw of windows), 15,537 markers in 14 rules that stock
                 blocks break too not judged; clean build 3's GDS
   tile mutants  FAIL, 25 of 30 caught (at least 85%), control 20 of 20;
                 RTL and bench of commit 79ed584
   top mutants   PASS, 28 of 30 and 19 of 20; same RTL and bench

Run ``hold_flush`` (commit 96eedb5) catches three of the tile's five
survivors (a route-through register loaded in context 12 alone, a MAC
writing the register file, a lane passed south unregistered). With it the
draw of seed 2027 catches 28 of 30 at the tile and 28 of 30 at the top,
and the default draws 28 of 30 at the tile and 29 of 30 at the top, with
coverage at 100% of lines and branches (``--only bench,coverage,mutants``
and ``--only gatesim`` at both levels, so no verdict). The survivors left
and the reasoning for each are in the testbench notes. The top's drc with
seed 2027 waits for the top's GDS.

Repeat
------

Clean build 3's tile repeated clean build 2 byte for byte from placement
through the detailed route. The two top runs of run top-repeat-1, equal
through the ECO, were stopped in their patch stages to give the machine to
this build, so the top's repeat through final.odb was not shown.
