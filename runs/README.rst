Run records
===========

Each row is one run of a level's flow. Timing is worst setup slack (WNS) and
total negative slack (TNS) at SS with 5% derate and 25 ps uncertainty, hold
at FF, both from placement parasitics with ideal clocks until a clock tree
exists. Overflow and DRC counts need global and detailed routing, which no
run has reached yet. The commit is the one whose RTL and scripts made the
run.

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
