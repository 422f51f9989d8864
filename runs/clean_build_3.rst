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
--release``) was made by hand on the same build after its recorded run,
from 22:28 to 23:20.

The top's final stage ended at 00:19. At 00:38 every run on the machine was
stopped when the machine's session ended: the top's sign-off with
``--record`` and the own checks, started by ``make signoff``, and the top's
release run and its drc with another seed, started by hand. None had
finished. ``make signoff`` was started again in the same folder at 00:39.
Its sign-off steps carry no signature, so it began the tile's sign-off
again; it was stopped, and the remaining steps were run by a script with
the commands of ``make signoff``: the tile's sign-off without ``--record``
(its figures had been recorded by its first run), the own
checks and the top's sign-off with ``--record``, side by side. That top run
gave SIGNOFF FAIL on its levels check alone::

   FAIL  levels       0 of 1 items passed, 0 s
           fail cgra_tile: no run of its own has judged this GDS; see 'signoff help levels'

since the tile's run, whose verdict the check reads, had emptied its folder
when it started, and the power check then counted the top's own cells only
(5.2 mW). After the tile's run passed, the top's sign-off was run again
with ``--record`` and passed, and ir_sum was run after it.

Step times (the stages' time files and ``build/checks/times.txt``)::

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
   after the stop at 00:38:
   tile sign-off, -j 3, without --record         3,312 s
   own checks but ir_sum, beside it              1,444 s
   top sign-off --record, -j 9, beside them      2,285 s  (FAIL: levels)
   top sign-off --record, -j 11, after them      1,923 s  (01:36:59 to 02:09)
   own check ir_sum                                  3 s
   make handoff                                    519 s

The tile's stages took 46% longer than in clean build 2, because two top
runs of 7 threads each (the patch stages of run top-repeat-1) ran beside
it for its first 52 minutes, and the mutant draws of another seed and the
bench work for them ran beside it throughout. Those runs were stopped at
19:31 and took no part in the build.

On the critical path of ``make signoff`` (the tile to its views, the top
to GDS, the top's sign-off and ir_sum) the build took 20,805 s (5 h 47 min),
with the losses of the two restarts left out.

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

The tile's run again after the stop (without ``--record``) gave the same
figures and SIGNOFF PASS with 28 checks, the record among them (within 2%
of the figures of the first run). Its release run gave SIGNOFF PASS with
28 checks and nothing pending.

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

Sign-off of the top, with ``--record``, after the tile's run (``-j 11``,
1,923 s)::

   SIGNOFF PASS cgra_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record
   setup func +8.2 ps at SS (sample_data[118] to its input register),
   +91.3 at TT, +132.9 at FF; shift +309.7 ps at SS (recovery of rst_n
   at its synchronizer), +440.6 at TT, +513.7 at FF
   hold +3.0 ps at FF, +8.8 at TT, +8.9 at SS, in both modes
   (u_sample_edge/data_in[127] to entry[6].value[127], inside the
   sample edge)
   goals: die 110,630.7 um2, 336.96 x 328.32 um, aspect ratio 1.026;
   4 samples, 4 results, 16 MACs a cycle
   18,712 placed cells of the top's own (17,878 in clean build 2),
   16 x 22,712 in the tiles: 382,104; 209,977 um of wire;
   utilisation 77.4% with the tiles
   router violations 0, drc 0 judged markers (225 of 1,122 windows;
   217,091 markers in 20 stock rules not judged), lvs pass
   electrical: 0 slew and 0 capacitance violations at every corner
   ir 0.56% VDD (3.95 mV), 0.76% VSS (5.34 mV); power 46.9 mW at TT
   (tiles 41.7 mW, the top's own 5.2 mW, clock 2.0 mW)
   port skew 17.2 ps at SS, mean latency 476.2 ps, clock slew 37.9 ps
   at TT; mutants 96.7% and 100%; coverage 100% and 100%
   record: 18 figures written to runs/signoff.csv

Against clean build 2 the top gained 1.2 ps of setup at SS (+8.2 against
+7.0 ps) and lost 1.4 ps of hold at FF (+3.0 against +4.35 ps). Its worst
hold path is no longer at a port: it runs from a sample input register to
an entry of the sample edge. The flow's final report had given setup
+6.1 ps and hold +3.2 ps at FF.

Own checks (``build/checks``), all PASS::

   utilization       tile 57.6% at floorplan, 73.4% routed (73.9% with
                     taps); top 77.4% with the tiles
   slvt              tile 13.52%, top 17.88% (at most 35%)
   clocks            tile skew between tiles 5.8 ps (at most 40), strip
                     to far tiles 40.6 ps (at most 90); latency at SS:
                     tile 251.9 ps, top registers 476.2 ps, tile pins
                     250.4 ps
   mac_stages        stage 1 +54.0, stage 2 +34.9, stage 3 +57.1 ps,
                     spread 22.2 ps; operand stage +263.0 ps
   clone_equivalence tile 3,707 registers matched, 54 clones, proved
                     (dprove 9 s); top 4,040 matched, 18 clones, proved
                     (7 s)
   clone_loads       tile at most 24; top 2 a copy
   scan_flush        tile chains 940, 940, 940, 941; top chains 8,016
                     (x5), 8,024 (x2), 8,015, 87; all flush
   reset_x           no control output unknown after reset, both levels
   flat_timing       func setup +10.7 ps at SS, hold +8.9 at SS, +3.0 at
                     FF; shift setup +309.0, hold +16.7 at SS, +5.4 at FF
   ir_sum            VDD 0.66%, VSS 0.61% of 0.700 V over both levels

Release runs
------------

``signoff run --release`` was run at both levels from a checkout of commit
1c11852, with its ``build`` folder linked to this build's, each with its
own output folder, side by side. Commit 1c11852 holds the RTL, constraints,
flow scripts and ``signoff/`` of 79ed584, the bench with run ``hold_flush``
and the figures recorded above::

   tile, -j 4   SIGNOFF PASS cgra_tile: 28 passed; not applicable: frozen,
                macros, antenna, rebuilt, levels, faults       2,632 s
   top,  -j 7   SIGNOFF PASS cgra_top: 30 passed; not applicable: frozen,
                antenna, rebuilt, faults                       2,908 s

Both runs judged the record (every figure within 2% of ``runs/signoff.csv``)
and found nothing pending. Their figures equal the build's own runs; the
mutant draws caught 28 of 30 at the tile (survivors: ``tile_rst_n`` stuck
at 1, the context store's accumulator select bit 1 inverted) and 29 of 30 at
the top (``tile_rst_n`` of tile 0_0), control 20 of 20 at both. Earlier,
``signoff run --release`` at the tile from the build's own checkout (commit
79ed584, ``runs/signoff.csv`` as its ``--record`` run left it) had given
SIGNOFF PASS with 28 checks (3,110 s).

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
   top drc       PASS, 0 judged markers on 225 of 1,122 windows (another
                 draw), 215,053 markers in 20 stock rules not judged;
                 clean build 3's GDS, 3,714 s at -j 4

Run ``hold_flush`` (commit 96eedb5) catches three of the tile's five
survivors (a route-through register loaded in context 12 alone, a MAC
writing the register file, a lane passed south unregistered). With it the
draw of seed 2027 catches 28 of 30 at the tile and 28 of 30 at the top,
and the default draws 28 of 30 at the tile and 29 of 30 at the top, with
coverage at 100% of lines and branches (``--only bench,coverage,mutants``
and ``--only gatesim`` at both levels, so no verdict). The survivors left
and the reasoning for each are in the testbench notes.

Hand-off
--------

``make handoff`` on this build after the top's sign-off (519 s) wrote 31
files to ``build/handoff`` and their manifest (``MANIFEST.txt``: commit
79ed584, the tree with ``runs/signoff.csv`` changed by the record, the
build folder, the databases and the two sign-off verdicts). Sizes in bytes
and the first 16 digits of each SHA-256::

          4,606  c3356dd06d7f5deb  compare.txt
     35,644,296  9ae5aa3e9a48cf22  tile/cgra_tile.gds
         90,230  8737020c14ddb3ac  tile/cgra_tile.lef
      2,806,540  00da16455e1d8047  tile/cgra_tile.v
        861,816  fbf948f0e977a650  tile/cgra_tile_ff.lib
     45,295,074  8e4222756ac42806  tile/cgra_tile_ff.spef
        867,803  82ea9acea514d11f  tile/cgra_tile_ss.lib
     45,295,074  8e4222756ac42806  tile/cgra_tile_ss.spef
        865,473  808ba5fe2b707781  tile/cgra_tile_tt.lib
     45,295,074  8e4222756ac42806  tile/cgra_tile_tt.spef
     75,503,140  e692c920b792063e  top/cgra_top.gds
         60,504  f66d0fcbdd75d183  top/cgra_top.lef
      3,518,081  1f1911e4b1036d59  top/cgra_top.v
        298,718  d0ebffe63a7a0cdd  top/cgra_top_ff.lib
     34,220,332  25e40df4306751c1  top/cgra_top_ff.spef
        300,682  f9f8a10fbe2e9e78  top/cgra_top_ff_early.lib
          4,547  4d2861d890370d5b  top/cgra_top_func.sdc
      3,410,625  ac5ec73fd2478d20  top/cgra_top_scan.json
          4,493  4d1e0d15d6e4621a  top/cgra_top_shift.sdc
        299,492  dd01b9cd0a0618c9  top/cgra_top_ss.lib
     34,220,332  25e40df4306751c1  top/cgra_top_ss.spef
        301,562  999fee59b46f5acb  top/cgra_top_ss_early.lib
        298,984  f8a455a3ba24a52d  top/cgra_top_tt.lib
     34,220,332  25e40df4306751c1  top/cgra_top_tt.spef
        301,054  1615289c0fa01efe  top/cgra_top_tt_early.lib
        175,355  394c720a9c6aa44f  top/resolved/cgra_top_func_ff.sdc
        173,696  081aeb1bff3603ba  top/resolved/cgra_top_func_ss.sdc
        174,078  5177c9503d441560  top/resolved/cgra_top_func_tt.sdc
        175,357  8d8059d3c4bf5935  top/resolved/cgra_top_shift_ff.sdc
        173,698  aea943f6c7c5ea42  top/resolved/cgra_top_shift_ss.sdc
        174,080  60d44f16a1b36929  top/resolved/cgra_top_shift_tt.sdc

365,035,128 bytes in all. The scan chains, traced in the final databases
(``top/cgra_top_scan.json``): chains 0 to 7 on ``clk`` with 8,016, 8,016,
8,016, 8,024, 8,015, 8,016, 8,016 and 8,024 flip-flops, chain 8 on
``cfg_clk`` with 87, as scan_flush found.

The comparison of the top's models with sign-off's flat view at the ports
(``compare.txt``, in ps; margin is how much safer the model is, negative is
optimistic; "written" is the model as write_timing_model leaves it, "late"
the late model read alone, "early" the late and early models together).
Its flat view reports 896 drivers without parasitics at each corner, as in
clean build 2; sign-off's parasitics check found none among the 22,170
nets that have a load. Listed later (report_parasitic_annotation
-report_unannotated on final.odb with final.spef), they are the tiles'
outputs at the array's edge that drive nothing: 28 buses of 32 bits, the
south outputs and pass outputs of row 0, the north ones of row 3, the west
ones of column 0 and the east pass outputs of column 3, 128 bits for each
of the seven port names, as many, name by name, as the one-pin nets that
the route stage's log warns of (RSZ-0104). A net without a load has no wire
to extract::

   corner group          arc                       flat  written  margin     late  margin    early  margin
   -------------------------------------------------------------------------------------------------------
   SS     sample_in      setup                   -250.5   -281.1   -30.5   -251.6    -1.1   -251.6    -1.1
   SS     sample_in      hold                     390.6    360.4   -30.2    389.2    -1.4    389.2    -1.4
   SS     result_ready   setup                   -105.5   -143.4   -37.9   -105.4     0.0   -105.4     0.0
   SS     result_ready   hold                     376.2    344.9   -31.4    374.0    -2.2    374.0    -2.2
   SS     reg_in         setup                    264.5    245.7   -18.9    262.5    -2.1    262.5    -2.1
   SS     reg_in         hold                      33.0     27.8    -5.2     33.7     0.7     33.7     0.7
   SS     result_out     clock_to_output_max      741.8    740.1    -1.6    740.1    -1.6    740.1    -1.6
   SS     result_out     clock_to_output_min      546.7    571.8   -25.0    571.8   -25.0    548.3    -1.6
   SS     sample_credit  clock_to_output_max      692.5    691.6    -1.0    691.6    -1.0    691.6    -1.0
   SS     sample_credit  clock_to_output_min      600.8    623.4   -22.6    623.4   -22.6    601.3    -0.6
   SS     reg_out        clock_to_output_max      225.3    225.8     0.5    225.8     0.5    225.8     0.5
   SS     reg_out        clock_to_output_min      166.9    177.7   -10.8    177.7   -10.8    168.4    -1.5
   SS     clk            insertion_max            533.1    259.9  -273.2    532.4    -0.8    532.4    -0.8
   SS     clk            insertion_min            405.5    243.3   162.2    406.1    -0.7    406.1    -0.7
   SS     cfg_clk        insertion_max             85.9     83.4    -2.5     86.8     0.9     86.8     0.9
   SS     cfg_clk        insertion_min             68.5     73.2    -4.7     70.2    -1.7     70.2    -1.7
   FF     sample_in      setup                   -178.7   -196.3   -17.7   -179.0    -0.3   -179.0    -0.3
   FF     sample_in      hold                     258.4    240.0   -18.5    257.9    -0.6    257.9    -0.6
   FF     result_ready   setup                    -56.2    -80.2   -24.0    -55.5     0.6    -55.5     0.6
   FF     result_ready   hold                     244.7    224.8   -19.9    242.6    -2.1    242.6    -2.1
   FF     reg_in         setup                    142.0    131.7   -10.3    140.8    -1.2    140.8    -1.2
   FF     reg_in         hold                      22.6     19.8    -2.8     23.1     0.5     23.1     0.5
   FF     result_out     clock_to_output_max      431.9    430.6    -1.2    430.6    -1.2    430.6    -1.2
   FF     result_out     clock_to_output_min      322.5    335.6   -13.0    335.6   -13.0    323.4    -0.9
   FF     sample_credit  clock_to_output_max      412.3    411.6    -0.7    411.6    -0.7    411.6    -0.7
   FF     sample_credit  clock_to_output_min      360.0    372.1   -12.1    372.1   -12.1    359.9     0.1
   FF     reg_out        clock_to_output_max      120.9    121.2     0.2    121.2     0.2    121.2     0.2
   FF     reg_out        clock_to_output_min       91.0     96.0    -4.9     96.0    -4.9     91.7    -0.6
   FF     clk            insertion_max            331.9    171.3  -160.7    331.1    -0.9    331.1    -0.9
   FF     clk            insertion_min            259.7    159.5   100.3    259.6     0.1    259.6     0.1
   FF     cfg_clk        insertion_max             50.2     48.7    -1.5     50.8     0.5     50.8     0.5
   FF     cfg_clk        insertion_min             39.2     41.8    -2.6     40.0    -0.8     40.0    -0.8
   least margin, written view: -37.9 ps (result_ready setup at SS)
   least margin, late view alone: -25.0 ps (result_out clock_to_output_min at SS)
   least margin, late and early views: -2.2 ps (result_ready hold at SS)

Repeat
------

Clean build 3's tile repeated clean build 2 byte for byte from placement
through the detailed route. The two top runs of run top-repeat-1 (commit
8d0ed71, whose flow, constraints and RTL equal those of 79ed584; tiles by
clean build 2's views; 7 threads), equal through the ECO, were stopped in
their patch stages to give the machine to this build.

After the release runs, the top's stages from the ECO's database to the
GDS were run again at 12 threads, as in the build: a fresh checkout of
79ed584 at the build's own path, on a copy of the build folder without
the patch, patch ECO, final and GDS results and their signatures
(``make top-final THREADS=14 TOP_THREADS=12``). Make reran the tile's
views first, because that stage goes by file dates and the checkout's
files were newer; the four views came out byte-equal. A first attempt from
another checkout path had begun to rerun the top's floorplan as well,
because the stage signatures name the tile's abstract by its absolute path;
it was stopped. The patch took 5,147 s beside a CI run, and its first
detailed route stopped on DRT-1231 at the same two scan inputs as in the
build, after the same violation counts. Compared with the build's files::

   patch_placed.odb, patch.odb, patch_eco.odb    byte-equal (cmp)
   final.odb, final.v, final.def                 byte-equal (cmp)
   patch.spef, final.spef                        equal but for the *DATE line
   final.gds                                     equal but for the BGNLIB and
                                                 BGNSTR dates, 7,961,845
                                                 records (scripts/compare_gds.py)

``scripts/compare_gds.py`` was seen to fail on bad inputs: a copy of the
tile's GDS with one coordinate byte changed (exit 1, "record 9 differs")
and one cut short (exit 2).

So the top repeats from the ECO's database through final.odb at 12 threads,
and from synthesis through the ECO at 7 threads (run top-repeat-1), but
one pair of runs from synthesis through final.odb at one thread count was
not run.
