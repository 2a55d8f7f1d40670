eco-5: the top's ECO round stopped in its route
===============================================

flow/common/eco.tcl, one round, on the top of run route-7 (12 threads). The extracted routed top started
from::

    eco round 1 start: setup 39.2 ps at SS, hold -19.1 ps at FF, 50 slew and capacitance violators

The clock alignment then read the routed trees against the lanes' mean sink (541.3 ps at SS)::

    clock_align: clk_top, 2310 registers, lane sinks 541.3 ps, its registers 503.6 ps
    clock_align: clk_top, 2310 registers, lane sinks 541.3 ps, its registers 536.5 ps   (3 pads added)
    clock_align: clk_top_r0, 994 registers, lane sinks 541.3 ps, its registers 554.2 ps
    clock_align: clk_top_r1, 263 registers, lane sinks 541.3 ps, its registers 540.1 ps
    clock_align: clk_top_r2, 168 registers, lane sinks 541.3 ps, its registers 546.3 ps
    clock_align: clk_top_r3, 147 registers, lane sinks 541.3 ps, its registers 539.1 ps

So routed, the south strip's tree came 38 ps early, as expected from its place before the trunk's north
leg, and the row trees within 13 ps of the lanes. Repair then inserted 20 buffers and resized 6 cells for
46 slew misses, and 2 hold buffers. The incremental detailed route went from 523 markers to 42, and in its
second pass stopped::

    [ERROR DRT-1231] Pin u_spine/g_row\[2\].llr_data\[76\]$_DFF_P_/SI does not have access point

on a register that the round had not touched, beside the row-2 tree's root where the new pads stood.
Nothing of the round reached the final database. The final top of this session (route-7 with the ECO stage
at zero rounds) therefore keeps the tree stage's alignment, the 50 slew misses and the -19.1 ps of hold.

A trial that also rerouted the nets of every cell within 1 um of a changed one stopped on the same pin
(run eco-6).
