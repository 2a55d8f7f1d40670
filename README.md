# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the lane is signed off and released: SIGNOFF PASS in its sign-off run at this tree
(signoff-lane-9) and in its release run (release-1.0-lane). The top's sign-off run (signoff-top-10) gives
**SIGNOFF PASS**, 29 checks passed. The lane comes from build clean-1 (one `make signoff` from an empty build folder at commit bd8c779),
and the top from build pins-1, a rebuild from synthesis with the scan ports below their lanes (commit 3925e3b)
and two scripted stages after its ECO (threshold swaps, then the slew residue, commit 86f9f5b). Rows below
come from those builds unless they name another. The clock targets through both levels are still missed
(see Open).

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of build pins-1, drawn by the flow's final stage: eight lanes in four mirrored pairs beside the
spine, the top's M7 crossings over the 35 um M6 strips beside the spine, the rest of the top in the south
strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, top / lane | 26 of 30 / 14 of 20 | 28 of 30, 93% (signoff-top-10) / 18 of 20, 90% (signoff-lane-9) | signoff mutants | 86f9f5b / 9588b18 |
| coverage, lines and branches | 90% | 99.8% and 99.3% (top, signoff-top-10), 99.5% and 98.5% (lane, signoff-lane-9) | signoff coverage | 86f9f5b / 9588b18 |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, setup +62.0 ps SS, hold +6.3 ps FF, IR 0.491% | signoff-lane-9 (clean-1) | 9588b18 |
| lane release 1.0 | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 29 checks (record equal) | release-1.0-lane | bd8c779 |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; worst slew 0.315 ns (limit 0.32), worst clock pin 50.9 ps at typical (60) | signoff-top-10 (pins-1) | 86f9f5b |
| setup / hold, top alone | 0 | +25.3 ps at SS / +11.3 ps at FF | signoff-top-10 | 86f9f5b |
| slews and clock pin slews, top | Liberty's 0.32 ns / 60 ps at typical | none over (3 slews and one clock pin before the residue stage, signoff-top-9; 7 slews in signoff-top-8) | signoff-top-10, residue-1 | 86f9f5b |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +19 ps (SS, func), hold +6 ps (FF): closed; no transition over its limit | `make flat-timing` beside signoff-top-10 | 86f9f5b |
| insertion, port to any sink | 600 ps derated | 556 ps, 584 ps derated (meets) | `make flat-timing` beside signoff-top-10 | 86f9f5b |
| skew across both levels | 100 ps | SS 72 ps, 116 derated; FF 93 ps, 122 derated (open) | `make flat-timing` beside signoff-top-10 | 86f9f5b |
| hold buffers | under 10% of cell area | lane 3.97%, top 7.20%, whole design 4.20% | `make area-report` beside signoff-top-10 | 86f9f5b |
| SLVT cells | at most 32% | lane 21.17%, top 13.19%, whole design 20.60% | `make area-report` beside signoff-top-10 | 86f9f5b |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | `make area-report` beside signoff-top-10 | 86f9f5b |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.491% / 1.05% VDD, 1.22% VSS | signoff-lane-9 / signoff-top-10 | 9588b18 / 86f9f5b |
| power, whole design (typical, bench workload) | | 260.6 mW | signoff-top-10 | 86f9f5b |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 11 minutes alone (ci-15); 15 minutes beside the top's sign-off run (ci-19) | ci-15, ci-19 | 531a967, f0ce54e |

Top rows come from build pins-1's top (route-11, eco-20, eco-21, residue-1) and its sign-off run
signoff-top-10. The top's release run for 1.0 (release-1.0-top) was made on build clean-1 and failed on its
7 slews; no release run has been made on pins-1.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit f0ce54e ran `.ci/run` in 15 minutes beside the top's sign-off run (ci-19) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels, and the floorplan check of the placed top); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of signoff-top-10 |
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

- Clock targets through both levels (flat timing beside signoff-top-10): skew 116 ps derated at SS and 122 ps
  at FF against 100. The lanes' sinks alone spread over 65 ps at SS (each lane's own skew is 44 ps, from the
  register files' clock gates two stages above the leaves), which is already about 107 ps derated. The south
  strip's tree, padded with gates at SS, reaches its registers 48 ps before the lanes' mean sink at FF,
  because the lanes' path is mostly trunk wire, which does not speed up at FF. The plan's budgets miss too:
  lane pins 375 to 383 ps (budget 280), pin spread 12 ps (10), lane skew 44 ps (30), top alignment 49 ps at SS
  and 72 ps at FF (15). The next steps are a lane rebuild that balances the gated SRAM clock pins with the
  flops, and a south strip tree hung from a branch of the trunk (the plan's branch balanced to the taps) in
  place of gate pads.
- Partition budgets are derived in the plan but the lane's constraints still take 250 ps and 0 ps.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- The lane's metric sums still rest on a `[[retimed]]` entry. A packed declaration of `quad` removes the name
  collision (retimed-1), and waits for the lane's next rebuild.
- The ECO's extraction is written twice, in flow/common/eco.tcl and in flow/common/extract.tcl, which the stages
  after it share. Changing eco.tcl starts both levels' ECO again, so the two merge at the next build of both.
- Build pins-1 is not one `make signoff` from an empty build folder: it took build clean-1's lane, whose inputs
  are unchanged but for eco.tcl's two new settings (off for the lane), and rebuilt the top from synthesis. Two
  content stamps were written by hand for that (route-11).
- No release run has been made on the signed-off top of build pins-1 (release-1.0-top ran on clean-1).
- The test automorphisms give no SC ensemble gain.
