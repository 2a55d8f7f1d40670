# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

The lane is signed off (SIGNOFF PASS, run signoff-lane-4); the top is not. See "Status" below.

![routed top](doc/images/aesc_top_routed.png) ![routed lane](doc/images/aesc_lane_routed.png)

The routed top (eight lanes in four mirrored pairs beside the spine, M7 over the spine and the lanes' inner
35 um, the rest of the top in the south strip; run route-7) and the routed lane (run route-6), as the flow
draws them. Below, both levels placed, cells coloured by unit (runs place-10 and route-6; `make pictures`).

![placed top](doc/images/aesc_top_placed.png) ![placed lane](doc/images/aesc_lane_placed.png)

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench, run test=workload | bf18426 |
| frame period, schedule model | 2,380 cycles | 2,309 (0 bank bubbles, R2 gap 4 edges) | `make model` | 6a404d4 |
| bench runs | all pass | 10 of 10, RTL and both final netlists from random and all-ones starts | signoff bench and gatesim | 609edeb |
| mutants caught, top / lane | 26 of 30 and 14 of 20 | 28/30 and 20/20 / 27/30 and 18/20 | mut-top-4 / signoff-lane-2 | bf18426 / 609edeb |
| coverage, lines and branches | 90% | 99.6% and 99.0% (top), 99.5% and 98.5% (lane) | signoff coverage | 609edeb |
| cells, lane | 26,000 planned (first plan) | 42,158 at synthesis, 44,818 routed | signoff-lane-4 | 77a9343 |
| cells, top | 14,000 planned (first plan) | 23,374 placed | place-10 | 045c68e |
| lane utilization | 54% | 54.4% placed, 57.8% routed, on 114.048 x 113.940 um | route-6 / signoff-lane-4 | 77a9343 |
| global-route overflow, lane / top | 0 | 0 / 0 | route-6 / route-7 | 77a9343 / 045c68e |
| detailed-route markers, lane / top | 0 | 0 after 6 rounds / 0 after 7 rounds | route-6 / route-7 | 77a9343 / 045c68e |
| sign-off routing and deck, lane | no marker | 0 router markers, 0 deck markers outside the stock rules, no open or short | signoff-lane-4 | 77a9343 |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks pass, 7 not applicable; figures recorded in runs/signoff.csv | signoff-lane-4 | 77a9343 (recorded at fff3593) |
| setup and hold slack, lane (routed, extracted) | 0 | +62.0 ps at SS / +6.3 ps at FF | signoff-lane-4 | 77a9343 |
| insertion, lane pin to lane sinks at SS | 220 ps | 176 ps (185 ps derated) | route-6, `make clock-report-aesc_lane` | 77a9343 |
| skew inside a lane, SS / FF | 30 ps | 45 ps / 34 ps (open; sign-off's own clock skew item passes at 34 ps) | route-6, `make clock-report-aesc_lane` | 77a9343 |
| clock port to lane pins at SS | 280 ps | 368 to 381 ps, spread 18 ps (open) | route-7, `make flat-timing` | 045c68e |
| insertion, port to any sink | 540 ps (limit 600) | 554 ps, 582 ps derated (open against 540) | route-6, route-7, `make flat-timing` | 045c68e |
| skew across both levels at SS | 55 ps (limit 100 derated) | 100 ps, 142 ps derated (open) | route-6, route-7, `make flat-timing` | 045c68e |
| SLVT cells | at most 32% | lane 22.0%, top 14.2% | place-6 / place-10 | bf18426 / 045c68e |
| scan chains | at most 500 flops each | lane 16 chains of 340 to 345, top 10 of 384 to 388 on ports 128 to 137, each shifted end to end | `make scan-check-aesc_top` (placed) | 609edeb |
| static IR drop, lane | 0.5% | 0.491% | signoff-lane-4 | 77a9343 |
| power, lane (typical, bench workload) | | 31.2 mW (macros 16.8, clock 6.0, leakage 1.3) | signoff-lane-4 | 77a9343 |
| power, whole design (typical, bench workload) | | 260.5 mW (eight lanes at 31.2 mW) | signoff-top-3 | 045c68e |
| setup and hold slack, top (routed, extracted) | 0 | +21.8 ps at SS / -19.1 ps at FF (17 endpoints; open) | signoff-top-3 | 045c68e |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; failed: slack, electrical; open: record | signoff-top-3 | 045c68e |

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test (about 55 minutes): the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels, a four-state Icarus run, the lane through placement with the flow's constraint check and the floorplan check, a scan shift through every lane chain, and `signoff run --early` on both levels; each own check is also run once on a bad input and must refuse it |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level, and the own checks (scan, clock insertion and skew, flat timing across both levels, four-state run) |
| `make model` | the reference model's self-test and the cycle-level count of the schedule |
| `make bench` | the top-level bench, every run, with a summary |
| `make final-aesc_lane`, `make final-aesc_top` | one level to GDS; `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-` and `eco-` stop earlier |
| `make pictures` | the README's pictures from the placed and routed levels |

A stage starts again only when the content of one of its inputs changes. `build/` holds every result and is
not committed.

## Documents

- `doc/plan.rst`: the plan of record (specification, floorplan, clocking, power, sizes and margins).
- `doc/interface.rst`: everything seen at the top's ports and registers.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and records.

## Status

Figures in this section come from the runs named. The lane's layout is that of commit 77a9343 (runs route-6,
eco-4), signed off in run signoff-lane-4; the top's is that of commit 045c68e (runs place-10 and route-7 on the
views of the lane of route-6), with the ECO stage at zero rounds (run eco-5 stopped in its route), signed off
in run signoff-top-3.

Closed:
- The specification, the review table, the bit-exact model with its cases and schedule count, and the full
  RTL of both levels at full size (PES = 16, 9 macros a lane, 8 lanes). The RTL is frozen at commit bf18426:
  every layout here is built from it.
- **The lane is signed off: SIGNOFF PASS** (run signoff-lane-4), 27 checks passed and 7 not applicable, its
  figures recorded in runs/signoff.csv. Setup +62.0 ps at SS, hold +6.3 ps at FF, IR drop 0.491% (0.5%
  allowed), 31.2 mW, 0 router and deck markers, LVS clean. One more M5 strap pair west of the channel memory
  cleared the drop pocket (0.576% before), and the scan stitch now buffers each scan input as it does each
  scan output.
- The bench: every run passes on the RTL and, in gate-level simulation, on both final netlists from random
  and all-ones starts. Coverage and mutants are above their bars at both levels.
- Both final netlists are equivalent to synthesis and to the RTL (signoff equiv and rtl). The lane's metric
  sums, which synthesis renames into colliding names, are listed as retimed and rest on the random runs.
- The top: its registers hang on five trees by region (the south strip, and the spine and channels by lane
  row), each padded at its root to the lanes' mean sink (plan, "Clocking"). The single tree before put its
  root halfway up the spine and spread its sinks over 136 ps. The top's clocks check now passes (port skew
  and clock pin slew failed before), and flat skew across both levels fell from 129 to 100 ps at SS.
- The top's IR drop passes: the south strip's last row, whose ground rail met no strap (6.6%), is removed.
- Scan: 138 chains, 16 in each lane and 10 in the top on ports 128 to 137, every scan port buffered. The own
  check traces all 138 at the top and shifts the lane's 16 and the top's 10 end to end (the lanes are shells
  at the top, placed databases).
- An ECO stage on the routed database (flow/common/eco.tcl): extraction in a session of its own, the top's
  tree alignment, repair, legalization of new and resized cells only, and an incremental route. On the lane
  it cleared 10 slew misses (run eco-4).
- CI: commit fff3593 passed `.ci/run` in a clean clone in 42 minutes; commits 609edeb and 8595c6c before it.

Open (each in `signoff/pending` where sign-off sees it):
- Top sign-off (run signoff-top-3): SIGNOFF FAIL, 27 checks passed (ir 1.22%, clocks, levels, drc, lvs, equiv,
  rtl, gatesim, power 260.5 mW); failed: slack (hold -19.1 ps at FF on 17 endpoints; setup +21.8 ps at SS) and
  electrical (45 slews at SS, worst 0.388 ns against 0.32); open: record.
- The top's ECO round (run eco-5) padded the south strip's tree by 3 stages (it came 38 ps early when
  routed), repaired 46 slew misses and 2 hold endpoints, and then stopped in its incremental route on a pin
  without access (DRT-1231) beside the new pads; rerouting the neighbours' nets too did not help (run eco-6),
  so the pads' placement is next. Until it lands, the top keeps the tree
  stage's alignment: the south strip's registers arrive 38 ps before the lanes, and flat timing reads
  top_alignment 74 ps against 15.
- Clock budgets (plan, "Clocking"): the trunk reaches the lane pins in 368 to 381 ps at SS (first budget 280),
  the pins spread by 18 ps (10), a lane's skew is 45 ps at SS (30), insertion from the port is 554 ps (540;
  582 derated against the specification's 600), and skew across both levels is 100 ps nominal and 142 ps
  derated against the specification's 100. Flat timing also reads setup -11 ps at SS with the 5% derate on 13
  paths inside the top, which sign-off, without the derate, passes.
- The flow's own SDC (not sign-off's) gives scan_en a multicycle of 10 so that the flow repairs the shift paths;
  it has no proof or bench assertion. Both sign-off modes hold scan_en constant by case analysis instead.
- `aesc_core_sched` keeps a start-while-running path (`waiting`) that the sequencer never uses.
- The test automorphisms are lower-triangular block-diagonal maps, which SC decoding cannot tell apart, so the
  lanes differ only through clipping and saturation. The decoder applies whatever maps the host configures.
