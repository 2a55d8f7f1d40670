clean-4: the record build after the register port's reset repair
=================================================================

The register port's reset handshake was mended at commit d02f92c (a write pending when the core leaves reset
is now discarded also where the register side was reset inside or just before the core reset), and the bench
took the new ``regreset`` cases and a longer wait after power-on at 3c6266d. Both levels were rebuilt from the
sources on this machine's 15 cores in a build folder that started empty. The lane and the top went to GDS by
make's own stage targets (``make final-aesc_lane``, ``make views-aesc_lane``, ``make final-aesc_top``, at
d02f92c, whose RTL, constraints and flow scripts equal 7bee606's), and one ``make signoff SIGNOFF_ARGS=--record``
at 7bee606 then found every stage built by its content stamps and ran both sign-offs and the own checks. No
stage was held, copied or started outside make.

======================  ===========  =====================================================================
step                    time         result
======================  ===========  =====================================================================
lane, to GDS and views  06:29-07:23  sign-off figures equal to clean-3's (setup, hold, IR, area)
top, to detailed route  07:23-08:07  routed database
top, two ECO passes     08:07-09:48  setup +12.9 ps, hold +6.2 ps, 5 slew and capacitance violators
top, threshold swaps    09:48-09:49  0 swaps kept
top, slew residue       09:49-10:13  8 of 8 pins mended (4 row-return registers moved among their leaf's
                                     sinks, 4 drivers resized, one repeater), setup +12.6 ps, hold +11.5 ps
top, final              10:13-10:20  final database, netlist, SPEF and GDS
lane sign-off           10:20-10:47  signoff-lane-14: SIGNOFF PASS, 28 passed; record written
top sign-off            10:20-10:51  signoff-top-15: SIGNOFF FAIL, 28 passed, failed ``levels``
own checks              10:20-11:18  below
top sign-off again      10:56-11:30  signoff-top-16 (``make signoff-aesc_top SIGNOFF_ARGS=--record``):
                                     SIGNOFF PASS, 29 passed; record written
======================  ===========  =====================================================================

The first top run started at the same moment as the lane's, since the top's database was already built, and
read the lane's run before it had finished::

    FAIL  levels       0 of 1 items passed, 0 s
            fail aesc_lane: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... power_mw=11.385 ...

Its power counted no lane for the same reason. In a build from the sources the top's two hours of layout
had kept the two runs apart. The ``signoff`` target now starts the top's sign-off only after the lane's.
Run again after it, the top passes::

    SIGNOFF PASS aesc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aesc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ===================  ===================
figure                              clean-3              clean-4
==================================  ===================  ===================
top setup at SS / hold at FF        +41.5 / +10.6 ps     +12.6 / +10.8 ps
top cell area                       3,588 um2            3,576 um2
top cells at synthesis (signoff)    24,600               24,546
power, whole design                 263.8 mW             263.7 mW
top IR drop, VDD / VSS              1.06% / 1.24%        1.06% / 1.24%
top mutants, all / control          28 / 30, 20 / 20     29 / 30, 20 / 20
flat setup at SS / hold at FF       +4 / +11 ps          +4 / +11 ps
lane pins at SS                     367 to 387 ps        378 to 388 ps
pin spread at SS / FF               25 / 21 ps           14 / 13 ps
top alignment at SS / FF            47 / 33 ps           46 / 34 ps
insertion, nominal / derated        563 / 592 ps         564 / 592 ps
skew at SS, nominal / derated       58 / 87 ps           53 / 80 ps
skew at FF derated                  70 ps                67 ps
lane output max, worst              288 ps of 300        314 ps of 300 (lanes 6 and 7)
lane input max, worst               600 ps of 600        534 ps of 600
==================================  ===================  ===================

The lane is the same design, and its sign-off figures equal clean-3's but for the power, whose activity comes
from the top's bench (31.5379 against 31.5385 mW). The top's worst path is now the register port's access
address into the register file's read data (+13 ps in flat timing).

The top's new placement moves its clock arrivals. The H-tree's lower half now routes mostly on M5 and M7
(``make trunk-report``: ``clk_h_lower_mid_net`` 57.6 um of 64.4 on M5, ``clk_h_lower_net`` 113 um of 182.5 on
M7), where clean-3's climbed to M6 and M7 and back. The lower half then arrives with the upper one, and the
spread is set by row 1, about 8 ps after rows 0, 2 and 3. The trunk's layers still follow the router, since no
net carries a rule.

The target ends with an error, because three own checks fail:

=====================  ============================================================================
check                  result
=====================  ============================================================================
flat timing            setup +4 ps (SS), hold +11 ps (FF), no transition over its limit, in both modes;
                       insertion 592 ps derated (600) and skew 80 ps at SS and 67 ps at FF derated
                       (100) pass. 124 of 128 partition lines pass in each mode at SS: lanes 6 and 7
                       take 314 and 313 ps of their 300 ps ``cand_valid`` output budget, in both modes.
                       The plan's clock budgets miss: lane pins 378 to 388 ps (280), pin spread 14 ps
                       (10), lane skew 32 ps (30), top alignment 46 ps at SS and 34 ps at FF (15),
                       insertion 564 ps (540), nominal at SS. Skew 53 ps (55) now passes
clock report, lane     skew 33 ps at SS (30); FF passes
clock report, top      lane pins 373 ps nominal (280), pin spread 19 ps at SS and 18 ps at FF (10)
area report            AREA PASS: hold buffers 4.62% of the lane, 5.49% of the top, 4.68% of the
                       design; SLVT 21.15% of the design; lane utilization 58.30%; spine 10.80 um,
                       channels 4.28 to 4.33 um; cells 45,460 a lane and 27,014 at the top
scan shift             SCAN PASS, 16 lane chains (340 to 345 bits), 10 top chains (382 to 388)
four-state run         XPROP PASS, 605 clk samples of every control output
floorplan check, top   FLOORPLAN CHECK PASS
must-fail copies       each refused: the cut chain, the withheld reset, the loaded leaf, the register
                       on a branch net, the lane without parasitics, the 1 ps transition limit, the
                       0 ps input budget, the extra hold buffers and the misplaced scan pin
=====================  ============================================================================

The ``cand_valid`` output of each lane gates the 32 data bits into its row's return register in the spine,
so it is the lane's worst output in every lane (126 to 278 ps in lanes 0 to 5). Lanes 6 and 7 sit in row 3,
whose return registers the residue stage moved among their leaf's sinks to mend their clock pins' slew. Every
row's top tree has its mean 15 to 20 ps before the lanes' mean sink in flat timing (527 to 530 ps against 543
to 553), so the capture clock is early for every row alike, and the moved registers are the likely cause of
row 3's extra 36 ps; the path was not traced further. Setup across both levels is met (+4 ps, the worst path
inside a lane), so the miss is one of the partition budget, which neither sign-off reads: the lane is timed
against 300 ps outside it, the top by the lane's timing view.

After the build, on its databases: ``make handoff`` (handoff-4) gave HANDOFF PASS for both levels in both
modes, at 7bee606 with the record, the pictures and the integration notes not yet committed; ``make
handoff-figures`` and ``make clock-table`` wrote the integration notes' figures and the clock arrival tables
from it. No release was run on clean-4.
