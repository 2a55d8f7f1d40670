clean-5: the record build with the top's partition budget stage
=================================================================

Record build clean-4 with the top's new last layout stage (flow/common/budget_eco.tcl, run budget-2), which
rebuffers the wires from the lanes into registers whose share of a crossing comes within 30 ps of the lane's
budget, and shrinks the root of the top's tree r1 on the lower H-tree branch. The build ran in clean-4's build
folder at commit 8f8cc59: every stage whose inputs kept their content kept its database by its content stamp
(the lane, its views, and the top up to the slew residue, all clean-4's), and make ran the budget stage, the
top's final stage, the top's sign-off with ``--record`` and the own checks (``make build/aesc_top/budget.odb``,
then ``make top-signoff SIGNOFF_ARGS=--record``). It was not rebuilt from an empty folder. The lane's sign-off
run stays signoff-lane-14, on the same lane, and the lane's release (release-4-lane) ran on it at 7f550de.

======================  ===========  =====================================================================
step                    time         result
======================  ===========  =====================================================================
top, budget stage       13:50-14:08  3 registers rebuffered with 7 repeaters, 3 clock cells swapped;
                                     worst share 309 to 257 ps of 300 in the stage's own timing
top, final              14:08-14:11  final database, netlist, SPEF and GDS
top sign-off            14:12-14:58  signoff-top-17: SIGNOFF PASS, 29 passed; record written
own checks              14:12-15:12  below
======================  ===========  =====================================================================

::

  SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =====================  =====================
figure                              clean-4                clean-5
==================================  =====================  =====================
top setup at SS / hold at FF        +12.6 / +10.8 ps       +12.4 / +11.1 ps
top cell area                       3,575.9 um2            3,576.5 um2
top cells (routed, area report)     27,014                 27,019
power, whole design                 263.7 mW               263.7 mW
top IR drop, VDD / VSS              1.06% / 1.24%          1.06% / 1.24%
flat setup at SS / hold at FF       +4 / +11 ps            +4 / +11 ps
lane output max, worst              314 ps of 300          264 ps of 300 (lane 4)
lanes 6 and 7 cand_valid            314 and 313 ps         250 and 247 ps
lane input max, worst               534 ps of 600          536 ps of 600
lane pins at SS                     378 to 388 ps          378 to 386 ps
pin spread at SS / FF               14 / 13 ps             12 / 11 ps
lane skew at SS                     32 ps                  32 ps
top alignment at SS / FF            46 / 34 ps             46 / 34 ps
insertion, nominal / derated        564 / 592 ps           562 / 590 ps
skew at SS, nominal / derated       53 / 80 ps             52 / 78 ps
skew at FF, nominal / derated       46 / 67 ps             44 / 64 ps
top's clock report: lane pins       373 ps (391 derated)   371 ps (389 derated)
top's clock report: pin spread      19 / 18 ps             17 / 15 ps
==================================  =====================  =====================

Flat timing now passes every partition line in both modes at SS and FF: output max 123 to 264 ps of 300
(lanes 6 and 7 at 250 and 247, lane 4's ``cand_valid`` the worst), input max up to 536 ps of 600, input min
+42 ps or more and output min -3 ps or more against -20. Its failures are the plan's clock budgets alone (28
lines at SS in each mode, 2 at FF), each at or under clean-4's figure.

The own checks:

=====================  ============================================================================
check                  result
=====================  ============================================================================
flat timing            setup +4 ps (SS), hold +11 ps (FF), no transition over its limit, every
                       partition line passes, in both modes; insertion 590 ps derated (600) and skew
                       78 ps at SS and 64 ps at FF derated (100) pass. The plan's clock budgets miss:
                       lane pins 378 to 386 ps (280), pin spread 12 ps at SS and 11 ps at FF (10), lane
                       skew 32 ps (30), top alignment 46 ps at SS and 34 ps at FF (15), insertion
                       562 ps (540), nominal at SS. Skew 52 ps (55) passes
clock report, lane     skew 33 ps at SS (30); FF passes (the lane is clean-4's)
clock report, top      lane pins 371 ps nominal (280), pin spread 17 ps at SS and 15 ps at FF (10)
area report            AREA PASS: hold buffers 4.62% of the lane, 5.49% of the top, 4.68% of the
                       design; SLVT 21.15% of the design; lane utilization 58.30%; spine 10.80 um,
                       channels 4.28 to 4.33 um; cells 45,460 a lane and 27,019 at the top
scan shift             SCAN PASS, 16 lane chains (340 to 345 bits), 10 top chains (382 to 388)
four-state run         XPROP PASS, 605 clk samples of every control output
floorplan check, top   FLOORPLAN CHECK PASS
must-fail copies       each refused: the cut chain, the withheld reset, the loaded leaf, the register
                       on a branch net, the lane without parasitics, the 1 ps transition limit, the
                       0 ps input budget, the extra hold buffers and the misplaced scan pin
=====================  ============================================================================

The three failing own checks are those of clean-4 less the partition lines: flat timing and both clock
reports fail on the plan's clock budgets alone, each figure at or under clean-4's, so ``make top-signoff``
ends with an error as ``make signoff`` did on clean-4.

After the build, on its databases: ``make handoff`` gave HANDOFF PASS for both levels in both modes, first
at 75abfe3 while the docs were being edited (handoff-5) and again at 45fdee8 on a clean tree (handoff-6), and
``make handoff-figures`` and ``make clock-table`` wrote the integration notes' figures and the clock arrival
tables from handoff-6 and the flat timing logs. The lane's release (release-4-lane, at 7f550de) gave SIGNOFF PASS with 29 checks and its
record compared (15 of 15).
The top's release (release-4-top, at 45fdee8) gave SIGNOFF PASS on both: lane 29 checks, top 30 checks, records compared (15 of 15, 16 of 16). CI (ci-29) passed on a clean clone of 45fdee8,
with 17 minutes of ``make test`` beside that release run.
