Clean build 1
=============

``make signoff`` on a fresh checkout of commit dc9df8b with an empty build
folder, on the 15-core build machine::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11

The tile's flow ran at 14 threads with the top's synthesis beside it, the
tile's sign-off (``-j 3``) beside the top's flow (12 threads), and the own
checks (4 sessions) beside the top's sign-off (``-j 11``). Both levels gave
SIGNOFF PASS. ``make signoff`` ended with exit 1 after 16,052 s (4 h 28
min): at dc9df8b the own check ir_sum ran beside the top's sign-off, which
empties the folder that ir_sum reads, so it stopped on a missing report.
``make check-ir_sum`` on the same build after the sign-off passed (0.66% on
VDD, 0.61% on VSS of 0.700 V over both levels); commit f538a85 runs it
after the top's sign-off.

Step times (``build/checks/times.txt`` and the stages' time files)::

   top synthesis, beside the tile                43 s
   tile, synthesis to views                   5,720 s  (1 h 35 min)
     synth 72, floorplan 18, place 166, clone 47, cts 160, groute 216,
     droute 4,850, eco 59, final 46, gds 6, views 75
   tile sign-off, -j 3, beside the top        3,607 s
   top, tile views to GDS                     8,517 s  (2 h 22 min)
     floorplan 22, pdn 9, scan 2, place 237, clone 50, stitch 50,
     cts 169, route 5,102, eco 297, patch 2,358, patch_eco 156,
     final 47, gds 14
   top sign-off, -j 11                        1,815 s
   own checks, beside it                      1,335 s
   make signoff                              16,052 s  (4 h 28 min)

Tile
----

Every database of the tile came out byte-equal to those of run tile-eco-1
(eco.odb, final.odb, the abstract and the SS and FF models, compared with
``cmp``; the GDS files differ). Its detailed route took 4,850 s at 14
threads against 7,583 s at 8, with the same violation count after every
pass.

::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   setup func +5.0 ps at SS, +75.5 at TT, +110.2 at FF
   hold +5.5 ps at FF, +10.9 at TT, +15.3 at SS (both modes)
   22,712 placed cells, 149,400 um of wire, router violations 0,
   drc 0 judged markers (36 of 64 windows), lvs pass
   ir 0.30%, power 2.60 mW at TT, port skew 26.9 ps, mean latency 251.9 ps

Top
---

The stages up to the clock tree gave the figures of run top-route-5; the
detailed route at 12 threads differed from it at 8 (4,601 against 4,575
violations at 70% of the first pass) and ended clean after 42 passes
against 44.

::

   route (extracted)  setup WNS -16.9 ps (43 endpoints)  hold at FF
                      -7.4 ps (127)  hold at SS -4.6 ps (8); overflow 0,
                      router violations 0, antenna 0
   ECO                11 tap, 13 setup, 108 hold and 9 clock-leaf swaps;
                      after: setup +6.4 ps, hold at FF -8.0 ps (session)
   patch              45 endpoints under 4 ps of hold at FF, 48 LVT
                      buffers, 9 RVT buffers to LVT; 1,016 nets routed
                      again; detailed route clean at the first attempt;
                      extracted: setup -9.4 ps, hold at FF +4.4 ps
   ECO after patch    159 setup swaps; after: setup +4.1 ps, hold at FF
                      +4.1 ps (session)
   final report       setup -6.0 ps at SS on sample_data[3] (16
                      endpoints): this session's mean clock arrival, the
                      reference of the port budgets, read 519.6 ps
                      against 509.6 in the ECO session, as it was taken
                      on placement estimates before the SPEF was read;
                      sign-off agrees with the ECO session

   SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   setup func +4.3 ps at SS, +91.1 at TT, +131.6 at FF; shift +308.9 at SS
   hold +3.8 ps at FF in both modes, +10.5 at TT, +14.2 at SS
   17,869 placed cells of its own, 205,400 um of wire, router violations 0,
   drc 0 judged markers (225 of 1,122 windows), lvs pass
   ir 0.76%, power 46.9 mW at TT, port skew 15.9 ps, mean latency
   473.2 ps, worst clock slew 40.8 ps at TT

Own checks: utilization, slvt (tile 13.31%, top 18.83%), clocks,
clone_equivalence (proved), clone_loads, scan_flush, reset_x and
flat_timing (setup +4.7 ps at SS, hold +3.8 ps at FF; shift +308.0 and
+5.0 ps) pass; mac_stages misses with its pending row (spread 228.1 ps);
ir_sum as above.

After this run the top's final stage was changed to read the SPEF before
the constraints, and run again on this build (65 s at 8 threads): final.odb,
final.def, final.v and final.gds came out byte-equal, final.spef differs
only in its date line, and its report reads setup +4.3 ps at SS, hold
+4.2 ps at FF and +14.2 ps at SS.

The pictures of the routed tile and top drawn from this build with the
commands of ``make picture-routed`` came out byte-equal to the committed
ones.
