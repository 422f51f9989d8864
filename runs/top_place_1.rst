Top placement 1
===============

The top with the sixteen tiles on a 77.76 um grid (9 x 8.64 um) and 6.48 um
channels, on a 336.96 x 328.32 um die (aspect ratio 1.026), timed with the
tile's SS model from tile placement 2 (its bare clock net removed from the
model, since the tile has no tree yet).

::

   setup WNS               1.7 ps
   setup TNS               0.0 ps
   cells                   15441 of the top's own, taps not counted
   sequencer to tile (3,0)  247.7 ps
   sequencer to tile (3,3)  290.5 ps
   loader to tile (3,0)     279.8 ps
   loader to tile (3,3)     308.3 ps
   result ready to edge     1.7 ps

Two flow limits were needed. Without a fanout limit of 16, design repair
strung 80 buffers on one read-pointer bit of the sample FIFO, which missed by
1,991 ps. Without a 150 ps slew limit, the control nets reached the tiles
with 1.5 ns edges that the tile model does not penalize.

The worst path runs from ``result_ready`` through the port buffer and five
buffers to the enables of the 128 output-register bits, 403 ps of logic in a
433 ps budget. It is likely to miss once the clock tree is in, and a
registered copy of the ready decision per byte lane is the candidate fix.
Nine pins exceed the flow's 150 ps slew limit by up to 34 ps, none the
library's. Hold, the clock tree and IR drop were not run.
