Top global-route estimate
=========================

Clean build 2's top (commit 38755b9) read hold at FF 7 to 10 ps short at
the sample edge's input registers after the ECO, and a post-route patch of
45 to 69 buffers, with its second detailed-route attempt, was needed in
both clean builds. This run compares its global-route estimate with
extraction on the same nets: groute.odb with estimate_parasitics
-global_routing against route.odb with route.spef, one corner a session.

The estimate put the clock tree 47 ps late at FF on average (75 ps at SS),
and not alike on every branch::

   clock arrival, estimate minus extraction   FF (ps)   SS (ps)
   u_sample_edge/data_in registers (128)       +53.0     +84.5
   u_result_edge/captured registers (129)      +66.1    +102.5
   u_result_edge entry registers (1024)        +43.9     +70.8
   tile clock pins (16)                        +50.9     +73.9

The sample inputs' capture clocks moved 10 ps more than the port reference
register, so their hold read 9.6 ps worse at global route than after
extraction, and their setup worse too. The repair on the global routes
could not meet both (RSZ-0064: "Unable to repair all hold checks within
margin") and left them to the patch. The result edge's entries went the
other way: their launch moved 18 ps more than their capture, and their
hold read 19.9 ps better than extraction.

Per net, extraction over estimate:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - capacitance
     - resistance
   * - clock trunk, double spacing (clock_spaced)
     - 130
     - 0.50
     - 0.88
   * - other clock nets
     - 767
     - 0.95
     - 0.85
   * - signal nets
     - 19,516
     - 0.84
     - 0.83

The kit's layer capacitance (0.147 to 0.189 fF/um on M4 to M7) is fitted
on wires among neighbours; the double-spaced trunk extracts at 0.090 fF/um,
and the other clock nets' global routes run longer than their detailed
routes.

Fix, in the route stage: estimate_routed_parasitics writes the estimate as
a SPEF, scales the clock nets' capacitance by 0.5 on the trunk and 0.8 on
the rest (fitted on this build), and reads it back; the constraints are
read again on that estimate, so that the port reference register is chosen
on it. On the same global route:

.. list-table::
   :header-rows: 1

   * - estimate minus extraction
     - kit estimate
     - clock nets scaled
   * - clock arrival at every clk register, FF, mean
     - +47.0 ps
     - -0.8 ps (-11.6 to +7.8)
   * - clock arrival at every clk register, SS, mean
     - +74.9 ps
     - -2.8 ps (-17.3 to +9.9)
   * - hold at FF, sample inputs (129), mean
     - -9.6 ps
     - +1.9 ps (median +1.3)
   * - hold at FF, result entries (1,024), mean
     - +19.9 ps
     - +10.0 ps
   * - setup WNS at SS (extraction -9.2 ps)
     - +2.9 ps
     - -8.4 ps
   * - hold WNS at FF (extraction -7.9 ps)
     - -11.8 ps
     - +1.2 ps

The result edge's entries still read 10 ps optimistic (their launch clocks
on the east branch, whose trunk repeaters extract at 0.40 and not 0.5, and
their short data nets). The repair on the global routes therefore gives
their capture pins 10 ps more hold uncertainty, and takes hold to an 8 ps
margin, which covers the 5 ps that single endpoints still stray. The
factors rest on one build; the route stage was not run with them here (run
top-repeat-1 is).
