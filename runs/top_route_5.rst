Top route 5
===========

The top of commit e1d4180: the RTL of ebe508e, the stitch of dd24f1a (no
ring repeaters on scan links that are short in a straight line) and the ECO
of c75c29c (taps set to the port reference, no hold swaps of flops, hold
at the clock leaves). Synthesis to placement and cloning are those of run
top-route-4 (same inputs, 6 threads); stitch, clock tree and route ran at
8 threads, the ECO, final and GDS at 6. The route stage took 1 h 47 min and
ended with 0 detailed-route violations and no overflow. The tile's
sign-off ran again at e1d4180 with ``--record`` (SIGNOFF PASS, 26 checks,
22 min at ``-j 12``), since its report predated the RTL change.

::

   flow's reports, func mode (SS setup, FF and SS hold)
   stitch          63 repeaters on long scan links (178 in run top-route-4)
   global route    setup -11.1 ps (30)   hold at FF -7.2 ps (18)
   route,          setup -15.6 ps (43)   hold at FF -8.9 ps (186)
     extracted     hold at SS -6.6 ps (14)
   ECO             port reference SS 473.3 ps, FF 278.7 ps (tiles'
                   target 466.5 and 289.0 ps); taps within 0.5 to 5.2 ps
                   of it; swaps: 12 tap, 12 setup, 108 hold, 9 clock leaf
   final           setup +1.1 ps        hold at FF -9.1 ps (18)
                   hold at SS +19.1 ps

   sign-off, full configuration, --record, -j 14
   SIGNOFF OPEN, 28 checks pass, 41 min
   slack open: hold/func/FF and hold/shift/FF -7.6 ps, 15 endpoints
     (-40.6 ps in all), sample_data[12] to u_sample_edge/data_in[12],
     under their pending rows; setup +3.2 ps, hold at TT +4.9 ps, at SS
     +19.1 ps
   drc 0 judged markers (the deck ran on 225 of the die's 1,122 windows)
   lvs, ir (0.76%), power (46.8 mW at TT), clocks (port skew 15.9 ps,
     mean latency 472.3 ps, worst clock slew 39.7 ps at TT), equiv, rtl,
     crossings, levels, gatesim, bench, coverage (100% and 100%), mutants
     (96.7% all, 100% control) and the rest: pass
   17,821 placed cells of its own, 77.4% of the core with the tiles,
   204,691 um of wire, 281,500 cells in both levels

Own checks on this top (and tile-eco-1): utilization, slvt (tile 13.31%,
top 18.60%), clocks (top registers 456.4 to 491.1 ps at SS, mean 472.3;
tile pins within 6.0 ps), clone_loads, clone_equivalence (4,040 registers,
18 clones of 6), scan_flush and reset_x pass; ir_sum (0.66% on VDD, 0.61% on VSS over both levels); flat_timing misses
hold at FF in func mode by 1.9 ps; mac_stages misses as on the tile.

What remains is the window of the sample inputs: their input registers'
clock leaves run some 20 ps after the port reference at FF, each input
already passes four RVT hold buffers, and the same bits have 1 to 8 ps of
setup at SS. The ECO moves no wire and adds no buffer, so it cannot open
that window.
