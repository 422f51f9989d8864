Top sample delay
================

Run top-sample-window measured that extraction reads hold at the 129 sample
capture registers 7.1 ps worse than the route stage's global-route estimate
on average (up to 14.2 ps), with setup 9.9 ps better, and that the route
stage's hold repair had left RVT buffers on these paths, which the ECO
stage's flavor swaps can only speed up. This run puts a second, targeted
hold repair into the route stage, after its own (flow/scripts/
top_sample_delay.tcl, sourced by flow/scripts/top_route.tcl):

* the buffers between the sample ports and their capture registers go from
  RVT to LVT (486 buffers);
* the capture clock pins of the sample registers and of the result edge's
  data registers (257 pins) get a hold uncertainty of their own, and
  ``repair_timing -hold -hold_margin 8 -setup_margin 4`` runs again with
  BUFx2_ASAP7_75t_L as the only buffer it may use; the pins' uncertainty is
  taken off again after it.

The result edge's data registers are in the list because three of their
scan inputs, with no buffer on their paths, came to the hold patch in the
earlier trial of run top-sample-window after the same shift.

Each trial ran the route stage from clean build 3's cts.odb and tile views
(commit 79ed584) with the scripts of commit f4d5c28 and these lines, at 7
threads, two trials side by side; then the ECO stage, unchanged; then the
patch stage, unchanged, which writes its list of endpoints under its 4 ps
of hold at FF before any edit. Trial T1 set the pins' hold uncertainty to 6
ps, trial T2 to 10 ps. They were meant as 6 and 10 ps more than the clocks'
8 ps, but a pin's uncertainty takes the place of its clock's: on T2's
global-route database, 10 ps on the clock pin of result_data[66] lowered
the hold slack of its SI and D inputs by 2.0 ps (10.7 to 8.7 ps), and so it
did at data_in[111] (11.9 to 9.9 ps). The second repair therefore aimed at
6 ps of hold on the estimate in T1 and at 10 ps in T2, against 8 ps for the
other endpoints, and what the trials gained came from the LVT buffers more
than from the uncertainty. The trial scripts took the value from the
environment; the flow's script holds T2's value and is otherwise the script
that T2 ran. Clean
build 3's figures are its own reports, and its estimate is read the same
way (``make top-sample-window``'s scripts, on groute.odb with the route
stage's estimate and on route.odb with route.spef).

.. list-table:: sample capture registers, 129, ps (min / mean / max)
   :header-rows: 1

   * - quantity
     - clean build 3
     - T1 (6 ps)
     - T2 (10 ps)
   * - estimate: hold at FF
     - +1.4 / +11.7 / +21.3
     - +9.0 / +15.8 / +22.7
     - +9.0 / +18.2 / +27.1
   * - estimate: setup at SS
     - -4.1 / +12.7 / +32.2
     - -12.4 / +16.5 / +38.3
     - -16.5 / +11.3 / +38.2
   * - extracted: hold at FF
     - -9.3 / +4.6 / +16.6
     - -0.8 / +8.6 / +18.6
     - -1.8 / +10.7 / +19.9
   * - extracted: setup at SS
     - -3.6 / +22.6 / +46.5
     - -10.2 / +26.4 / +48.5
     - -10.5 / +21.1 / +46.5
   * - extracted less estimate, hold at FF, mean (min)
     - -7.1 (-14.2)
     - -7.2 (-13.9)
     - -7.5 (-13.6)
   * - extracted: hold under 4 ps / under 0 ps
     - 74 / 25
     - 34 / 3
     - 15 / 1
   * - extracted: setup under 0 ps
     - 3
     - 6
     - 7
   * - LVT / RVT buffers on a hold path, mean
     - 1.0 / 3.8
     - 6.0 / 0.0
     - 6.2 / 0.0

.. list-table:: whole top
   :header-rows: 1

   * - quantity
     - clean build 3
     - T1 (6 ps)
     - T2 (10 ps)
   * - buffers of the targeted repair
     - none
     - 45
     - 49
   * - route stage, extracted: setup at SS (endpoints under 0)
     - +2.4 ps (0)
     - -4.9 ps (2)
     - -4.6 ps (3)
   * - route stage, extracted: hold at FF (endpoints under 0), TNS
     - -12.7 ps (70), -240.9 ps
     - -4.4 ps (34), -52.2 ps
     - -5.8 ps (16), -33.4 ps
   * - detailed route, violations at pass 0 / left
     - 8,656 / 0
     - 8,879 / 0
     - 8,584 / 0
   * - ECO, after: setup at SS / hold at FF
     - +12.1 / -6.4 ps
     - +4.5 / +0.4 ps
     - +4.4 / +0.3 ps
   * - ECO swaps: setup / hold
     - 10 / 115
     - 37 / 109
     - 45 / 88
   * - the patch's own view: setup at SS / hold at FF
     - +2.0 / -5.9 ps
     - +1.3 / +0.4 ps
     - +2.2 / +0.3 ps
   * - endpoints under the patch's 4 ps of hold at FF
     - 35
     - 19
     - 7
   * - nets that the patch routes again
     - 940
     - 628
     - 226
   * - route stage time, 7 threads beside the other trial
     - 5,657 s at 12 threads
     - 8,327 s
     - 8,294 s

With T2, no endpoint of the ECO's database misses hold at FF in the patch's
own view (worst +0.3 ps), where clean build 3 had -5.9 ps: the extracted
top meets hold before the patch. The patch still has work, since 7
endpoints stand under its 4 ps target: the scan inputs of result_data[57]
and [66] (+0.9 and +0.3 ps), data_in[111], [112] and [115] (+3.0 to +3.7
ps, with 31 to 34 ps of setup), the sample valid input (+3.8 ps) and one
sample entry's scan input (+3.9 ps). The price is setup at the sample
inputs: the repair on the estimate overshot some of them (data_in[106]: 27
ps of hold and -16.5 ps of setup on the estimate), and after the ECO, whose
setup round swapped 45 cells, the top's worst setup in the ECO stage's view
is +4.4 ps at data_in[26] (clean build 3: +12.1 ps at data_in[24]). The
repair does not hold setup at its -setup_margin on the estimate, since its
buffers move in legalization and their wires are estimated again
afterwards.

The two result-edge scan inputs read about 10.5 ps of hold on the estimate
and 0.3 ps extracted; their paths have no buffer (a QN to SI hop between
two flops on two clock leaves), so the shift lies in the two leaves' clock
arrivals. At 10.5 ps they stood above T2's aim of 10 ps, so the repair left
them alone.

T2 then went on through the patch, the patch's ECO and the final stage
(7 threads). The patch put 7 LVT buffers in, swapped 3 buffers to LVT,
routed 226 nets again, and its detailed route ended clean at the first
attempt, in five passes (814, 292, 257, 1 and 0 violations), where clean
build 3's first attempt stopped on DRT-1231 and needed a second. The stage
still took 4,030 s at 7 threads (clean build 3: 4,412 s at 12), since each
pass of the router covers the whole top.

.. list-table:: T2 from the patch to the final stage, flow reports
   :header-rows: 1

   * - quantity
     - clean build 3
     - T2
   * - the patch's ECO, before: setup at SS / hold at FF
     - -12.7 / +3.3 ps
     - -2.2 / +4.3 ps
   * - the patch's ECO: setup / hold swaps
     - 123 / 24
     - 43 / 0
   * - final stage: setup at SS / hold at FF / hold at SS
     - +6.1 / +3.2 / +8.9 ps
     - +5.6 / +4.3 / +12.7 ps

The sign-off command's slack check alone (``signoff run --only slack``, so
no sign-off, version 1.6d) read T2's final database with clean build 3's
tile views: setup +5.3 ps at SS (sample_data[7] to data_in[7]) and hold
+5.5 ps at FF (scan_in[8] to a scan input of the register port), +12.7 ps
at SS, in both modes; at TT setup +87.8 ps and hold +11.9 ps. Clean build 3
signed off at setup +8.2 ps and hold +3.0 ps (at a register path inside the
sample edge). The sample edge's own hold paths no longer set the hold
margin, and the setup margin at the sample inputs is 2.9 ps smaller.

T2's setting is taken into the flow (commit f4119bc). What it has not
shown yet: a patch that finds nothing to do, and the sign-off figures of a
build that carries it.

Two further trials were started from the same database. T3 repeated T2's
repair once more after the legalized routes were estimated again; its
second pass found one endpoint to mend (at T2's aim of 10 ps), and it was
stopped in detailed route once the uncertainty's effect was understood. T4
sets the pins' hold uncertainty to 18 ps, 10 ps above the clocks', with
the flow's script otherwise unchanged: its second repair put in 419
buffers and left setup at -19.4 ps on the estimate, and its detailed route
had 8,854 violations after pass 0 when the run was stopped in the next
pass by the end of the machine's session. It was not run again; its setup
on the estimate was already worse than T2's by 15 ps.

Clean build 4 (commit b8e5fcc) ran the flow's route stage at 12 threads
from a cts.odb byte-equal to clean build 3's. Its groute.odb and its
global-route estimates (groute_estimate_slow.spef and _fast.spef) came out
byte-equal to T2's, which ran at 7 threads, so the second repair gives the
same database in two runs; the detailed route depends on the thread count
(run record clean build 4).
