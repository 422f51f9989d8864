Clean build 2
=============

``make signoff`` on a fresh checkout of commit 38755b9 with an empty build
folder, on the 15-core build machine, with the settings of clean build 1::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11

This is the first full run with ir_sum ordered after the top's sign-off
(commit f538a85) and with mac_stages taking its spread over the three MAC
stages (commit 38755b9). Both levels gave SIGNOFF PASS, every own check
passed, and ``make signoff`` ended with exit 0 after 17,425 s (4 h 50 min).

Step times (``build/checks/times.txt`` and the stages' time files)::

   top synthesis, beside the tile                54 s
   tile, synthesis to views                   5,732 s  (1 h 36 min)
     synth 86, floorplan 19, place 172, clone 48, cts 176, groute 251,
     droute 4,801, eco 58, final 42, gds 6, views 68
   tile sign-off, -j 3, beside the top        3,007 s
   top, tile views to GDS                     9,934 s  (2 h 46 min)
     floorplan 20, pdn 6, scan 1, place 220, clone 41, stitch 51,
     cts 156, route 4,110, eco 330, patch 4,780, patch_eco 147,
     final 48, gds 17
   top sign-off, -j 11                        1,756 s
   own checks, beside it                      1,285 s
   ir_sum, after it                               3 s
   make signoff                              17,425 s  (4 h 50 min)

Against clean build 1 the top took 1,417 s longer: its route was 992 s
shorter, and its patch 2,422 s longer, since the first detailed route of
the patch stopped and the second routed more nets (see below).

Tile
----

Every stage of the tile from placement to the views came out byte-equal to
clean build 1 (placed.odb, cloned.odb, stitched.odb, cts.odb, groute.odb,
eco.odb, final.odb, the abstract and the SS and FF models, compared with
``cmp``), so its sign-off figures are those of clean build 1 and run
tile-eco-1::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   setup func +5.0 ps at SS, +75.5 at TT, +110.2 at FF
   hold +5.5 ps at FF, +10.9 at TT, +15.3 at SS (both modes)
   22,712 placed cells, 149,400 um of wire, router violations 0, lvs pass
   ir 0.30%, power 2.60 mW at TT, port skew 26.9 ps, mean latency 251.9 ps

Top
---

The top did not repeat clean build 1 at the same thread count. Its
floorplan, power grid and scan databases were byte-equal, but placed.odb
differed in three bytes, the orientation of one cell (``u_result_edge/_5209_``,
R0 in clean build 1 and MY here, at the same location),
and every later stage differed from there on::

                      clean build 1                 clean build 2
   global route       setup -11.1 ps (30), hold     setup -5.8 ps (12), hold
                      at FF -7.2 ps (18)            at FF -10.1 ps (52)
   route (extracted)  setup -16.9 ps (43), hold     setup -13.6 ps (12), hold
                      at FF -7.4 ps (127)           at FF -9.5 ps (177)
   ECO                13 setup, 108 hold swaps      11 setup, 116 hold swaps
   patch              45 endpoints, 48 buffers,     62 endpoints, 69 buffers,
                      1,016 nets, first attempt     1,610 nets, second attempt
   ECO after patch    159 setup swaps               202 setup, 3 hold swaps
   final report       setup -6.0 ps (SPEF read      setup +4.2 ps, hold at FF
                      after the constraints)        +3.8 ps

The patch's first detailed route stopped with DRT-1231 on
``u_result_edge/entry[3].value[75]/SI``; the stage took that pin's net's
wires and routed clean at the second attempt, as it was written to.

::

   SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   setup func +7.0 ps at SS, +88.2 at TT, +130.2 at FF; shift +311.8 at SS
   hold +4.35 ps at FF in both modes, +8.7 at TT, +13.5 at SS
   17,878 placed cells of its own, 205,700 um of wire, router violations 0,
   drc 0 judged markers (225 of 1,122 windows), lvs pass
   ir 0.76%, power 46.9 mW at TT, port skew 15.1 ps, mean latency
   472.9 ps, worst clock slew 41.5 ps at TT

The record check passed at both levels: the figures lie within 2% of
``runs/signoff.csv``, which holds those of runs tile-eco-1 and
top-patch-2 (the sign-off ran without ``--record``).

Own checks
----------

Every own check passed::

   utilization, clocks, clone_equivalence, scan_flush, reset_x   PASS
   slvt         tile 13.31%, top 18.93% (at most 35%)
   mac_stages   stage 1 +54.0, stage 2 +34.9, stage 3 +57.1 ps, spread
                22.2 ps (at most 50); operand stage +263.0 ps, outside
                the balance
   clone_loads  tile clones at most 24 loads (51 registers), top clones 2
                a copy (6 registers), at most 25 on an uncloned register
                (u_sequencer/index[0]); limit 32
   flat_timing  setup +4.2 ps at SS, hold +4.4 ps at FF in func;
                shift +307.0 ps, hold +4.9 ps at FF
   ir_sum       VDD 0.66%, VSS 0.61% of 0.700 V over both levels

Flat timing reads the top's setup 2.8 ps worse than its sign-off (+4.2
against +7.0 ps), so the top's margin stays a few picoseconds at SS.

The picture of the routed top drawn from this build with the commands of
``make picture-routed`` came out byte-equal to the committed one. The
tile's picture was not drawn again, since its database is byte-equal to
clean build 1's.
