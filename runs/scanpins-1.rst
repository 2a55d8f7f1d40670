scanpins-1: scan ports below their lanes, judged at global route
================================================================

The scan ports moved from the east end of the south edge (x = 146.7 to 238.9 um, ``scan_in`` then
``scan_out`` by index) to either side of the ``llr_`` and ``dec_`` pins, each lane's below its own column:
x = 71.3 to 95.7 um for lanes 0, 2, 4 and 6, and x = 145.4 to 173.8 um for lanes 1, 3, 5 and 7, ``scan_en``
and the top's own chains (commit 3925e3b). Two variants were built from the same synthesis and global
placement, one with the slew margin of 20% in the placement and global-route repairs and one without it,
and each was read on its global route's estimate at SS in function mode with the sign-off constraints
(scratch sessions of two threads). The reference is the global route of build clean-1.

=====================================  ==============  ==============  ======================
global route                           clean-1         pins moved      pins moved, margin 20%
=====================================  ==============  ==============  ======================
wire length (um)                       443,041         427,441         425,435
overflow                               0               0               0
repair_design before routing (nets)    not recorded    4               14
repair_design at global route (nets)   20              5               24
hold buffers at global route           5               400             317
setup at SS, estimate (ps)             +5.7            +10.8           +13.4
hold at FF, estimate (ps)              +0.3            +2.5            -8.0
pins over 0.320 ns                     19              2               4
pins over 0.288 ns                     48              47              4
pins over 0.256 ns                     224             178             4
pins over 0.240 ns                     349             333             110
of those on scan ports                 36              3               1
=====================================  ==============  ==============  ======================

Moving the pins alone takes the slews over the limit from 19 to 2, all of them on scan ports before, and
shortens the route by 3.5%. It leaves the near misses, which the detailed route and each full route of the
ECO turn into new slews: 178 pins within 20% of the limit. The margin takes those to 4, with setup 2.6 ps
better. The 4 pins left over 0.32 ns are the loads of one net in ``u_select``, for the ECO to take.

Hold on the estimate reads -8.0 ps with the margin, against +2.5 ps without, on the ``llr_data`` inputs to
the skid registers of ``u_llr_in`` (``skid_data[39]`` worst, then -4.0 to -3.4 ps). Their budgets count from
the mean clock arrival, which the tree's alignment in the ECO moves, and the flow's hold repair at global
route works to 15 ps on the flow's constraints rather than sign-off's. So the ECO's repair on the extracted
route decides. The variant with the margin went on to detailed routing (route-11).
