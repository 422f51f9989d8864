Esfahan-CGRA specification
==========================

Esfahan-CGRA is a 4x4 array of identical tiles joined by a time-multiplexed
routing mesh. It is the signal-processing engine of an automotive 4D imaging
radar processor and is hardened on ASAP7 as one macro clocked at 1.2 GHz. Each
tile (``cgra_tile``) contains a processing element (PE), a switchbox and a
context store held in flip-flops. The top level (``cgra_top``) contains the
sixteen tiles, the context sequencer with the global stall, the context loader
behind the register port, and the sample and result stream edges. The tile is
hardened once and placed sixteen times. The design has no SRAM macros.

The ports, the register map and the protocols seen from outside are given in
the interface description (Esfahan-CGRA interface). This document gives what
lies behind them.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - tile
     - ``cgra_tile``
     - 16
     - 23,000
   * - top
     - ``cgra_top``
     - 1
     - 14,500 of its own

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.833 ns
     - tiles, sequencer, loader, stream edges, compute side of the register port
   * - ``cfg_clk``
     - 4.0 ns
     - register port side of the handshake, asynchronous to ``clk``

Two modes are timed. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en``
is 1 and both clocks run at 10 ns. Timing is signed off at SS (0.63 V, 100 C)
for setup and at SS and FF for hold, with 5% on-chip variation, 25 ps of setup
uncertainty and 8 ps of hold uncertainty.

Context depth
-------------

The context depth is the package parameter ``CONTEXTS`` in ``cgra_pkg``
(range 8 to 24). The tile is instantiated without a parameter override, so the
package value holds at both levels. The value is set from the first synthesis
to the depth whose tile cell count comes nearest 23,000 (see Cell counts).
The context index is 5 bits wide. Index 31 is the idle index. It selects the
idle word, which is all zeros and does nothing (see Idle word).

Number formats
--------------

A complex value is one 32-bit word. The in-phase part I is in bits 31:16 and
the quadrature part Q in bits 15:0. Both are Q1.15 in two's complement, so
they range from -1.0 (0x8000) to 1 - 2^-15 (0x7FFF).

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - width
   * - operand part
     - Q1.15
     - 16
   * - product of two parts
     - Q2.30
     - 32
   * - complex product part (sum of two products)
     - Q3.30
     - 33
   * - accumulator part
     - Q10.30
     - 40
   * - result part
     - Q1.15
     - 16

Tile
----

Switchbox
~~~~~~~~~

Each of the four directions (north, east, south, west) has four 32-bit mesh
ports. ``<dir>_out`` is a crossbar output and carries registered sources only.
``<dir>_in`` is captured by the input register of that direction or passed on
unregistered. ``<dir>_pass_out`` carries the unregistered ``_in`` of one of
the other three directions. ``<dir>_pass_in`` can only be captured by the input
register of its own direction. ``<dir>_out`` lies at the same offset along the
edge as the facing ``_in`` of the neighbor, and likewise ``_pass_out`` and
``_pass_in``.

A value that crosses a switch without being registered leaves on a
``_pass_out`` port and can only be captured by the next tile. No path crosses
more than one bypassed switch, and the mesh has no combinational loop in any
configuration.

The crossbar has ten sources and eleven destinations. Each destination has a
4-bit select in the context word.

.. list-table:: Crossbar source codes
   :header-rows: 1

   * - code
     - source
   * - 0
     - zero
   * - 1 to 4
     - input register of north, east, south, west
   * - 5 to 8
     - route-through register 0 to 3
   * - 9
     - PE result register
   * - 10
     - register-file read port
   * - 11 to 15
     - zero

The destinations are the four ``<dir>_out`` ports, the three PE operand
registers (A, B, C) and the four route-through registers. Code 0 gives a zero
at every destination, so a route-through register that must keep its value
selects itself.

Each input register captures ``<dir>_in`` or, when its pass bit is set,
``<dir>_pass_in``. It captures on every unstalled cycle. The pass-out select
of direction d is a direction code (0 north, 1 east, 2 south, 3 west). A code
equal to d gives zero, any other code gives that direction's ``_in``
unregistered.

Context word
~~~~~~~~~~~~

A context word is 70 bits wide. It is loaded as three 32-bit parts (bits
31:0, 63:32 and 69:64).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``north_out``
     - crossbar select of ``north_out``
   * - 7:4
     - ``east_out``
     - crossbar select of ``east_out``
   * - 11:8
     - ``south_out``
     - crossbar select of ``south_out``
   * - 15:12
     - ``west_out``
     - crossbar select of ``west_out``
   * - 19:16
     - ``operand_a``
     - crossbar select of operand register A
   * - 23:20
     - ``operand_b``
     - crossbar select of operand register B
   * - 27:24
     - ``operand_c``
     - crossbar select of operand register C
   * - 43:28
     - ``route``
     - crossbar selects of route-through registers 0 to 3, 4 bits each, register 0 in bits 31:28
   * - 47:44
     - ``input_pass``
     - one bit per direction (bit 44 north to bit 47 west), 1 captures ``_pass_in``
   * - 55:48
     - ``pass_out``
     - pass-out select per direction, 2 bits each, north in bits 49:48
   * - 59:56
     - ``opcode``
     - PE operation
   * - 62:60
     - ``accumulator``
     - accumulator entry of a multiply operation
   * - 65:63
     - ``rf_read``
     - register-file entry on crossbar source 10
   * - 68:66
     - ``rf_write``
     - register-file entry written by the result of this operation
   * - 69
     - ``rf_write_enable``
     - write the result of this operation into ``rf_write``

Context pipeline and stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer drives a context index and a stall bit to every tile each
cycle. In the tile, both are taken by the entry registers. In the next cycle
the context store is read at the entry index and the word is loaded into the
select register, unless the entry stall is set. The select register drives
the crossbar, the pass-out muxes, the input-register choices and the PE
operation for one cycle, which is the context cycle of that word. At the end
of the context cycle every destination register captures.

When the entry stall register is 1, every state register of the tile holds
on the next edge. This covers the select register, the input, route-through
and operand registers, the PE pipeline, the accumulator file, the register
file (for PE writes) and the result register. The entry registers themselves
always load. A stalled cycle therefore freezes the whole array for one cycle,
and the word in the select register is carried out in the next unstalled
cycle. Every word that the sequencer issues without stall is carried out
exactly once. Index and stall pass through the same register stages, so every
tile acts on a given context in the same cycle.

.. list-table:: Timing of one issued slot (no stall)
   :header-rows: 1

   * - edge
     - event
   * - e0
     - sequencer loads index c and stall 0 into its output registers
   * - e1
     - tile entry registers load c and 0
   * - e2
     - select register loads word c
   * - e3
     - end of the context cycle of c: input, route-through and operand registers capture
   * - e6
     - result register and register file take the result of the operation of c

An operation whose operands are selected in the context cycle of slot c has
its result in the result register from the context cycle of slot c + 4 on.
In time, the result arrives three cycles after operand capture, plus any
stalled cycles in between.

Idle word
~~~~~~~~~

The idle word is all zeros. It selects zero on every crossbar destination,
captures ``_in`` into every input register, runs the NOP operation and
writes nothing. Its pass-out selects give zero on ``north_pass_out`` and pass
``north_in`` to the other three, which then carry zero, because every
``_out`` of every tile and every unused edge input is zero while idle words
run. The tile reads the idle word for the idle index
and for every index at or above ``CONTEXTS``. Reset loads the idle word into
the select register.

PE operations
~~~~~~~~~~~~~

Each operation reads operand registers A, B and C, which capture the crossbar
at the end of the context cycle. Its result reaches the result register
exactly three cycles after operand capture, for every operation. The result
register holds its value through NOP operations.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - accumulator entry k
     - result
   * - 0
     - NOP
     - unchanged
     - unchanged
   * - 1
     - MUL
     - acc[k] = A x B
     - round(acc[k])
   * - 2
     - MAC
     - acc[k] = acc[k] + A x B
     - round(acc[k])
   * - 3
     - MACC
     - acc[k] = C x 2^15 + A x B
     - round(acc[k])
   * - 4
     - ADD
     - unchanged
     - sat(A + B) per part
   * - 5
     - SUB
     - unchanged
     - sat(A - B) per part
   * - 6
     - CMP
     - unchanged
     - sign(A - B) per part, as +1, 0 or -1 in Q1.15 LSBs
   * - 7
     - MAG
     - unchanged
     - I = sat(abs(A.I) + abs(A.Q)), Q = 0
   * - 8 to 15
     - NOP
     - unchanged
     - unchanged

A x B is the complex product, with I = A.I B.I - A.Q B.Q and Q = A.I B.Q +
A.Q B.I, each exact in Q3.30 and sign-extended to 40 bits. C x 2^15 places
each part of C at Q.30 before the sign extension. The accumulator sum wraps
modulo 2^40 in each part. No flag records this, and a kernel must keep its
sums within 2^9 of full scale (512 products of -1 x -1 in one part).

round() takes bits 39:15 of an accumulator part and rounds half to even on
bits 14:0. If bits 14:0 exceed 0x4000, or equal 0x4000 and bit 15 is 1, one
is added. The 25-bit value is then saturated to the range -32768 to 32767.
sat() saturates a 17-bit sum to the same range. The result of CMP is 0x0001
where the operand part of A is greater than that of B, 0x0000 where they are
equal and 0xFFFF where it is less, compared as signed numbers.

The accumulator file has eight entries of two 40-bit parts. It has no reset
and is undefined after reset until written by MUL or MACC. An operation
writes the entry given by the ``accumulator`` field of its own context word.
Back-to-back multiply operations on one entry are allowed. Each reads the
sum written by the one before.

Register file
~~~~~~~~~~~~~

The register file has eight 32-bit entries. Its read port is crossbar source
10 and is registered. The entry ``rf_read`` of a word is read on the edge
that loads the word into the select register, and the read register holds
through stalls like the select register. An operation whose word has
``rf_write_enable`` set and whose opcode is not a NOP writes its result into
entry ``rf_write`` on the same edge as the result register. Because the read
on that edge still sees the old entry, a write by the operation of slot s is
seen by the words of slot s + 5 on, one slot after the result register. The
loader writes entries over the load bus. Loader writes are performed
whatever the stall. The sequencer permits loads only while it is stopped,
and by then every PE stage holds a NOP, so a loader write and a PE write
never meet. Should they, the loader write wins and the PE write of that
cycle is dropped. The register file has no reset.

PE pipeline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - ends at
     - multiply path
     - other operations
     - estimate at SS
   * - operand
     - e3
     - crossbar into operand registers A, B, C
     - same
     - 350 ps
   * - 1
     - e4
     - radix-4 Booth recoding and selection of the 18 partial products of
       each part, and the first three levels of 3:2 compression
     - ADD, SUB, CMP, MAG computed and saturated
     - 700 ps
   * - 2
     - e5
     - remaining compression to one carry-save pair per part
     - result delayed
     - 650 ps
   * - 3
     - e6
     - accumulator read, 3:2 of accumulator, sum and carry, 40-bit add into
       the accumulator entry, and in the same cycle the rounded and saturated
       result from the same carry-save pair with a compound adder
     - result delayed into the result register
     - 720 ps

The estimates include clock-to-output and setup. The figures measured at the
first placement are kept in the run records.

Stages 1 to 3 are the MAC stages. Their worst setup slacks at SS in the
routed tile must lie within 50 ps of each other, which the own check
mac_stages measures. The operand stage carries only the crossbar and is
reported beside them, outside the balance.

The operand registers, the three pipeline stages, the accumulator entries and
the register-file entries are clock-gated with test-enabled ICG cells
(``cgra_clock_gate``). A gate's enable is the load condition of its register
group and never includes the reset, because none of these registers is reset.
The operation fields that travel with the data (opcode, accumulator index,
register-file write address and enable) are ungated flip-flops with a
synchronous reset to NOP. The test enable of every gate is ``scan_en``.

.. list-table:: Data flip-flops without reset (undefined after reset)
   :header-rows: 1

   * - group
     - defined by
   * - context store
     - loading the word
   * - register file
     - loading or writing the entry
   * - accumulator file
     - MUL or MACC on the entry
   * - input, route-through, operand and pipeline data registers
     - the first context cycle that writes them
   * - result register
     - the first operation that is not a NOP

Control flip-flops
~~~~~~~~~~~~~~~~~~

The tile registers ``rst_n`` once at its pin. The registered reset sets the
entry index to 31, the entry stall to 0, the select register to the idle
word, and the operation fields of every PE stage to NOP. The select register
is clock-gated by the entry stall, so it takes the idle word on the second
reset edge when the first finds the stall set. The tile needs three cycles
of ``rst_n`` and has no asynchronous reset.

Load bus
~~~~~~~~

The loader drives one ``load_valid`` per tile and a shared ``load_addr`` and
``load_data``. The tile registers the bus at its pins, so a load is written
one cycle after it is driven. A load takes one cycle and is performed
whatever the stall.

.. list-table::
   :header-rows: 1

   * - ``load_addr[7:6]``
     - target
   * - 0
     - context ``load_addr[4:0]``, word bits 31:0
   * - 1
     - context ``load_addr[4:0]``, word bits 63:32
   * - 2
     - context ``load_addr[4:0]``, word bits 69:64 from ``load_data[5:0]``
   * - 3
     - register-file entry ``load_addr[2:0]``

A load with ``load_addr[5]`` set, register-file loads included, or to a
context at or above ``CONTEXTS``, is ignored. Context words cannot be read back.

Top
---

Array
~~~~~

Tile (r, c) sits in row r (0 at the south) and column c (0 at the west). Its
tile number is 4r + c. Facing mesh ports of neighbors are joined. Sample lane
r (``sample_data[32r+31:32r]``) enters ``west_in`` of tile (r, 0). Result lane
r is ``east_out`` of tile (r, 3) and leaves on ``result_data[32r+31:32r]``.
Every other mesh input at the array edge is tied low.

Sequencer
~~~~~~~~~

The sequencer issues one slot per cycle. A slot is an index and a stall bit.
While running, it steps the index through 0 to N - 1 (N is ``KERNEL_LENGTH``)
and back to 0. A stalled slot does not advance the index. The sequencer keeps
a per-context word of its own with two flags: TAKE, a sample set is taken from
the sample FIFO for the west tiles in this context, and PUSH, the east tiles'
``east_out`` values form a result set for the result FIFO.

The sample set of a TAKE slot is driven on ``west_in`` of the west tiles
during the context cycle of that slot. In a context without TAKE the lanes
carry zero. The result set of a PUSH slot is the value of ``east_out`` of the
east tiles during the context cycle of that slot. The stream edges hold
mirror registers of the tile's entry and select registers so that they follow
the same stall.

The sequencer counts the sets that are in the sample FIFO and not yet claimed
by an issued TAKE slot, and the result FIFO entries that are free and not yet
claimed by an issued PUSH slot. A slot is stalled when it would take with no
set available or push with no entry free. The stall is thus raised exactly
when needed, whatever the latency from issue to the FIFOs, and the FIFOs
never underflow or overflow.

.. list-table:: Sequencer states
   :header-rows: 1

   * - state
     - slots issued
     - loads
   * - FLUSH
     - idle index, no stall, for 16 cycles, then STOPPED
     - rejected
   * - STOPPED
     - idle index, no stall
     - performed
   * - RUNNING
     - kernel contexts
     - rejected
   * - DRAINING
     - kernel contexts
     - rejected

Reset enters FLUSH. The 16 flush cycles pass the idle word through the entry
and select registers and every PE stage, so no operation of an earlier kernel
is left to write the register file or an accumulator after a load. A
rejected load is acknowledged on the register port without effect and sets
the sticky LOAD_ERROR bit.

START in STOPPED enters RUNNING at context 0. It clears the set counters and
loads the fill counter from ``FILL_COUNT``. The first ``FILL_COUNT`` PUSH
slots after START are masked. A masked slot pushes nothing and claims no
FIFO entry.

DRAIN in RUNNING enters DRAINING and records the number D of sets in the
sample FIFO that no TAKE slot has claimed. A set written on the edge that
performs the command is not counted. The next D TAKE slots take those
sets. Every later TAKE slot drives zero lanes, takes nothing and never
stalls, and sets that arrive after the DRAIN command stay in the FIFO for the
next kernel. The sequencer counts the PUSH slots issued after the last TAKE
slot that took a real set (or after START, if none did). Masked slots count,
and a slot that takes a real set and pushes restarts the count at zero. Once the D sets are
taken and that count reaches ``FILL_COUNT``, the sequencer enters FLUSH.
A kernel whose context words have no PUSH flag drains only when
``FILL_COUNT`` is 0. STOP enters FLUSH at once from RUNNING or DRAINING. Slots
issued before STOP complete during FLUSH, and PUSH slots that were never
issued are lost. Commands that do not apply to the present
state are ignored.

Sample edge
~~~~~~~~~~~

``sample_data`` and ``sample_valid`` are taken by an input register every
cycle. A valid set is written into the sample FIFO in the next cycle. The FIFO
is 16 sets deep. Each set taken from the FIFO returns one credit on
``sample_credit``. A set that arrives with the FIFO full is dropped and sets
the sticky SAMPLE_OVERFLOW bit.

The credit count is 16 and equals the FIFO depth. The round trip from a take
to the set that its credit brings is derived below, for a sender that
registers ``sample_credit`` and launches a set no more than three cycles
after it captures a credit.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - take to credit register
     - 1
   * - credit register to the sender's capture
     - 1
   * - sender's capture to launch
     - 3
   * - launch to the input register
     - 1
   * - input register to FIFO write and count
     - 1
   * - count to the issued slot
     - 1
   * - issued slot to the take
     - 2
   * - total
     - 10

Sixteen credits cover the round trip of 10 cycles with six to spare, so
one set per cycle is sustained.

From the first ``clk`` edge after ``rst_n`` falls, ``sample_valid`` is
ignored and ``sample_credit`` is low. After the reset ends, the sample edge
waits 16 cycles and then returns its 16 credits, one per cycle. The wait covers a
difference of up to 12 cycles between the release of the sample edge and of
the sender's credit counter, which must be reset by the same ``rst_n``.

Result edge
~~~~~~~~~~~

A result set is taken from the east tiles at the end of the context cycle of
an unmasked PUSH slot and written into the result FIFO in the next cycle. The
FIFO is 8 entries deep and ends in an output register that drives
``result_data`` and ``result_valid``, so 9 sets can wait. ``result_ready`` is used only to advance
the output register and the FIFO. A free entry is released to the sequencer's
count from a register, in the cycle after the one in which a set leaves on
the port, so that ``result_ready`` reaches no register outside the result
edge. The loop from a set leaving to a PUSH slot that fills its entry is 6
cycles, so 9 places sustain one set per cycle at full ``result_ready``.

Register port and loader
~~~~~~~~~~~~~~~~~~~~~~~~

The register port is the only logic on ``cfg_clk``. A transfer is carried to
``clk`` by a four-phase request and acknowledge handshake through two-flop
synchronizers. Only the request, acknowledge and state flip-flops are reset.
The address, write-data and read-data registers have no reset. The held
address and data are loaded when a transfer starts, and a transfer starts
only if the port's synchronized reset was high at the edge before, so the
edge at which the request first sees a reset assertion never loads them
partly. The compute side performs a transfer
once for each rising request that it sees, and only after it has seen the
request low since its own reset.

The loader decodes the address on the compute side and performs the access
in one cycle. It drives the load bus from registers, so a tile load reaches
the tile in the cycle after the transfer is performed.

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are asynchronous inputs. Each is synchronized in
its own domain by ``cgra_reset_sync``, which asserts at once and releases
after two edges. Every other flip-flop has a synchronous reset or none,
because the ASAP7 scan flip-flops have no reset pin. The reset synchronizer
flip-flops are not scanned. The synchronized ``rst_n`` is registered once more
and drives the tiles' ``rst_n`` ports.

A synchronized reset is asserted at any point of a cycle, so at the first
edge after it each flip-flop that reads it can see it or not on its own. No
outcome of the interface may depend on those flip-flops agreeing. In the
register port, the held transfer does not read the reset (see the register
port above). On the compute side every flip-flop that reads the reset is
reset again at the next edge, and what that first edge can leave behind is
in the tile contexts, register files and accumulators, which are undefined
after a reset, in the FIFOs, which are emptied, or in the acknowledge and the
compute reset state, which reach the register port through synchronizers
and end an open transfer as the interface description gives it. The state of the compute reset is
carried into the ``cfg_clk`` domain by a two-flop synchronizer, so the
register port can end a transfer that the compute side can no longer answer.

Test
----

Both levels have full scan. The tile has four chains (``scan_in[3:0]``,
``scan_out[3:0]``), stitched by placement. The top has nine chains. Chains 0
to 7 are on ``clk`` and chain 8 on ``cfg_clk``. Top chain k (0 to 7) passes
through chain k mod 4 of the eight tiles in rows 2(k div 4) and
2(k div 4) + 1, entered from ``scan_in[k]`` as the RTL joins them, and then
through the top's own ``clk`` flip-flops of its share to ``scan_out[k]``. The
RTL declares the scan ports and ties the scan outputs low. The chains are
inserted in the flow. Every clock gate takes ``scan_en`` as its test enable.

Scan chains
~~~~~~~~~~~

The tile's flip-flops are cut by x into four columns of equal count, one
chain each. A chain climbs the left half of its column and comes down the
right half, so that it starts and ends at the south edge beside the scan
ports. Each chain has 940 or 941 flip-flops, and each port has its own
buffer. ``SDFHx1`` has only ``QN``, so a chain of L flip-flops delivers its
``scan_in`` inverted L times. No chain mixes clocks, so no lockup latch is
needed at either level.

Register cloning
~~~~~~~~~~~~~~~~

After placement, every register of the context store's output side (the
entry index and stall, the select, pass and output-choice registers) that
drives more than 30 loads, counted through buffers, is cloned. Its repair
buffers are removed, its loads are split by location into groups of at most
30, and each clone takes the middle of its group, on the original's ``D``,
clock and scan enable. The margin of two loads leaves room for the ``SI`` of
the next flip-flop in the chain, so that no register drives more than 32
loads. The top clones the sequencer's context index and stall registers,
one copy for each tile column. The netlists before and after cloning are
proved equivalent, and the routed databases are held to 32 loads.

Clock tree
~~~~~~~~~~

The tile's tree is built by the tree builder from LVT buffers (``BUFx4``,
``BUFx8``, ``BUFx12f``) with the clock wires estimated on M5, and routed on
M4 to M6. The clock gates of the context store, the switchbox and the PE
sit at the roots of their branches. The load bus registers at the pins are
not gated, because a gate there would take ``load_valid`` at the gate's
early clock. The top's tree runs from ``clk`` on the south edge to the
sixteen tile clock pins, and the registers that exchange data with the
tiles are clocked near the tile pin latency plus the tile's own insertion
delay.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers.

External ports
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max)
     - output delay (max)
   * - ``sample_data``, ``sample_valid``, ``sample_credit``
     - ``clk``
     - 540 ps
     - 540 ps
   * - ``result_data``, ``result_valid``, ``result_ready``
     - ``clk``
     - 375 ps
     - 375 ps
   * - ``reg_*``
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns

Mesh hop
~~~~~~~~

The longest path is a hop from a route-through register of tile A through
the bypassed switch of tile B to an input register of tile C.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - tile A, register clock pin through the crossbar to ``east_out``
     - 270 ps
   * - channel A to B
     - 25 ps
   * - tile B, ``west_in`` through the bypass mux to ``east_pass_out``
     - 220 ps
   * - channel B to C
     - 25 ps
   * - tile C, ``west_pass_in`` to the input register, setup included
     - 130 ps
   * - 5% derate on the data path
     - 34 ps
   * - skew between tiles, derate on the unshared clock path included
     - 40 ps
   * - uncertainty
     - 25 ps
   * - total
     - 769 ps

The tile's port delays follow from this table. Data-path segments outside the
tile carry the 5% derate, the skew and the 64 ps left over are given to the
far end, and the uncertainty of 25 ps is set in the tile's constraints.

.. list-table:: Tile mesh port delays
   :header-rows: 1

   * - ports
     - delay (max)
     - derivation
   * - ``*_in``
     - input 310 ps
     - 1.05 x (270 + 25)
   * - ``*_pass_in``
     - input 567 ps
     - 1.05 x (270 + 25 + 220 + 25)
   * - ``*_out``
     - output 524 ps
     - 833 - 25 - 1.05 x 270
   * - ``*_pass_out``
     - output 267 ps
     - 833 - 25 - 310 - 1.05 x 220

The minimum input delay of ``*_in`` and ``*_pass_in`` is 25 ps, the fastest
clock-to-output and crossbar delay of the neighbor at FF. The minimum output
delay of ``*_out`` and ``*_pass_out`` is 0.

Control path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - segment
     - budget
   * - top, from the register clock pin to the tile pin
     - 500 ps
   * - tile, from the pin to the entry register, setup included
     - 150 ps
   * - 5% derate on the data path
     - 33 ps
   * - skew between the south strip and the far tile
     - 90 ps
   * - uncertainty
     - 25 ps
   * - total
     - 798 ps

The tile's control inputs (``seq_context``, ``seq_stall``, ``load_valid``,
``load_addr``, ``load_data``, ``rst_n``) therefore have an input delay of
615 ps (1.05 x 500 + 90). The minimum is 25 ps.

Cell counts
-----------

The first synthesis of the tile (ORFS synthesis for asap7 at SS, with the
tile's own settings) gave the counts below, buffers included. The context
store costs about 90 cells a context, so no depth in the range reaches the
planned 23,000 cells. ``CONTEXTS`` is set to 24, the depth nearest to it.
With the registered register-file read port the tile synthesizes to 18,742
cells at 24 contexts.

.. list-table::
   :header-rows: 1

   * - ``CONTEXTS``
     - cells
     - flip-flops
     - clock gates
     - area
   * - 8
     - 16,852
     - 2,558
     - 57
     - 2,309 um2
   * - 16
     - 17,846
     - 3,118
     - 81
     - 2,522 um2
   * - 24
     - 18,561
     - 3,678
     - 105
     - 2,718 um2

Floorplan
---------

The tile is square at 58% starting utilization. Its side is derived from the
first synthesis and rounded to whole rows (0.27 um) and M4 tracks. Signals
route on M1 to M6. The control pins (``clk``, ``rst_n``, ``seq_*``,
``load_*``, ``scan_*``) sit at the west end of the south edge. Each mesh port
sits on its own edge, ``_out`` and ``_in`` of one lane at mirrored offsets so
that they face the neighbor's. The PE is in the middle, the input registers
and bypass muxes near their own edges, and the context store between the
control pins and the crossbar. The tile's power grid is M1 and M2 rails with
M5 and M6 straps, and the M6 straps are its power pins.

The top places the tiles on a 4x4 grid at a pitch that is a multiple of
8.64 um, the least common multiple of the row height, the site width and the
track pitches of M1 to M9. The channel (pitch less tile side) is at most
10 um. The sample edge is in a strip on the west, the result edge on the
east, and the register port, loader and sequencer on the south. The die's
aspect ratio is 1.0 to 1.2. Signals route on M1 to M7, and M8 and M9 carry
power only, with M7 straps landing on the tiles' M6 pins.

.. list-table:: Derived floorplan sizes (CONTEXTS 24)
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - tile side
     - 71.28 um
     - synthesized cell area at 58%, rounded to rows and M4 tracks
   * - grid pitch
     - 77.76 um
     - 9 x 8.64 um, the smallest multiple that leaves a channel of 3 um or more
   * - channel
     - 6.48 um
     - pitch less tile side
   * - array origin
     - (17.28, 17.28) um
     - multiples of 8.64 um, clear of the strips
   * - die
     - 336.96 x 328.32 um
     - array plus strips sized at 50% density from their own cells
   * - aspect ratio
     - 1.026
     -

The static IR drop budget of 3% per rail is split into 1.0% inside the tile
and 2.0% at the top. The top's grid is fed from bumps over M9 on a square
45.36 um pitch for each rail, with VSS offset from VDD by half a pitch in
both directions.

.. list-table:: Bump positions
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - count
   * - VDD
     - 26.76 + 45.36 i, i = 0 to 6
     - 16.74 + 45.36 j, j = 0 to 6
     - 49
   * - VSS
     - 49.44 + 45.36 i, i = 0 to 6
     - 39.42 + 45.36 j, j = 0 to 6
     - 49

RTL freeze
----------

The RTL is frozen at commit d3d65db, whose last change took the clock gate
off the tile's load bus registers after the first clock tree. From then on,
an RTL change names in its commit message the report, review finding or
failing test that calls for it. One such change followed: the result edge
counts a set that leaves back to the sequencer from a register (see Result
edge), called for by the top's global-route timing, in which
``result_ready`` reached the sequencer's count of free result places
through some 150 ps of wire buffers across the die and missed its input
budget by 67.6 ps at SS.
