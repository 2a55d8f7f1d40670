# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** both levels are signed off from one `make signoff SIGNOFF_ARGS=--record` on an empty build
folder (build clean-2, commit 9b12910): **SIGNOFF PASS** for `aesc_lane` (signoff-lane-10) and for `aesc_top`
(signoff-top-11, 29 checks). The release runs on that build passed at both levels (release-2-lane, 29
checks; release-2-top, 30 checks), so release 2 is made for the whole design. Build clean-2 gave byte for
byte the final databases of the earlier builds clean-1 (lane) and pins-1 (top), so rows that name those
runs hold for it. The skew target across both levels is still missed (see Open).

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of build pins-1 (the same database as clean-2), drawn by the flow's final stage: eight lanes
in four mirrored pairs beside the
spine, the top's M7 crossings over the 35 um M6 strips beside the spine, the rest of the top in the south
strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, top / lane | 26 of 30 / 14 of 20 | 28 of 30, 93% / 18 of 20, 90% | signoff mutants, signoff-top-11 / signoff-lane-10 | 9b12910 |
| coverage, lines and branches | 90% | 99.8% and 99.3% (top), 99.5% and 98.5% (lane) | signoff coverage, signoff-top-11 / signoff-lane-10 | 9b12910 |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks and the record written, setup +62.0 ps SS, hold +6.3 ps FF, IR 0.491% | signoff-lane-10 (clean-2) | 9b12910 |
| lane release | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 29 checks (record compared) | release-2-lane (clean-2) | 9b12910 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks and the record written; worst slew 0.315 ns (limit 0.32), worst clock pin 50.9 ps at typical (60) | signoff-top-11 (clean-2) | 9b12910 |
| top release | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 30 checks (record compared, DRC 31 minutes) | release-2-top (clean-2) | ac37c99 |
| setup / hold, top alone | 0 | +25.3 ps at SS / +11.3 ps at FF | signoff-top-11 | 9b12910 |
| slews and clock pin slews, top | Liberty's 0.32 ns / 60 ps at typical | none over (3 slews and one clock pin before the residue stage, signoff-top-9; 7 slews in signoff-top-8) | signoff-top-11, residue-1 | 9b12910 |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +19 ps (SS, func), hold +6 ps (FF): closed; no transition over its limit | `make flat-timing` in clean-2 | 9b12910 |
| insertion, port to any sink | 600 ps derated | 556 ps, 584 ps derated (meets) | `make flat-timing` in clean-2 | 9b12910 |
| skew across both levels | 100 ps | SS 72 ps, 116 derated; FF 93 ps, 122 derated (open) | `make flat-timing` in clean-2; pair-1 | 9b12910 |
| hold buffers | under 10% of cell area | lane 3.97%, top 7.20%, whole design 4.20% | `make area-report` in clean-2 | 9b12910 |
| SLVT cells | at most 32% | lane 21.17%, top 13.19%, whole design 20.60% | `make area-report` in clean-2 | 9b12910 |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | `make area-report` in clean-2 | 9b12910 |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.491% / 1.05% VDD, 1.22% VSS | signoff-lane-10 / signoff-top-11 | 9b12910 |
| power, whole design (typical, bench workload) | | 260.6 mW | signoff-top-11 | 9b12910 |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 10 minutes of `make test` alone (ci-21); 13 minutes beside the top's release run (ci-20) | ci-21, ci-20 | 98a4434, ac37c99 |

Rows come from build clean-2 and its sign-off runs. The run records in runs/ give each run's log lines,
and runs/runs.csv lists every run, failed ones too.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit ac37c99 passed `.ci/run`, with 13 minutes of `make test`, beside the top's release run (ci-20) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels, and the floorplan check of the placed top); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of signoff-top-10, which clean-2 rebuilt byte for byte |
| `make final-aesc_lane`, `make final-aesc_top` | one level to GDS; `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-` and `eco-` stop earlier |
| `make model`, `make bench`, `make pictures` | the reference model and schedule count, the top-level bench, the pictures |

A stage starts again only when the content of one of its inputs changes. `build/` holds every result and is
not committed.

## Documents

- `doc/plan.rst`: the plan of record (specification, floorplan, clocking, partition budgets, power, sizes).
- `doc/interface.rst`: everything seen at the top's ports and registers.
- `doc/integration.rst`: how to place the decoder; `doc/clock_tree.rst`: the clock tree and its arrivals.
- `doc/design_review.rst`: the review table. `runs/`: the run table and records.

## Open

- **Skew across both levels** (flat timing in build clean-2): 116 ps derated at SS and 122 ps at FF,
  against 100. The pair that sets it at both corners is the lanes' latest sink and one top register,
  `u_regport/core_rdata[8]`, which the tree builder hung on a branch net of `clk_top` beside 11 buffers, 9 ps
  before the next sink of the design (run pair-1). Their paths part in the south strip, so only 12 ps of the
  derate is taken back. Behind that register stand the south strip's tree, whose pads are cell delay and
  leave it 48 ps before the lanes' mean sink at FF, and each lane's own skew of 45 ps, which lies between
  branches of equal depth (no lane flop hangs behind a clock gate). Three changes were read against the
  requirements and the plan before any build (review rows C1 to C14). Three earlier attempts at the top's
  pads alone (alignment after the tree, again in the ECO, and pad removal) left the figure where it is.
  - a register on a top tree's branch net moves to a leaf net of its tree (`TOP_BRANCH_REGISTERS`, off;
    tried on the tree stage's database of pins-1 only). The clock report now fails on such a register, and
    so fails the signed-off top on this one;
  - pads on the lane's early branches (`LANE_BRANCH_TOLERANCE`, off). Run lanebr-2 took the lane's skew from
    45 to 31 ps at SS and from 34 to 27 ps at FF, with the lane signed off alone (SIGNOFF PASS, lock N/A in
    its scratch build), setup +42.0 ps and an IR drop of 0.498% of the lane's 0.5%;
  - the south strip's tree fed from a branch of the trunk in the spine, in place of its pad chain (the plan's
    branch balanced to the taps), with one or two pads left as trim.
  By the reading's estimate, not a timing run, only all three together meet 100 ps at both corners (78 to
  88 ps at SS, 66 to 82 ps at FF). The third is not built yet, and all three need a build of both levels,
  new lane views and a new lane sign-off and release.
- **The plan's clock budgets** miss too: lane pins 375 to 383 ps (budget 280), pin spread 12 ps (10), lane skew
  44 ps (30), top alignment 49 ps at SS and 72 ps at FF (15).
- Partition budgets are derived in the plan but the lane's constraints still take 250 ps and 0 ps.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- The lane's metric sums still rest on a `[[retimed]]` entry. A packed declaration of `quad` removes the name
  collision (retimed-1), and waits for the lane's next rebuild.
- The ECO's extraction is written twice, in flow/common/eco.tcl and in flow/common/extract.tcl, which the stages
  after it share. They were left apart in build clean-2 so that it rebuilt the signed-off databases, and merge
  when the ECO next changes.
- The test automorphisms give no SC ensemble gain.
