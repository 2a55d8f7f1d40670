# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the lane is signed off (SIGNOFF PASS, run signoff-lane-5). The top is not: its last run
(signoff-top-4) passed 27 checks, and with the two stale pending rows it failed on now removed, only one item
stays open, one slew of 0.338 ns against 0.32 at SS. Figures come from commit 6c87653 unless a row says
otherwise.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top (runs route-7 and eco-8 to eco-10): eight lanes in four mirrored pairs beside the spine, M7
over the spine, the rest of the top in the south strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, top / lane | 26 of 30 / 14 of 20 | 28 / 20 (and 27 / 18 in earlier runs) | signoff mutants | bf18426 |
| coverage, lines and branches | 90% | 99.6% and 99.0% (top), 99.5% and 98.5% (lane) | signoff coverage | 609edeb |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, setup +62.0 ps SS, hold +6.3 ps FF, IR 0.491% | signoff-lane-5 | 2dc1532 |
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
| CI time (`.ci/run`, clean clone) | about 20 minutes | 16 minutes | ci-8 | 2dc1532 |

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit 2dc1532 ran `.ci/run` in 16 minutes (run ci-8) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level, and the own checks (scan, four-state run, clock insertion and skew, flat timing across both levels, hold-buffer area, SLVT share, utilization, spine and channels) |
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

- Top electrical: one slew, wire4664/A 0.338 ns, on the repeater of `scan_out[127]`; a larger driver needs
  another placed and routed ECO round (runs eco-9, eco-10).
- The final top came from three ECO sessions (eco-8, eco-9, eco-10) on route-7. The committed ECO runs the
  same steps in one session with two rounds; a clean `make signoff` has not yet been run, and release 1.0 is
  not made.
- Skew across both levels: 103 ps derated at SS and 117 ps at FF against 100. The top's trees are padded with
  gates at SS, while the trunk is mostly wire, so the south strip's tree arrives 45 ps early at FF. The lane's
  own skew (44 ps) and the pin spread (18 ps) add to it. First budgets missed: lane pins 370 to 383 ps (280),
  insertion 557 ps (540, spec met), top alignment 33 ps SS and 62 ps FF (15).
- The lane's timing views carry no derate, ideal edges and no transition limits on their pins, and 1,028 lane
  input pins see more than 320 ps at SS, which the top's sign-off cannot see (run views-1). Flat timing passes.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- Partition budgets are derived in the plan but the lane's constraints still take 250 ps and 0 ps.
- `aesc_core_sched` keeps its unused `waiting` path: 2 registers and 13 cells survive (run sched-waiting-1).
- The lane's metric sums still rest on a `[[retimed]]` entry, and the test automorphisms give no SC ensemble
  gain.
