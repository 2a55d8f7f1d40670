clean-3: the record build, make signoff from an empty build folder
==================================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the project at commit ff4be4c, with ``build/``
linked to an empty folder, on this machine's 15 cores (19:34 to 22:52). No stage was held, copied or started by
hand, and no content stamp was written by hand. Commit ff4be4c is build trees-1's design with the lane's
shift-mode scan budgets (run flat-shift-1), which change only the shift mode's constraints.

======================  ===========  =====================================================================
step                    time         result
======================  ===========  =====================================================================
lane, to GDS            19:34-20:01  final database and netlist byte for byte those of trees-1
lane views              20:01-20:02  the three timing views and the abstract byte for byte trees-1's
lane sign-off           20:02-20:22  signoff-lane-13: SIGNOFF PASS, 28 passed; record written, unchanged
top, to detailed route  20:02-20:37  routed database byte for byte that of trees-1
top, two ECO passes     20:37-21:43  the figures of eco-25 and eco-26 (setup +41.2 ps, hold +10.7 ps)
top, threshold swaps    21:43-21:44  0 swaps kept
top, slew residue       21:44-22:06  6 of 6 pins mended, one repeater, in one start
top, final              22:06-22:10  final DEF and GDS equal to trees-1's (below)
top sign-off            22:10-22:35  signoff-top-14: SIGNOFF PASS, 29 passed; record written, unchanged
own checks              22:10-22:52  as in trees-1, with the partition budgets now met in shift (below)
======================  ===========  =====================================================================

The lane's final SPEF differs from trees-1's only in its date line, and ``strmcmp`` finds its GDS equal. The
top's final netlist is byte for byte that of trees-1; its database, written out as DEF, is byte for byte the
same, ``strmcmp`` finds the GDS equal, and the SPEF differs only in its date line::

    SIGNOFF PASS aesc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the record check reads N/A and writes the figures: both levels' rows in runs/signoff.csv came
out unchanged.

The top's figures: setup +41.5 ps at SS, hold +10.6 ps at FF, IR 1.24% (worst rail), 263.8 mW, 3,588 um2 of
cells. Its bench ran the commit's testbench, so the mutant check reads 28 of 30 in the ``all`` draw (#21 and
#29 survive); the later ``crossbar`` run catches #29 (run mutants-2).

The target ends with an error, because three own checks fail, on the plan's clock budgets alone:

=====================  ============================================================================
check                  result
=====================  ============================================================================
flat timing            setup +4 ps (SS), hold +11 ps (FF), no transition over its limit, in both modes;
                       insertion 592 ps derated (600) and skew 87 ps at SS and 70 ps at FF derated (100)
                       pass; all 128 partition lines pass in both modes (the scan ports in shift take
                       up to 4.386 ns of 4.5); fails on lane pins 367 to 387 ps (280), pin spread
                       25 ps (10), lane skew 32 ps (30), top alignment 47 ps at SS and 33 ps at FF (15),
                       insertion 563 ps (540) and skew 58 ps (55), nominal at SS
clock report, lane     skew 33 ps at SS (30); FF passes
clock report, top      lane pins 372 ps nominal (280), pin spread 30 ps at SS and 26 ps at FF (10)
area report            hold buffers 4.62% of the lane, 5.80% of the top, 4.71% of the design; SLVT
                       20.87% of the design; spine 10.80 um, channels 4.28 to 4.33 um
scan shift             SCAN PASS, 16 lane chains (340 to 345 bits), 10 top chains (382 to 388)
four-state run         XPROP PASS, 605 clk samples of every control output
floorplan check, top   FLOORPLAN CHECK PASS
must-fail copies       each refused: the cut chain, the withheld reset, the loaded leaf, the register
                       on a branch net, the lane without parasitics, the 1 ps transition limit, the
                       0 ps input budget, the extra hold buffers and the misplaced scan pin
=====================  ============================================================================

These misses stand in signoff/pending under the checks' own names. After the build, on its databases:

=====================  ============================================================================
run                    result
=====================  ============================================================================
release-3-lane         SIGNOFF PASS aesc_lane: 29 passed, record compared (at 42a8a9b)
release-3-top          SIGNOFF PASS aesc_top: 30 passed, record compared (at 4117f89, with the
                       ``crossbar`` run: mutants 29 of 30; signoff/pending's own rows present)
handoff-3              ``make handoff``: HANDOFF PASS for both levels in both modes
=====================  ============================================================================
