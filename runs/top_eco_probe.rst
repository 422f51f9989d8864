Top ECO probe on the database of run top-route-2
================================================

The ECO stage by flavor swaps (``flow/scripts/top_eco.tcl``, commit
c3395cb with the summary of commit ebe508e) ran in a scratch folder on the
routed database and extracted parasitics of run top-route-2 (commit
cde10b2), at 1 thread. No database of this probe went to sign-off; it
decided that the ECO goes into the chain without a router.

::

   flow's timing, func mode, route stage's extracted parasitics
                 setup at SS            hold at FF         hold at SS
   before        -29.8 ps, 38 ends      -11.7 ps, 114 ends  -8.9 ps, 20 ends
   after         -19.2 ps, 24 ends       -4.0 ps,  12 ends  +15.9 ps

   tap offsets from the target, worse corner, before and after
   east_flops 20.0 to 7.4 ps (4 swaps), east_gates 16.4 to 12.1 (2),
   south_flops 14.6 to 6.4 (2), west_flops 19.5 to 9.4 (4),
   west_gates 10.2 (none better)
   swaps: 12 tap, 1 clock slew, 1 useful skew, 33 setup, 245 hold

One delay buffer of a tap run moved the tap by +6.1 ps at SS from L to R.
The taps came within 6 to 12 ps of their target at the worse corner; SS
and FF respond to a flavor in different ratios, so each tap's best stands
late at SS and early at FF.

What remained:

* Setup -19.2 ps, ``result_ready`` to the result output registers: the
  data path is SLVT throughout, and the clock leaves of those registers
  could not take a slower flavor, since the shift path into them (SI from
  the ``captured`` register, a plain wire) then fell under 6 ps of hold.
* Hold -4.0 ps at FF on the sample inputs into ``data_in``: the input
  registers' hold buffers and the registers are RVT already.
* One clock pin of the east tap (``result_data[63]``) had 68.3 ps of slew
  at TT in the flow's extraction (sign-off read 68.8 ps); its leaf buffer
  in SLVT brought it to 66.7 ps only, since the wire to that pin sets it.

``sta::worst_slack`` read -898.5 ps after the setup round while every path
group's worst path stood at -19 ps; the stage's summary now reads path
searches.
