Clean build 6
=============

``make signoff`` on a fresh checkout of commit e0f5943 with an empty build
folder, on the 15-core build machine, with the checkout under the project's
parent folder so that the sign-off command compared the locked limits::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

Against clean build 5 (commit 1f518d6) the commit changes the register
port (commit e8df998: the held transfer loaded at a transfer's start alone,
and a start only when the port's synchronized reset was high at the edge
before), with documents and the port reset test. The tile's RTL, the
constraints and the flow scripts are those of clean build 5. Beside the
build ran only single-thread probes and, for some 25 minutes, a trial of
the top's clone stage at 3 threads (below).

The build ran in one go, from 15:54 to 18:16 (8,507 s), and ended with
exit 2. The tile signed off. The top failed one check: a clock pin's slew
at TT. Step times (the stages' time files and ``build/checks/times.txt``)::

   top synthesis, beside the tile                35 s
   tile, synthesis to views                   3,208 s
     synth 53, floorplan 15, pdn 1, scan 1, place 116, clone 33,
     stitch 1, cts 103, groute 132, droute 2,596, eco 51, final 46,
     gds 5, views 3 + 16 + 18 + 17
   tile sign-off --record, -j 3, beside the top  2,178 s
   top, tile views to GDS                     3,951 s
     floorplan 16, pdn 4, scan 1, place 146, clone 30, stitch 33,
     cts 116, route 3,168, eco 212, patch 53, patch_eco 125,
     final 34, gds 9
   own checks but ir_sum, beside the top's sign-off  1,022 s
   top sign-off --record, -j 11               1,346 s
   own check ir_sum                               2 s
   make signoff                               8,507 s  (2 h 22 min)

The build machine was replaced after clean build 5. On the previous one
the same tile stages took 6,432 s, with the same router passes.

Tile
----

The tile's final netlist, abstract and SS, TT and FF timing models have
the size and the leading 16 digits of SHA-256 that the hand-off manifest
of clean build 3 lists for them (00da16455e1d8047, 8737020c14ddb3ac,
82ea9acea514d11f, 808ba5fe2b707781, fbf948f0e977a650), so these files
came out as in clean builds 3 to 5. Its GDS has the same size (35,644,296
bytes) and another SHA-256, and was not compared further. The router took
the same seven passes with the same violation counts (12,613, 2,494,
2,117, 109, 8, 2, 0) in 2,596 s.

Sign-off of the tile, with ``--record``, beside the top's flow::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   setup func +12.0 ps at SS, hold +5.5 ps at FF; 22,712 placed cells;
   drc 0 judged markers (36 of 64 windows); mutants 28 of 30 (survivors
   tile_rst_n stuck at 1 and store.accumulator[1] inverted)
   record: 17 figures written to runs/signoff.csv, equal to clean build 5's

Top
---

From the stages' reports::

   groute                        setup -7.3 ps at SS (8 endpoints), hold
                                 at FF +8.4 ps
   route, extracted              43 detailed-route passes (8,892
                                 violations after pass 0, 0 at the end);
                                 setup -10.8 ps at SS (30 endpoints, TNS
                                 -144.6 ps), hold at FF -2.7 ps (11, TNS
                                 -12.1 ps)
   ECO, on the route's SPEF      9 tap, 1 clock slew, 67 setup and 2 hold
                                 swaps; after: setup +4.8 ps, hold at FF
                                 +4.2 ps; u_result_edge/result_data[62]
                                 clock pin 70.5 ps at TT, 68.9 ps after its
                                 leaf buffer went to SLVT, "no faster twin"
   patch                         FF alone: no endpoint under 4 ps; eco.odb
                                 and route.spef passed on (53 s)
   final report                  setup +5.3 ps at SS, hold +4.2 ps at FF

Sign-off of the top, with ``--record`` (``-j 11``, 1,346 s)::

   SIGNOFF FAIL cgra_top (not signed off): 28 passed; failed: clocks;
   not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks  14 of 16 items passed
     fail slew/func/TT: 69.325 ps (at most 60),
       u_result_edge/result_data[62]$_DFFE_PP_/CLK; 1 of 4059 pins over
     fail slew/shift/TT: the same pin
   setup func +7.3 ps at SS (sample_data[29] to data_in[29]), hold
   +4.9 ps at FF (scan_in[8] to u_reg_port/request_address[5] SI);
   18,846 placed cells of the top's own; port skew 19.8 ps

Every own check passed on that layout (flat timing: setup +15.7 ps at SS,
hold +4.9 ps at FF).

Cause
-----

The tree builder's sink clustering gave ``clkbuf_leaf_16_clk_tap_east_flops_out``
13 registers of the east strip spread from y = 56 to 161 um, with the leaf
buffer at y = 80 um, and ``result_data[62]`` 82 um from it. The ECO can only
change flavors, and the leaf buffer was already at the fastest one. In
clean build 5 the worst clock slew at TT was 40.0 ps. The register port
change does not touch the result edge, but it changes the top's netlist,
and the placement and the clusters differ from clean build 5's.

Fix
---

Commit 7a23290 adds a step to the top's patch stage, which already routes
nets again on the routed database. The register clock pins over 56 ps at
TT (sign-off's limit is 60 ps) are listed in a session with the TT corner
alone. Each goes to the nearest other leaf buffer of its clock tap, whose
registers the tree stage has trimmed to the same mean arrival, and both
leaf nets lose their wires and are routed again. The patch stage is the
first stage whose inputs changed, so the earlier stages stand as built.

The fixed stages ran in a checkout whose files equal commit 7a23290's
(but for runs/signoff.csv, as clean build 6 had written it) on a copy of clean build 6's folder
(``make top-final THREADS=14 TOP_THREADS=14``, 1,848 s)::

   patch          1 register clock pin over 56.0 ps at TT
                  result_data[62] CLK: 69.3 ps, from
                  clkbuf_leaf_16_clk_tap_east_flops_out (82.1 um) to
                  clkbuf_leaf_4_clk_tap_east_flops_out (5.3 um)
                  detailed route, attempt 1: DRT-1231 on
                  u_result_edge/entry[6].value[24] SE; attempt 2: DRT-1231
                  on u_sample_edge/entry[8].value[13] SI; attempt 3: done,
                  in four passes (282, 263, 263, 0); 1,656 s
                  after: setup +4.6 ps, hold +4.1 ps at FF (its session)
   patch_eco      no clock pin over 56 ps at TT; 1 tap and 2 hold swaps;
                  132 s
   final report   setup +3.6 ps at SS, hold +4.1 ps at FF, 0 slew and 0
                  capacitance violations

The two pins named by DRT-1231 belong to nets that the patch did not edit.
Each stop costs a full detailed-route session (some 4 minutes here), and
the stage allows three.

Sign-off of the fixed layout
----------------------------

``make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3
TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record`` in the same checkout, on the
same folder, 18:51 to 19:51 (3,584 s), exit 0. No flow stage ran again
(top synthesis 0 s, tile views 2 s, top to GDS 3 s); both sign-off runs
and the own checks ran again. Continuous integration of commit 7a23290 ran
beside the tile's sign-off (893 s)::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record (-j 3, 2,266 s)
   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record (-j 11, 1,315 s)
   lock 2 of 2 at both levels; top: levels 1 of 1, goals 5 of 5; tile:
   goals 2 of 2
   clocks: worst clock slew at TT 44.0 ps (u_result_edge/entry[7].value[30]),
   0 of 4059 pins over 60 ps; port skew 15.6 ps at SS, mean latency
   479.1 ps
   setup func +3.7 ps at SS (sample_data[100] to data_in[100]), +84.3 at
   TT, +127.9 at FF; shift: recovery of rst_n at its synchronizer +301.4
   ps at SS, +511.8 at FF
   hold +4.9 ps at FF (scan_in[8] to u_reg_port/request_address[5] SI),
   +11.3 at TT, +19.3 at SS, in both modes
   18,846 placed cells of the top's own, 16 x 22,712 in the tiles:
   382,238; 210,160 um of wire; router violations 0, drc 0 judged markers
   (225 of 1,122 windows), lvs pass
   ir 0.61% VDD, 0.76% VSS; power 47.0 mW at TT; mutants 29 of 30
   (survivor u_tile_0_0.tile_rst_n stuck at 1) and 100% of the controls;
   coverage 100% and 100%
   record: 17 (tile) and 18 (top) figures written to runs/signoff.csv; the
   tile's equal to clean build 5's

Own checks, all PASS::

   utilization       tile 57.6% at floorplan, 73.4% routed; top 77.5%
                     with the tiles
   slvt              tile 13.52%, top 18.08% (at most 35%)
   clocks            skew between tiles 4.8 ps; south strip to the far
                     tiles 34.3 ps
   mac_stages        stage spread 22.2 ps, from +34.9 to +57.1 ps
   clone_equivalence tile 3,707 registers matched, 54 clones, proved; top
                     4,041 matched, 18 clones, proved
   clone_loads       pass
   scan_flush        every chain flushes at both levels (the top's cfg_clk
                     chain has 88 flip-flops, one more than before the
                     register port change)
   reset_x           no control output unknown after reset, both levels
   flat_timing       func setup +12.6 ps at SS, hold +18.9 at SS, +4.9 at
                     FF; shift setup +305.0, hold +19.3 at SS, +4.9 at FF
   ir_sum            VDD 0.66%, VSS 0.61% of 0.700 V over both levels

Against the layout before the fix, setup at SS fell from +7.3 to +3.7 ps,
and the worst input moved from sample_data[29] to sample_data[100]; hold
at FF stayed at +4.9 ps. The patch stage and the ECO after it read setup
+4.6 and +4.4 ps, and the final report +3.6 ps. In sign-off's SS report
the port budgets' reference register moved from
``u_sequencer/push_word[13]`` (clock at 513.8 ps) to
``u_sample_edge/entry[7].value[97]`` (516.4 ps), so every sample input
arrives 2.6 ps later. The reference is the register nearest the mean
clock arrival, which the moved pin and the ECO's tap swap after the patch
shift. The rest of the 3.6 ps was not traced.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - clean build 5
     - clean build 6
     - clean build 6 with the patch of 7a23290
   * - sign-off
     - PASS, 29 checks
     - FAIL, clocks
     - PASS, 29 checks
   * - worst clock slew at TT
     - 40.0 ps
     - 69.3 ps
     - 44.0 ps
   * - setup at SS
     - +5.9 ps
     - +7.3 ps
     - +3.7 ps
   * - hold at FF
     - +5.3 ps
     - +4.9 ps
     - +4.9 ps
   * - flat timing, setup and hold
     - +11.0 and +5.3 ps
     - +15.7 and +4.9 ps
     - +12.6 and +4.9 ps
   * - placed cells of the top
     - 18,869
     - 18,846
     - 18,846

Not run
-------

No clean build of commit 7a23290 was made. The layout signed off is clean
build 6 up to the ECO and the patch stage of 7a23290 from there; a clean
build of 7a23290 would run the earlier stages on the same inputs, which
the flow has turned into the same files at a fixed thread count in clean
builds 3 to 5, but that was not shown for this commit. No release sign-off
and no ``make handoff`` were made.

Trial beside the build
----------------------

A copy of the top's clone stage that also cloned the read pointers of the
sample and result edges (four copies of each pointer bit with more than
64 loads, each at the middle of a quarter of its strip) was run on the
build's placed top at 3 threads. The pointer bits drive many loads along
the 220 um strips from registers near the strips' south end: in the
placed top the sample edge's read_pointer[2] drives 2,051 loads through
183 buffers, read_pointer[1] 520 through 52, and the result edge's
read_pointer[0] 1,028 through 92. The stage stopped in legalization with
DPL-0017 on ``u_result_edge/entry[0].value[34]``, a register that the
copies do not drive; removing the pointers' buffers alone legalized, and
legalizing the copies' database with a displacement of 200 um moved 3,096
cells more than 20 um and raised the wire length by 67%. The cause was not
found, and the trial went no further.
