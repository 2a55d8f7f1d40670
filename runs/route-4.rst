route-4: the lane routed clean
==============================

Placement held the permute stage's corner at half density (run place-6), and global route kept more of M2
and M3 for pin access (run grt-3); the plan's "Lane routing" gives both. The global route had no overflow::

    M2   58.76%   M3   62.06%   M4   35.50%   M5   29.88%   M6   16.25%   (of the adjusted resource)

The detailed router ran uncapped on 12 threads and ended clean after 14 rounds, in about 40 minutes:

==============  =======  =======  =======
round           route-2  route-3  route-4
==============  =======  =======  =======
0               27,995   22,742   14,687
1               15,084   8,470    2,204
2               15,406   stopped  1,753
3                                 37
4 to 12                           13 to 2
13                                0
==============  =======  =======  =======

The rounds took 10.6, 13.0, 9.3 and 4.2 minutes, then seconds each. Peak memory was 17 GB.

The extraction of the routed lane, read at both corners in the same session as the flow's final stage
(flow/common/eco.tcl with no repair round), gave::

    eco end: setup 3.2 ps at SS, hold 9.6 ps at FF, 38 slew and capacitance violators

The 38 are slew misses on two nets of the result buffer in the candidate stage: one select net whose
loads are 32 B pins of the word-enable gates and the buffers that repair placed on it, the worst at
358.7 ps against the 320 ps limit. The flow's repair works with no slew margin, so the routed wire
pushes them over.
