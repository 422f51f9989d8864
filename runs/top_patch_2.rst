Top patch 2
===========

The hold patch and the second flavor-swap ECO of commit d869d64 on the
database of run top-route-5 (commit e1d4180): the ECO stage ran again
with the refactored script and wrote a database equal to the signed one
(same SHA-256), then the patch at 14 threads, the ECO after it, final and
GDS at 8. Nothing before the ECO ran again.

::

   patch (timed in the ECO's session, new nets without wires)
   before    setup WNS  4.4 ps (SS)  hold WNS -8.7 ps (FF)
   40 endpoints under 4 ps of hold at FF: 39 sample_data inputs and
     sample_valid into the sample edge's input registers
   45 LVT BUFx2 added (35 endpoints with one, 5 with two), 13 RVT path
     buffers swapped to LVT
   patched   setup WNS  4.4 ps (SS)  hold WNS  4.5 ps (FF)
   795 nets routed again: the 85 at the new buffers and those of the 374
     cells within 3 um of them (clock nets kept)
   detailed route  attempt 1: DRT-1231 in pass 2 on
                     u_sample_edge/entry[2].value[53] SI (as in run
                     top-patch-1); its net lost its wires too
                   attempt 2: 0 violations after 7 passes
   global route overflow 0
   extracted  setup WNS -9.3 ps (16 endpoints, -65.6 ps)  hold at FF
              +4.4 ps  hold at SS +19.2 ps; the 16 are patched inputs,
              sample_data[12] with 16.7 ps less setup than the patch read
   stage time 4,123 s

   ECO after the patch (hold guard 5 ps)
   taps: west_flops 4.1 to 1.5 ps from the port reference (1 swap)
   setup round 1: 99 cells on paths under 4 ps, 82 swapped faster
   after     setup WNS  4.7 ps (SS)  hold WNS  3.4 ps (FF)  14.3 ps (SS)
   final     setup +1.7 ps  hold at FF +2.6 ps  hold at SS +14.3 ps (flow
             report, scan_en free)

   sign-off, full configuration, --record, -j 14, 30 min
   SIGNOFF FAIL: 28 checks pass; slack fails only on its two pending rows
   (hold at FF in func and shift), under which nothing fails any more;
   setup +4.7 ps, hold +5.0 ps; drc 0 judged markers (225 of 1,122
   windows), lvs, ir, clocks, power (46.9 mW) and the rest pass

   sign-off again with the two rows taken out of signoff/pending,
   --record, -j 10 beside the own checks, 42 min
   SIGNOFF PASS, 29 checks pass
   slack: setup func +4.7 ps at SS, +91.3 at TT, +134.1 at FF; shift
     +309.6 at SS; hold +5.0 ps at FF in both modes, +9.4 at TT, +14.3
     at SS
   drc 0 judged markers (225 of 1,122 windows), lvs pass, ir 0.76%
     (VSS; VDD 0.63%), power 46.9 mW at TT, clocks: port skew 15.4 ps,
     mean latency 472.8 ps, worst clock slew 39.7 ps at TT
   17,866 placed cells of its own, 205,420 um of wire

Own checks on this top (and tile-eco-1): utilization, slvt (tile 13.31%,
top 18.73%), clocks, clone_equivalence (4,040 registers, 18 clones of 6),
clone_loads, scan_flush, reset_x, ir_sum (0.66% on VDD, 0.61% on VSS over
both levels) and flat_timing (setup +4.3 ps at SS, hold +5.0 ps at FF,
shift +306.0 and +5.0 ps) pass; mac_stages misses as on the tile. The own
checks took 29 min beside the sign-off run; ir_sum ran again after it,
since the sign-off run empties the folder that it reads.

After these runs a make target for the README picture reran the ECO stage
(its script's comments had changed; its database came out the same) and
started the patch again, which deletes patch.odb first; it was stopped.
final.odb, final.gds and the sign-off results above are those of the
runs recorded here, and the patch database must be rebuilt before the
next run of the chain.
