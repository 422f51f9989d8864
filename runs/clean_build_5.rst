Clean build 5
=============

``make signoff`` on a fresh checkout of commit 1f518d6 with an empty build
folder, on the 15-core build machine. The checkout stood under the same
parent folder as the project's own, so that the sign-off command compared
the locked limits in the build's own runs. Beside the build ran, in its
first 15 minutes, the trial sessions of run top-eco-reference (the ECO,
patch and final stages on clean build 4's databases at 2 to 4 threads, and
the sign-off command's slack check alone at ``-j 2``), which slowed the
tile's first stages; after that, nothing::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

Against clean build 4 (commit b8e5fcc) the commit changes the top's ECO
stage (the constraints read again after its clock swaps; hold mended at
the capture and launch clock leaves down to the 4 ps target; the hold
swaps again after them), the hold patch (its endpoints listed in a session
with the FF corner alone; an empty list passes the ECO's database on) and
the patch stage's signature, which hashes the new listing script
(run top-eco-reference). The RTL, the constraints, the tile's flow and
the top's flow up to its route stage are those of clean build 4.

The build ran in one go, from 23:34 to 03:41 (14,822 s), with no restart,
and ended with exit 0. Step times (the stages' time files and
``build/checks/times.txt``)::

   top synthesis, beside the tile                58 s
   tile, synthesis to views                   6,432 s  (1 h 47 min)
     synth 94, floorplan 20, pdn 1, scan 2, place 206, clone 54,
     stitch 1, cts 233, groute 302, droute 5,259, eco 99, final 70,
     gds 8, views 7 + 25 + 23 + 22
   tile sign-off --record, -j 3, beside the top  3,335 s
   top, tile views to GDS                     6,426 s  (1 h 47 min)
     floorplan 18, pdn 8, scan 1, place 337, clone 64, stitch 55,
     cts 175, route 5,113, eco 279, patch 89, patch_eco 209,
     final 53, gds 15
   own checks but ir_sum, beside the top's sign-off  1,500 s
   top sign-off --record, -j 11               1,962 s
   own check ir_sum                               2 s
   make signoff                              14,822 s  (4 h 7 min)

On its critical path the build took 14,822 s, against 16,916 s for clean
build 4: the patch took 89 s instead of 2,310 s, and the second ECO 209 s
instead of 142 s; the route stage 5,113 s instead of 5,831 s.

Tile
----

Every tile file came out byte-equal to clean build 4's (``cmp``), and so to
clean build 3's: the synthesized, floorplan, power grid, scan, placed,
cloned, stitched, clock tree, global-route, detailed-route, routed, ECO and
final databases, the final netlist and DEF, and the four views (abstract,
SS, FF and TT Liberty); the final SPEF equals clean build 4's but for its
``*DATE`` line. The router took the same seven passes with the same
violation counts (12,613, 2,494, 2,117, 109, 8, 2, 0) in 16, 21, 21, 14, 8,
5 and 2 minutes, 5,259 s in all (clean build 4: 4,974 s); the tile's
first stages ran beside the trial sessions (placement 206 s against 163,
clock tree 233 against 173, global route 302 against 210).

Sign-off of the tile, with ``--record``, beside the top's flow (``-j 3``,
3,335 s)::

   SIGNOFF PASS cgra_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   lock 2 of 2 (the locked limits compared in the build's own run)
   setup func +12.0 ps at SS, hold +5.5 ps at FF; goals: die 5,080.8 um2,
   width less height 0 um; 22,712 placed cells; drc 0 judged markers (36
   of 64 windows), lvs pass; port skew 26.9 ps, mean latency 251.9 ps;
   power 2.61 mW at TT; mutants 93.3% (28 of 30; survivors tile_rst_n
   stuck at 1 and the context store's accumulator select bit 1 inverted)
   and 100%; coverage 100% and 100%
   record: 17 figures written to runs/signoff.csv, equal to clean build
   4's

Top
---

The top's synthesis, floorplan, power grid, scan, placed, clone, stitch
and clock tree databases, its global-route database and estimates, and its
routed database came out byte-equal to clean build 4's (``cmp``; route.spef
equal but for its ``*DATE`` line): the route stage, unchanged, took the
same 51 passes of detailed route with the same counts (8,584 after pass 0,
0 at the end) in 5,113 s (5,831 s in clean build 4). From there the ECO's
database, the patch's, the second ECO's and final.odb, final.v and
final.def came out byte-equal to trial E7 of run top-eco-reference, which
ran the same scripts on clean build 4's route.odb at 4 and 3 threads
(final.spef equal but for its ``*DATE`` line). The top's flow thus gave the
same final.odb twice from the same inputs, and the same route.odb as
clean build 4.

From the stages' reports::

   route, extracted              setup -4.6 ps at SS (3 endpoints, TNS
                                 -12.2 ps), hold at FF -5.8 ps (16, TNS
                                 -33.4 ps), as in clean build 4
   ECO, on the route's SPEF      before: setup -5.6 ps, hold at FF -0.6 ps;
                                 taps 16.1, 11.0, 13.5, 4.2, 2.2 ps off
                                 the tiles' target, 6 tap swaps; the
                                 constraints read again after them: setup
                                 -9.5 ps, hold -2.3 ps (reference register
                                 for clk entry[3].value[4], lanes[77]
                                 before); 48 setup, 105 hold, 5 capture
                                 leaf and 1 launch leaf swaps
                                 after: setup +4.3 ps, hold at FF +2.9 ps
                                 (its session, SS, FF and TT loaded)
   patch                         FF alone: no endpoint under 4 ps; its own
                                 session (SS and FF): setup +6.0 ps, hold
                                 +3.8 ps; eco.odb and route.spef passed on
                                 unchanged, no routing; 89 s
   ECO after the patch           no swap; 209 s
   final report                  setup +6.0 ps at SS, hold +3.8 ps at FF,
                                 +13.8 ps at SS; 0 slew and 0 capacitance
                                 violations

Against clean build 4, the patch put in no buffer (7), routed no net (226)
and took 89 s (2,310 s); the ECO after it swapped nothing (43 setup swaps).
The patch's own two-corner session still reads the sample valid input at
+3.8 ps; the list comes from the FF-alone session, which sign-off's FF
timing matches (run top-eco-reference).

Sign-off of the top, with ``--record``, after the tile's run and the
top's flow (``-j 11``, 1,962 s)::

   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   lock 2 of 2, levels 1 of 1 (the tile's run above: PASS), goals 5 of 5
   setup func +5.9 ps at SS (sample_data[7] to data_in[7]), +88.8 at TT
   (sample_data[29]), +130.7 at FF; shift: recovery of rst_n at its
   synchronizer +308.1 ps at SS, +441.2 at TT, +514.7 at FF
   hold +5.3 ps at FF (entry[10].value[64] to entry[10].value[63], a scan
   hop of the sample store), +11.9 at TT (scan_in[8] to a scan input of
   the register port), +13.8 at SS (data_in[26] to entry[9].value[26]),
   in both modes
   goals: die 110,630.7 um2, aspect ratio 1.026; 4 samples, 4 results,
   16 MACs a cycle
   18,869 placed cells of the top's own (18,876 in clean build 4, whose
   patch put in 7), 16 x 22,712 in the tiles: 382,261; 210,103 um of wire
   router violations 0 on 23,223 signal nets, drc 0 judged markers (225
   of 1,122 windows), lvs pass; electrical: 0 slew and 0 capacitance
   violations at every corner
   ir 0.58% VDD (4.05 mV), 0.77% VSS (5.40 mV); power 47.0 mW at TT
   port skew 15.1 ps at SS, mean latency 475.5 ps, clock slew 40.0 ps at
   TT; mutants 96.7% (29 of 30; survivor tile_rst_n of tile 0_0) and
   100%; coverage 100% and 100%
   record: 18 figures written to runs/signoff.csv (against clean build 4:
   setup slack 0.005934 for 0.005285 ns, hold slack 0.005291 for
   0.005491 ns, cell area 2,936.9 for 2,937.4 um2, wire length 210,103
   for 210,196 um, power 47.004 for 47.009 mW)

The sign-off command's slack check alone had read the same setup and hold
on trial E7's final database, byte-equal to this build's (run
top-eco-reference). Against clean build 4, setup at SS is 0.6 ps better
and hold at FF 0.2 ps lower; the worst hold path at FF moved from a scan
input of the register port (+5.5 ps in clean build 4) to a scan hop of
the sample store, one of the seven endpoints that clean build 4's patch
had buffered.

Own checks (``build/checks``), all PASS::

   utilization       tile 57.6% at floorplan, 73.4% routed; top 77.5%
                     with the tiles
   slvt              tile 13.52%, top 17.63% (at most 35%)
   clocks            skew between tiles 5.2 ps (at most 40); latency at
                     SS: tile 251.9 ps, top registers 475.5 ps, tile pins
                     249.9 ps
   mac_stages        stage spread 22.2 ps, from +34.9 to +57.1 ps
   clone_equivalence tile 3,707 registers matched, 54 clones, proved
                     (dprove 12 s); top 4,040 matched, 18 clones, proved
   clone_loads       at most 32 loads, pass
   scan_flush        every chain flushes at both levels
   reset_x           no control output unknown after reset, both levels
   flat_timing       func setup +11.0 ps at SS, hold +13.8 at SS, +5.3 at
                     FF; shift setup +308.4, hold +19.1 at SS, +5.5 at FF
   ir_sum            VDD 0.66%, VSS 0.61% of 0.700 V over both levels

No release sign-off (``--release``) and no ``make handoff`` were made for
this build; release 1.0 stays clean build 3.

The findings of the review of clean build 2, item by item
---------------------------------------------------------

Before is the build named; after is this build.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after (clean build 5)
   * - 1. the top repeats
     - clean build 4: the top from the clock tree to final.odb byte-equal
       to trial T2 of run top-sample-delay (12 and 7 threads)
     - the tile byte-equal to clean builds 3 and 4; the top byte-equal to
       clean build 4 through route.odb, and from the ECO to final.odb to
       trial E7 (12 threads against 3 and 4)
   * - 2. hold at FF before the patch
     - clean build 4: extracted route -5.8 ps on 16 endpoints; after the
       ECO +0.3 ps in the patch's view, 7 endpoints under 4 ps; the patch
       put in 7 buffers and routed 226 nets again (2,310 s)
     - extracted route the same (-5.8 ps on 16, the route stage
       unchanged); after the ECO +2.9 ps in the ECO's own view, +3.8 ps
       in the patch's two-corner view, +5.3 ps with FF alone; the patch
       listed no endpoint, put in nothing, routed nothing (89 s). Sign-off
       hold at FF +5.3 ps
   * - 3. top setup margin
     - clean build 4: sign-off +5.3 ps, flat +10.0 ps; the 50 worst
       paths read by class
     - sign-off +5.9 ps, flat +11.0 ps: the ECO no longer decides setup
       against a stale port reference (its setup read 3.9 ps too well
       after the tap swaps), and the patch's buffers no longer take setup;
       the classes themselves (sample data inputs; read pointer to the
       lanes) were not changed
   * - 4. stage signatures
     - every stage hashes what it reads (clean build 3 on)
     - the patch stage also hashes flow/scripts/top_hold_list.tcl
   * - 5. tile ECO timing view
     - SPEF first since clean build 3
     - unchanged (the tile byte-equal)
   * - 6. slew disagreement
     - 0 in the final report and in sign-off since clean build 3
     - 0 in the final report and in sign-off
   * - 7. tile detailed route time
     - 4,974 s of 5,905 (clean build 4)
     - 5,259 s of 6,432, the same passes and counts; no fix
