lanebr-2: pads on the lane's early clock branches
=================================================

The lane's skew of 45 ps at SS lies between branches of equal depth. Every lane flop hangs five buffers below
the lane pin with no gate on its path, and the mean sink arrival of the 50 loads two stages above the leaves
(32 buffers and the 18 gates of the register files) runs from 142 to 174 ps on the tree stage's estimate
of build clean-1. With ``LANE_BRANCH_TOLERANCE=6``, flow/aesc_lane/clock_branches.tcl pads each branch
whose mean lies more than 6 ps before the latest one, at its input, with a copy of its own buffer (a
BUFx12f ahead of a gate, whose clock input is as large), timing every branch again after each pass. A
branch that a pad takes more than 6 ps past the target loses it again and is settled.

The run started from clean-1's placed lane in a scratch build with three threads (the flow's twelve were
taken by build clean-2), so its routing is not the one a twelve-thread build gives. A first
run, lanebr-1, padded the gates with BUFx4f. It was stopped in detailed routing once the tree stage's
estimate showed the smaller pads speeding up their parents (review row C1): 22.1 ps, against 18.1 ps with
BUFx12f.

::

  clock_branches: 50 branches, mean sink arrivals 458.5 to 492.2 ps
  clock_branches: pass 3, target 492.2 ps, 0 changes
  clock_branches: 11 pads removed
  clock_branches: 52 pads added

(The stage's arrivals include the lane's 280 ps of source latency.) The figures below are the lane's clock
report on the final databases, and the ECO's own timing.

====================================  ===================  ===================
final lane                            clean-1              lanebr-2
====================================  ===================  ===================
skew at SS, nominal / derated (ps)    45 / 60              31 / 47
skew at FF, nominal / derated (ps)    34 / 45              27 / 38
insertion at SS, max (ps)             176                  182
mean sink at SS (ps)                  153                  170
setup at SS, ECO end (ps)             +62.0                +42.0
hold at FF, ECO end (ps)              +6.3                 +6.5
hold buffers after the tree           2,894                3,111
====================================  ===================  ===================

The pads take the lane's skew from 45 to 31 ps at SS, 1 ps over the plan's budget of 30, and under it at FF.
What is left lies inside the branches, which the pads do not touch (on clean-1, up to 17 ps routed between
the leaves of one branch). The mean sink moves 17 ps later and the latest 6 ps, so the top's trees, aligned to the lane
view's mean, must be aligned again on new views. Setup at SS falls by 20 ps. The reading of row C5 expected the
loss on the register files' read paths, whose clock pins the pads move against the flops that capture them;
the worst paths were not traced.

The lane's sign-off, run on that scratch build (``-j 4``), passed every check that applies there, the lock
excepted (N/A outside the project's checkout)::

  SIGNOFF PASS aesc_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures against signoff-lane-10: setup +42.0 ps at SS (+62.0), hold +6.5 ps at FF (+6.3), power 31.60 mW
(31.16), and IR drop 0.498% against 0.491%, which leaves 0.002 points under the lane's 0.5%. The pads are
therefore within every limit, but the IR margin is nearly gone (review row C4).

Not done: new lane views and a top on them, so the effect across both levels is estimated only (review rows
C3 and C7). The pads stay behind ``LANE_BRANCH_TOLERANCE``, empty by default, so the signed-off lane is built
as before.
