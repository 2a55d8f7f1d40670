# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** both levels of build trees-1 give **SIGNOFF PASS**: `aesc_lane` (signoff-lane-12, 28 checks) and `aesc_top` (signoff-top-13, 29 checks), both with the lock check passed and the record written. Build trees-1 (runs/trees-1.rst) takes the clock tree changes that meet the skew target across both levels (87 ps derated at SS, 70 ps at FF), the lane's partition budgets, the packed metric sums and more lane power straps. It started from an empty folder, but its lane was built in a scratch clone and copied in, so it is not yet the record build of one `make signoff`; that build and the release runs are open. Release 2 (build clean-2, commit 9b12910) stands as the last release.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of build trees-1, drawn by the flow's final stage: eight lanes in four mirrored pairs beside the
spine, the top's M7 crossings over the 35 um M6 strips beside the spine, the rest of the top in the south
strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, lane (all / control draw) | 85% / 70% | 28 of 30, 93% / 18 of 20, 90% (four survivors that cannot change an output, run mutants-1) | signoff-lane-12 | e0a6139 |
| mutants caught, top (all / control draw) | 85% / 70% | 28 of 30, 93% / 20 of 20, 100% | signoff-top-13 | 7fe87c9 |
| coverage, lines and branches | 90% | lane 99.5% and 98.5%; top 99.8% and 99.3% | signoff-lane-12, signoff-top-13 | e0a6139, 7fe87c9 |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (lock passed), record written; setup +3.5 ps SS, hold +10.5 ps FF, IR 0.369% VDD and 0.371% VSS, 31.54 mW | signoff-lane-12 (trees-1) | e0a6139 |
| lane RTL against its netlist | every register proved | 5,534 of 5,534 registers proved, no `[[retimed]]` entry left | signoff-lane-12 | e0a6139 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (lock passed), record written; no slew over 0.32 ns after the residue stage's repeater | signoff-top-13 (trees-1) | 7fe87c9 |
| setup / hold, top alone | 0 | +41.5 ps at SS / +10.6 ps at FF | signoff-top-13 | 7fe87c9 |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +4 ps (SS, func), hold +11 ps (FF): closed; no transition over its limit, in both modes | `make flat-timing` in trees-1 | 7fe87c9 |
| insertion, port to any sink | 600 ps derated | 563 ps, 592 ps derated (meets, 8 ps to spare) | `make flat-timing` in trees-1 | 7fe87c9 |
| skew across both levels | 100 ps | **meets**: SS 58 ps, 87 derated; FF 49 ps, 70 derated (116 and 122 derated in clean-2) | `make flat-timing` in trees-1 | 7fe87c9 |
| partition budgets, each lane in place | the lane's own constraints | function mode: every lane inside its budgets (input max up to 600 ps of 600, input min +40 ps, output max up to 288 ps of 300, output min -12 ps of -20); shift mode: the scan ports take 4.1 ns of the 10 ns shift period against the lane's 600 ps and 500 ps (open) | `make flat-timing` in trees-1 | 7fe87c9 |
| hold buffers | under 10% of cell area | lane 4.62%, top 5.80%, whole design 4.71% | `make area-report` in trees-1 | 7fe87c9 |
| SLVT cells | at most 32% | lane 21.42%, top 13.59%, whole design 20.87% | `make area-report` in trees-1 | 7fe87c9 |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | `make area-report` in trees-1 | 7fe87c9 |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.369% VDD, 0.371% VSS / 1.06% VDD, 1.24% VSS | signoff-lane-12 / signoff-top-13 | e0a6139, 7fe87c9 |
| power, whole design (typical, bench workload) | | 263.8 mW | signoff-top-13 | 7fe87c9 |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 9 minutes of `make test` (ci-24); 12 minutes beside the top's build (ci-23) | ci-24, ci-23 | 2a1dbee, 7fe87c9 |
| releases | SIGNOFF PASS with `--release` | not run on build trees-1; release 2 (release-2-lane, release-2-top) stands for build clean-2 at 9b12910 and ac37c99 | release-2 | ac37c99 |

Rows come from build trees-1 and its sign-off runs (runs/trees-1.rst). The run records in runs/ give each
run's log lines, and runs/runs.csv lists every run, failed ones too.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit 2a1dbee passed `.ci/run`, with 9 minutes of `make test` (ci-24) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels, and the floorplan check of the placed top); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of build clean-2 (signoff-top-10), not run on build trees-1 |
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

- **Record build.** Build trees-1 started from an empty folder, but its lane was built in a scratch clone and
  copied in with its stamps, and the top's slew residue stage was mended and run again within it (runs/
  trees-1.rst). One `make signoff SIGNOFF_ARGS=--record` from an empty folder on this commit, and the release
  runs after it, are still to be made. Release 2 stands for build clean-2 only.
- **The plan's clock budgets** still miss, though the specification's targets are met: lane pins 367 to 387 ps
  (budget 280), pin spread 25 ps at SS and 21 ps at FF (10; 12 ps in clean-2), lane skew 32 ps at SS (30),
  top alignment 47 ps at SS and 33 ps at FF (15), insertion 563 ps nominal (540) and 592 ps derated, 8 ps
  under the specification's 600. The pin spread comes from the H-tree's lower half, which the router takes
  up to M6 and M7 beside the south strip's branch while the upper half runs straight on M5: rows 0 and 1 are
  about 15 ps later (run spread-1, `make trunk-report`). No trunk net carries a non-default rule, though
  the plan called for double width and spacing on M6 and M7. A rule with fixed layers on the H-tree's nets
  needs a top rebuild and has not been built.
- **Partition budgets**: the lane's scan ports now take 45% of the 10 ns shift period in shift mode (4.5 ns
  each way), and flat timing on trees-1 passes every lane's partition lines in both modes at SS (run
  flat-shift-1: `scan_in` up to 4.386 ns and `scan_out` up to 4.321 ns). In function mode lane 7's input
  max is 600 ps, the budget itself.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- The ECO's extraction is written twice, in flow/common/eco.tcl and in flow/common/extract.tcl. They were left
  apart so that the ECO stays as it was built, and merge when the ECO next changes.
- Four lane mutants survive (run mutants-1): one clock gate enable, two resets that the reset sequence makes
  redundant, and one read-issue condition; none can change an output. The top keeps one survivor in the all draw (run mutants-2): the hold input of `crc_ok` in lane 2's result
  register stuck at 1 (`aesc_cand_result.sv:98`). It cannot change an output, because the selector loads the
  flag only in the cycle in which `done` rises, and no port shows a lane's own flag; the tool could not decide
  it within its time limit. Lane 1's permute OR bit (`aesc_permute.sv:66`) is now caught by the bench's
  `crossbar` run.
- The test automorphisms give no SC ensemble gain.
