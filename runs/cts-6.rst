cts-6: the top's registers on five trees
========================================

The routed top of run route-5 hung all 3,882 of its own clk registers on one tree, clk_top, built by the
tree builder from the foot of the spine. The builder put that tree's root at the centroid of its sinks,
halfway up the spine (clkbuf_0_clk_top at 115, 210 um), and ran its lower levels back down to the south
strip, where 2,343 of the registers stand. Routed and extracted at SS (final.spef of route-5), the sinks
spread from 425 to 561 ps, and their mean came 34 ps before the lanes' mean sink (flat timing,
``top_alignment`` 91 ps against 15). By region::

    south strip, x 100-140 um      mean 486 ps   (near the foot)
    south strip, x 160-180 um      mean 548 ps
    spine above y = 360 um         mean 569 ps

Two causes: the single tree's uneven wires, and the trunk to the lanes, which came out slower when routed
than the tree stage had estimated (the lane pins 375 to 385 ps routed against about 341 ps estimated),
while the top's tree, hung before the trunk's north leg, did not share that growth.

The new tree stage (flow/aesc_top/clock_trunk.tcl, clock.tcl, clock_align.tcl) gives the top five trees:
clk_top for the south strip, from the foot as before, and clk_top_r0 to clk_top_r3 for the spine and the
channels, each hung from the H-tree branch of the nearest lane row, beside that row's tap. Each tree is
padded at its root until its mean is within 7.5 ps of the lanes' mean sink, and the ECO stage pads them
again on the extracted routed level.

Trial: the tree stage alone, on route-5's placement (place-9) and the lane views of that time, 3 threads,
in a scratch folder. It added 15 pads to clk_top and 3 to 6 to each row tree::

    clock_align: clk_top, 2343 registers, lane sinks 491.8 ps, its registers 488.1 ps
    clock_align: clk_top_r0, 965 registers, lane sinks 491.8 ps, its registers 484.5 ps

Within each tree, on estimated wires, the registers then spread by 15 ps (south strip) and 10 ps or less
(each row tree), against 31 ps for the single tree on the same estimate. The trial was not routed; the
rebuild on the new lane is run route-6.

The same session traced the top's 6.6% VSS drop (run signoff-top-2) to one row: the south strip's last row,
under the first row of lanes, whose top rail is ground. The core grid's M5 straps stop short of the lanes'
halo, at 27.02 um for ground, and that rail lies at 27.54 um, so it was fed along the rail from the spine:
85 terminals on it read 46 mV, while every other bin west of the spine read under 10 mV. The floorplan now
removes that row with its tap and end cells (flow/aesc_top/trim_rows.tcl).
