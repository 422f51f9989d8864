Top route 3
===========

The top of commit c3395cb (the power grid's rail vias with a cut pitch,
the chains entering the tiles first, the ECO by flavor swaps), built at 8
threads on the views of the routed tile after its ECO (run tile-eco-1),
from the power grid stage on. The run was stopped in its detailed route,
after global route, because the global-route timing showed an input path
that no ECO without new wires can mend.

::

   stage report (build/top/reports), SS setup and FF hold, func mode
   stitch          setup -68.3 ps (cfg_clk to clk max_delay paths, ideal clocks)
   clock tree      setup -21.0 ps  89 endpoints
   global route,   setup -178.2 ps, hold at FF -21.0 ps, 120 slew misses
     before repair
   global route    setup  -68.4 ps  TNS -254.0 ps  15 endpoints
                   hold at FF -7.1 ps, 22 endpoints
   worst path      result_ready to u_sequencer/result_space[0], -67.6 ps:
                   input budget 375 ps, then AND2 in the result edge and
                   three wire buffers of 38 to 57 ps each across the die to
                   the sequencer in the south strip

The clock estimate at global route put the tile pins at 331.2 ps and the
taps at 541.9 to 562.2 ps at SS against a target of 545.9 ps; one tap's
delay run was shortened (west registers, 7 to 6 buffers).

``result_ready`` enters on the east edge at mid-height. It advanced the
result edge's output register and FIFO and, in the same cycle, the
sequencer's count of free result places, whose registers stand some 280 um
away in the south strip. The repairs at global route could not bring that
path within the budget. What this run decided: the count of sets that leave
is now carried to the sequencer from a register in the result edge
(commit ebe508e), which the specification's loop of 9 places allows.

The chain change and the power grid change ran through their stages here:
the stitch placed 178 repeaters on long scan links and traced all nine
chains, tiles first; in a scratch run of the power grid stage with the same
script, a dump of the via parameters showed the V6 cuts of the rail vias
46 nm apart, against 34 nm before.
