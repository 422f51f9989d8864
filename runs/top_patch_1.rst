Top patch 1
===========

The first try of the hold patch on the ECO database of run top-route-5, in
a scratch folder at 6 threads, with the cores shared with a tile build.
The script was an earlier form of the one committed in d869d64: the new
buffers had no placement padding, only the nets at the new buffers lost
their wires (85 nets), and detailed routing ran once in the same session.

::

   before   setup WNS  4.4 ps (SS)  hold WNS -8.7 ps (FF)  (patch session)
   40 endpoints under 4 ps of hold at FF, all sample edge inputs
   45 LVT buffers added, 13 RVT path buffers swapped to LVT
   patched  setup WNS  4.4 ps (SS)  hold WNS  4.5 ps (FF)  (new nets
            timed without wires)
   detailed route   pass 0: 345 violations, 33 min
                    pass 1: 255 violations, 30 min
                    pass 2: stopped with DRT-1231, pin
                    u_sample_edge/entry[2].value[53] SI has no access point

The router reroutes every net of each region in its first three passes,
with the old wires as a start, so an ECO route here costs about as much as
a full one. The failing pin's cell and its neighbours stood where they were
in the routed database (read from both databases); the pin is not beside a
new buffer. What decided the committed form: pad the new buffers, take the
wires of the neighbours' nets too, and run the router in a session of its
own that can be run again with the wires of the named pin's net taken as
well, as the sign-off command's help on closing (its asap7 notes) advises
for DRT-1231.
