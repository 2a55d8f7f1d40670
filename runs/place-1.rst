place-1: first placement of the lane
====================================

The lane was synthesized and placed from a clean clone of commit de55c8d with ``make flow-ci`` on 8 threads,
in 15 minutes. Clocks were ideal and the scan flops were swapped but not stitched.

The placement report gave::

    setup_wns_ps 141.0
    setup_tns_ps 0.0
    cells 40640
    flops 5515
    cell_area_um2 5459.0
    utilization_pct 70.8
    slvt_pct 22.1

The lane is 56% over its planned 26,000 cells (core 19,298, candidate stage 11,654, permute stage 7,325), so
the first outline of 9,564 um2 of core came out at 70.8% utilization against the specified 54%. The floorplan
check failed on that, as it must, and then stopped on a Tcl error of its own (``invalid command name "NULL"``),
which is still to be fixed. The next run takes the outline from this cell area: (5,459 + 1,315) / 0.54 gives
about 12,500 um2, about 112 x 112 um.
