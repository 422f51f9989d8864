Esfahan-CGRA integration notes
==============================

The radar processor carries two copies of ``cgra_top``. Each copy is a hard
macro with its own clocks, resets, streams and register port. This document
lists what the surrounding chip must provide and what it may rely on. The
protocols themselves are given in the interface description (Esfahan-CGRA
interface).

Clocks
------

``clk`` runs at 1.2 GHz (833 ps) and ``cfg_clk`` at 250 MHz (4.0 ns). The two
are asynchronous. Both enter on the south edge. In scan shift both run at
100 MHz. The port budgets count from the mean clock arrival at the macro's
registers, so the chip's clock tree must deliver ``clk`` to the macro pin
with the insertion delay that the macro's timing model states, and the
sample source and the result sink must be balanced to the same point.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized inside the macro. ``rst_n`` must be held low for at least 24
``clk`` cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles, with both
clocks running. Either can be asserted alone.

Sample source
-------------

The sample source (the range-FFT engine) must follow the credit protocol of
the interface description.

* Its credit counter starts at zero and must be reset by the same ``rst_n``
  as the macro.
* It must leave reset no more than 12 ``clk`` cycles after the macro does.
  The macro holds back its first credit for 16 cycles after its own release,
  so no credit is returned before the source can count it.
* It must launch a set no more than three cycles after it captures a credit,
  or the 16 credits no longer cover the round trip and the rate falls below
  one set per cycle.
* ``sample_data`` and ``sample_valid`` must arrive within 540 ps of the
  clock edge, and ``sample_credit`` is valid 540 ps before the next edge at
  the source's register.

Result sink
-----------

The sink takes a set in each cycle in which ``result_valid`` and
``result_ready`` are both high. ``result_ready`` must arrive within 375 ps of
the clock edge. The sink may hold ``result_ready`` low for any time, and the
array then stalls, which in turn holds back credits on the sample side.

Register port
-------------

The register port is a single-master request and acknowledge port on
``cfg_clk``. All inputs must arrive within 2.0 ns of the ``cfg_clk`` edge.
Software loads a kernel only while STATUS reads STOPPED. A load in any other
state is acknowledged without effect and sets LOAD_ERROR, so the loader
software must read STATUS after a kernel is loaded. After a reset of
``rst_n`` the tile contexts and register files must be loaded again before
START.

Test
----

The macro has nine scan chains on ``scan_in[8:0]`` and ``scan_out[8:0]``.
Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``cfg_clk``. ``scan_en``
is the shift enable and the test enable of every clock gate. The chain
lengths are given with the hand-off views.
