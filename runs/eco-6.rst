eco-6: an ECO trial with the neighbours' nets rerouted
======================================================

A trial of flow/common/eco.tcl, changed to reroute also the nets of every cell within 1 um of a changed one
(907 more nets, 965 in all), on a copy of route-7 in a scratch folder, 5 threads. Its alignment and repair
were those of eco-5 (3 pads, 20 repair and 2 hold buffers). Its incremental route went from 3778 markers to
206 and then stopped on the same pin::

    [ERROR DRT-1231] Pin u_spine/g_row\[2\].llr_data\[76\]$_DFF_P_/SI does not have access point

So the stop does not come from the neighbours' wires: that pin's access is lost to the placement around it
(the new pads stand beside it). The change was taken back; eco.tcl is as in eco-5. The next step is to place
the pads away from the registers (or keep them off that row), and to check pin access before the route.
