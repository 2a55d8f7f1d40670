# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the record build clean-6 (runs/clean-6.rst) gives **SIGNOFF PASS** on `aesc_lane`
(signoff-lane-14, 28 checks) and on `aesc_top` (signoff-top-19, 29 checks), and with `--release` on both
(release-4-lane, release-5-top). Flat timing across both levels meets setup (+3.5 ps) and hold (+10.5 ps), the
specification's insertion and skew targets, and every lane's partition budgets in both modes. The design as a
whole is **not signed off**: the plan's own clock budgets (lane pins, pin spread, lane skew, top alignment,
insertion) still miss, each listed in signoff/pending with its figure. Figures below are from commit af56267
unless a row names another.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of the record build clean-6, drawn by the flow's final stage: eight lanes in four mirrored pairs beside the
spine, the top's M7 crossings over the 35 um M6 strips beside the spine, the rest of the top in the south
strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| cells, lane (routed database, no fill, decap, tap or macro) | about 26,000 | **missed**: 45,460 (42,237 at synthesis) | own-clean-6 (area report), signoff-lane-14 | af56267 |
| cells, top's own logic | about 14,000 | **missed**: 27,019 (24,546 at synthesis) | own-clean-6, signoff-top-19 | af56267 |
| cells, whole design (eight lanes and the top) | about 222,000 | **missed**: 390,699 | own-clean-6 | af56267 |
| SRAM macros | 72 | 72: 9 a lane (3 `fakeregfile_64x64`, 6 `fakeregfile_32x46`, 1,315.10 um2), eight lanes | own-clean-6 | af56267 |
| partition utilization (lane outline) | 54% | outline fixed at 54%; 58.30% of the core in the routed lane (cells, taps and macros) | own-clean-6 | af56267 |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff-top-19 | af56267 |
| mutants caught, lane (all / control draw) | 85% / 70% | 28 of 30, 93% / 18 of 20, 90% (four survivors that cannot change an output, run mutants-1) | signoff-lane-14 | 7bee606 |
| mutants caught, top (all / control draw) | 85% / 70% | 29 of 30, 97% / 20 of 20, 100% (survivor #21, argued under Open); the same with the bench's new read-data case | signoff-top-19, function-regport-1 | af56267, 1a49f22 |
| coverage, lines and branches | 90% | lane 99.5% and 98.5%; top 99.8% and 99.3% | signoff-lane-14, signoff-top-19 | 7bee606, af56267 |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (lock passed), record written; setup +3.5 ps SS, hold +10.5 ps FF, IR 0.369% VDD and 0.371% VSS, 31.54 mW | signoff-lane-14 (clean-4) | 7bee606 |
| lane RTL against its netlist | every register proved | 5,533 of 5,533 registers' next states proved, no `[[retimed]]` entry | signoff-lane-14 | 7bee606 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (lock passed), record written | signoff-top-19 (clean-6) | af56267 |
| setup / hold, top alone | 0 | +12.4 ps at SS / +10.4 ps at FF | signoff-top-19 | af56267 |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +3.5 ps (SS, func), hold +10.5 ps (FF): closed; no transition over its limit, in both modes | `make flat-timing`, own-clean-6 | af56267 |
| insertion, port to any sink | 600 ps derated | 562 ps, 590 ps derated (meets, 10 ps to spare) | own-clean-6 | af56267 |
| skew across both levels | 100 ps | **meets**: SS 49 ps, 78 derated; FF 42 ps, 62 derated | own-clean-6 | af56267 |
| each lane's clock arrivals and ports in place | the lane's own budgets | **meets** in both modes at SS and FF: output max 123 to 264 ps of 300 (lanes 6 and 7 at 250 and 247 ps, 314 and 313 in clean-4), input max up to 549 ps of 600, scan ports in shift up to 4.383 ns of 4.5, input min +18 ps (FF) and output min -3 ps against -20 | own-clean-6 | af56267 |
| the plan's clock budgets | lane pins 280 ps, pin spread 10 ps, lane skew 30 ps, top alignment 15 ps, insertion 540 ps | **missed** (signoff/pending): 378 to 386 ps, 12 ps (11 at FF), 32 ps, 41 ps (31 at FF), 562 ps, at SS without derate | own-clean-6 | af56267 |
| hold buffers | under 10% of cell area | lane 4.62%, top 5.49%, whole design 4.68% | own-clean-6 | af56267 |
| SLVT cells | at most 32% | lane 21.42%, top 17.55%, whole design 21.15% | own-clean-6 | af56267 |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | own-clean-6 | af56267 |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.369% VDD, 0.371% VSS / 1.06% VDD, 1.24% VSS | signoff-lane-14 / signoff-top-19 | 7bee606, af56267 |
| power, whole design (typical, bench workload) | | 263.7 mW | signoff-top-19 | af56267 |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 14 minutes of `make test`, with nothing else running (ci-35; ci-31 took 15 beside the top's release run, ci-28 alone 11) | ci-35, ci-31, ci-28 | 04fb1db, 4c3117d, c9b97ee |
| releases | SIGNOFF PASS with `--release` | SIGNOFF PASS on both: lane 29 checks, top 30 checks, records compared (15 of 15, 16 of 16) | release-4-lane, release-5-top | 7f550de, 4c3117d |

The cell counts stand over the first plan because the partial sums, the result buffer and the frozen mask are
held in flops, as the plan's "Sizes" section derives; the design is neither padded nor cut to meet them. Rows
come from the record build clean-6 and its runs (runs/clean-6.rst); the lane's rows are clean-4's lane, which
clean-5 and clean-6 keep. The run records in runs/ give each run's
log lines, and runs/runs.csv lists every run, failed ones too.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit 04fb1db passed `.ci/run`, with 14 minutes of `make test` (ci-35) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's after the lane's and beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels, and the floorplan check of the placed top); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv. It exits with an error while an own check fails (see signoff/pending) |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of the record build clean-6 (run handoff-7 at 39161d9, four HANDOFF PASS lines). `make handoff-figures` and `make clock-table` then write the integration notes' figures and the clock arrival tables from it |
| `make final-aesc_lane`, `make final-aesc_top` | one level to GDS; `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-` and `eco-` stop earlier |
| `make trunk-report` | the top's trunk and H-tree stage by stage at SS and FF, and each trunk net's routed layers and vias (a report, no budget) |
| `make model`, `make bench`, `make pictures` | the reference model and schedule count, the top-level bench, the pictures |
| `bash tests/bench/mutant.sh FILE LINE OLD NEW [RUN ...]` | builds the top-level bench with one line of the RTL changed and passes only when a bench run fails (run regport-1) |

A stage starts again only when the content of one of its inputs changes. `build/` holds every result and is
not committed.

## Documents

- `doc/plan.rst`: the plan of record (specification, floorplan, clocking, partition budgets, power, sizes).
- `doc/interface.rst`: everything seen at the top's ports and registers.
- `doc/integration.rst`: how to place the decoder, with the handed-over build's figures in `doc/handoff_figures.rst`
  (generated); `doc/clock_tree.rst`: the clock tree, with its arrivals in `doc/clock_arrivals.rst` (generated).
- `doc/design_review.rst`: the review table. `runs/`: the run table and records.

## Open

- **Cell count.** The lane has 45,460 cells and the top 27,019 in the routed databases, 390,699 in all,
  against the first plan's 26,000, 14,000 and 222,000. The partial sums, the result buffer and the frozen
  mask are held in flops (plan, "Sizes"), and the design is neither padded nor cut to meet the count.
- **The plan's clock budgets** still miss, though the specification's targets are met (signoff/pending): lane
  pins 378 to 386 ps (budget 280), pin spread 12 ps at SS and 11 ps at FF (10), lane skew 32 ps at SS (30), top
  alignment 41 ps at SS and 31 ps at FF (15), insertion 562 ps nominal (540) and 590 ps derated, 10 ps under
  the specification's 600. The trunk and H-tree carry no non-default rule and no fixed layers, so their
  layers follow the router. The lower H-tree branch leaves its straight track for M4 jogs over lanes 0 and 2
  (182 um for a span of 118), and lanes 2 and 3 take their clock about 6 ps after the others; routed again on
  M6 and M7 on the routed top it came out the same, and a smaller root for the top's tree r1 on that branch
  took lanes 2 and 3 1.9 ps earlier (run budget-2). At global route a double-width rule moved nothing, and
  the trunk held to M6 and M7 brought the lane pins 20 to 25 ps earlier without closing the spread (run
  spread-1). Tracks reserved for the H-tree in the spine need a top rebuild and have not been built.
  The top's trees are aligned on the lane view's mean sink, 15 to 20 ps before the flat mean. The partition
  budget stage takes the earliest of them, r0 and `clk_top`, later by threshold swaps (run align-1), and an
  alignment on the flat mean needs the top's clock tree built again.
- **Partition budgets in the top's flow.** The top's placement and repair see a lane's outputs only through the
  lane's timing view against the whole period, so nothing before the partition budget stage holds a
  crossing to the lane's budget. The stage rebuffers what comes within 30 ps of it on the routed top (run
  budget-2); the registers stay where placement put them (row 3's valid register 248 um from its row, row 2's
  return registers at the merge), and lane 4's `cand_valid` is the worst output at 264 ps of 300. The lane's
  mean insertion that the stage adds to the view's times (148 ps) is a setting read off flat timing. The
  stage's legalize-and-route block repeats the slew residue stage's, and merges with it when that stage next
  changes.
- **Record build.** clean-6 was made in clean-5's build folder: the lane and the top's stages up to the slew
  residue kept clean-4's databases by their content stamps, and only the budget stage, the final stage and
  the runs after them ran anew. It was not rebuilt from an empty folder.
- **Margins.** The lane's setup margin is +3.5 ps at SS (worst path inside `u_core/stage4_llr`), the top's
  +12.4 ps (the register port's access address into the register file's read data), and insertion is 10 ps
  under the specification's 600 ps derated.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- The ECO's extraction is written twice, in flow/common/eco.tcl and in flow/common/extract.tcl. They were left
  apart so that the ECO stays as it was built, and merge when the ECO next changes.
- Four lane mutants survive (run mutants-1): one clock gate enable, two resets that the reset sequence makes
  redundant, and one read-issue condition; none can change an output. The top keeps one survivor in the all
  draw: the hold input of `crc_ok` in lane 2's result register stuck at 1 (`aesc_cand_result.sv:98`). It cannot
  change an output, because the selector loads the flag only in the cycle in which `done` rises, and no port
  shows a lane's own flag; the tool could not decide it within its time limit.
- The register port's clock crossing is built for `reg_clk` at 250 MHz with `clk` at 1.0 GHz only, and a write
  raised shortly after the `rst_n` release can be acknowledged and discarded (interface note, "Resets"). The bench's new reset cases sweep eight `reg_clk` phases but only two phases against `clk`.
- The bench's case for the read data of a lane read that `reg_rst_n` catches (run `regreset`, run regport-1)
  runs at one phase of `reg_clk` against `clk`, and its phases hold only while a lane read takes at least 7
  `reg_clk` cycles, as it does in idle. Sign-off's gate-level runs of the record build (signoff-top-19) and
  the releases ran the bench before this case, so it has run on the RTL only.
- The interface note ("Register port") says that `reg_rdata` can load at the first `reg_clk` edge of a
  `reg_rst_n` assertion and that a write the register side discards loads nothing. The bench checks neither
  case; both are read from the register port's RTL.
- The test automorphisms give no SC ensemble gain.
