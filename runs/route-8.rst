route-8: the lane from an empty build folder
============================================

``make signoff`` on a new machine, with an empty build folder, at commit d6f3729 (the ECO stage at 4b425f0). The lane's stages now run on
12 threads, pinned in flow/flow.mk, which is the count that route-6 ran on. Synthesis to the routed and
extracted lane took about 60 minutes, of which detailed route took 18.

Detailed route repeated route-6 round for round::

    [INFO DRT-0199]   Number of violations = 14879.
    [INFO DRT-0199]   Number of violations = 2235.
    [INFO DRT-0199]   Number of violations = 2098.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage (eco-11) started from the same state as eco-4 and ended on the same figures. Its repair now
buffers on the global route's estimate, so it changed 10 cells and 16 nets, where eco-4 changed 6 and 12::

    eco round 1 start: setup 62.1 ps at SS, hold 4.4 ps at FF, 10 slew and capacitance violators
    eco round 1: 10 cells new, resized, moved or removed; 16 nets rerouted
    eco end: setup 62.0 ps at SS, hold 6.3 ps at FF, 0 slew and capacitance violators

Its first attempt stopped before the route with ODB-0269, because the marker file's name was left to tee's own
scope. That was mended in the ECO script and the stage was run again.

The lane's views were written one corner a session from this lane, now with the cells' 320 ps transition
limit on every input pin and as the library default. Sign-off is run signoff-lane-7 (SIGNOFF PASS), which wrote
the same 13 figures to runs/signoff.csv as signoff-lane-5 did.
