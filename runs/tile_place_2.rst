Tile placement 2
================

The tile at 24 contexts with the registered register-file read, and a setup
repair after design repair (``repair_timing -setup -setup_margin 20`` at both
corners with ``scan_en`` held at 0). Repair started from -81.3 ps, resized
1,400 cells (975 threshold swaps), added 67 buffers and cloned 5 cells.

::

   setup WNS at SS     +6.5 ps, TNS 0
   hold WNS at FF      +14.9 ps (ideal clock, not repaired)
   operand +259.2, stage 1 +72.0, stage 2 +120.8, stage 3 +93.6 ps
   entry +89.8, load +105.7, select +87.2, read +82.6, input +93.2,
   route +307.6, out +6.5, pass_out +20.2 ps

Synthesis gave 18,742 cells (3,707 flip-flops, 106 clock gates). Placement
gave 19,217 cells and 770 taps, 57.8% utilization at the floorplan and 65.6%
after placement, and 13.9% SLVT cells.

The thin paths (105 ``*_out`` paths under 30 ps) start at a one-hot
output-select flip-flop, which drives 32 AND gates spread along its edge
through about 99 ps of buffers and wire. Cloning the select registers from
placed timing is the planned cure. The MAC stages spread over 48.8 ps, inside
the 50 ps bound that applies after routing. Nothing was routed, and hold was
read with an ideal clock only.
