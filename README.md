# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the lane is signed off and released: SIGNOFF PASS in its sign-off run (signoff-lane-7) and in
its release run (release-1-lane), both on the lane rebuilt from an empty build folder at commit 3ae957e. The
top is not signed off. Its sign-off run on the final top after the second ECO pass (signoff-top-7, commit
1cfcff5) gives SIGNOFF OPEN: 28 checks pass, every timing check among them (setup +8.7 ps at SS, hold
+12.0 ps at FF). One check is open: 5 slews over the limit. Top rows below come from that run unless they name another.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of this build (runs route-9 and eco-13, drawn by the flow's final stage; eco-17 changed it only in detail): eight lanes in four mirrored pairs
beside the spine, M7 over the spine, the rest of the top in the south strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, top / lane | 26 of 30 / 14 of 20 | 28 of 30 (sched-waiting-2) / 18 of 20, 90% (signoff-lane-7) | signoff mutants | dec0550 / 3ae957e |
| coverage, lines and branches | 90% | 99.8% and 99.5% (top, sched-waiting-2), 99.5% and 98.5% (lane, signoff-lane-7) | signoff coverage | dec0550 / 3ae957e |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, setup +62.0 ps SS, hold +6.3 ps FF, IR 0.491% | signoff-lane-7 | 3ae957e |
| lane release 1.0 | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 29 checks (record within 2%) | release-1-lane | 3ae957e |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 28 checks pass, every timing check among them; electrical open (5 slews, worst 0.436 ns) | signoff-top-7 | 1cfcff5 |
| setup / hold, top alone | 0 | +8.7 ps at SS / +12.0 ps at FF | signoff-top-7 | 1cfcff5 |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +2 ps (SS, func), hold +6 ps (FF): closed; 5 transitions over their limit, the sign-off run's | `make flat-timing` beside signoff-top-7 | 1cfcff5 |
| insertion, port to any sink | 600 ps derated | 569 ps, 597 ps derated (meets) | `make flat-timing` beside signoff-top-7 | 1cfcff5 |
| skew across both levels | 100 ps | SS 64 ps, 106 derated; FF 93 ps, 124 derated (open) | `make flat-timing` beside signoff-top-7 | 1cfcff5 |
| hold buffers | under 10% of cell area | lane 3.97%, top 7.53%, whole design 4.22% | `make area-report` beside signoff-top-7 | 1cfcff5 |
| SLVT cells | at most 32% | lane 21.17%, top 13.60%, whole design 20.62% | `make area-report` beside signoff-top-7 | 1cfcff5 |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | `make area-report` beside signoff-top-7 | 1cfcff5 |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.491% / 1.19% VDD, 1.33% VSS | signoff-lane-5 / signoff-top-7 | 2dc1532 / 1cfcff5 |
| power, whole design (typical, bench workload) | | 260.6 mW | signoff-top-7 | 1cfcff5 |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 11 minutes (12 in ci-12; 22 beside a 12-thread ECO in ci-14) | ci-15 (ci-12, ci-14) | 531a967 (b26a9dd, 61e5146) |

Top rows come from this build's top (route-9, eco-13, eco-17) and its sign-off run signoff-top-7.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit af27825 ran `.ci/run` in 11 minutes (run ci-11) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of signoff-top-7 |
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

- Top: not signed off. signoff-top-7 leaves 5 slews over 0.32 ns at SS (worst `wire4886/A`, 0.436 ns). Every
  one is on a scan or `dec_` net from the south strip to the first channel or the spine, routed over lane row 0 on M7
  and 258 to 307 um long where its ends lie 135 to 210 um apart (slew-1). The router climbs to M7 only within the 35 um
  M6 strips beside the spine, so these nets run sideways in the strip and the channel on M2 to M4, where the
  wire sets the slew whatever drives it. Repeaters at each crossing made the global route's estimate worse
  (slew-2), as did repeaters on every net over 100 um (eco-15, overflow) or 130 um (eco-16, setup -85 ps). The
  fix lies in the floorplan (scan ports and their repeaters next to the M6 strips, or wider strips).
- Clock targets through both levels (flat timing beside signoff-top-7): skew 106 ps derated at SS and 124 ps
  at FF against 100. The lane's own spread is 57 ps at SS, and the south strip's tree, aligned at SS with pad
  cells, reaches its registers 47 ps before the lanes' mean sink at FF. The plan's budgets miss too: lane
  pins 380 to 396 ps (budget 280), pin spread 20 ps (10), lane skew 44 ps (30), top alignment 41 ps at SS and
  69 ps at FF (15).
- The top of this build ran with its stages up to the route held (`make -o`): its synthesis input changed only
  inside `ifndef SYNTHESIS` (synth-check-1). Its first ECO pass (eco-13) ran on the ECO code of b26a9dd, before
  the changes of eco-14 and eco-17. One `make signoff` from an empty build folder has not yet run through the top's
  sign-off, so release 1.0 of the top has not been made.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- Partition budgets are derived in the plan but the lane's constraints still take 250 ps and 0 ps.
- The lane's metric sums still rest on a `[[retimed]]` entry. A packed declaration of `quad` removes the name
  collision (retimed-1: the `rtl` check proves all 5,534 registers on the synthesized lane without the entry),
  and waits for the lane's next rebuild.
- The test automorphisms give no SC ensemble gain.
