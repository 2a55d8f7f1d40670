Clock tree of aesc_top
======================

One tree carries the core clock ``clk`` from the top's clock pin to every sink of both levels: the top's
trunk and H-tree to the eight lane pins, each lane's own tree, and five trees for the top's registers.
``reg_clk`` has a small tree of its own in the south strip for the register port and is not covered here.

Structure
---------

- **Trunk.** From ``clk`` at the southwest corner east along the south strip to the foot of the spine, then
  north up the middle of the spine to the H-tree root, halfway between rows 1 and 2. It is about 560 um of
  wire with SLVT BUFx16f repeaters at most 80 um apart. The plan put it on M6 and M7 at double width and
  spacing, but its nets carry no non-default rule, and the router takes mostly M5 with M4 jogs (build
  trees-1), the layer on which the tree builder estimates them.
- **H-tree.** From the root, branches of equal length (one and a half row pitches) reach the four row taps.
- **Row taps.** Each tap drives the ``clk`` pins of its row's two lanes, 5.4 um to either side, over mirrored
  routes. Each lane has its pin at the middle of its spine-facing edge, so the two lanes of a pair take their
  clock at the same height.
- **Lane trees.** Each lane builds its own tree from its pin to every flop and to both clock pins of its nine
  register files. The register files' clock gates hang two stages above the leaves, so that the SRAM clock
  pins are balanced with the flops and never sit on a separate macro tree. The 50 loads two stages above the
  leaves (32 buffers and the 18 gates) are then padded at their inputs, each with a copy of its own buffer
  (a BUFx12f ahead of a gate), until every branch's mean sink lies within 6 ps of the latest one
  (``LANE_BRANCH_TOLERANCE``, flow/aesc_lane/clock_branches.tcl).
- **The top's register trees.** ``clk_top`` serves the south strip and ``clk_top_r0`` to ``clk_top_r3``
  serve the spine and the channels of each lane row from the H-tree branch of that row. ``clk_top`` is fed
  from the H-tree root by a branch of its own, a tap buffer beside the root and three BUFx16f stages down the
  spine 2 um east of the trunk, so that it reaches the south strip through trunk buffers and wire as the lane
  pins do (``TOP_SOUTH_BRANCH``); until build clean-2 it hung from the foot of the spine behind up to 19
  pads. A register that the tree builder hangs on a branch net beside clock buffers is moved to the nearest
  leaf net of its tree (``TOP_BRANCH_REGISTERS``, flow/aesc_top/clock_leaves.tcl). Each tree is padded at its root with BUFx4f stages until the mean arrival of its registers is
  within 7.5 ps of the lanes' mean sink, first on estimated wires after the tree and again in the ECO stage
  on the extracted routed top, where the second pass may also take pads out of a tree that came out late.
  Pads go in and come out between the root and the first pad, so that the tree net keeps its driver and its
  extracted wire (run eco-14). The partition budget stage on the routed top gives ``clk_top_r1`` a BUFx4f
  root and two LVT pads (``flow/aesc_top/budget.mk``), which unloads the lower H-tree branch and keeps the
  tree within 1 ps of its place at SS. The same stage puts ``clk_top_r0``'s four pads and ``clk_top``'s root
  in LVT, which takes the top's earliest sinks 3 ps later at FF and 5 ps at SS (run align-1).

The lane is built with 375 ps of source latency at its ``clk`` pin (its constraints; 280 ps until build
clean-2), and the top's tree is
balanced against the lane's timing views. The routed arrivals at the lane pins are in the first table below.

Arrivals
--------

The tables below are written by ``flow/checks/clock_table.py`` (``make clock-table``) from the logs of the
flat timing check (``make flat-timing``), which reads both levels' netlists with each lane's extraction. The
caption names the run that they come from. Figures at the SRAM clock pins rest on the register files'
typical-only models and are estimates.

.. include:: clock_arrivals.rst

Against the specification
-------------------------

The specification allows 600 ps of insertion from the clock port to any flop or SRAM clock pin and 100 ps of
skew across both levels, both with the 5% derate. The plan splits that into the budgets of the second table
at SS without derate: 280 ps from the port to each lane pin, 220 ps inside a lane, 30 ps of skew inside a
lane, 10 ps between the eight lane pins and 15 ps between the top's registers and the mean lane sink.
Insertion is judged at SS, where it is largest, and skew at SS and FF, because at FF it decides hold.

Skew is measured over every flop and SRAM clock pin of both levels, as the latest arrival less the earliest.
Derated, the latest is taken late and the earliest early, and the derate acts only below the point that
their clock paths share, since the common path's pessimism is removed.

In the run of the tables, both targets are met: insertion 563 ps, 592 ps derated, and skew 87 ps derated at
SS and 70 ps at FF (116 and 122 ps in build clean-2). At SS the pair that sets the skew is lane 0's latest
sink (the write clock pin of its channel memory 1) and a sink of lane 7, whose paths part at the H-tree root,
so 31 ps of derate is taken back. The three changes that took it there:

- The lane's early branches take pads, which brought the lane's own skew from 45 to 32 ps at SS.
- The south strip's tree hangs from the H-tree root through trunk buffers, not from the foot of the spine
  through pads, so it tracks the lanes from SS to FF: its registers' mean lies 12 ps before the lanes' mean
  sink at SS and 11 ps at FF, derated, against 48 ps early at FF before.
- No top register sits on a branch net. The tree builder hung none there in this build, so the move behind
  ``TOP_BRANCH_REGISTERS`` had nothing to do; in build clean-2 ``u_regport/core_rdata[8]`` sat on one and
  arrived ahead of every other sink.

Known risks
-----------

- **The far pair and the near pair.** Row 3 lies about 500 um of route from the clock pin and row 0 beside
  it. The H-tree gives all four rows branches of the same length, so the difference between the pairs comes
  only from the branches' loads. The risks table gives the far pair's pins and mean flop arrivals minus the
  near pair's.
- **SRAM clock pins against flops.** In each lane the SRAM clock pins sit behind their gates, two stages
  above the leaves. The risks table gives the SRAM pins' mean arrival minus the flops' mean, and how far the
  SRAM pins' earliest and latest arrivals lie from the flops' in each lane.
- **The H-tree's layers.** Its stages stand symmetrically about the root, but its nets take whatever layers
  the router gives them. In build trees-1 the lower half's two nets climbed to M6 and M7 beside the south
  strip's branch, with 2.5 and 3 times the vias and 30% more capacitance than the upper half's straight M5
  routes, and rows 0 and 1 took their clock about 15 ps after rows 2 and 3 (25 ps of spread). In the record
  builds clean-4 to clean-6 the lower branch leaves its straight track for M4 jogs over lanes 0 and 2 and
  runs on M6 and M7 (182 um for a span of 118). Since clean-5 the top's tree r1, which hangs on that branch
  beside row 1's tap, has a BUFx4f root for its 1 fF load, which takes row 1 1.9 ps earlier, and the spread
  is 12 ps at SS (run budget-2). Nothing fixes the H-tree's layers yet.
- **No non-default rule on the trunk.** The trunk and H-tree are routed at default width and spacing, so
  their delay depends on their neighbours, and static timing does not see crosstalk onto them.
- **Mirrored instances.** The left lanes are placed MY and the right lanes R0, and each tap reaches its two
  pins over mirrored routes of equal length. The risks table gives each row's MY pin minus its R0 partner.
- **The broadcast's hold at FF.** The spine's row-tap registers stand within 30 um of the lane pins and hang
  on the row trees, which are aligned to the mean lane sink. The shortest paths of the broadcast therefore
  depend on that alignment. The risks table gives the worst hold slack at FF with the derate, from the spine
  into the lanes and inside the top, where the broadcast pipeline runs from the foot of the spine to the row
  taps.
