Tile ECO on extracted references
================================

The tile's ECO stage (flavor swaps on the routed tile) and its final
report read the constraints before the SPEF, so sign-off's procedure that
places each port budget at the register nearest the mean clock arrival
chose that register on wires of zero length. The top's stages had shown the
same order costing 10 ps. Commit d415b08 reads the SPEF first, the
constraints, and the SPEF again. The ECO and final stages ran again on
clean build 2's routed tile (commit 38755b9), and sign-off's timing groups
ran on the result (--only timing, -j 2, in a folder of its own).

::

   ECO before the swaps, constraints first
   before  setup WNS -9.2 ps TNS -50.7 ps (SS)  hold WNS 4.7 ps (FF)
   setup round 1: 32 paths under 3.0 ps, or 12.0 ps to an output
   85 cells swapped

   ECO before the swaps, SPEF first
   before  setup WNS -9.2 ps TNS -58.4 ps (SS)  hold WNS 4.7 ps (FF)
   setup round 1: 59 paths under 3.0 ps, or 12.0 ps to an output
   155 cells swapped

.. list-table::
   :header-rows: 1

   * - routed tile of clean build 2
     - constraints first
     - SPEF first
   * - paths under the ECO's targets
     - 32
     - 59
   * - cells swapped
     - 85
     - 155
   * - sign-off setup WNS at SS
     - +5.0 ps (an output)
     - +12.0 ps
   * - sign-off hold WNS at FF
     - +5.5 ps
     - +5.5 ps
   * - SLVT share (own check slvt)
     - 13.31%
     - 13.52%

The sign-off groups electrical, parasitics, corners, slack, exceptions,
constrained, clocks and sdc passed on the new database. The rest of the
tile's sign-off was not run on it, since the tile is built again with the
other changes of the same pass.
