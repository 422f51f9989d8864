Top route 4
===========

The top of commit ebe508e (the result edge's count of sets that leave
registered, the power grid's rail vias with a cut pitch, the chains
entering the tiles first), built at 6 threads on the views of the routed
tile (run tile-eco-1), from synthesis to GDS with the ECO by flavor swaps
of that commit. The route stage took 1 h 53 min and ended with 0
detailed-route violations and no overflow.

::

   flow's reports, func mode (SS setup, FF and SS hold)
   global route    setup  -26.5 ps  hold at FF  -8.0 ps
                   worst: the scan link from tile (2,1) to tile (2,2),
                   580 ps of buffers round the die
   route, extracted
                   setup  -24.7 ps (65)  hold at FF -8.4 ps (133)
                   hold at SS -6.2 ps (10)
   ECO             taps within 5.6 to 11.4 ps of the tiles' target, 12 tap,
                   7 setup and 200 hold swaps
   final           setup   +5.3 ps        hold at FF -12.7 ps (28)
                   hold at SS +21.7 ps

   sign-off, full configuration, out build/signoff/top_b (no --record)
   setup/func/SS +5.0 ps, all setup and output setup met at SS, TT, FF
   hold/func/FF and hold/shift/FF -11.4 ps, 25 endpoints,
     sample_data[12] to u_sample_edge/data_in[12]
   hold at TT +0.9 ps, at SS +21.5 ps
   drc: no marker of V6.S.1-2-3 left (0 violations judged)
   equiv, rtl: the tile inputs as synthesized (only the pending rows,
     now without a miss, failed)
   clocks: port skew 17.2 ps, worst clock slew 40.9 ps at TT
   levels: the tile's sign-off report predates rtl/cgra_result_edge.sv
   lvs, ir (0.76%), power (46.8 mW), gatesim, bench, coverage, mutants
     (96.7% all, 100% control), crossings and the rest: pass

What this run decided: the power grid and stitch changes cure the V6, equiv
and rtl misses, and the registered count takes ``result_ready`` to the
sequencer off the critical list. The ECO, balancing the taps to the tiles'
target, moved the sample edge's input registers later at FF and left
their hold at -11.4 ps; the next ECO sets the taps to the port reference
and stops swapping flops for hold. The tile's sign-off has to run again
after any RTL change, even one outside the tile.
