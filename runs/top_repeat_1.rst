Top repeat 1
============

Two runs of the top from equal inputs, side by side at 7 threads each, on
commit 8d0ed71: top synthesis, floorplan and every stage after it, on the
tile views of clean build 2 (commit 38755b9). They test the ordered
mirroring (run top-place-repeat), the global-route estimate with the clock
nets scaled to extraction and the hold repair on it (run
top-groute-estimate), and the new stage signatures, on a routed top.

The first run's detailed route was ended by the machine's out-of-memory
killer at 21.6 GB, in its eighth stubborn-tiles pass, while a trial of the
tile's route ran beside both; it was started again from its cts.odb, which
make kept.

Repeat
------

Every database from synthesis through the ECO came out equal in the two
runs (cmp), and so did the stage reports. The extracted SPEF differs only
in its date line.

.. list-table::
   :header-rows: 1

   * - stage output
     - run a against run b
   * - synth.v, floorplan.odb, pdn.odb, scan.odb
     - equal
   * - placed.odb, clone.odb, stitch.odb, cts.odb
     - equal
   * - groute.odb, route.odb (detailed route 28 passes to 0 violations)
     - equal
   * - route.spef
     - equal but for its ``*DATE`` line
   * - eco.odb (SHA-256 acd8a5808e8e4b1b...), eco.rpt
     - equal

The patch stages of both runs were started again from eco.odb and stopped
in their first detailed route, 52 minutes in, to give the machine to clean
build 3, so the two runs were not compared through final.odb. Their
placed patch databases (patch_placed.odb) were equal. Stage times at 7 threads beside other jobs: place 233 s,
cts 175 s, route 7,927 s (run b) and 6,342 s (run a, started again),
ECO 385 and 391 s.

Hold before the patch
---------------------

The global route's repair now sees the clock as extraction does. It found
1,036 endpoints under its margin (162 in clean build 2) and inserted 986
hold buffers (45), most at the result edge's entries, whose capture pins
carry the 10 ps of extra uncertainty; it left RSZ-0064 on the sample
inputs, where setup and hold cannot both meet their margins. The delay
runs of three taps were set one buffer longer on the scaled estimate
(east_flops and south_flops 5 to 6, west_flops 6 to 7), where clean build 2
changed none.

.. list-table::
   :header-rows: 1

   * - top, func mode
     - clean build 2
     - run top-repeat-1
   * - global route, after repair: setup at SS / hold at FF
     - -5.8 / -10.1 ps (52 hold misses)
     - -20.3 / +1.4 ps
   * - extracted, before the ECO: setup at SS
     - -9.3 ps (3 endpoints)
     - -7.5 ps (27)
   * - extracted, before the ECO: hold at FF
     - -9.6 ps, 183 endpoints, -392.2 ps in all
     - -6.8 ps, 13 endpoints, -27.4 ps in all
   * - the ECO's tap offsets after extraction (east flops, east gates,
       south, west flops, west gates)
     - 29.7, 11.6, 11.2, 20.8, 2.9 ps
     - 18.9, 11.2, 11.3, 12.5, 1.5 ps
   * - after the ECO: setup at SS / hold at FF
     - +5.3 / -7.7 ps
     - +6.4 / -4.0 ps
   * - endpoints under the patch's 4 ps
     - 62 (all at the sample edge's inputs)
     - 33 (32 sample_data inputs and sample_valid)
   * - nets routed again by the patch
     - up to 1,610
     - 808

The patch's first detailed route stopped on DRT-1231 at
u_sample_edge/entry[2].value[53] SI, as in run top-patch-1, and its second
attempt was still running when this record was written.

The patch still has work: after extraction the tap delay chains stood 11
to 19 ps off the tiles' target, and the ECO's tap alignment moved the
sample inputs' capture clocks by that much. The window at these inputs
(setup and hold within about 20 ps of each other) leaves no room for that
error, so the tap chains' estimate is the cause to remove next.
