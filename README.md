# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the lane is signed off and released: SIGNOFF PASS in its sign-off run (signoff-lane-7) and in
its release run (release-1-lane), both on the lane rebuilt from an empty build folder at commit 3ae957e, which
repeats the lane signed off before figure for figure. The top is not signed off: the rebuilt top routed clean
(route-9), but its ECO stage stopped on router and global-router errors in ten sessions (eco-12). The last
two causes are open, so the top of this build has no final database and no sign-off run. The top's figures
below are those of the previous build (commit 6c87653), whose last run (signoff-top-4) left one slew open.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of the previous build (runs route-7 and eco-8 to eco-10): eight lanes in four mirrored pairs
beside the spine, M7 over the spine, the rest of the top in the south strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, top / lane | 26 of 30 / 14 of 20 | 28 of 30 (sched-waiting-2) / 18 of 20, 90% (signoff-lane-7) | signoff mutants | dec0550 / 3ae957e |
| coverage, lines and branches | 90% | 99.8% and 99.5% (top, sched-waiting-2), 99.5% and 98.5% (lane, signoff-lane-7) | signoff coverage | dec0550 / 3ae957e |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, setup +62.0 ps SS, hold +6.3 ps FF, IR 0.491% | signoff-lane-7 | 3ae957e |
| lane release 1.0 | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 29 checks (record within 2%) | release-1-lane | 3ae957e |
| top sign-off | SIGNOFF PASS | not signed off: 27 checks pass, electrical open (1 slew, 0.338 ns) | signoff-top-4 | 6c87653 |
| setup / hold, top alone | 0 | +1.5 ps at SS / +12.0 ps at FF | signoff-top-4 | 6c87653 |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +1 ps (SS), hold +6 ps (FF) | flat-3, `make flat-timing` | 6c87653 |
| insertion, port to any sink | 600 ps derated | 557 ps, 584 ps derated | flat-3 | 6c87653 |
| skew across both levels | 100 ps | SS 63 ps, 103 derated; FF 86 ps, 117 derated (open) | flat-3 | 6c87653 |
| hold buffers | under 10% of cell area | lane 3.97%, top 6.93%, whole design 4.17% | `make area-report` | 6c87653 |
| SLVT cells | at most 32% | lane 21.19%, top 13.87%, whole design 20.67% | `make area-report` | 6c87653 |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | `make area-report` | 6c87653 |
| static IR drop, lane / top | 0.5% / 3% per rail | 0.491% / passes | signoff-lane-5 / signoff-top-4 | 2dc1532 / 6c87653 |
| power, whole design (typical, bench workload) | | 260.5 mW | signoff-top-4 | 6c87653 |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 11 minutes (19 and 25 at low priority beside the flow) | ci-11 (ci-9, ci-10) | af27825 (d6f3729, 4b35d6e) |

Rows with commit 6c87653 come from the previous build of the top (route-7, eco-8 to eco-10) and are not yet
measured on the top of this build.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit af27825 ran `.ci/run` in 11 minutes (run ci-11) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back |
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

- Top: not signed off in this build. The routed top (route-9) reads setup -20.7 ps at SS, hold -37.4 ps at FF
  and 20 slew and capacitance misses, and its ECO stage is open (eco-12). Top release 1.0 is not made, and
  `make handoff` was not run on this build.
- The top's ECO (eco-12): the global routes that OpenROAD rebuilds from the routed top's guides miss the pins
  of some nets, so any repair that touches one stops (RSZ-0074, GRT-0703). The top's ECO therefore repairs with
  the global route untracked and routes its changed nets globally after pin access. Two scan nets in
  `u_select` lose their pin access in every incremental route (DRT-1231) and are named in ECO_REROUTE_NETS.
- The root cause of the ECO's size: the top's trees are aligned at the tree stage on estimated wires, and the
  routed trunk reaches the lanes' mean sink at 554 ps against 495 ps estimated (route-9). Aligning on
  parasitics that predict the trunk's route would leave the ECO only a residue.
- `make signoff` from an empty build folder ran the lane to SIGNOFF PASS and the top to its route; the top's ECO
  stage was then run again with the earlier stages held (`make -o`), after each fix of eco-12.
- Skew across both levels (previous build, flat-3): 103 ps derated at SS and 117 ps at FF against 100. The
  top's trees are padded with gates at SS, while the trunk is mostly wire, so the south strip's tree arrives
  45 ps early at FF. The lane's own skew (44 ps) and the pin spread (18 ps) add to it. First budgets missed:
  lane pins 370 to 383 ps (280), insertion 557 ps (540, spec met), top alignment 33 ps SS and 62 ps FF (15).
- The lane's timing views carry no derate and ideal edges. They now carry the cells' 320 ps transition limit
  on every pin, and flat timing now judges every leaf pin's transition across both levels (written, with its
  must-fail case, but not yet run, since this build's top has no final database). In the previous build 1,028
  lane input pins saw more than 320 ps at SS in place (run views-1).
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- Partition budgets are derived in the plan but the lane's constraints still take 250 ps and 0 ps.
- The lane's metric sums still rest on a `[[retimed]]` entry, and the test automorphisms give no SC ensemble
  gain.
