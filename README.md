# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the record build clean-3 (runs/clean-3.rst), one `make signoff SIGNOFF_ARGS=--record` from an
empty build folder at commit ff4be4c, gives **SIGNOFF PASS** on `aesc_lane` (signoff-lane-13, 28 checks) and
`aesc_top` (signoff-top-14, 29 checks), with the lock check passed and both records written unchanged. Its
databases are those of build trees-1, byte for byte or, for the top's database and both GDS files, equal when
compared. The releases on it give **SIGNOFF PASS** with the record compared: release-3-lane (29 checks) and release-3-top (30 checks, mutants 29 of 30 with the `crossbar` run). The design as a whole is **not signed
off**: the project's own clock checks (flat timing and both clock reports) still miss the plan's clock budgets,
listed in signoff/pending, though the specification's insertion and skew targets are met through both levels.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of build trees-1 (equal to clean-3's), drawn by the flow's final stage: eight lanes in four mirrored pairs beside the
spine, the top's M7 crossings over the 35 um M6 strips beside the spine, the rest of the top in the south
strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff-top-14 | ff4be4c |
| mutants caught, lane (all / control draw) | 85% / 70% | 28 of 30, 93% / 18 of 20, 90% (four survivors that cannot change an output, run mutants-1) | signoff-lane-13, release-3-lane | ff4be4c, 42a8a9b |
| mutants caught, top (all / control draw) | 85% / 70% | 29 of 30, 97% / 20 of 20, 100% with the `crossbar` run (mutants-2); 28 of 30 in the record build's bench | mutants-2, signoff-top-14 | 42a8a9b, ff4be4c |
| coverage, lines and branches | 90% | lane 99.5% and 98.5%; top 99.8% and 99.3% | signoff-lane-13, signoff-top-14 | ff4be4c |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks (lock passed), record written unchanged; setup +3.5 ps SS, hold +10.5 ps FF, IR 0.369% VDD and 0.371% VSS, 31.54 mW | signoff-lane-13 (clean-3) | ff4be4c |
| lane RTL against its netlist | every register proved | 5,534 of 5,534 registers proved, no `[[retimed]]` entry | signoff-lane-13 | ff4be4c |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks (lock passed), record written unchanged | signoff-top-14 (clean-3) | ff4be4c |
| setup / hold, top alone | 0 | +41.5 ps at SS / +10.6 ps at FF | signoff-top-14 | ff4be4c |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +4 ps (SS, func), hold +11 ps (FF): closed; no transition over its limit, in both modes | `make flat-timing`, flat-clean-3 | ff4be4c |
| insertion, port to any sink | 600 ps derated | 563 ps, 592 ps derated (meets, 8 ps to spare) | flat-clean-3 | ff4be4c |
| skew across both levels | 100 ps | **meets**: SS 58 ps, 87 derated; FF 49 ps, 70 derated | flat-clean-3 | ff4be4c |
| each lane's clock arrivals and ports in place | the lane's own budgets | every lane inside them at SS and FF in both modes: input max up to 600 ps of 600, output max up to 288 ps of 300, scan ports in shift up to 4.386 ns of 4.5 ns, input min +40 ps and output min -12 ps against -20 | flat-clean-3 | ff4be4c |
| the plan's clock budgets | lane pins 280 ps, pin spread 10 ps, lane skew 30 ps, top alignment 15 ps, insertion 540 ps | **missed** (signoff/pending): 367 to 387 ps, 25 ps, 32 ps, 47 ps, 563 ps, at SS without derate | flat-clean-3, spread-1 | ff4be4c |
| hold buffers | under 10% of cell area | lane 4.62%, top 5.80%, whole design 4.71% | own-clean-3 | ff4be4c |
| SLVT cells | at most 32% | lane 21.42%, top 13.59%, whole design 20.87% | own-clean-3 | ff4be4c |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | own-clean-3 | ff4be4c |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.369% VDD, 0.371% VSS / 1.06% VDD, 1.24% VSS | signoff-lane-13 / signoff-top-14 | ff4be4c |
| power, whole design (typical, bench workload) | | 263.8 mW | signoff-top-14 | ff4be4c |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 10 minutes of `make test` (ci-26; ci-25 the same) | ci-26, ci-25 | 96ff62b, 7d22cb5 |
| releases | SIGNOFF PASS with `--release` | release-3-lane: **SIGNOFF PASS**, 29 checks, record compared; release-3-top: **SIGNOFF PASS**, 30 checks, record compared | release-3-lane, release-3-top | 42a8a9b, 4117f89 |

Rows come from the record build clean-3 and its runs (runs/clean-3.rst), whose databases equal those of
build trees-1. The run records in runs/ give each run's log lines, and runs/runs.csv lists every run, failed
ones too.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit 96ff62b passed `.ci/run`, with 10 minutes of `make test` (ci-26) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels, and the floorplan check of the placed top); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv. It exits with an error while an own check fails (see signoff/pending) |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of the record build clean-3 (run handoff-3, four HANDOFF PASS lines) |
| `make final-aesc_lane`, `make final-aesc_top` | one level to GDS; `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-` and `eco-` stop earlier |
| `make trunk-report` | the top's trunk and H-tree stage by stage at SS and FF, and each trunk net's routed layers and vias (a report, no budget) |
| `make model`, `make bench`, `make pictures` | the reference model and schedule count, the top-level bench, the pictures |

A stage starts again only when the content of one of its inputs changes. `build/` holds every result and is
not committed.

## Documents

- `doc/plan.rst`: the plan of record (specification, floorplan, clocking, partition budgets, power, sizes).
- `doc/interface.rst`: everything seen at the top's ports and registers.
- `doc/integration.rst`: how to place the decoder; `doc/clock_tree.rst`: the clock tree and its arrivals.
- `doc/design_review.rst`: the review table. `runs/`: the run table and records.

## Open

- **The plan's clock budgets** still miss, though the specification's targets are met, so the design is not
  signed off as a whole (signoff/pending): lane pins 367 to 387 ps
  (budget 280), pin spread 25 ps at SS and 21 ps at FF (10; 12 ps in clean-2), lane skew 32 ps at SS (30),
  top alignment 47 ps at SS and 33 ps at FF (15), insertion 563 ps nominal (540) and 592 ps derated, 8 ps
  under the specification's 600. The pin spread comes from the H-tree's lower half, which the router takes
  up to M6 and M7 beside the south strip's branch while the upper half runs straight on M5: rows 0 and 1 are
  about 15 ps later (run spread-1, `make trunk-report`). No trunk net carries a non-default rule, though
  the plan called for double width and spacing on M6 and M7. At global route a double-width rule moved
  nothing, and the trunk held to M6 and M7 brought the lane pins 20 to 25 ps earlier without closing the
  spread. Tracks reserved for the H-tree in the spine need a top rebuild and have not been built.
- **Margins.** The lane's setup margin is +3.5 ps at SS (worst path inside `u_core/stage4_llr`), lane 7's
  input max equals its 600 ps budget, and insertion is 8 ps under the specification's 600 ps derated.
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
