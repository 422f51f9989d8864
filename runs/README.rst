Run records
===========

Each row is one run of a level's flow. Timing is worst setup slack (WNS) and
total negative slack (TNS) at SS with 5% derate and 25 ps uncertainty, hold
at FF: from placement parasitics with ideal clocks at placement, placement
parasitics with the built tree after the clock tree, the global-route
estimate after global route, and extracted parasitics after detailed
route. The commit is the one whose RTL and scripts made the run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - tile-place-1
     - 45547aa
     - tile, 16 contexts
     - placement
     - -218.7
     - -23,487
     - not reported
     - not routed
     - not routed
     - 18,542
     - `tile placement 1 <tile_place_1.rst>`_
   * - tile-place-2
     - 5cae377
     - tile, 24 contexts
     - placement with setup repair
     - +6.5
     - 0
     - +14.9
     - not routed
     - not routed
     - 19,217
     - `tile placement 2 <tile_place_2.rst>`_
   * - top-place-1
     - 5cae377
     - top, tiles by the SS model of tile-place-2
     - placement with setup repair
     - +1.7
     - 0
     - not reported
     - not routed
     - not routed
     - 15,441 of its own
     - `top placement 1 <top_place_1.rst>`_
   * - tile-cts-1
     - 2e91edd (before amendment to d3d65db, load bus gated)
     - tile
     - clock tree and repair
     - -3.2
     - -3.2
     - +3.6
     - not routed
     - not routed
     - about 19,300
     - `tile clock tree 1 <tile_cts_1.rst>`_
   * - tile-cts-2
     - d3d65db
     - tile
     - clock tree and repair
     - +7.4
     - 0
     - +7.1
     - not routed
     - not routed
     - about 19,300
     - `tile clock tree 1 <tile_cts_1.rst>`_
   * - tile-groute-1
     - d3d65db
     - tile
     - global route; repair stopped by GRT-0228
     - -24.6 before repair
     - -402.3
     - +6.5
     - 0
     - not routed
     - about 19,300
     - `tile global route 1 <tile_groute_1.rst>`_
   * - tile-groute-2
     - d3d65db
     - tile
     - global route with repair
     - +6.5
     - 0
     - +8.1
     - 0
     - not routed
     - about 19,300
     - `tile global route 1 <tile_groute_1.rst>`_
   * - tile-route-1
     - d3d65db
     - tile
     - detailed route clean, fill failed (DPL-0050)
     - not reported
     - not reported
     - not reported
     - 0
     - 0 (lost with the run)
     - about 19,300
     - `tile route 1 <tile_route_1.rst>`_
   * - tile-route-2
     - 48be2f3
     - tile
     - detailed route, fill, GDS, views, full sign-off
     - -9.2
     - -50.7
     - +4.7
     - 0
     - 0
     - see the sign-off report
     - `tile route 2 <tile_route_2.rst>`_
   * - tile-eco-1
     - cde10b2
     - tile
     - flavor swaps on the routed database, GDS, views, full sign-off (PASS)
     - +20.7
     - 0
     - +5.5
     - 0
     - 0
     - see the sign-off report
     - `tile ECO 1 <tile_eco_1.rst>`_
   * - top-route-1
     - an earlier state of the top flow than the committed one (see the record)
     - top, tiles by the placed tile's views
     - detailed route and final files; sign-off timing and layout with the routed tile's views
     - -36.8 (own report)
     - -987.7
     - -29.2
     - 0
     - 0
     - see the sign-off report
     - `top route 1 <top_route_1.rst>`_
   * - top-route-2
     - cde10b2
     - top, tiles by the views of tile-eco-1
     - detailed route; final files and full sign-off on a scratch copy
     - -46.5 (own report), -30.1 (sign-off)
     - -1,530.9
     - -11.7 (own report), -11.2 (sign-off)
     - 0
     - 0
     - 18,715 of its own
     - `top route 2 <top_route_2.rst>`_
   * - top-route-3
     - c3395cb
     - top, tiles by the views of tile-eco-1
     - global route; stopped in detailed route
     - -68.4 (global route)
     - -254.0
     - -7.1 (global route)
     - 0
     - not routed
     - see the record
     - `top route 3 <top_route_3.rst>`_
   * - top-eco-probe
     - c3395cb and ebe508e (ECO stage), database of top-route-2
     - top
     - ECO by flavor swaps in a scratch folder
     - -19.2 (own report)
     - -239.3
     - -4.0 (own report)
     - 0
     - no wire changed
     - 292 flavor swaps
     - `top ECO probe <top_eco_probe.rst>`_
   * - top-route-4
     - ebe508e
     - top, tiles by the views of tile-eco-1
     - GDS; full sign-off without record
     - +5.3 (own report), +5.0 (sign-off)
     - 0
     - -12.7 (own report), -11.4 (sign-off)
     - 0
     - 0
     - 17,982 placed
     - `top route 4 <top_route_4.rst>`_
   * - top-route-5
     - e1d4180
     - top, tiles by the views of tile-eco-1
     - GDS; full sign-off with --record, SIGNOFF OPEN (hold at FF pending)
     - +1.1 (own report), +3.2 (sign-off)
     - 0
     - -9.1 (own report), -7.6 (sign-off)
     - 0
     - 0
     - 17,821 placed
     - `top route 5 <top_route_5.rst>`_
   * - top-patch-1
     - d869d64 (an earlier form of its patch script)
     - top, on the ECO database of top-route-5
     - hold patch, stopped in detailed route (DRT-1231)
     - +4.4 (patch session, before routing)
     - 0
     - +4.5 (patch session, new nets without wires)
     - not reported
     - stopped
     - not written
     - `top patch 1 <top_patch_1.rst>`_
   * - top-patch-2
     - d869d64
     - top, on the ECO database of top-route-5
     - hold patch, second swap ECO, GDS; full sign-off with --record
     - +1.7 (own report), +4.7 (sign-off)
     - 0
     - +2.6 (own report), +5.0 (sign-off)
     - 0
     - 0
     - 17,866 placed
     - `top patch 2 <top_patch_2.rst>`_
   * - clean-build-1
     - dc9df8b
     - both levels, ``make signoff`` from a fresh checkout
     - GDS of both levels, full sign-off of both, own checks
     - tile +5.0, top +4.3 (sign-off)
     - 0
     - tile +5.5, top +3.8 (sign-off)
     - 0
     - 0
     - tile 22,712, top 17,869 placed
     - `clean build 1 <clean_build_1.rst>`_
   * - clean-build-2
     - 38755b9
     - both levels, ``make signoff`` from a fresh checkout
     - GDS of both levels, full sign-off of both, own checks
     - tile +5.0, top +7.0 (sign-off)
     - 0
     - tile +5.5, top +4.35 (sign-off)
     - 0
     - 0
     - tile 22,712, top 17,878 placed
     - `clean build 2 <clean_build_2.rst>`_
   * - top-place-repeat
     - 38755b9 and bed86de
     - top, clean build 2's scan.odb, place to global route twice
     - placement, clone, stitch, cts, global route, each twice at 12 threads
     - as clean build 2
     - as clean build 2
     - as clean build 2
     - not run
     - not run
     - 17,878 planned at place
     - `top place repeat <top_place_repeat.rst>`_
   * - top-groute-estimate
     - 38755b9 (databases), 8d0ed71 (estimate)
     - top, clean build 2's global route against its extraction
     - global route timing with the clock nets scaled
     - -8.4 (scaled estimate), -9.2 (extracted)
     - not compared
     - +1.2 (scaled estimate), -7.9 (extracted)
     - 0
     - not run
     - as clean build 2
     - `top global-route estimate <top_groute_estimate.rst>`_
   * - tile-eco-spef
     - d415b08
     - tile, ECO and final on clean build 2's routed tile
     - ECO, final; sign-off timing groups
     - +12.0 (sign-off)
     - 0
     - +5.5 (sign-off)
     - as clean build 2
     - as clean build 2
     - 22,712 as routed
     - `tile ECO on extracted references <tile_eco_spef.rst>`_
   * - tile-droute-1
     - 38755b9 (databases)
     - tile, detailed route trials on clean build 2's databases
     - iteration 0 of detailed route; two trials stopped in detailed route
     - +6.5 to -31.3 at global route
     - not reported
     - +5.5 to +8.7 at global route
     - 0
     - 12,613 to 13,706 after iteration 0
     - as clean build 2
     - `tile detailed route 1 <tile_droute_1.rst>`_
   * - top-repeat-1
     - 8d0ed71
     - top, twice from equal inputs, tiles by clean build 2's views
     - ECO in both runs, equal databases; patch running
     - +6.4 after the ECO (flow)
     - 0
     - -4.0 after the ECO (flow)
     - 0
     - 0 router violations
     - not counted
     - `top repeat 1 <top_repeat_1.rst>`_
   * - clean-build-3
     - 79ed584 (build), 1c11852 (release sign-off)
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
       checkout; release build of release 1.0
     - GDS of both levels; sign-off with ``--record`` and with
       ``--release`` at both levels; own checks; ``make handoff``
     - tile +12.0, top +8.2 (sign-off); flat +10.7
     - 0
     - tile +5.5, top +3.0 (sign-off); flat +3.0
     - 0
     - 0 router violations; 0 judged drc markers at both levels
     - tile 22,712, top 18,712 placed
     - `clean build 3 <clean_build_3.rst>`_
   * - top-repeat-2
     - 79ed584
     - top, clean build 3's ECO database, patch to GDS again at 12 threads
     - patch, patch ECO, final, GDS
     - as clean build 3
     - as clean build 3
     - as clean build 3
     - not run
     - 0 router violations after the patch's second attempt
     - as clean build 3
     - `clean build 3 <clean_build_3.rst>`_ (Repeat)
   * - top-repeat-3
     - fdd264c
     - top from synthesis at 12 threads, clean build 3's tile views
     - GDS; byte-equal to clean build 3 through final.odb
     - as clean build 3
     - as clean build 3
     - as clean build 3
     - 0
     - 0 router violations after the patch's second attempt
     - as clean build 3
     - `top repeat 3 <top_repeat_3.rst>`_
   * - top-sample-delay
     - f4d5c28 with the route stage's second hold repair
     - top route stage from clean build 3's cts.odb, 7 threads, trials T1
       and T2 (6 and 10 ps of hold uncertainty at the registers' clock pins)
     - route, ECO, the patch's list of endpoints
     - T2: -4.6 extracted, +4.4 after the ECO
     - T2: -12.2 extracted
     - T2: -5.8 extracted, +0.3 after the ECO
     - 0
     - 0 router violations (both trials)
     - clean build 3's and 49 buffers (T2)
     - `top sample delay <top_sample_delay.rst>`_
   * - clean-build-4
     - b8e5fcc
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
       checkout, with the route stage's second hold repair
     - GDS of both levels; sign-off with ``--record`` at both levels, and
       again with the lock compared; own checks
     - tile +12.0, top +5.3 (sign-off); flat +10.0
     - 0
     - tile +5.5, top +5.5 (sign-off); flat +5.5
     - 0
     - 0 router violations; 0 judged drc markers at both levels
     - tile 22,712, top 18,876 placed
     - `clean build 4 <clean_build_4.rst>`_
   * - top-eco-reference
     - 1f518d6 (E7; E2, E4 and E5 with earlier states of its scripts)
     - top ECO and the patch's list on clean build 4's route.odb (E2, E4,
       E7), E7 through the final stage; route stage to global route (E5)
     - final database of E7, sign-off's slack check alone
     - E7: +4.3 after the ECO (its view), +5.9 (sign-off slack check)
     - 0
     - E7: +2.9 after the ECO (its view), +5.3 at FF (sign-off slack
       check), no endpoint for the patch
     - clean build 4's
     - clean build 4's route
     - clean build 4's, no patch buffers
     - `top ECO reference <top_eco_reference.rst>`_
   * - clean-build-5
     - 1f518d6
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
       checkout where the lock check applies, with the ECO's reference
       read again and the patch's FF list
     - GDS of both levels; sign-off with ``--record`` and the lock at both
       levels; own checks
     - tile +12.0, top +5.9 (sign-off); flat +11.0
     - 0
     - tile +5.5, top +5.3 (sign-off); flat +5.3
     - 0
     - 0 router violations; 0 judged drc markers at both levels
     - tile 22,712, top 18,869 placed (no patch buffer)
     - `clean build 5 <clean_build_5.rst>`_
   * - clean-build-6
     - e0f5943, patch stage of 7a23290
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
       checkout of e0f5943 (the register port change); then the patch
       stage of 7a23290, which moves a clock pin over the slew target to
       a nearer leaf, on a copy of its folder, and ``make signoff`` again
     - GDS of both levels; sign-off with ``--record`` and the lock at both
       levels (the top failed clocks before the fix, passed after); own
       checks
     - tile +12.0, top +3.7 (sign-off); flat +12.6
     - 0
     - tile +5.5, top +4.9 (sign-off); flat +4.9
     - 0
     - 0 router violations; 0 judged drc markers at both levels
     - tile 22,712, top 18,846 placed
     - `clean build 6 <clean_build_6.rst>`_
   * - clean-build-7
     - 9d4148e
     - both levels, ``make signoff SIGNOFF_ARGS=--record`` from a fresh
       checkout with an empty build folder, in one run
     - GDS of both levels; sign-off with ``--record`` and the lock at both
       levels (SIGNOFF PASS); own checks
     - tile +12.0, top +3.7 (sign-off); flat +12.6
     - 0
     - tile +5.5, top +4.9 (sign-off); flat +4.9
     - 0
     - 0 router violations; 0 judged drc markers at both levels
     - tile 22,712, top 18,846 placed
     - `clean build 7 <clean_build_7.rst>`_
