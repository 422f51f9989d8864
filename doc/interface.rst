Esfahan-CGRA interface
======================

This document gives what is seen at the ports of ``cgra_top`` and of
``cgra_tile``, the register map, and the outcome wherever requests can meet.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - 1
     - input
     -
     - south
     - compute clock, 0.833 ns
   * - ``rst_n``
     - 1
     - input
     - asynchronous
     - south
     - compute reset, active low
   * - ``cfg_clk``
     - 1
     - input
     -
     - south
     - register port clock, 4.0 ns
   * - ``cfg_rst_n``
     - 1
     - input
     - asynchronous
     - south
     - register port reset, active low
   * - ``sample_data``
     - 128
     - input
     - ``clk``
     - west
     - four complex samples, lane r in bits 32r+31:32r
   * - ``sample_valid``
     - 1
     - input
     - ``clk``
     - west
     - ``sample_data`` holds a set
   * - ``sample_credit``
     - 1
     - output
     - ``clk``
     - west
     - one credit returned
   * - ``result_data``
     - 128
     - output
     - ``clk``
     - east
     - four complex results, lane r in bits 32r+31:32r
   * - ``result_valid``
     - 1
     - output
     - ``clk``
     - east
     - ``result_data`` holds a set
   * - ``result_ready``
     - 1
     - input
     - ``clk``
     - east
     - the receiver takes the set
   * - ``reg_req``
     - 1
     - input
     - ``cfg_clk``
     - south
     - transfer request
   * - ``reg_write``
     - 1
     - input
     - ``cfg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - input
     - ``cfg_clk``
     - south
     - word address
   * - ``reg_wdata``
     - 32
     - input
     - ``cfg_clk``
     - south
     - write data
   * - ``reg_ack``
     - 1
     - output
     - ``cfg_clk``
     - south
     - transfer done, one cycle
   * - ``reg_rdata``
     - 32
     - output
     - ``cfg_clk``
     - south
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - 1
     - input
     -
     - south
     - scan shift enable
   * - ``scan_in``
     - 9
     - input
     -
     - south
     - scan chain inputs, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - 9
     - output
     -
     - south
     - scan chain outputs

Sample input
------------

The sender keeps a credit counter, which starts at zero when it leaves
reset. It may present a set (``sample_valid`` high for one cycle with
``sample_data``) only while its counter is above zero, and each set costs one
credit. Every cycle in which ``sample_credit`` is high returns one credit.
The block returns at most one credit per cycle. There is no ready signal.

Counting as edge 1 the first ``clk`` edge that samples ``rst_n`` high, the
block leaves reset on edge 3 and its first credit is high in the cycle after
edge 19. The 16 credits follow one per cycle. The sender's credit counter
must be reset by the same ``rst_n``, and must leave reset no more than 12
cycles after edge 3. From the first ``clk`` edge after ``rst_n`` falls,
``sample_valid`` is ignored and ``sample_credit`` and ``result_valid`` are
low. A set presented without a credit may be dropped. It
sets SAMPLE_OVERFLOW when the FIFO is full.

The sets are used in the order received. While a kernel runs, each TAKE slot
takes the oldest set. Sets that are not taken stay in the FIFO across STOP,
DRAIN and START, and are taken by the next kernel. A reset of ``rst_n``
empties the FIFO.

Result output
-------------

A set is transferred in each cycle in which ``result_valid`` and
``result_ready`` are both high. While ``result_valid`` is high and
``result_ready`` low, ``result_data`` and ``result_valid`` hold. The block
never lowers ``result_valid`` before the set is transferred, except by
``rst_n``. Result sets leave in the order of their PUSH slots. A reset of
``rst_n`` empties the result FIFO, and ``result_valid`` is low from the first
``clk`` edge after ``rst_n`` falls (see Sample input). ``result_ready`` may be held low for any time, and
the array then stalls.

Register port
-------------

A transfer starts on a ``cfg_clk`` edge at which ``reg_req`` is high and the
port is idle, and ``reg_ack`` is raised on the third edge after it. The
transfer ends in the cycle in which ``reg_ack`` is high. No transfer starts
on the two edges after the one that raises ``reg_ack``, so transfers with
``reg_req`` held high start every six cycles. ``reg_req`` must stay high
until ``reg_ack``, except after a ``reg_ack`` with no reset since, when it
needs to be high only at the start edge. ``reg_write``, ``reg_addr`` and ``reg_wdata`` must be
held from the start to ``reg_ack``. For a read, ``reg_rdata`` is valid in
the cycle in which ``reg_ack`` is high.

Register map
~~~~~~~~~~~~

Addresses are word addresses. A write to an address that is not listed is
ignored, and a read of one returns zero. Bits that a register does not list
read as zero and are ignored on write. Writes to ID, SETS_TAKEN and
SETS_PUSHED are ignored. Loads are the writes marked as
loads below. They are performed only while the sequencer is in STOPPED. A
load in any other state is acknowledged without effect and sets LOAD_ERROR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - read
     - bits 31:16 0x0001, bits 7:0 ``CONTEXTS``
   * - 0x0001
     - CONTROL
     - write
     - bit 0 START, bit 1 DRAIN, bit 2 STOP (reads as zero)
   * - 0x0002
     - STATUS
     - read, write 1 to clear
     - bits 3:0 state (one-hot: 0 FLUSH, 1 STOPPED, 2 RUNNING, 3 DRAINING),
       bit 8 LOAD_ERROR, bit 9 SAMPLE_OVERFLOW
   * - 0x0003
     - KERNEL_LENGTH
     - read, write (load)
     - bits 4:0, contexts in the loop, 1 to ``CONTEXTS``
   * - 0x0004
     - FILL_COUNT
     - read, write (load)
     - bits 7:0, PUSH slots masked after START
   * - 0x0005
     - SETS_TAKEN
     - read
     - real sets taken since START, 32 bits, wraps
   * - 0x0006
     - SETS_PUSHED
     - read
     - result sets pushed since START, 32 bits, wraps
   * - 0x0100 + c
     - SEQUENCE[c]
     - write (load)
     - context c below ``CONTEXTS``: bit 0 TAKE, bit 1 PUSH
   * - 0x1000 + 256 t + a
     - TILE[t]
     - write (load)
     - tile t (0 to 15), load address a (0 to 255) on the tile's load bus

A CONTROL write with more than one bit set carries out only the highest of
STOP, DRAIN and START, and nothing if that command does not apply. A
SEQUENCE write for a context at or above ``CONTEXTS`` is ignored without an
error. A KERNEL_LENGTH write whose bits 4:0 are 0 or above ``CONTEXTS`` is
ignored and sets LOAD_ERROR. STATUS bits 8 and 9 are cleared by writing 1
to them. Reads of SEQUENCE and TILE addresses return zero and load
nothing. After ``rst_n`` KERNEL_LENGTH is 1, FILL_COUNT is 0, SEQUENCE words
are 0, SETS_TAKEN and SETS_PUSHED are 0, LOAD_ERROR and SAMPLE_OVERFLOW are
clear, and the tile contexts are undefined until loaded.

Ordering
~~~~~~~~

The register port performs one transfer at a time, in order. A load that is
acknowledged before a START is written is in place before the first context
of that START is read. A START written right after the last load is safe.
A load written while the sequencer runs, drains or flushes has no effect,
whatever the stall. Loads are performed whether the array is stalled or
not. A read of STATUS returns the state at the moment the compute side
performs it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 24 ``clk`` cycles (20 ns, five ``cfg_clk`` cycles)
     - sequencer, loader, both FIFOs, credit state, tiles' control
       flip-flops, compute side of the handshake
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (16 ns)
     - register port side of the handshake

Both clocks must run during either reset. Both resets may be asserted and
released in any order. Outside a reset, either clock may be stopped and
restarted at any time, and the block goes on where it stopped.

``rst_n`` alone. The sequencer enters FLUSH and then STOPPED. Kernel
registers return to their reset values. Tile contexts, the register files
and the accumulators are undefined after ``rst_n`` until loaded or written.
Both FIFOs are emptied. A register transfer that is open when the compute
side enters reset ends with ``reg_ack``, and was performed once or not at
all. Its ``reg_rdata`` is the value read if the compute side answered before
the reset was seen, and zero otherwise. The register port opens no transfer while the
compute side is in reset, and then holds ``reg_req`` without acknowledging
it until the reset is over. The compute side performs no transfer after its
reset until it has seen the request low.

``cfg_rst_n`` alone. The register port returns to idle and lowers
``reg_ack``. A transfer that is open ends without ``reg_ack``, and was
performed once or not at all. Its address and data are never altered.
``reg_ack`` may still be raised, for one cycle, on the first ``cfg_clk`` edge
after ``cfg_rst_n`` falls, and the transfer then ends as it would have without
the reset. The compute side, the array and the streams are not affected.

An access in the first cycle after either reset ends is served. After
``rst_n``, its ``reg_ack`` is delayed until the register port has seen the
end of the compute reset.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``<dir>_out``
     - 32
     - output
     - own direction
     - crossbar output
   * - ``<dir>_in``
     - 32
     - input
     - own direction
     - to the input register or the bypass
   * - ``<dir>_pass_out``
     - 32
     - output
     - own direction
     - bypassed ``_in`` of another direction
   * - ``<dir>_pass_in``
     - 32
     - input
     - own direction
     - to the input register only
   * - ``clk``
     - 1
     - input
     - south, west end
     - compute clock
   * - ``rst_n``
     - 1
     - input
     - south, west end
     - synchronous reset from the top
   * - ``seq_context``
     - 5
     - input
     - south, west end
     - context index
   * - ``seq_stall``
     - 1
     - input
     - south, west end
     - global stall
   * - ``load_valid``
     - 1
     - input
     - south, west end
     - load strobe
   * - ``load_addr``
     - 8
     - input
     - south, west end
     - load address
   * - ``load_data``
     - 32
     - input
     - south, west end
     - load data
   * - ``scan_en``
     - 1
     - input
     - south, west end
     - scan shift enable
   * - ``scan_in``
     - 4
     - input
     - south, west end
     - scan chain inputs
   * - ``scan_out``
     - 4
     - output
     - south, west end
     - scan chain outputs

``<dir>`` is one of ``north``, ``east``, ``south`` and ``west``.
