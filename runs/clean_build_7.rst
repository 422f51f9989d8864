Clean build 7
=============

``make signoff`` on a fresh checkout of commit 9d4148e with an empty build
folder, on the 15-core build machine, with the checkout under the project's
parent folder so that the sign-off command compared the locked limits::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

Against clean build 6 (commit e0f5943) the commit adds the top patch
stage's clock pin move (commit 7a23290), the port reset test's finish cut
and documents. The RTL and the constraints are those of clean build 6.
Beside the build ran only reads of finished stage files (``cmp``,
``sha256sum``); the pictures, the GDS comparison and continuous integration
ran after it.

The build ran in one go, from 20:53 to 23:52 (10,719 s), and ended with
exit 0: SIGNOFF PASS at both levels and every own check passing. Step
times (the stages' time lines in the build's log and
``build/checks/times.txt``)::

   top synthesis, beside the tile                34 s
   tile, synthesis to views                   3,472 s
     synth 53, floorplan 16, pdn 0, scan 1, place 104, clone 35,
     stitch 1, cts 111, groute 142, droute 2,853, eco 55, final 40,
     gds 6, views 3 + 16 + 18 + 17
   tile sign-off --record, -j 3, beside the top  2,343 s
   top, tile views to GDS                     5,935 s
     floorplan 14, pdn 4, scan 1, place 169, clone 34, stitch 34,
     cts 114, route 3,408, eco 220, patch 1,654, patch_eco 199,
     final 62, gds 17
   own checks but ir_sum, beside the top's sign-off  1,062 s
   top sign-off --record, -j 11               1,310 s
   own check ir_sum                               2 s
   make signoff                              10,719 s  (2 h 59 min)

Verdicts
--------

From the build's log::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   utilization: PASS
   slvt: PASS
   clocks: PASS
   mac_stages: PASS
   clone_equivalence: PASS
   clone_loads: PASS
   scan_flush: PASS
   reset_x: PASS
   flat_timing: PASS
   ir_sum: PASS

The top's lock check: 0 of 2 locked files missing or changed, every locked
limits file of the level included. ``--record`` wrote the figures of both
levels into ``runs/signoff.csv``; the file came out byte-equal to the one
committed from the signed-off layout of clean build 6.

Figures
-------

Every figure that sign-off reports (``report.json``, figures section) is
equal to the signed-off layout of clean build 6 at both levels, but for
the RTL simulation time. The own checks' log is equal to that layout's but
for folder names. From the top's report::

   setup/func/SS   +3.7 ps   sample_data[100] to u_sample_edge/data_in[100] D
   hold/func/FF    +4.9 ps   scan_in[8] to u_reg_port/request_address[5] SI
   recovery/func/SS  +301.4 ps  rst_n to u_reset_sync/first_stage RESETN
   worst clock slew at TT 44.0 ps; port skew 15.6 ps; mean latency 479.1 ps
   placed cells 18,846 (top's own); tile 22,712; IR 0.76%; power 47.0 mW
   mutants 29 of 30 (top), 28 of 30 (tile)

Tile: setup +12.0 ps at SS, hold +5.5 ps at FF. Own check flat_timing:
func setup +12.6 ps at SS, hold +4.9 ps at FF.

Flow
----

The tile's detailed route took the same seven passes with the same
violation counts as clean builds 2 to 6 (12,613, 2,494, 2,117, 109, 8, 2,
0), in 2,853 s (2,596 s in clean build 6 on the same machine).

The top's ECO left ``u_result_edge/result_data[62]`` CLK at 69.33 ps of
slew at TT (``patch_clock_slew_list.txt``), as in clean build 6. The patch
stage moved it to the nearest other leaf buffer of its tap and routed the
two leaf nets again; its FF-alone hold list was empty. Its detailed route::

   attempt 1: DRT-1231 on u_result_edge/entry[6].value[24] SE, net net6829 loses its wires
   attempt 2: DRT-1231 on u_sample_edge/entry[8].value[13] SI, net u_sample_edge/_01168_ loses its wires
   attempt 3: done, violations 282, 263, 263, 0

Final report of the top flow: setup +3.6 ps at SS, hold +4.1 ps at FF.

Repeat
------

Compared with ``cmp`` against clean build 6's folder (commit e0f5943,
built at the same thread counts) and against the folder of its signed-off
layout (the patch stage of commit 7a23290 run at 14 threads):

* Tile: every database from synthesis to ``final.odb``, ``final.v`` and
  ``final.def`` equal to clean build 6's; ``final.spef`` equal but for its
  ``*DATE`` line; the netlist, abstract and three timing models have the
  leading SHA-256 digits that clean build 3's hand-off manifest lists
  (00da16455e1d8047, 8737020c14ddb3ac, 82ea9acea514d11f, 808ba5fe2b707781,
  fbf948f0e977a650).
* Top: ``synth.v`` and every database from the floorplan to ``eco.odb``
  equal to clean build 6's; ``patch.odb``, ``patch_eco.odb``,
  ``final.odb``, ``final.v`` and ``final.def`` equal to the signed-off
  layout's, although its patch stage ran at 14 threads and this one at
  12; ``final.spef`` equal but for its ``*DATE`` line.
* GDS of both levels: equal to the signed-off layout's apart from the
  BGNLIB and BGNSTR dates (``scripts/compare_gds.py``: 3,952,366 records
  for the tile, 7,970,540 for the top).

The README's top picture, drawn again from this build's ``final.odb`` with
the commands of ``make picture-units``, is byte-equal to the committed one.
The tile picture drawn again differs from the committed one in bytes
(178,572 against 178,593); the tile's database is the same, and the
difference was not looked into further.
