eco-20: both ECO passes of build pins-1
========================================

The ECO now reads its constraints again after each extraction and after the clock alignment, and keeps its
slew residue's full route only when that leaves fewer slews without a new timing miss (commit 3925e3b).

=======================  ==========================================  ==========================================
                         pass 1                                      pass 2
=======================  ==========================================  ==========================================
start (extracted)        setup -18.7 ps SS, hold +2.2 ps FF, 4       setup +0.7 ps, hold +11.5 ps, 2
clock alignment          4 pads added                                1 pad removed
hold buffers trimmed     157                                         42
after the full route     setup +0.7 ps, hold +11.5 ps, 2             setup +18.8 ps, hold +12.2 ps, 11
SLVT swaps on drivers    2, no change                                5, down to 5
residue (2 resized,      13 slews, setup +12.9 ps: rejected, the     3 slews, setup +16.0 ps, hold +10.6 ps:
full route)              pass ends on its rounds' result             kept
=======================  ==========================================  ==========================================

Counts are pins over their slew or capacitance limit in the ECO's own reading. Each full route again left a
different set: 2, 13, 11 and 3 slews after routes of nearly the same netlist. The first residue route would
have taken the pass from 2 slews to 13, and the new rule kept the rounds' result. Each pass took about 55
minutes on 12 threads, most of it in the two full detailed routes.

The threshold-swap stage then found setup at +16.0 ps, above its 10 ps margin, and swapped nothing.
