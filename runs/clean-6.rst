clean-6: the record build with the top's earliest trees taken later
====================================================================

Record build clean-5 with five more threshold swaps in the top's partition budget stage (run align-1): the
four delay pads of tree r0 and the root of ``clk_top`` go from SLVT to LVT, so that the top's earliest
sinks, which set the top alignment, come later. The build ran in clean-5's build folder: every stage whose
inputs kept their content kept its database by its content stamp (the lane, its views, and the top up to
the slew residue, all clean-4's), and make ran the budget stage, the top's final stage, the top's sign-off
with ``--record`` and the own checks (``make top-signoff SIGNOFF_ARGS=--record``). It was not rebuilt from
an empty folder. The lane's sign-off run stays signoff-lane-14, on the same lane, and so does its release
(release-4-lane, at 7f550de).

The build ran twice. The first, at 5f8c88f (signoff-top-18 and own-align-1), carried a comment in the
budget stage's settings that quoted scratch-session slacks which sign-off did not bear out. The comment was
corrected at af56267, which changed the settings file's content stamp, so the budget stage and everything
after it ran again. The second run's netlist is the first's byte for byte; its SPEF carries a new date line,
and the first's was not kept for a comparison of the rest. Both runs gave the same stage log, sign-off
figures and own-check figures. The second is the record.

======================  ===========  =====================================================================
step                    time         result
======================  ===========  =====================================================================
top, budget stage       18:34-18:48  3 registers rebuffered with 7 repeaters, 8 clock cells swapped;
                                     worst share 309 to 257 ps of 300 in the stage's own timing
top, final              18:48-18:52  final database, netlist, SPEF and GDS
top sign-off            18:52-19:32  signoff-top-19: SIGNOFF PASS, 29 passed; record written
own checks              18:52-20:01  below
======================  ===========  =====================================================================

::

  SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  =====================  =====================
figure                              clean-5                clean-6
==================================  =====================  =====================
top setup at SS / hold at FF        +12.4 / +11.1 ps       +12.4 / +10.4 ps
top cell area                       3,576.5 um2            3,576.5 um2
top cells (routed, area report)     27,019                 27,019
top SLVT share                      17.57%                 17.55%
power, whole design                 263.7 mW               263.7 mW
top IR drop, VDD / VSS              1.06% / 1.24%          1.06% / 1.24%
flat setup at SS / hold at FF       +4 / +11 ps            +3.5 / +10.5 ps
lane output max, worst              264 ps of 300          264 ps of 300 (lane 4)
lane input max, worst               536 ps of 600          549 ps of 600
lane pins at SS                     378 to 386 ps          378 to 386 ps
pin spread at SS / FF               12 / 11 ps             12 / 11 ps
lane skew at SS                     32 ps                  32 ps
top alignment at SS / FF            46 / 34 ps             41 / 31 ps
top sinks at FF, earliest / mean    360 / 381 ps           363 / 384 ps
insertion, nominal / derated        562 / 590 ps           562 / 590 ps
skew at SS, nominal / derated       52 / 78 ps             49 / 78 ps
skew at FF, nominal / derated       44 / 64 ps             42 / 62 ps
top's clock report: lane pins       371 ps (389 derated)   371 ps (389 derated)
top's clock report: pin spread      17 / 15 ps             17 / 15 ps
==================================  =====================  =====================

The top's hold falls by 0.7 ps on its worst path, ``scan_en`` into the register file's scan enables in
shift at FF, whose registers hang on ``clk_top`` and now take their clock later. The worst setup path,
``u_regport/access_addr[2]`` into ``u_regfile/access_rdata[7]``, starts and ends on ``clk_top`` and keeps
its slack. The lanes' input max rises to 549 ps of 600 (lane 7, ``llr_data[84]``), because the spine's
registers that launch it hang on r0. At FF flat timing reads the lanes' input min at +18 ps (lane 1,
``llr_data[142]``) and their output min at -3 ps, against -20. Clean-5's record gives +42 ps for the input
min without its corner, and clean-5's FF logs are no longer on this machine, so the FF input min has no
figure before to set beside it. The swaps can only take it up, since they take the launching registers'
clocks later.

The own checks:

=====================  ============================================================================
check                  result
=====================  ============================================================================
flat timing            setup +3.5 ps (SS), hold +10.5 ps (FF), no transition over its limit, every
                       partition line passes, in both modes; insertion 590 ps derated (600) and skew
                       78 ps at SS and 62 ps at FF derated (100) pass. The plan's clock budgets miss:
                       lane pins 378 to 386 ps (280), pin spread 12 ps at SS and 11 ps at FF (10), lane
                       skew 32 ps (30), top alignment 41 ps at SS and 31 ps at FF (15), insertion
                       562 ps (540), nominal at SS. Skew 49 ps (55) passes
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

Flat timing, clean-6, FF, func::

  arrival ff func nominal top flops min 0.363 mean 0.384 max 0.395 count 3880, mean lane sink 0.394
  FAIL ff func top_alignment nominal top 0.031 budget 0.015 (top sinks against the mean lane sink)
  FLAT FAIL ff func failures 2

The failing own checks are those of clean-5: flat timing and both clock reports fail on the plan's clock
budgets alone, each figure at or under clean-5's, so ``make top-signoff`` ends with an error as before.

After the build, on its databases: ``make handoff`` gave HANDOFF PASS for both levels in both modes at
39161d9 on a clean tree (handoff-7), and ``make handoff-figures`` and ``make clock-table`` wrote the
integration notes' figures and the clock arrival tables from it and the flat timing logs. The top's release
(release-5-top, at 4c3117d) gave SIGNOFF PASS with 30 checks and its record compared (16 of 16); the lane's
release stays release-4-lane. CI (ci-31) passed on a clean clone of 4c3117d, with 15 minutes of ``make
test`` beside that release run.
