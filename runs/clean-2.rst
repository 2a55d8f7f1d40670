clean-2: make signoff from an empty build folder, both levels signed off
=======================================================================

One ``make signoff SIGNOFF_ARGS=--record`` in the project's checkout at commit 9b12910, with ``build/`` linked
to an empty folder, on this machine's 15 cores (08:27 to 12:44). No stage was held, copied or started by hand,
and no content stamp was written by hand. Later commits change documents, run records, own checks and flow
settings that are off by default; the settings are stage inputs, so a build at a later commit runs the tree
stages again and gives the same databases.

=====================  ===========  =====================================================================
step                   time         result
=====================  ===========  =====================================================================
lane, to GDS           08:27-09:08  final netlist and database byte for byte those of clean-1
lane views             09:08-09:10  the three timing views and the abstract equal clean-1's
lane sign-off          09:10-09:31  signoff-lane-10: SIGNOFF PASS, 28 passed; record written, equal
top, to detailed route 09:10-09:59  route-12: 0 markers
top, two ECO passes    09:59-11:48  eco-22 and eco-23: the figures of eco-20 and eco-21
top, threshold swaps   11:48-11:49  0 swaps kept
top, slew residue      11:49-12:05  4 of 4 pins mended, setup +16.1 ps, hold +10.6 ps
top, final             12:05-12:09  final database byte for byte that of build pins-1
top sign-off           12:09-12:41  signoff-top-11: SIGNOFF PASS, 29 passed; record written, equal
own checks             12:09-12:44  every check as in pins-1 (below)
=====================  ===========  =====================================================================

::

    SIGNOFF PASS aesc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the record check reads N/A and writes the figures: both levels' rows in runs/signoff.csv came
out unchanged. The top's figures: setup +25.3 ps at SS, hold +11.3 ps at FF, 260.6 mW, 3,643.9 um2 of cells.
Its DRC check took 32 minutes, as long as the whole run, beside the other checks.

The target ends with an error, because three own checks fail on figures that were open before: the clock
reports of both levels (lane skew 45 ps against 30; lane pins 375 to 383 ps against 280, pin spread 18 ps
against 10) and flat timing (the plan's clock budgets and the specification's skew of 100 ps: 116 ps derated
at SS, 122 ps at FF). Within flat timing, setup (+19 ps at SS), hold (+18 ps at SS, +6 ps at FF) and
transitions (none over) pass in both modes. Scan (16 lane chains, 10 top chains), the four-state run, the
area report (hold buffers 7.20% of the top and 4.20% of the design, SLVT 20.60%), the floorplan check, and
every must-fail copy pass.
