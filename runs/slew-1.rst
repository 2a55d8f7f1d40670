slew-1: the five slews of signoff-top-7, net by net
===================================================

The five pins that signoff-top-7 reads over 0.32 ns at SS were traced on its final top (eco-17) with the
sign-off run's own SS extraction, in a scratch session of two threads: the net, its driver, its load, the
chain of repeaters it belongs to, and the routed length on each layer (``report_wire_length -detailed_route``).

===============  ======  ======  ==================  ========  ========  ==================================
load pin         slew    net     driver              distance  routed    chain
===============  ======  ======  ==================  ========  ========  ==================================
wire4886/A       435 ps  net7020 BUFx3 (LVT)         171 um    281 um    lane 5 ``scan_out`` to ``scan_out[88]``
output430/A      372 ps  net6403 BUFx3 (LVT)         135 um    268 um    ``u_select`` to ``dec_metric[11]``
place7157/A      355 ps  net2677 BUFx24 (SLVT)       185 um    307 um    ``scan_in[112]`` to lane 7
place7124/A      348 ps  net2710 BUFx24 (SLVT)       210 um    294 um    ``scan_in[101]`` to lane 6
place7154/A      325 ps  net7442 BUFx16f (RVT)       197 um    258 um    ``scan_in[111]`` to lane 6
===============  ======  ======  ==================  ========  ========  ==================================

The distance is the Manhattan distance from driver to load. Every net has one load, and every one joins a pin
on the south edge to a cell in the channel between lane rows 0 and 1 (y = 142 to 146 um) or in the spine
beside row 0. Each runs over lane row 0, where nothing can be placed, on M7 (114 to 129 um of M7 each). The rest,
between 128 and 190 um, runs on M2 to M6 in the south strip and the channel, mostly east and west: 64 to 100
um of M4 where the driver and load lie 17 to 58 um apart in x.

The route of ``net2677`` shows the pattern. From the port's buffer at x = 184 um it runs west along the south
strip on M4 to x = 100 um, climbs to M7 at x = 82 um over lane 0 (the left column), and comes back east along
the channel on M2 and M4 to its load at x = 142 um. The M7 crossings of lane row 0 lie between x = 80 and
165 um only, 7 to 45 per 5 um column, while M7 is free over the rest of the row except for the power straps
(5% of the tracks). So the router takes its climbs to M7 where the south strip leaves room for them, not
where the nets start.

Two conclusions follow. A stronger driver does not mend these slews: three of the five are driven by BUFx16f or
BUFx24 and still read 325 to 355 ps, so the wire sets the slew. And repair_design, which buffers on the
placement's estimate of 135 to 210 um, sees no reason to split them, while the route makes them 1.3 to 2.0
times as long. A fix needs a repeater at each end of the lane crossing (at the north edge of the south strip
and in the channel), or a route that climbs to M7 beside the net's own pins, for the nets that cross a lane
row. Neither has been tried yet: both change the top's placement or global route, and the clean build
(clean-1) runs on the flow as committed at bd8c779.
