bazarduzu-aesc plan of record
=============================

bazarduzu-aesc is an automorphism-ensemble successive-cancellation (SC) decoder for NR polar codewords of
N = 1,024 bits with CRC-11, built for the URLLC uplink receiver. Eight lanes decode each frame in lockstep,
each on its own automorphism of the LLRs, and the top returns the CRC-passing candidate with the best
correlation metric. The kit is ASAP7 and the core clock is 1.0 GHz at SS (0.63 V, 100 C).

The design has two levels. ``aesc_lane`` is hardened once and placed eight times. ``aesc_top`` holds the
spine, the sequencer, the register file and port, the selector and the LLR input. What is seen at the top's
ports is specified in the interface note. This plan covers function, schedule, memories, floorplan, clocking
and power, with the sizes and margins derived.

Function
--------

Code and arithmetic
~~~~~~~~~~~~~~~~~~~

- Index i has a word address w = i[9:5] and an in-word position p = i[4:0].
- A lane's automorphism pi maps (w, p) to (AW w + BW, AP p + BP) over GF(2), with AW and AP invertible
  5 x 5 binary matrices. Row r of a matrix register (bits 5r+4:5r) gives output bit r as the parity of the row
  ANDed with the input. The lane stores y'[pi(i)] = y[i] and decodes y' with the configured frozen set.
- Port LLRs are 6-bit two's complement, positive for bit 0, and -32 is clipped to -31 on entry. Internal LLRs
  are 8-bit and saturate to [-127, +127].
- f(a, b) = sign(a) sign(b) min(abs(a), abs(b)). g(a, b, s) = b + a for s = 0 and b - a for s = 1, saturated.
- A leaf decides 0 when frozen, else 1 when its LLR is negative. An LLR of 0 decides 0.
- The core's root partial sum is the candidate codeword x' = u'G in the permuted domain, with
  G = F^(x)10. (xG)[j] is the XOR of x[i] over every i with i AND j = j.
- The candidate stage un-permutes it, x[i] = x'[pi(i)], re-encodes u = xG, and takes the K unfrozen
  positions of u in index order as information bits. CRC-11 (D^11 + D^10 + D^9 + D^5 + 1, zero initial value)
  runs over all K bits in order, and a zero remainder is a pass.
- The metric is the sum of (1 - 2 x'_i) y'_i over all 1,024 positions, 16 bits signed. With clipped port
  LLRs its magnitude is at most 31,744.

The automorphism group
~~~~~~~~~~~~~~~~~~~~~~

The decoder applies whatever maps are configured. The test cases use block-diagonal affine maps (the word
and in-word parts separate) whose matrices are lower triangular in the order of the index bits, which are
automorphisms of every code built by beta-expansion. The reference model checks each map it uses against
the code: every permuted generator row of the information set must lie in the code.

Reference model
~~~~~~~~~~~~~~~

The model in ``model/`` is bit-exact at frame level. It builds frozen sets by beta-expansion, checks the
automorphisms, encodes frames with CRC, adds noise, decodes each lane as above and writes the test cases in
``tests/cases/``. ``make model`` runs its self-test and the cycle-level count of the schedule.

Sizes
-----

==========================================  =========  =============  ==========================================
item                                        per lane   whole design   note
==========================================  =========  =============  ==========================================
processing elements (``PES``)               16         128            accepted range 8 to 32
``fakeregfile_64x64`` (8.36 x 28.0 um)      3          24             channel memory, 192-bit words
``fakeregfile_32x46`` (6.08 x 16.8 um)      6          48             LLR banks A and B, 128 of 138 bits used
macro area                                  1,315 um2  10,521 um2
cells, first plan                           26,000     222,000        8 lanes and 14,000 at the top
cells, planned from synthesis               42,200     362,000        8 lanes and 24,500 at the top
cells at synthesis                          42,167                    top level 24,439
SC compute cycles a frame                   2,304                     2N + (N/P) log2(N/4P)
frame period, sustained                     2,380                     model; the bench goal is 2,400
==========================================  =========  =============  ==========================================

Both levels came out of synthesis more than 15% over the first plan, so the planned sizes follow synthesis.
The design is neither padded nor cut.

- The lane has 42,167 cells (62% over), and 40,816 once placed. The SC core (19,355 placed) holds 1,023
  partial sums, 248 small-stage flops and the 1,024-bit codeword register with their networks. The
  candidate stage (11,703) keeps its 32-word result buffer in flops with a write enable on each word, and the
  permute stage (7,371) is two GF(2) address and position maps over 16 LLRs a cycle.
- The top has 24,439 cells (75% over). The register file (8,020) holds the 1,024-bit frozen mask in flops
  with its popcount for K and its read-back multiplexer. The selector (4,993) compares eight metrics and
  buffers the winner's words, the spine (4,000) registers the broadcast and return bundles, and the two
  schedule generators take 4,787.

PES = 16 is the only value that gives 72 macros, because the bank width is 8 P bits. At P = 8 a frame takes
2,048 + 128 x 5 = 2,688 cycles, and at P = 32 it takes 2,048 + 32 x 3 = 2,144, so the frame time moves by
under 20% across the accepted range.

Frame schedule
--------------

The sequencer in the top runs two schedule streams and broadcasts both to every lane. The core stream
drives the SC core for 2,304 cycles a frame. The candidate stream drives the candidate stage of the frame
that the core has just finished.

- Decode of frame n starts when its channel buffer holds all 32 beats in every lane, the core has finished
  frame n-1, and the result of frame n-2 has left ``dec_``.
- The candidate stream of frame n starts when the core has finished frame n and the result of frame n-1 has
  left ``dec_``. A long stall on ``dec_`` therefore stops decoding instead of overwriting a result.
- The core reads the channel memory only in the two 32-cycle stage-9 operations. The candidate stream's
  metric pass reads the frame's channel buffer on other cycles, and the buffer is released after it.
- The first channel read of a frame comes at least one edge after the last beat's write in every lane.

Floorplan
---------

Lane
~~~~

The lane's placed cells take 5,475 um2 and its macros 1,315 um2. At the specified 54% utilization the
core is about 12,500 um2, so the lane is 114.048 x 113.940 um (a whole number of rows and of M6 pitches),
with a 1.08 um margin round the core. Placement measured 54.3%.

Every pin is on the west edge, which faces the spine, with ``clk`` at the middle of the edge. Data flows
from the pins through the permute stage to the channel memory, through the SC core to the banks and back,
and out through the candidate stage. The channel memory stands nearest the permute stage and the stage-9 PE
inputs, and the banks adjoin the PE array. Macros are placed R0, MX, MY or R180 with their pin edges facing
a channel, because their M4 supply pins need M5 straps across them.

Top
~~~

Lanes stand in four rows of mirrored pairs either side of a vertical spine. Right-hand lanes are placed R0
and left-hand lanes MY, so every lane's pin edge faces the spine and the two lanes of a pair take their
clock at the same height. The spine and the channels between rows are at most 12 um wide. The remaining top
logic sits in a south strip. ``clk`` and the ``reg_`` pins are at the southwest corner, and the ``llr_`` and
``dec_`` pins on the south edge at the foot of the spine.

Each lane's scan ports sit on the south edge below its own column, either side of the ``llr_`` and ``dec_``
pins: the left column's 128 west of them (x = 71.3 to 95.7 um), the right column's, ``scan_en`` and the top's
own 20 east of them (x = 145.4 to 173.8 um), at 0.192 um on M5, with the upper rows nearest the spine. So no
chain crosses the spine, and none starts more than 13 um beyond the M6 strips beside it (x = 80.1 to 160.9 um),
where the top's nets climb to M7 over the lanes. With every scan port east of the ``dec_`` pins, out to
x = 239 um, the lanes' chains ran 60 to 120 um sideways on M2 to M4 and carried most of the top's slews (runs
slew-1 and slew-2). The floorplan check holds each lane's scan ports below its column and every scan port
within 15 um of the strips.

With lanes of 114.048 x 113.940 um, a 10.8 um spine, 4.32 um row channels, a 27 um south strip and a
1.08 um margin, the die is 241.056 x 497.880 um.

Spine tracks
~~~~~~~~~~~~

=====  =========  ===========  ==========================  =============================================
layer  direction  pitch (um)   tracks in a 12 um spine     use
=====  =========  ===========  ==========================  =============================================
M3     vertical   0.036        333                         short spine connections, row taps
M5     vertical   0.048        250                         broadcast and return bundles
M7     vertical   0.064        187                         long bundles, also over the inner 35 um of
                                                           each lane column (about 550 tracks a side)
=====  =========  ===========  ==========================  =============================================

About 1,000 vertical signals cross the foot of the spine (broadcast 240, returns 400, configuration 40,
scan 280). The spine alone has 770 tracks, so the long bundles run on M7 over the lanes. M7 is vertical, and
the top needs a horizontal layer over the lanes to reach those tracks, so each lane leaves M6 over the 35 um
next to the spine to the top and routes its own signals on M6 only beyond it. Without that strip the top's
global route did not converge. The 280 scan nets climb to M7 in the strip on their own lanes' side, since
their ports lie below their columns, and none crosses the spine.

Lane routing
~~~~~~~~~~~~

The permute stage is a crossbar: two GF(2) maps over 16 LLRs a cycle, whose nets run across the whole stage.
At the common placement density it sat in about 1,430 um2 of the lane's northwest corner at 63% cell
density, and the detailed router left 7,000 of its 8,470 markers there after two rounds (run route-3). Two
changes, both judged at placement and global route before routing again:

- Global placement holds the corner from x = 2 to 66 um and y = 66 to 112.8 um at half density, through a
  partial blockage that is removed after it. The stage then spread over about 3,200 um2 (x = 10 to 87 um,
  y = 67 to 109 um for 90% of its cells), and the placed WNS at SS went from +98 to +73 ps (run place-6).
- Global route takes 50% of M2's tracks and 40% of M3's out of its own hands (the flow's default is 25% on
  every layer), 20% of M4's and 15% of M5's and M6's. Demand moved up: M2 112,000 and M3 190,000 gcell
  tracks (from 152,000 and 225,000), M4 to M6 240,000 (from 139,000), with no overflow (run grt-3).

The detailed router then began with 14,687 violations (from 22,742) and ended clean after 14 rounds in 40
minutes on 12 threads (run route-4).

Clocking
--------

The clock enters at the southwest corner, runs east along the south strip to the spine and up to an H-tree
root at mid-height. Branches of equal length reach the four row taps. Each tap drives the pins of its two
lanes over mirrored routes. Trunk buffers are SLVT BUFx16f about 60 um apart. The plan routed the trunk on M6
and M7 at double width and spacing, but the flow gives its nets no non-default rule, and the router takes
M5 for most of it (the routed trunk, build trees-1): the stages from the spine's foot to the H-tree root run
63 to 118 um of M5 with M4 jogs, which is the layer that the tree builder estimates them on.

The top's own registers hang on five trees that the tree builder makes (flow/aesc_top/clock_trunk.tcl):
clk_top for the south strip, and clk_top_r0 to clk_top_r3 for the spine and the channels, each from the
H-tree branch of the nearest lane row, beside its tap. clk_top is fed from the H-tree root by a branch of its
own: a tap buffer beside the root and three BUFx16f stages down the spine, 2 um east of the trunk, to the top
of the south strip, so that, like the lane pins, it is reached through trunk buffers and wire
(``TOP_SOUTH_BRANCH``). Until build clean-2 it hung from the foot of the spine behind up to 19 pads. Each tree is padded at
its root with BUFx4f stages (about 14 ps each at SS) until the mean arrival of its registers is within
7.5 ps of the lanes' mean sink (the lane pins plus the mean of the lane view's clock tree paths), first on
estimated wires after the tree and again in the ECO stage on the extracted routed level
(flow/aesc_top/clock_align.tcl). One tree for all the top's registers, as first built, put its root at
their centroid halfway up the spine and spread them over 136 ps routed (runs cts-6 and route-5).

===========================================  ==============  ==============  ==========================
budget at SS                                 nominal         with 5% derate  routed (clean-6)
===========================================  ==============  ==============  ==========================
clock port to each lane pin                  280 ps or less  294 ps          378 to 386 ps
spread between the eight lane pins           10 ps                           12 ps (11 ps at FF)
lane pin to lane sinks                       220 ps or less  231 ps          176 ps
skew inside a lane                           30 ps                           32 ps (28 ps at FF)
top sinks against the mean lane sink         within 15 ps                    41 ps (31 ps at FF)
insertion, port to any sink                  540 ps          570 ps (limit   562 ps (590 derated)
                                                             600)
skew across both levels                      55 ps           about 90 ps     49 ps (78 derated); at FF
                                                             (limit 100)     42 ps (62 derated)
===========================================  ==============  ==============  ==========================

The routed column is read by the own checks on the final databases of the record build clean-6
(``make clock-report-aesc_lane`` and ``make flat-timing``, flat across both levels with each lane's SPEF).
Derated skew is taken between the latest late and the earliest early sink less the difference on their common
path, which timing credits back. The specification's targets are met at both corners: insertion 590 ps
derated against 600, skew 78 ps derated at SS and 62 ps at FF against 100. The plan's own budgets still miss.
The trunk to the lane pins takes 378 to 386 ps against 280. The trunk and H-tree carry no rule and no fixed
layers, so the pin spread follows the router. In build trees-1 (and clean-3) the H-tree's lower half climbed
to M6 and M7 and back beside the south strip's branch (20 and 57 vias against 8 and 18), and rows 0 and 1
took their clock about 15 ps after rows 2 and 3, a spread of 25 ps (run spread-1). Since clean-4 the lower
half leaves its straight track for M4 jogs over lanes 0 and 2 and routes on M6 and M7 (182 um for a span of
118), and row 1 sets the spread. Since clean-5 the partition budget stage gives the top's tree r1, which hangs on
that branch beside row 1's tap, a BUFx4f root in place of a BUFx16f for its 1 fF load, and two LVT pads to keep
the tree where it was: row 1 comes 1.9 ps earlier and the spread is 12 ps (run budget-2). A non-default rule
with fixed layers on the H-tree's nets, or routing them ahead of the signal nets, is the fix for the next
build. The insertion budget of 540 ps is missed by 22 ps,
and the lane's padded tree adds about 14 ps to its mean sink. The lane's skew is 32 ps against 30, and the
top's registers still spread 41 ps about the lanes' mean sink at SS and 31 ps at FF. Each row's tree has its
mean 15 to 20 ps before that sink flat, where the ECO's alignment, which takes the lanes' mean from the lane's
timing view, put them within 11 ps, and each tree's earliest sinks lie 14 to 22 ps before its mean at FF. The
partition budget stage takes the earliest trees later by threshold swaps: r0's four delay pads and
``clk_top``'s root in LVT, 3 ps at FF and 5 ps at SS (run align-1).

Three changes answer these causes, each read against the requirements and this plan before a build (design
review rows C1 to C14): a register on a branch net of a top tree moves to a leaf net of its tree; the lane's
early branches take pads (run lanebr-2 took the lane's skew to 31 ps at SS and 27 ps at FF, with the mean
sink 17 ps later); and the south strip's tree is fed from the H-tree root down the spine, in place of its pad
chain. Build trees-1 takes all three (``TOP_BRANCH_REGISTERS``, ``LANE_BRANCH_TOLERANCE``,
``TOP_SOUTH_BRANCH``). It meets the specification's skew at both corners, 87 ps derated at SS and 70 ps at FF
against 116 and 122 ps in clean-2, as the review estimated for the three together (78 to 88 ps and 66 to
82 ps).

The derate adds 5% to insertion. SRAM clock
pins behind their gates are balanced with the flops, never on a separate macro tree.

Port budgets count from the mean clock arrival at the port registers, which is where the sign-off timing
check measures them. The integration notes publish that arrival so that the logic outside is clocked to it.

Partition budgets
~~~~~~~~~~~~~~~~~

The lane's constraints count every port budget from the mean clock arrival at its own registers. In place,
those registers are clocked from the lane's clock pin, and the top's registers across each crossing hang on
the top's own trees. A lane that passes alone also passes in place when each of its budgets covers what the
top actually takes of the cycle, counted from the same mean arrival. We derived these budgets first from the
flat timing of route-7 (ECO at zero rounds) with the signed-off lane of route-6, run views-1 (the tables
below), and the lane's constraints now hold it to them (see Budgets).

Clock arrivals
^^^^^^^^^^^^^^

Arrivals are in ps from the ``clk`` port, without derate. The skew is the clock arrival at the top's port
registers less the lane's mean sink, over the registers that drive the lane's inputs and capture its
outputs. Scan pins are left out, since they run to the top's ports.

=========  ===  =========  ==========  ===========  ===  =========  ==========  ===========
lane       SS   SS mean    SS skew,    SS skew,     FF   FF mean    FF skew,    FF skew,
           pin  sink       inputs      outputs      pin  sink       inputs      outputs
=========  ===  =========  ==========  ===========  ===  =========  ==========  ===========
0          381  531        -50 to 1    -20 to 0     287  384        -78 to -2   -20 to -3
1          381  530        -50 to 2    -20 to 2     286  383        -77 to -2   -20 to -2
2          376  526        -45 to 7    -16 to -8    282  379        -73 to 3    -16 to -9
3          375  525        -44 to 8    -15 to -8    281  378        -72 to 3    -15 to -8
4          374  523        -42 to 9    -13 to -1    281  378        -72 to 4    -14 to -6
5          373  523        -42 to 10   -12 to -2    280  377        -71 to 4    -14 to -6
6          368  518        -37 to 15   -5 to 4      276  373        -67 to 8    -9 to -1
7          368  517        -36 to 16   -4 to 5      275  372        -66 to 9    -8 to 0
=========  ===  =========  ==========  ===========  ===  =========  ==========  ===========

The clock reaches the lane pins 368 to 381 ps after the port at SS and 275 to 287 ps at FF, so the lane's
source latency should read 375 ps rather than 280. It cancels in the lane's own checks, which count from its
own mean, but it is the figure that the integration notes give for each pin.

The skews have two sources. Most port registers hang on the row trees ``clk_top_r0`` to ``clk_top_r3``,
within 20 ps of the lanes' mean sink. The three registers ``u_spine/g_row[2].cand_addr_q[2]`` to ``[4]``
hang on the south strip's tree ``clk_top``, which arrives 66 to 78 ps before the lanes' mean sink at FF and
36 to 50 ps before it at SS. They drive the ``cand_addr`` pins of all eight lanes.

Derivation
^^^^^^^^^^

Let L be the clock arrival at the lane pin, M the mean arrival at the lane's registers in place, and u the
derate spread of the lane pin's branch below the point it shares with the top register, which clock
reconvergence does not credit back. All are taken with the 5% derate, late or early as the check uses them.
For an input pin p whose data reaches it at D(p), the top uses

- I_max(p) = D_late(p) - M_late + u, at SS;
- I_min(p) = D_early(p) - M_early - u, at SS and FF.

For an output pin p on which the top's capture register puts the required time R(p) (setup) or H(p)
(hold), the top leaves the lane

- O_max(p) = L_late + (M_early - L_early) + 1000 - 30 - R(p), at SS;
- O_min(p) = L_early + (M_late - L_late) + 8 - H(p), at SS and FF.

Written with the skew s = (top register) - M, these are I_max = s + t_cq + t_wire + u for inputs and
O_max = t_wire + t_setup - s + u for outputs, where t_wire runs between the top register and the lane pin.
The lane alone is safe in place when its max budgets are at least the largest of these and its min budgets
at most the smallest. The figures below are in ps, with the derate.

======  ==========  ============================  ===========  ==============================
lane    input max   input min (SS, FF)            output max   output min (SS, FF)
======  ==========  ============================  ===========  ==============================
0       267         30, -36 (``cand_addr[2]``)    230          -9, -6
1       223         31, -36 (``cand_addr[2]``)    219          -14, -10 (``cand_metric[8]``)
2       361         117, 52                       165          -1, 0
3       362         67, 28                        176          -2, -1
4       523         100, 42                       279          -10, -5
5       524         73, 31                        211          -10, -4
6       584         95, 41                        215          -7, -2
7       585         110, 48                       214          -7, -2
======  ==========  ============================  ===========  ==============================

The input max is set by ``sch_core[16]`` in the far rows. The broadcast registers are one set near row 0
(y = 60 to 130 um), because synthesis merged the row taps' equal registers into ``u_spine/g_row[2]``, so the
``llr_``, ``sch_`` and ``cfg_`` nets climb the spine to rows 2 and 3. The output max is set by ``cand_valid``
of lane 4, captured on row 1's tree.

Two effects are not in the table. Transitions at the lane's input pins reach 833 ps at SS (1,028 of the
2,296 pins are over 320 ps), while the lane alone is driven by a BUFx4 cell. The lane's first cell then takes
up to about 100 ps more in place (``sch_core[16]`` of lane 7: 131.6 ps against 33.1 ps alone). The lane's own
reference register also differs from the mean by up to 7 ps.

Budgets
^^^^^^^

With the top as routed in route-7, a lane that passes alone passes in place with these budgets:

=================  ===================  ========  ==================================================
budget             until build clean-2  needed    in the lane's constraints now
=================  ===================  ========  ==================================================
input, max         250 ps               700 ps    600 ps
input, min         0 ps                 -45 ps    -20 ps
output, max        250 ps               300 ps    300 ps; 500 ps for ``scan_out``
output, min        0 ps                 -20 ps    -20 ps
scan ports, shift  250 ps               4.39 ns   45% of the period (4.5 ns), from build trees-1
source latency     280 ps               375 ps    375 ps
=================  ===================  ========  ==================================================

The input max of 700 ps includes 100 ps for the slow transitions. The input min of -45 ps asks the lane for up
to 27 ps more hold on its inputs.

The lane was first built with 700 ps and -45 ps together. Its boundary flops could not meet both: the hold
buffers that -45 ps called for at FF took the setup that 700 ps left at SS, and the routed lane ended its ECO
at -6.3 ps of setup and -6.2 ps of hold, both on ``llr_data_q`` and ``llr_beat_q``. The flat check's budget
section, run on build clean-2, then read what the top takes on the routed design rather than route-7's: at
most 540 ps on an input (``llr_data[190]`` of lane 7), and no input earlier than +52 ps at SS and +2 ps at FF,
since the row trees and the south strip's tree were aligned to the lanes after route-7. The lane's
constraints therefore take 600 ps and -20 ps for the inputs, which cover clean-2's figures with 60 ps and
22 ps to spare. ``scan_en`` keeps 250 ps and 0 ps: it comes from the top's ``scan_en`` port through the spine's
buffers, not from a top register, and changes only with the shift clock, which the top's sign-off times it
against; at 700 ps its fanout to 5,322 scan flops was 70 ps short in the flow, which times the shift paths
without case analysis. The scan outputs run to the top's ports, which take up to 452 ps of the cycle on
clean-2 in function mode, so they have 500 ps.

In shift mode the scan ports run between the lane and the top's own scan ports, where the tester has 40% of
the 10 ns shift period each way. The top's wires add up to 0.4 ns at SS (flat timing on build trees-1:
``scan_in`` 4.11 to 4.39 ns, ``scan_out`` 4.06 to 4.32 ns), so the lane's scan ports take 45% of the period
in shift, 4.5 ns each way, and keep the function budgets above in function mode. With the function budgets
in both modes, flat timing failed every lane's scan ports in shift.

Flat timing now measures every lane instance against these budgets, by the formulas above, with the spread
u taken from the clock tree between the launching register's clock pin and the lane's pin (``make
flat-timing``, lines ``partition``). An input max of 0 ps must fail it (``make flat-timing-bad``).

The top's own flow does not see these budgets: its placement and repair time each lane output through the
lane's timing view against the whole period. In record build clean-4 the placer put row 3's valid register
beside the AND gate of all rows' valid flags, 248 um down the spine from its row, and lanes 6 and 7 took 314
and 313 ps of their 300 ps output max (run budget-2). A stage on the routed top after the slew residue
(flow/common/budget_eco.tcl) reads each lane output's share by the output max formula above, with the lane's
mean early insertion (148 ps at SS, from flat timing) in place of the sinks that the view lacks, and
rebuffers the wire into each register that comes within 30 ps of the budget. In clean-6 it rebuffered row 3's
valid register and two of row 2's return registers, and flat timing reads 123 to 264 ps of 300 (lane 4's
``cand_valid`` the worst).

Cross-check against flat timing (run views-1): for ``cand_addr_q[2]`` of lane 0 at FF, the lane alone has
+27.4 ps of hold, and the derived -36.1 ps predicts -8.7 ps in place, against -2.5 ps read flat. The derived
figure is 6 ps pessimistic because of the slower input transition in place. For ``sch_core_q[16]`` of lane 7
at SS, the lane alone has +561.4 ps, and the derived 585 ps predicts +226 ps, or +126 ps once the 100 ps of
the slow transition is added. Flat timing reads +126.0 ps.

Power
-----

The specified macro power is 1.8 mW per 64x64 macro and 1.2 mW per 32x46 macro, 12.6 mW a lane and
100.8 mW for the design. At the typical corner's 0.7 V that is 2.57 mA per 64x64 macro, 1.71 mA per 32x46
macro and 18.0 mA a lane.

The static IR-drop limit of 3% per rail is shared out as 0.5% inside the lane, fed at its M6 pins, and 2.5%
at the top, fed at the baseband's bumps. These are assumed to alternate VDD and VSS every 25 um along the M9
straps (50 um per rail), each modelled as source points under a 16 um pad.

Measured on the signed-off lane (run signoff-lane-4, typical corner, bench workload): 31.16 mW a lane, or
2.40 W/mm2 over its 12,995 um2; each 64x64 macro (channel memory) 0.263 mW (0.38 mA at 0.7 V), each 32x46
macro (banks) 0.569 mW (0.81 mA), 4.2 mW for the nine, of which 1.16 mW is their leakage. Sign-off's own
macro power figure for the lane reads 16.8 mW; the difference from the nine instances' rows is not broken
out here. The lane's drop is 0.491%
(3.4 mV), after one more M5 strap pair between the third bank macro and the channel memory, where the regular
strap fell in the macro's halo and left 4.3 um of rail fed from one side (0.576% before, run signoff-lane-3).
With pads on the lane's early clock branches the drop rose to 0.498% (run lanebr-2), set by one leaf clock
buffer at the east end of the 4 um gap between two bank macros, whose rails had a strap pair at their west end
only, 1.0 mV above any other point. Each gap between the bank macros now has a second pair at its east end.
At the top, the south strip's last row under the first lanes is removed: its ground rail met no M5 strap and
read 6.6% (run signoff-top-2).

Each macro's ``rclk`` and ``wclk`` are gated by its read and write enables. The Liberty views charge 1.345 pJ
to every clock edge on both pins, 5.4 mW a macro ungated at 1 GHz. The channel memory is accessed on about
130 of 2,400 cycles and the banks on about 640, so gating brings the figure near the specified power.
