Top repeat 3
============

The top built once more from synthesis through the GDS at 12 threads, the
thread count of clean build 3, and compared with clean build 3's files. Its
inputs were those of clean build 3: a fresh checkout of fdd264c (whose RTL,
constraints and flow scripts equal those of 79ed584), an empty top folder,
and clean build 3's four tile views and tile GDS copied in, with make told
not to remake the views (``make -o`` on each). The command was ``make
THREADS=12 build/top/final.odb build/top/final.gds``; it took 12,958 s
beside a three-thread trial of the route stage and a CI run.

.. list-table::
   :header-rows: 1

   * - stage output
     - against clean build 3
   * - synth.v, floorplan.odb, pdn.odb, scan.odb
     - byte-equal (cmp)
   * - placed.odb, clone.odb, stitch.odb, cts.odb
     - byte-equal
   * - groute.odb and the global-route estimate's SPEFs
     - byte-equal
   * - route.odb (detailed route: the same violation counts in each of its 51 passes)
     - byte-equal
   * - eco.odb, patch_placed.odb, patch.odb, patch_eco.odb
     - byte-equal
   * - final.odb (SHA-256 d1e8de17a21358b0...), final.v, final.def
     - byte-equal
   * - route.spef, patch.spef, final.spef
     - equal but for the ``*DATE`` line
   * - final.gds
     - equal but for the BGNLIB and BGNSTR dates, 7,961,845 records
       (scripts/compare_gds.py)
   * - route, ECO, patch and patch ECO reports
     - equal

The patch's first detailed route stopped on DRT-1231 after the same
violation counts (2,114, then 509), and its second attempt routed clean
after the same counts as in the build. So two runs of the top from the same
inputs at one thread count came out byte-equal through final.odb.

Stage times, in s: synthesis 65, floorplan 29, power grid 6, scan 1,
placement 250, cloning 59, stitching 55, clock tree 201, route 6,377, ECO
270, patch 5,337, patch ECO 215, final 65, GDS 17.
