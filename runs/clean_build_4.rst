Clean build 4
=============

``make signoff`` on a fresh checkout of commit b8e5fcc with an empty build
folder, on the 15-core build machine. Beside it ran only single-threaded
analysis sessions (``sta``, one core) on older builds, and from 19:50 the
tile's sign-off again from another checkout (``-j 3``, on the three cores
that the build's own tile sign-off had used until 19:47)::

   make signoff THREADS=14 TOP_THREADS=12 TILE_SIGNOFF_JOBS=3 TOP_SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record

This is the first full run of the flow with the route stage's second hold
repair at the sample inputs (flow/scripts/top_sample_delay.tcl, run
top-sample-delay). Against clean build 3 (commit 79ed584) the commit
changes that script and its call in the route stage, the stage signatures
(the tile's views by signature, paths relative to the checkout), the bench
(run ``hold_flush``) and documents; the RTL, the constraints and every
other flow script are those of clean build 3. The build ran in one go,
from 16:42 to 21:24 (16,916 s), with no restart, and ended with exit 0.

Step times (the stages' time files and ``build/checks/times.txt``)::

   top synthesis, beside the tile                46 s
   tile, synthesis to views                   5,905 s  (1 h 38 min)
     synth 75, floorplan 18, pdn 1, scan 2, place 163, clone 53,
     stitch 1, cts 173, groute 210, droute 4,974, eco 77, final 59,
     gds 8, views 6 + 36 + 22 + 22
   tile sign-off --record, -j 3, beside the top  3,904 s
   top, tile views to GDS                     9,180 s  (2 h 33 min)
     floorplan 18, pdn 7, scan 1, place 274, clone 45, stitch 56,
     cts 176, route 5,831, eco 234, patch 2,310, patch_eco 142,
     final 59, gds 14
   own checks but ir_sum, beside the top's sign-off  1,361 s
   top sign-off --record, -j 11               1,829 s
   own check ir_sum                               2 s
   make signoff                              16,916 s  (4 h 42 min)

On its critical path (the tile to its views, the top to GDS, the top's
sign-off and ir_sum) the build took 16,916 s, against 20,805 s for clean
build 3 with its restarts' losses left out and 17,425 s for clean build 2.
The tile's detailed route took 4,974 s (6,601 s in clean build 3 beside
other runs, 4,801 s in clean build 2), and the top's patch 2,310 s
(4,412 s).

The build's checkout stood where the sign-off command found no locked
limits to compare, so both of its sign-off runs read the lock check as not
applicable. Both levels were therefore signed off again, without
``--record``, from a checkout of the same commit that the lock check reads,
on the same build folder, the tile's run beside the top's flow once the
build's own tile sign-off had ended, and the top's after the build had
ended; ``runs/signoff.csv`` in that
checkout held the figures that the build's runs had recorded, so the
record check compared them (Sign-off again, below).

Tile
----

Every tile file came out byte-equal to clean build 3's (``cmp``): the
synthesized, floorplan, power grid, scan, placed, cloned, stitched, clock
tree, global-route, detailed-route, routed, ECO and final databases, the
final netlist and DEF, and the four views (abstract, SS, FF and TT
Liberty). The final SPEF equals clean build 3's but for its ``*DATE`` line, and
the GDS but for its BGNLIB and BGNSTR dates (3,952,366 records,
``scripts/compare_gds.py``). The router took the same seven passes with
the same violation counts (12,613, 2,494, 2,117, 109, 8, 2, 0); its passes
took 14, 21, 19 and 12 minutes for the first four (27, 25, 24 and 16 in
clean build 3, which had other runs beside it), and the detailed route
4,974 s of the tile's 5,905 s.

Sign-off of the tile, with ``--record``, beside the top's flow (``-j 3``,
3,904 s)::

   SIGNOFF PASS cgra_tile: 26 passed; not applicable: lock, frozen,
   macros, antenna, rebuilt, levels, faults, record
   setup func +12.0 ps at SS, +75.5 at TT, +110.2 at FF;
   shift +4,814.8 ps at SS
   hold +5.5 ps at FF, +10.9 at TT, +15.3 at SS (both modes)
   goals: die 5,080.8 um2, width less height 0 um
   22,712 placed cells, 149,367 um of wire, router violations 0,
   drc 0 judged markers (36 of 64 windows), lvs pass
   ir 0.30%, power 2.61 mW at TT, port skew 26.9 ps, mean latency 251.9 ps
   mutants 93.3% (28 of 30; survivors tile_rst_n stuck at 1 and the
   context store's accumulator select bit 1 inverted) and 100%
   record: 17 figures written to runs/signoff.csv, equal to clean build
   3's

Top
---

The top's floorplan, power grid, scan, placed, clone, stitch and clock
tree databases came out byte-equal to clean build 3's, so the route stage
started from clean build 3's cts.odb, as the trials of run
top-sample-delay did. Its groute.odb and its global-route estimates
(groute_estimate_slow.spef, groute_estimate_fast.spef), written after the
second hold repair, are byte-equal to trial T2's, which ran at 7 threads:
the changed part of the route stage gave the same database twice. Its
report::

   before   setup WNS    1.4 ps (SS)  hold WNS   -0.2 ps (FF)   25.3 ps (SS)
   486 RVT buffers of the sample input paths to LVT
   lvt      setup WNS   10.3 ps (SS)  hold WNS  -16.2 ps (FF)    7.2 ps (SS)
   257 capture clock pins with 10 ps of hold uncertainty
   repaired setup WNS   -4.1 ps (SS)  hold WNS    8.0 ps (FF)   25.4 ps (SS)

with 49 hold buffers in the second repair (974 in the first), and after
the incremental global route the stage's estimate read setup -14.3 ps at
SS (22 endpoints, TNS -103.7 ps) and hold +7.7 ps at FF.

The rest of the top's flow, from its reports::

   route, extracted              setup -4.6 ps at SS (3 endpoints, TNS
                                 -12.2 ps), hold at FF -5.8 ps (16, TNS
                                 -33.4 ps); detailed route 51 passes to 0
                                 violations (8,584 after pass 0)
   ECO, on the route's SPEF      before: setup -5.6 ps, hold at FF -0.6 ps
                                 (the ECO's own view); taps 16.1, 11.0,
                                 13.5, 4.2, 2.2 ps off the tiles' target;
                                 6 tap, 45 setup and 88 hold swaps
                                 after: setup +4.4 ps, hold at FF +0.3 ps
   patch                         7 endpoints under 4 ps (the scan inputs
                                 of result_data[66] and [57] at +0.3 and
                                 +0.9 ps, data_in[112], [115], [111] at
                                 +3.0 to +3.7 ps, the sample valid input
                                 at +3.8 ps, entry[10].value[63]'s scan
                                 input at +3.9 ps); 7 LVT buffers and 3
                                 swaps to LVT; 226 nets routed again; the
                                 detailed route ended clean at the first
                                 attempt, in five passes (814, 292, 257,
                                 1, 0); 2,310 s
   ECO after the patch           before: setup -2.2 ps, hold at FF +4.3 ps;
                                 43 setup swaps
                                 after: setup +5.4 ps, hold at FF +4.3 ps
   final report                  setup +5.6 ps at SS, hold +4.3 ps at FF,
                                 +12.7 ps at SS; 0 slew and 0 capacitance
                                 violations

Against clean build 3, the extracted route reads hold at FF -5.8 ps on 16
endpoints instead of -12.7 ps on 70, and after the ECO no endpoint misses
hold at FF in the patch's view (+0.3 ps; clean build 3: -5.9 ps), so the
extracted top meets hold before the patch. The patch still finds 7
endpoints under its 4 ps target (35 in clean build 3), routes 226 nets
again (940), and its detailed route needs no second attempt; the stage
took 2,310 s (4,412 s). Setup after the extracted route fell from +2.4 to
-4.6 ps, and after the ECO from +12.1 to +4.4 ps: the second repair's
buffers on the sample inputs cost setup at SS (run top-sample-delay).

Every top database from the route stage on, and the final netlist and DEF,
came out byte-equal to trial T2's of run top-sample-delay, which ran the
same scripts from the same cts.odb at 7 threads by a script of its own
(route.odb, eco.odb, patch_placed.odb, patch.odb, patch_eco.odb, final.odb,
final.v, final.def; route.spef, patch.spef and final.spef equal but for
their ``*DATE`` lines). T2 wrote no GDS. Together with the databases up to the
clock tree, equal to clean build 3's, the top gave the same final.odb in
two runs from the same inputs, once at 12 threads and once, from the clock
tree on, at 7.

Sign-off of the top, with ``--record``, after the tile's run and the
top's flow (``-j 11``, 1,829 s)::

   SIGNOFF PASS cgra_top: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record
   setup func +5.3 ps at SS (sample_data[7] to data_in[7]), +87.8 at TT
   (sample_data[31]), +129.7 at FF; shift +307.1 ps at SS (recovery of
   rst_n at its synchronizer), +440.2 at TT, +513.6 at FF
   hold +5.5 ps at FF (scan_in[8] to a scan input of the register port,
   u_reg_port/request_address[13]), +11.9 at TT, +12.7 at SS
   (u_sample_edge/data_in[26] to entry[9].value[26]), in both modes
   goals: die 110,630.7 um2, 336.96 x 328.32 um, aspect ratio 1.026;
   4 samples, 4 results, 16 MACs a cycle
   18,876 placed cells of the top's own (18,712 in clean build 3),
   16 x 22,712 in the tiles: 382,268; 210,196 um of wire;
   utilisation 77.5% with the tiles
   router violations 0, drc 0 judged markers (225 of 1,122 windows;
   217,129 markers in 20 stock rules not judged), lvs pass
   electrical: 0 slew and 0 capacitance violations at every corner
   ir 0.58% VDD (4.05 mV), 0.77% VSS (5.39 mV); power 47.0 mW at TT
   (tiles 41.7 mW, the top's own 5.3 mW, clock 2.0 mW)
   port skew 15.4 ps at SS, mean latency 476.3 ps, clock slew 40.0 ps
   at TT; mutants 96.7% (29 of 30; survivor tile_rst_n of tile 0_0) and
   100%; coverage 100% and 100%
   record: 18 figures written to runs/signoff.csv

Against clean build 3, the top lost 2.9 ps of setup at SS (+5.3 against
+8.2 ps) and gained 2.5 ps of hold at FF (+5.5 against +3.0 ps). Its worst
hold path is no longer inside the sample edge, whose worst hold at FF is
now above it, but at a scan input of the register port; its worst setup
path is still at the sample data inputs. The sign-off command's slack
check alone on T2's final database had read the same figures (run
top-sample-delay).

Own checks (``build/checks``), all PASS::

   utilization       tile 57.6% at floorplan, 73.4% routed (73.9% with
                     taps); top 77.5% with the tiles
   slvt              tile 13.52%, top 17.82% (at most 35%)
   clocks            skew between tiles 5.8 ps (at most 40); latency at
                     SS: tile 251.9 ps, top registers 476.3 ps, tile pins
                     250.4 ps
   mac_stages        stage 1 +54.0, stage 2 +34.9, stage 3 +57.1 ps,
                     spread 22.2 ps; operand stage +263.0 ps
   clone_equivalence tile 3,707 registers matched, 54 clones, proved
                     (dprove 10 s); top 4,040 matched, 18 clones, proved
                     (9 s)
   clone_loads       tile at most 24; top 2 a copy
   scan_flush        tile chains 940, 940, 940, 941; top chains 8,016
                     (x5), 8,024 (x2), 8,015, 87; all flush
   reset_x           no control output unknown after reset, both levels
   flat_timing       func setup +10.0 ps at SS, hold +12.7 at SS, +5.5 at
                     FF; shift setup +309.1, hold +19.1 at SS, +5.5 at FF
   ir_sum            VDD 0.66%, VSS 0.61% of 0.700 V over both levels

Sign-off again
--------------

Both levels were signed off again, without ``--record``, from a checkout
of commit b8e5fcc whose place lets the sign-off command compare the
locked limits, with its ``build`` folder linked to this build's and its
``runs/signoff.csv`` as the build's runs had written it (the top's five
changed figures: setup slack, hold slack, power, cell area and wire
length)::

   tile, -j 3, 19:50 to 20:46, beside the top's flow    3,377 s
     SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, faults
     lock 2 of 2, record 19 of 19 (every figure within 2% of the record)
   top, -j 11, 21:25 to 21:56, after the build           1,849 s
     SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen, antenna,
     rebuilt, faults
     lock 2 of 2, levels 1 of 1 (the tile's run above), goals 5 of 5,
     record 20 of 20

Their figures equal the build's runs; the mutant draws caught the same
(tile 28 of 30, top 29 of 30, controls 20 of 20). Each run empties its
output folder, so the build's own two runs were copied aside before
these started.

What limits the top's setup
---------------------------

scripts/setup_classes.py (``make top-setup-classes`` runs it on
``build``) reads the worst setup paths at SS in the func mode in an
``sta`` session and sorts the 50 worst endpoints by start and end unit,
splitting each path into clock, input delay, wire, hold buffers (the
cells that hold repair named ``hold*``), other buffers and logic. It was run
with ``--build`` on this build's folder, once on the top's view (the
tiles by their SS Liberty) with the SS extraction of the build's top
sign-off run (``--top-spef``), once flat with the flow's extractions of
both levels (as the own check flat_timing reads them), and the same two
ways on clean build 3's folder, the top's view with the SS extraction of
its release run. The script fails on a log without its end or result
line, on a path without slack or setup time, and on any line of a path
that it cannot read; it was seen to fail on four altered logs. In the
script's sta session the input delays' reference register, which the
constraints' ``at_mean_arrival`` picks at the clock's mean arrival, is
another register than in the sign-off run and arrives 3.1 ps earlier
(why was not looked into),
so the top's view reads
every input path 3.1 ps better than sign-off (+8.4 against +5.3 ps);
the classes and the split are not affected. Means per class, ps::

   build  view  class (start -> end)               n  worst   skew  input  wire  hold  other   logic  setup
                                                                    delay        bufs  bufs
   cb3    top   port sample_data -> u_sample_edge 41  +10.0  -69.6  540.0   8.9  125.0  32.1     0.0  16.3
   cb3    top   port sample_valid -> u_sample_edge 1  +11.2  -61.2  540.0  15.8   27.3  79.7    50.3  22.4
   cb3    top   u_sample_edge -> u_sample_edge     8  +14.4  -64.9      -  73.5    0.0 409.1   176.4  18.3
   cb4    top   port sample_data -> u_sample_edge 36   +8.4  -69.7  540.0   7.9  138.5  22.3     0.0  15.5
   cb4    top   u_sample_edge -> u_sample_edge    14  +13.3  -64.1      -  72.2    0.0 409.8   175.6  18.0
   cb4    flat  port sample_data -> u_sample_edge 36  +10.0  -68.2  540.0   7.9  138.5  22.3     0.0  15.5
   cb4    flat  u_sample_edge -> u_sample_edge    14  +13.3  -64.1      -  72.2    0.0 409.8   175.6  18.0

(cb3 flat: 39 sample data, 1 sample valid and 10 sample-edge paths, worst
+10.7 ps, the same split.) Two classes make up all 50 endpoints at both
levels and in both builds; no path through a tile and no path of the
result edge, the sequencer or the loader is among them.

* Sample data inputs (36 of 50). Of the 833 ps period, the input delay
  takes 540 ps, the setup uncertainty 25, the register's setup time 15.5,
  the port's wire 8, the input buffer 22 and the hold buffers 139 ps (five or
  six BUFx2 in a row), and the
  capture clock arrives 70 ps before the register that the input delay is
  referred to. Those 70 ps are mostly the 5% derate on two clock paths
  that part at the clock root (the reference's late, the capture's
  early), which no reconvergence credit covers, since an input delay's
  reference is not a launch clock. At FF the same derate turns the other
  way: the capture clock arrives some 46 ps after the reference, with the
  input delay's minimum of 0 ps and 8 ps of hold uncertainty, and that is
  what the hold buffers are there for. A buffer gives 2 to 2.7 times at
  SS what it gives at FF, so each ps of hold bought at FF costs 2 to 2.7
  ps of setup at SS. The cause is the port budget and the derate across
  the whole clock latency (476 ps at SS); the flow's share is the choice
  of delay cell, which run top-sample-delay moved from RVT to LVT. A
  delay with less spread between the corners, or a capture clock for
  these registers nearer the reference's, would give both margins more;
  neither was tried.
* Inside the sample edge (14 of 50): read_pointer[1] to the lanes'
  registers, 14 cells. The register drives the select of the sixteen
  entries' read multiplexers; the path crosses four wire repeaters
  (130 ps, the register stands far from its loads) and a fanout tree of
  BUFx2 (280 ps), then three logic gates. Its cause lies in the flow:
  placement and buffering of one high-fanout select. Cloning the read
  pointer, as the clone stage does for the sequencer's registers, would
  shorten both; it was not done in this build, and with +13.3 ps this
  class does not set the top's margin.

The findings of the review of clean build 2, item by item
---------------------------------------------------------

Before is clean build 2 (commit 38755b9) or clean build 3 (commit
79ed584), as named; after is this build.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after (clean build 4)
   * - 1. the top repeats
     - clean build 2: one cell of the top's placement mirrored
       differently from clean build 1, and every later stage differed;
       clean build 3 repeated clean build 2's tile and, at 12 threads,
       its own top (run top-repeat-3)
     - tile and top through the clock tree byte-equal to clean build 3;
       the top from the clock tree to final.odb byte-equal to trial T2,
       which ran from the same cts.odb at 7 threads; the changed route
       stage gave the same groute.odb and route.odb twice
   * - 2. hold at FF before the patch
     - clean build 3: extracted route -12.7 ps on 70 endpoints; after the
       ECO -5.9 ps in the patch's view, 35 endpoints under 4 ps; the
       patch placed 37 cells, routed 940 nets again, and its first
       detailed route stopped on DRT-1231 (4,412 s)
     - extracted route -5.8 ps on 16 endpoints; after the ECO +0.3 ps in
       the patch's view (no endpoint under 0), 7 under 4 ps; the patch
       placed 7 buffers, routed 226 nets again, clean at the first
       attempt (2,310 s). Not achieved: the patch still has work.
   * - 3. top setup margin
     - clean build 2: sign-off +7.0 ps, flat +4.2 ps; clean build 3:
       +8.2 and +10.7 ps
     - sign-off +5.3 ps, flat +10.0 ps; the 50 worst paths read by
       class (above): the sample data inputs set the margin, by their
       input delay, the derate on the uncredited clock latency and the
       hold buffers that FF needs; no fix in this build
   * - 4. stage signatures
     - the clock tree and route stages did not hash top_clock.tcl
     - every stage hashes what it reads (clean build 3), and the route
       stage also top_sample_delay.tcl and top_flavor.tcl
   * - 5. tile ECO timing view
     - the tile's ECO and final stages read the constraints before the
       SPEF
     - SPEF first since clean build 3; 155 swaps, as there
   * - 6. slew disagreement
     - 58 slew violations in clean build 2's final report, 0 in sign-off
     - 0 in the final report and in sign-off (the report against the
       signed-off limit since clean build 3)
   * - 7. tile detailed route time
     - 4,801 s of 5,732 (clean build 2); 6,601 s beside other runs
       (clean build 3)
     - 4,974 s of 5,905, with the same passes and counts (12,613 after
       pass 0); no fix
