# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

The design is not signed off. See "Status" below.

![placed top](doc/images/aesc_top_placed.png) ![placed lane](doc/images/aesc_lane_placed.png)

The pictures show the top (eight lanes in four mirrored pairs beside the spine, the rest of the top in the
south strip) and one lane (grey register files, cells coloured by unit), both placed (runs place-4 and
place-2, commit 306988c).

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench, run test=workload | 61b9cf3 |
| frame period, schedule model | 2,380 cycles | 2,309 (0 bank bubbles, R2 gap 4 edges) | `make model` | 6a404d4 |
| bench runs | all pass | 10 of 10 | signoff bench, both levels | 71cf4c0 |
| mutants caught, top / lane | 26 of 30 and 14 of 20 | 28/30 and 20/20 / 27/30 and 18/20 | signoff mutants | 71cf4c0 |
| coverage, lines and branches | 90% | 99.6% and 99.0% (top) | signoff coverage | 71cf4c0 |
| cells, lane | 26,000 planned (first plan) | 42,167 at synthesis, 40,812 placed | place-2 | bc662c1 |
| cells, top | 14,000 planned (first plan) | 24,439 at synthesis, 23,220 placed | place-4 | 306988c |
| placed WNS at SS, lane / top | -50 ps or better | +98 ps / +10 ps, TNS 0 (ideal clocks, scan stitched) | place-2 / place-4 | bc662c1 / 306988c |
| lane utilization | 54% | 54.3% on 114.048 x 113.940 um | place-2 | bc662c1 |
| global-route overflow, lane / top | 0 | 0 / 0 | route-3 / place-4 | b5e32de / 306988c |
| detailed-route markers, lane | 0 | 8,470 after two rounds (stopped) | route-3 | b5e32de |
| insertion, lane pin to lane sinks at SS | 220 ps | 161 ps routed (flops and SRAM clock pins; 169 ps derated) | route-3, `make clock-report-aesc_lane` | b5e32de |
| skew inside a lane, SS / FF | 30 ps | 32 ps (open) / 27 ps routed | route-3, `make clock-report-aesc_lane` | b5e32de |
| hold buffers | under 10% of cell area | lane 2,416 after the tree (2.5% of area) | cts-2 | 306988c |
| SLVT cells | at most 32% | lane 22.0%, top 14.3% | place-2 / place-4 | 306988c |
| scan chains | at most 500 flops each | lane 16 chains of 340 to 345, shifted end to end | `make scan-check-aesc_lane` | 306988c |
| static IR drop, lane / top | 0.5% / 2.5% | lane 0.38% / top not run | signoff-lane-1 | b5e32de |
| power, lane (typical, bench workload) | | 31.0 mW (macros 16.8, clock 5.8, leakage 1.3) | signoff-lane-1 | b5e32de |
| setup and hold slack, lane (routed, dirty) | 0 | -10.7 ps / +1.2 ps | signoff-lane-1 | b5e32de |

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test (about 55 minutes): the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels, a four-state Icarus run, the lane through placement with the flow's constraint check and the floorplan check, a scan shift through every lane chain, and `signoff run --early` on both levels; each own check is also run once on a bad input and must refuse it |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level, and the own checks (scan, clock insertion and skew, flat timing across both levels, four-state run) |
| `make model` | the reference model's self-test and the cycle-level count of the schedule |
| `make bench` | the top-level bench, every run, with a summary |
| `make final-aesc_lane`, `make final-aesc_top` | one level to GDS; `synth-`, `floorplan-`, `place-`, `cts-`, `grt-` and `route-` stop earlier |

A stage starts again only when the content of one of its inputs changes. `build/` holds every result and is
not committed.

## Documents

- `doc/plan.rst`: the plan of record (specification, floorplan, clocking, power, sizes and margins).
- `doc/interface.rst`: everything seen at the top's ports and registers.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and records.

## Status

Closed: the specification, the review table, the bit-exact model with its cases and schedule count, the full
RTL of both levels at full size (PES = 16, 9 macros a lane, 8 lanes), a bench whose ten runs pass with
coverage of 99.6% of lines and 99.0% of branches and mutants caught 28 of 30 and 20 of 20 at the top (27 of
30 and 18 of 20 in the lane), both levels placed within 5% of the period at SS with no global-route overflow,
and CI through all of that (commits b5e32de and 2e0f7d5 passed `.ci/run` in clean clones, in about 55
minutes; later commits change documents, run records, the pending list and scripts that CI does not run).

Open:
- The lane is routed dirty: the detailed router was stopped after two rounds with 8,470 markers, 7,000 of
  them in the permute stage's corner (run route-3). Its full `signoff run` (run signoff-lane-1) passes 20
  checks, including power (31.0 mW), IR (0.38% against 0.5%), clocks, equiv, crossings and mutants, and fails
  gatesim, rtl, routing, drc, lvs, slack (-10.7 ps on one endpoint), electrical and record, each listed in
  `signoff/pending`.
- Gate-level runs from an all-ones start show a design fault: `reg_ack` is gated by the synchronized
  register reset, not by the `reg_rst_n` port, so it is high during reset until the synchronizer clears.
- The top is routed with no router violations, on views of the lane's tree, and has a GDS (run
  signoff-top-1). Its `signoff run` fails structure (its own scan chains were stitched onto lane 0's scan
  ports), equiv and gatesim (14 registers differ from synthesis from timing-driven global placement on, and
  the final netlist then reads K wrong), clocks (no tree on reg_clk), slack (-49 ps setup at SS, -49 ps hold at FF),
  electrical, crossings, macros, lvs (one short in the merged GDS) and rtl. Its drc, power and ir had not
  ended at this commit.
- Flat timing on the routed levels stopped at its own annotation check: 10 of the top's port nets are only
  partly annotated in the top's extraction.
- Skew inside the routed lane is 32 ps at SS (budget 30 ps) and 27 ps at FF. The top's trunk reaches the lane
  pins in about 300 to 330 ps at SS (budget 280 ps), because the path from the southwest corner is about
  560 um long, and in a flat trial on estimated wires the top's registers sat 48 ps from the lane sinks
  (budget 15 ps). The clock budgets in the plan are to be re-derived from a routed run.
- The clock report and the scan shift at the top have not run on routed databases.
- `aesc_core_sched` keeps a start-while-running path (`waiting`) that the sequencer never uses.
- The test automorphisms are lower-triangular block-diagonal maps, which SC decoding cannot tell apart, so the
  lanes differ only through clipping and saturation. The decoder applies whatever maps the host configures.
