Top place repeat
================

The top's place stage run again and again from clean build 2's scan.odb
(commit 38755b9), at 12 threads, to find why clean builds 1 and 2 placed
one cell differently from equal inputs.

Two runs side by side gave placed databases that differ in one byte
region. Their logs are equal up to the mirroring step::

   [INFO DPL-0020] Mirrored 4891 instances     (run a1)
   [INFO DPL-0020] Mirrored 4890 instances     (run a2)

A copy of the script that wrote a database and a list of every cell's
master, location and orientation after each step showed equal results
through buffer_ports, global placement, both repair_design passes,
repair_timing, the strip joins and detailed placement. After
optimize_mirroring one line differed: wire5761 stood R180 in one run and MX
in the other. The second cell named in clean build 2's record,
u_result_edge/_5209_, flips with it in the other pair.

The tool keeps its nets in a map keyed by pointer, sorts them by length
with an unstable sort and mirrors greedily, so nets of equal length are
taken in an order that follows the session's memory layout. The step is
single-threaded: twelve runs of optimize_mirroring on one pre-mirroring
database in fresh sessions (six at one thread, six at 12) all agreed, so
fewer threads would not cure it. The top's cts stage has the same call and
gave six cells of different orientation in two runs (wire5761 and five tap
delay buffers), and hold at SS read 16.7 against 16.5 ps.

Fix: mirror_cells, the same greedy pass in the flow's Tcl, with nets taken
longest first in net order and a cell kept mirrored unless its nets grow. It
replaces optimize_mirroring at both levels (tile place, clone and cts; top
place and cts).

.. list-table::
   :header-rows: 1

   * - stage, two runs from one input at 12 threads
     - optimize_mirroring
     - mirror_cells
   * - place
     - differ (1 cell)
     - equal (three runs)
   * - clone, stitch
     - not run
     - equal
   * - cts
     - differ (6 cells)
     - equal
   * - global route part of the route stage
     - not run
     - equal
   * - cells mirrored at place
     - 4,890 or 4,891
     - 4,890 of 15,141
   * - HPWL after place (um)
     - 145,451.5 to 145,451.7
     - 145,451.8
   * - time of the step (s)
     - 0.5
     - 2.7 to 3.0

The place timing report's summary and strip lines equal clean build 2's.
The detailed route and later stages were not run twice here; two full runs
of the top from equal inputs are recorded in run top-repeat-1.
