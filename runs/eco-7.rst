eco-7: the top's ECO with padded cells and a full reroute
=========================================================

flow/common/eco.tcl, one round, on the top of run route-7 (8 threads). Two changes against eco-5: new and
resized cells were legalized with one site clear on each side, and a route that stopped on DRT-1231 was to
be run again with every signal wire removed. The start, the alignment and the repair were those of eco-5::

    eco round 1 start: setup 39.2 ps at SS, hold -19.1 ps at FF, 50 slew and capacitance violators
    clock_align: clk_top, 2310 registers, lane sinks 541.3 ps, its registers 503.6 ps
    clock_align: clk_top, 2310 registers, lane sinks 541.3 ps, its registers 536.5 ps   (3 pads added)
    [INFO RSZ-0034] Found 46 slew violations.        (20 buffers, 6 resized)
    [INFO RSZ-0046] Found 2 endpoints with hold violations.   (2 hold buffers)
    eco round 1: 36 of 36 moving cells padded by a site on each side

The incremental route went from 719 markers to 49 and stopped in its second pass on the same pin as
eco-5 and eco-6::

    [ERROR DRT-1231] Pin u_spine/g_row\[2\].llr_data\[76\]$_DFF_P_/SI does not have access point

So the stop does not come from the new cells either: none stood near that register, and the padding did
not change it. The router's pin access had found an access point for every pin at the start of the route
(``#stdCellPinNoAp = 0``). The register sits under the VDD strap pair of the spine, an M5 strap at
x = 120.31 um and an M6 strap over its row, so its pins have few access points. We take the stop to come
from the incremental route ripping up the scan input's net and finding none of them left, which eco-8 tests
by routing that net afresh from the start.

The full reroute then ran from the incremental global route's guides. Unlike the stage route of route-7
(9,686, 1,343, 855, 8, 2, 2, 0 markers), it did not converge:

=========================  ==========  ==========  =====  ====  ===================
pass                       0           1           2      3     4 to 63
=========================  ==========  ==========  =====  ====  ===================
markers, route-7 (stage)   9,686       1,343       855    8     2, 2, 0
markers, eco-7 (reroute)   9,701       1,398       974    40    35 in every pass
=========================  ==========  ==========  =====  ====  ===================

The 35 markers (27 metal spacing, 3 cut spacing, 3 end-of-line keep-out, 2 shorts) lie on M1 and M2 in the
spine and the south strip. The extracted result read::

    eco end: setup 1.4 ps at SS, hold 4.6 ps at FF, 19 slew and capacitance violators

The alignment and the hold repair therefore hold once routed, but the database is not clean, and the full
reroute added 19 slew misses of its own. It was not taken further. The fallback was removed from
eco.tcl. Instead, the nets that such a stop names are routed afresh with the changed nets
(ECO_REROUTE_NETS), as the next run (eco-8) does for the scan input ``u_spine/_0336_``.
