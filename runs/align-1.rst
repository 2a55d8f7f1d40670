align-1: the top's earliest sinks against the lanes' mean sink
================================================================

Record build clean-5's flat timing reads the top's sinks 46 ps at SS and 34 ps at FF about the lanes' mean
sink (nominal; the plan's budget is 15 ps). Record build clean-3 had 47 and 33 ps, so FF had slipped by a
picosecond when the top was laid out anew (clean-4). The figure is the larger of two distances: the latest
top sink's late arrival after the lanes' mean late arrival, and the lanes' mean before the earliest top
sink's early arrival. In clean-5 it is set by the earliest sink at both corners.

Trace
-----

Scratch sessions read clean-5's final top with its extraction, the lane's view of the corner and flat
timing's Liberty files (four threads), and list the early arrival of every register on ``clk`` without the
derate, by leaf net. The lanes' mean sink comes from flat timing's logs (393.8 ps at FF, 546.0 ps at SS),
because the view has no sinks. At FF::

  top early min 359.95 late max 391.63 align 33.85
  clknet_leaf_45_clk_top_r0:359.9 clknet_leaf_26_clk_top_r0:360.7 clknet_leaf_34_clk_top_r0:360.7
  clknet_leaf_39_clk_top_r0:360.7 clknet_leaf_40_clk_top_r0:360.7 clknet_leaf_43_clk_top_r0:360.8
  clknet_leaf_44_clk_top_r0:360.8 clknet_leaf_62_clk_top:361.0 ...

Twenty-six leaves lie within 31 ps of the lanes' mean, 25 of them in tree r0 (the spine), and the next
after r0 is leaf 62 of ``clk_top`` in the south strip (``u_llr_in``), at 361.0 ps. The session's figure
agrees with flat timing's to its 1 ps resolution (33.85 against 0.034 ns at FF, 46.00 against 0.046 ns at
SS). A single leaf cannot be moved without the next one setting the figure: the whole of r0, and then
``clk_top``, must come later.

The cause is the tree alignment. It pads each top tree until its mean late arrival at SS is within 7.5 ps
of the lane view's mean sink, which lies 15 to 20 ps before the flat mean, so every top tree sits early. The top's mean sink at SS is 532 ps against the lanes' 546 ps, and the early end of r0 adds the
rest.

Tries
-----

Threshold swaps with ``replace_cell`` on the same database and extraction, one row at a time (arrivals in
ps without the derate; the top's latest sink at SS is its late arrival):

========================================  =======  =========  =======  =========  ==============
swap                                      FF min   FF align   SS min   SS align   SS latest top
========================================  =======  =========  =======  =========  ==============
none                                      359.95   33.85      500.00   46.00      543.03
r0's four delay pads LVT                  361.02   32.78      505.39   40.61      545.10
r0's four delay pads RVT                  361.02   32.78      505.39   40.61      566.14
clk_top's root LVT                        359.95   33.85      500.00   46.00      549.44
r0's pads and clk_top's root LVT          362.76   31.04      505.39   40.61      549.44
first buffers of r0 and clk_top LVT       360.80   33.00      503.31   42.69      547.17
========================================  =======  =========  =======  =========  ==============

The lane pins did not move in any row (375.6 to 380.8 ps at SS, 278.8 to 285.9 ps at FF, late, by the
view). RVT pads take the top's latest sink 20 ps past the lanes' mean sink at SS. After the r0 pads the
earliest sink at SS is in tree r2 (505.4 ps); r2 and r3 were left as they are, since the FF figure is the
one past its record.

The session also printed worst slacks, but it restored the derate by hand after the first row, and from
then on its setup read 19.7 ps at SS in every row, both trees' swaps alike, where sign-off on the result
reads 12.4 ps on a path that starts and ends on ``clk_top``. Those slacks were not used. Setup and hold
were judged by the stage's own verdict and by sign-off on the result.

Fix
---

r0's four delay pads and ``clk_top``'s root go to LVT in the partition budget stage (``BUDGET_CLOCK_SWAPS``
in ``flow/aesc_top/budget.mk``). Threshold swaps keep every footprint and wire, so the stage reroutes
nothing for them. The stage and the final stage ran again from clean-4's slew residue database, and the
result is record build clean-6.
