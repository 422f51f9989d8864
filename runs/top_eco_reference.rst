Top ECO reference
=================

Clean build 4's hold patch still found 7 endpoints under its 4 ps target at
FF after the ECO stage: the scan inputs of ``result_data[66]`` and ``[57]``
(+0.3 and +0.9 ps), ``data_in[112]``, ``[115]``, ``[111]`` (+3.0 to +3.7
ps), the sample valid input (+3.8 ps) and the scan input of
``entry[10].value[63]`` (+3.9 ps). The three data inputs had 31 to 34 ps of
setup at SS and LVT buffers on their paths, so the ECO's hold swaps could
have slowed them; its report shows no third hold round, so in its own
session no path with a data cell stood under 4 ps any more. This run
read why, on clean build 4's databases (commit b8e5fcc, build folder of
clean build 4), with the scripts of commit 1f518d6 and short ``openroad``
sessions of 2 to 6 threads. Each figure names the session that read it.

What was found
--------------

The port budgets refer to a register picked when the constraints are read
(``at_mean_arrival`` of the sign-off command's SDC helpers): of the
registers on the clock, the one whose arrival strays least from the mean
arrival over every corner loaded in the session. Three things follow.

* The pick depends on the corners loaded. Sign-off times one corner a
  session and picked ``u_sample_edge/entry[1].value[92]`` at FF and
  ``u_result_edge/entry[6].value[10]`` at SS on clean build 4's final
  database; a session with SS and FF loaded (the hold patch's) picks a
  register that is near the mean at both, and one with SS, FF and TT (the
  ECO's) another again.
* The pick is made once, when the constraints are read. The ECO stage then
  swaps clock cells (tap balance, clock slew, clock leaves), which moves the
  picked register's arrival and the mean apart, and every later decision
  of the stage took the port paths against a reference that a new session
  would not pick. On clean build 4's route.odb, reading the constraints
  again right after the tap swaps took the ECO's setup at SS from -5.6 to
  -9.5 ps and its hold at FF from -2.2 to -2.3 ps: its view of the sample
  inputs' setup had been 3.9 ps too good.
* On one database the sessions disagree. On clean build 4's eco.odb with
  route.spef, hold at FF (ps):

  .. list-table::
     :header-rows: 1

     * - endpoint
       - SS, FF and TT loaded (the ECO's)
       - SS and FF (the patch's)
       - FF alone (as sign-off)
     * - ``result_data[66]`` scan input
       - +0.3
       - +0.3
       - +2.0
     * - ``result_data[57]`` scan input
       - +0.9
       - +0.9
       - +2.5
     * - ``data_in[112]``
       - +2.1
       - +3.0
       - +4.8
     * - ``data_in[115]``
       - +2.4
       - +3.3
       - +5.1
     * - ``data_in[111]``
       - +2.8
       - +3.7
       - +5.7
     * - sample valid
       - +2.9
       - +3.8
       - +5.2
     * - ``entry[10].value[63]`` scan input
       - +3.9
       - +3.9
       - +4.1
     * - endpoints under 4 ps
       - 13
       - 7
       - 2

  The sample inputs' differences come from the reference register. Why the
  two scan hops of the result edge, register to register, read 1.6 to 1.7
  ps better with FF alone was not traced.

A session with the FF corner alone reads hold as sign-off does: on clean
build 4's final database with final.spef it read the endpoints of the six
worst paths in sign-off's FF hold report (func mode; the report lists ten,
five a path group) to the tenth of a ps::

   endpoint                                   FF alone   sign-off
   u_reg_port/request_address[13] scan input     +5.5       +5.5
   u_sample_edge/valid_in                        +6.4       +6.4
   u_sample_edge/data_in[114]                    +6.6       +6.6
   u_loader/load_data[28] scan input             +6.6       +6.6
   u_loader/access_data[28] scan input           +6.8       +6.8
   u_sample_edge/data_in[5]                      +6.8       +6.8

The ECO's hold swaps had also stopped short: in clean build 4 its phase 6
(a capture clock leaf one flavor faster) took only endpoints under 0 ps,
the two result-edge scan hops have no data cell to slow, and no hold round
followed phase 6, whose one swap (``clkbuf_leaf_15_clk_tap_east_flops_out``
to SLVT) may move other paths.

What changed (commit 1f518d6)
-----------------------------

* ECO stage (flow/scripts/top_eco.tcl): the constraints and the parasitics
  are read again after the tap swaps and after the clock-leaf phases, so
  that the reference is the one a new session picks; phase 6 takes every
  endpoint under the 4 ps target; a new phase 7 slows the clock leaf of
  the launching register of a register-to-register path still under the
  target (kept only if the path gains, the leaf's registers keep their
  hold target, or lose nothing where they were under it, and the paths
  that they launch keep the setup target); the hold swaps run again after
  phase 7.
* Hold patch (flow/scripts/top_patch.tcl, flow/scripts/top_hold_list.tcl):
  the endpoints to mend are listed in a session with the FF corner alone;
  the patch's own session, with SS and FF, then puts buffers in until each
  listed endpoint meets the target there too. An empty list passes eco.odb
  and route.spef on as patch.odb and patch.spef, with no routing. The
  patch stage's signature hashes the new script.

Trials on clean build 4's route.odb
-----------------------------------

Each trial ran the ECO stage on clean build 4's route.odb and route.spef
(4 threads), then the patch's listing. E2 had phase 6 at the target and
the hold rounds after it, without reading the constraints again; E4 had
the whole change; E7 ran commit 1f518d6's scripts, and its eco.odb came
out byte-equal to E4's.

.. list-table::
   :header-rows: 1

   * - quantity
     - clean build 4
     - E2
     - E4 and E7
   * - ECO's view after the stage: setup at SS / hold at FF
     - +4.4 / +0.3 ps
     - +4.4 / +1.8 ps
     - +4.3 / +2.9 ps
   * - swaps: tap / setup / hold / capture leaf / launch leaf
     - 6 / 45 / 88 / 1 / -
     - 6 / 45 / 88 / 5 / -
     - 6 / 48 / 105 / 5 / 1
   * - patch's session (SS and FF): setup / hold, endpoints under 4 ps
     - +2.2 / +0.3 ps, 7
     - +2.2 / +1.8 ps, 6
     - +6.0 / +3.8 ps, 1 (sample valid, +3.8)
   * - FF alone: worst hold, endpoints under 4 ps
     - +2.0 ps, 2
     - not read
     - +5.3 ps, 0

On E7 the patch stage then listed no endpoint (the list's references:
``u_sample_edge/entry[4].value[93]`` for clk) and passed eco.odb and
route.spef on unchanged (cmp equal); the patch's ECO swapped nothing, and
the final stage ran (3 threads, 329 and 67 s). The sign-off command's slack
check alone (``signoff run --only slack``, so no sign-off, version 1.6d,
228 s) on E7's final database with clean build 4's tile views read::

   setup func +5.9 ps at SS (sample_data[7] to data_in[7]), +88.8 at TT,
   +130.7 at FF; hold func +5.3 ps at FF (entry[10].value[64] to
   entry[10].value[63], a scan hop), +11.9 at TT, +13.8 at SS
   (clean build 4, with its patch: setup +5.3, hold +5.5 at FF)

So on clean build 4's routed top the ECO alone, with no patch, leaves
setup 0.6 ps better and hold at FF 0.2 ps lower than clean build 4's ECO,
patch and second ECO, and the patch's 2,310 s and 226 rerouted nets fall
away. The route stage's output is unchanged by commit 1f518d6, so a build
of that commit at 12 threads starts its ECO from this route.odb.

The patch's listing was also run on clean build 4's own eco.odb: with FF
alone it listed the two result-edge scan hops (+2.0 and +2.5 ps), put one
LVT buffer at each (+10.6 and +11.7 ps in its session) and routed 51 nets
again; that session was stopped at its detailed route, which the trial
folder could not log. A copy of clean build 4's patch_eco.odb and
patch.spef, given to the patch stage as its inputs, took the empty-list
path (0 endpoints; patch.odb and patch.spef equal to the inputs).

Not taken
---------

The route stage's second repair (flow/scripts/top_sample_delay.tcl) turns
the buffers between the sample inputs and their registers to LVT by a walk
back from the registers' D pins, which stops at the AND gate before the
sample valid register. A walk forward from the ports (trial E5, the route
stage to global route from clean build 4's cts.odb, 6 threads) turned 487
buffers instead of 486, and left the sample valid input at +16.5 ps of
hold and -11.2 ps of setup on the global-route estimate (clean build 4:
+11.7 and -4.9 ps), since the repair's one-buffer steps (about 10 ps at FF)
overshoot its 10 ps aim. Extracted, that would leave it about +1 ps of
setup; with the hold patch listing by FF alone it no longer needs a buffer
(+5.2 to +5.6 ps of hold there), so the walk stays as it was.

Measured on clean build 4 (global-route estimate on groute.odb against
extraction on route.odb, both before the ECO, sessions with SS and FF): of
2,771 scan hops from QN to SI with no cell between and under 25 ps of hold
on the estimate, hold moved by -0.2 ps on average from estimate to
extraction, the worst by -9.6 ps; the result edge's ``result_data`` scan
hops moved by -8.7 to -9.6 ps, the most of any, while the same registers'
D inputs moved by -1.5 ps at most, so the launching registers'
(``captured``) clock is the part that the estimate gets wrong there. The
sample registers' D inputs moved by up to -10.9 ps.
