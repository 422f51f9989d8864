Esfahan-CGRA design review
==========================

The plan was read against the requirements by reviewers who had no part in
it. Each finding below was shown with a concrete failing case, and the
specification was changed to remove it. Findings O3 and L2, and O4 and B2,
share a cause and a fix. Findings C1 to C5 came from a second reading of the
plan. Bench runs are named by their ``+test`` argument (see the testbench's
run table).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A 4-tap FIR over 24 interleaved channels needs a coefficient on
       operand B every cycle, but the crossbar had no register-file source,
       so a constant could only be parked in a route-through register fed
       from a sample lane.
     - serious
     - The register-file read port is crossbar source 10. The register file
       is written by the PE result under a context field or by the loader.
     - runs ``restart`` and ``stale``, case regfile_fir
   * - O2
     - At six channels per lane one PE needs six running sums. With one
       accumulator the only other path rounds to Q1.15 at every step
       (0.9 + 0.9 - 0.9 gives 0.09997).
     - serious
     - An accumulator file of eight complex 40-bit entries, chosen by a
       context field and read and written inside the one-cycle loop.
     - runs ``backpressure`` (case interleave_6) and ``interleave`` (case
       interleave_24)
   * - O3, L2
     - After a start, periodic push flags pushed about 27 cycles of results
       that belong to no sample, and at the end the results in flight stayed
       in the stalled array.
     - serious
     - FILL_COUNT masks the first PUSH slots. DRAIN takes the sets already
       received, then runs on zero lanes until the push count after the last
       real set reaches FILL_COUNT.
     - run ``restart``, cases drain_short and sum_pairs
   * - O4, B2
     - The control path from the sequencer to the far tile was budgeted at
       835 ps, then 848 ps with derate and skew, over the 833 ps cycle.
     - serious
     - 500 ps at the top with clock-to-output, 150 ps in the tile with
       setup, 33 ps of derate, 90 ps of skew and 25 ps of uncertainty, 798 ps
       in all. The tile's control inputs are constrained at 615 ps.
     - placed timing of the paths to tiles (3,0) and (3,3), in the run
       records
   * - L1
     - A one-cycle load of a register-file entry was dropped under the stall
       while the port acknowledged it, and a context word written in three
       parts was executed half written by the running array.
     - serious
     - Loads are performed whatever the stall and only while the sequencer
       is STOPPED. A load in any other state is acknowledged without effect
       and sets LOAD_ERROR.
     - run ``registers``
   * - L3
     - A request raised while the compute side was in reset was cleared by
       ``cfg_rst_n`` after it had passed the first synchronizer stage, and
       the loader wrote 0 to address 0. Mixed address and data bits could be
       written near a reset edge. With the reset in the held bits' load
       enable, an assertion just before a start edge could raise the request
       while some held bits kept the previous transfer, which was then
       performed again or mixed with the new one.
     - serious
     - Only the request, acknowledge and state flip-flops are reset. The
       address, write-data and read-data registers have no reset and are
       loaded only at the start of a transfer, which cannot fall on the edge
       that first sees ``cfg_rst_n`` asserted. A transfer open at a reset is
       performed once or not at all, with its own address and data.
     - run ``reset_sweep``, port reset test
   * - L4
     - With 3 sets in the FIFO and 3 in flight at a reset of ``rst_n``
       alone, 6 credits were lost for good, or the sender held 10 and
       overflowed the FIFO.
     - serious
     - Sets arriving in reset are discarded. After reset the sample edge
       returns its 16 credits one per cycle, and the sender's counter is
       reset by the same ``rst_n``.
     - run ``reset_alone``
   * - L5
     - A gated flip-flop sees no edge during a synchronous reset, so an
       accumulator kept a random value and the first add saturated.
     - minor
     - No gated flip-flop is reset. The operation fields that carry the
       valid state are ungated and reset to NOP, and the specification lists
       the data flip-flops that are undefined after reset. Every kernel
       starts its sums with MUL or MACC.
     - gate-level runs from random starts and the four-state reset
       simulation, not run yet
   * - B1
     - Booth selection alone in the first MAC stage left about 430 ps of
       slack against 55 to 275 ps in the compression stage, a spread of 150
       to 370 ps. A separate rounding stage would itself leave about 450 ps.
     - serious
     - Three stages of about 700 ps each: Booth selection with three 3:2
       levels, the rest of the compression to carry-save form, and the
       accumulate loop with a compound adder that rounds in the same cycle.
     - per-stage slack at placement, in the run records
   * - B3
     - An 80 um tile pitch is 1,666.7 M4 tracks and 296.3 rows, so facing
       pins of the middle tiles miss each other's tracks.
     - minor
     - The pitch is a multiple of 8.64 um.
     - the top's floorplan check
   * - B4
     - The sequencer's index register drives 16 tile pins and its own
       per-context word read, about 35 loads, above the 32-load rule that
       covered only the tile.
     - minor
     - The 32-load rule, the clone record and the equivalence check cover
       the sequencer's index and stall registers too.
     - the clone report of both levels, not run yet
   * - C1
     - The sample edge leaves reset one cycle before the sender and returns
       a credit while the sender's counter is still held at zero. The sender
       then runs on 15 credits for good.
     - serious
     - The first credit is held back for 16 cycles after the sample edge's
       release, and the integration notes require the sender to leave reset
       no more than 12 cycles after it.
     - run ``credit_skew``
   * - C2
     - After a drain, the stall held an old operation with a register-file
       write in the PE. A coefficient loaded into that entry was overwritten
       by the first unstalled edge after START.
     - serious
     - The sequencer passes 16 idle slots (FLUSH) through the select
       register and every PE stage before it reports STOPPED, after reset
       too, and loads are performed only in STOPPED.
     - run ``stale``
   * - C3
     - With the stall raised early, a burst ended with sets in the FIFO.
       A drain that fed zeros stranded them, and a drain that served the FIFO
       first never ended while the sender went on.
     - serious
     - DRAIN records the sets received and not yet claimed, takes exactly
       those, then feeds zero lanes, and later arrivals stay in the FIFO for
       the next kernel.
     - run ``restart``
   * - C4
     - A kernel that takes 12 sets and pushes 6 per loop left the taken
       minus pushed count near 600 after 100 loops, so the drain pushed about
       600 false result sets.
     - serious
     - The drain ends on PUSH slots, FILL_COUNT of them after the last real
       set, with no taken minus pushed count.
     - run ``restart``, case sum_pairs
   * - C5
     - A reset of ``rst_n`` alone cleared the acknowledge of a performed
       START before the register port saw it. The request stayed high and
       the START was performed again after the reset.
     - serious
     - The compute reset state is synchronized into ``cfg_clk``, where an
       open transfer is ended with ``reg_ack``, and the compute side
       performs nothing after its reset until it has seen the request low.
     - run ``reset_sweep``
