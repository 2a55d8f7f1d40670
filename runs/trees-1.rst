trees-1: both levels with the clock tree changes and the lane's partition budgets
==================================================================================

Build trees-1 takes the three clock tree changes of design review rows C1 to C14 together: pads on the
lane's early branches (``LANE_BRANCH_TOLERANCE`` 6), top registers off branch nets (``TOP_BRANCH_REGISTERS``
1) and the south strip's tree fed from the H-tree root (``TOP_SOUTH_BRANCH`` 1). The lane was also rebuilt
with the packed ``quad`` sums (run retimed-1), the partition budgets in its constraints (run budget-1) and one
more M5 strap pair in each gap between the bank macros.

How it was built. The folder started empty. The lane was built to GDS and views in a scratch clone at
08fb271 (``make final-aesc_lane`` and ``views-aesc_lane``, twelve threads, 14:41 to 15:16), after three
stopped starts on the budgets (run budget-1). Its folder, content stamps included, was copied into the
project's build folder at 2d60c65, whose lane inputs are the same, and ``make signoff SIGNOFF_ARGS=--record``
found every lane stage current and built the rest. This is not one ``make signoff`` from an empty folder; the
record build of that kind is still to be run on this commit.

=========================  ===========  ============================================================
step                       time         result
=========================  ===========  ============================================================
lane, to GDS and views     14:41-15:16  ECO end +3.5 ps setup (SS), +9.7 ps hold (FF), nothing repaired
lane sign-off              15:18-15:40  signoff-lane-11: SIGNOFF PASS, 28 passed, record written
top, to detailed route     15:18-16:03  route-13: clk_top's registers 4 ps after the lanes' mean sink
top, two ECO passes        16:03-17:15  eco-25, eco-26: setup +41.2 ps, hold +10.7 ps, 6 slews left
top, threshold swaps       17:15-17:16  0 swaps kept
top, slew residue          17:16-17:28  5 of 6 pins mended; place5989/A left at 0.324 ns
top sign-off               17:32-17:37  signoff-top-12: electrical fails on that pin; stopped
lane sign-off, new bench   16:20-16:42  signoff-lane-12: SIGNOFF PASS, 28 passed, mutants 28 of 30
top, slew residue again    18:00-18:27  6 of 6 pins mended, one repeater (two starts: the first failed)
top, final                 18:27-18:32  final database, GDS and extraction
top sign-off               18:32-18:53  signoff-top-13: SIGNOFF PASS, 29 passed, record written
own checks                 18:32-19:14  fail only on the plan's budgets and the shift-mode scan budgets
=========================  ===========  ============================================================

Flat timing on the routed top (route-13 before its ECO, extracted in a scratch session, with the final lane),
at SS and FF in function mode::

  arrival ss func derated all min 0.476 mean 0.576 max 0.597 skew 0.089 count 48144
  arrival ss func derated all skew pair late g_lane[0].u_lane/u_chan/g_macro[1].u_ram/u_macro/wclk
      early u_select/level1_key[58]$_DFF_P_/CLK common clk_trunk_north_4/Y credit 0.032
  arrival ff func derated all min 0.339 mean 0.415 max 0.435 skew 0.073 count 48144
  arrival ff func derated all skew pair late g_lane[0].u_lane/llr_data_q[164]$_DFF_P_/CLK
      early u_spine/row_return_data[100]$_DFF_P_/CLK common clk_trunk_north_4/Y credit 0.023

The pair that sets the skew now parts at the H-tree root, where 32 ps of derate is taken back at SS (12 ps in
clean-2), and its early end is no longer one register on a branch net. The south strip's tree reaches its
registers 13 ps (SS) and 11 ps (FF) before the lanes' mean sink, derated, against 48 ps early at FF in
clean-2.

The residue stage's first run failed, since ``insert_buffer`` was handed one copy of BUFx4f from each corner's
library (STA-0116); the stage took one copy and ran again. Its repeater on ``lane_llr_data[109]`` stands at
(119.47, 177.79) um, halfway between the INVx8 and ``place5989/A``::

  residue: place5989/A repeated by residue_repeater_010597 at (119.47, 177.79)
  residue repeated: setup 41.2 ps at SS, hold 10.7 ps at FF, 0 pins over their limit
  SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on the final databases (``make flat-timing``)::

  PASS ss func setup_slack derated all 0.004 limit 0.000 (setup closed at SS)
  PASS ff func hold_slack derated all 0.011 limit 0.000 (hold closed at SS and FF)
  PASS ss func insertion derated all 0.592 limit 0.600 (the specification's insertion target)
  PASS ss func skew derated all 0.087 limit 0.100 (the specification's skew target)
  PASS ff func skew derated all 0.070 limit 0.100 (the specification's skew target)
  arrival ss func derated all skew pair late g_lane[0].u_lane/u_chan/g_macro[1].u_ram/u_macro/wclk
      early g_lane[7].u_lane/u_core/u_psum/partial_sums[886]$_DFFE_PP_/CLK common clk_trunk_north_4/Y credit 0.031

The check still fails, on the plan's own clock budgets (lane pins 367 to 387 ps against 280, pin spread 25 ps
against 10, lane skew 32 ps against 30, top alignment 47 ps at SS and 33 ps at FF against 15, insertion 563 ps
against 540, skew 58 ps nominal at SS against 55) and, in shift mode, on the scan ports' partition budgets: the
top's scan ports take 4.1 ns of the 10 ns shift period, while the lane's constraints keep the function
mode's 600 ps and 500 ps. In function mode every lane lies inside its budgets at SS and FF; lane 7's input max
is 600 ps, the budget itself. The area report passes: hold buffers 4.62% of the lane, 5.80% of the top and
4.71% of the design, SLVT 20.87% of the design's cells. The other own checks on trees-1:

=============================  ================================================================================
check                          result
=============================  ================================================================================
four-state run                 XPROP PASS, 605 clk samples of every control output; the withheld reset refused
scan shift                     SCAN PASS, 16 lane chains (340 to 345 bits) and 10 top chains (382 to 388); the
                               cut chain refused
clock reports                  lane: skew 33 ps at SS against the plan's 30 (fail), 28 ps at FF; top: lane pins
                               372 ps against 280 and pin spread 30 ps against 10 (fail); both must-fail copies
                               refused
area report                    AREA PASS; the must-fail copy refused
flat timing must-fail copies   all three refused (lane 5 without parasitics, 1 ps slew limit, input max 0 ps)
floorplan check of the top     FLOORPLAN CHECK PASS; the must-fail copy refused
=============================  ================================================================================

