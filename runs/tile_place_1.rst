Tile placement 1
================

The first placement of the tile, at 16 contexts, with global placement,
design repair and detailed placement but no timing repair. Every MAC stage
had positive slack, and every miss was on the mesh outputs.

::

   setup WNS               -218.7 ps
   setup TNS               -23486.9 ps
   cells                   18542 (taps 734 not counted)
     stage 1    81.2 ps
     stage 2    131.6 ps
     stage 3    65.8 ps
     out        -218.7 ps (128 endpoints)
     pass_out   -44.8 ps (128 endpoints)

The worst path started at the select register's register-file address, fanned
out through three buffers to the register-file read mux (OA211, OR3, NAND2),
and went on through the crossbar (OA211, INV) to ``south_out[31]``, arriving
at 502.7 ps against 284 ps. The read mux and the crossbar were in series in
the context cycle. The other sources to the outputs missed by 50 to 98 ps,
from the fanout of the one-hot output selects.

The register-file read port was made a register that loads with the select
register, so the crossbar sees only registered sources. A PE write is seen
one slot later as a result, which the specification, the model and the
vectors now state. The remaining misses were left to timing repair.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (tile placement 2)
   * - WNS
     - -218.7 ps
     - +6.5 ps
   * - TNS
     - -23,487 ps
     - 0
   * - ``*_pass_out`` worst slack
     - -44.8 ps
     - +20.2 ps

Hold was not reported in this run.
