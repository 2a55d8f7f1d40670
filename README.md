# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

The design is not signed off. See "Status" below.

![routed top](doc/images/aesc_top_routed.png) ![routed lane](doc/images/aesc_lane_routed.png)

The routed top (eight lanes in four mirrored pairs beside the spine, M7 over the spine and the lanes' inner
35 um, the rest of the top in the south strip; run route-5) and the routed lane (run route-4), as the flow
draws them. Below, both levels placed, cells coloured by unit (runs place-9 and place-6; `make pictures`).

![placed top](doc/images/aesc_top_placed.png) ![placed lane](doc/images/aesc_lane_placed.png)

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench, run test=workload | bf18426 |
| frame period, schedule model | 2,380 cycles | 2,309 (0 bank bubbles, R2 gap 4 edges) | `make model` | 6a404d4 |
| bench runs | all pass | 10 of 10, RTL and both final netlists from random and all-ones starts | signoff bench and gatesim | 609edeb |
| mutants caught, top / lane | 26 of 30 and 14 of 20 | 28/30 and 20/20 / 27/30 and 18/20 | mut-top-4 / signoff-lane-2 | bf18426 / 609edeb |
| coverage, lines and branches | 90% | 99.6% and 99.0% (top), 99.5% and 98.5% (lane) | signoff coverage | 609edeb |
| cells, lane | 26,000 planned (first plan) | 42,158 at synthesis, 44,649 routed | signoff-lane-2 | 609edeb |
| cells, top | 14,000 planned (first plan) | 23,399 placed | place-9 | 803a254 |
| lane utilization | 54% | 54.4% placed, 57.7% routed, on 114.048 x 113.940 um | place-6 / signoff-lane-2 | bf18426 / 609edeb |
| global-route overflow, lane / top | 0 | 0 / 0 | grt-3 / route-5 | bf18426 / 803a254 |
| detailed-route markers, lane / top | 0 | 0 after 14 rounds / 0 | route-4 / route-5 | 803a254 |
| sign-off routing and deck, lane | no marker | 0 router markers, 0 deck markers outside the stock rules, no open or short | signoff-lane-2, signoff-lane-3 | 609edeb, 924836d |
| lane sign-off | SIGNOFF PASS | 25 checks pass; failed: electrical (one unbuffered scan input); open: ir, record | signoff-lane-3 | 924836d |
| setup and hold slack, lane (routed, extracted) | 0 | +3.2 ps at SS / +9.9 ps at FF; +13.6 / +9.8 after the ECO | signoff-lane-2 / signoff-lane-3 | 609edeb / 924836d |
| insertion, lane pin to lane sinks at SS | 220 ps | 171 ps (180 ps derated) | route-4, `make clock-report-aesc_lane` | 803a254 |
| skew inside a lane, SS / FF | 30 ps | 41 ps / 31 ps (open) | route-4, `make clock-report-aesc_lane` | 803a254 |
| clock port to lane pins at SS | 280 ps | 338 to 357 ps, spread 19 ps (open) | route-5, `make clock-report-aesc_top` | 803a254 |
| insertion, port to any sink | 540 ps (limit 600) | 528 ps (357 + 171) | route-4, route-5 | 803a254 |
| SLVT cells | at most 32% | lane 22.0%, top 14.2% | place-6 / place-9 | bf18426 |
| scan chains | at most 500 flops each | lane 16 chains of 340 to 345, top 10 of 384 to 388 on ports 128 to 137, each shifted end to end | `make scan-check-aesc_top` (placed) | 609edeb |
| static IR drop, lane | 0.5% | 0.576% (open) | signoff-lane-2 | 609edeb |
| power, lane (typical, bench workload) | | 31.1 mW (macros 16.8, clock 6.0, leakage 1.3) | signoff-lane-2 | 609edeb |
| power, whole design (typical, bench workload) | | 262.2 mW (eight lanes at 31.1 mW) | signoff-top-2 | 924836d |
| setup and hold slack, top (routed, extracted) | 0 | -3.1 ps at SS (one path) / -7.1 ps at FF (29 scan inputs) | signoff-top-2 | 924836d |
| top sign-off | SIGNOFF PASS | 18 checks pass, and five more whose rows were stale; failed: ir, levels, record; open: slack, clocks, electrical | signoff-top-2 | 924836d |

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

Figures in this section come from the runs named, on the commits of the table above; the lane's views and
databases are those of commit 803a254 (runs route-4 and route-5), the ECO rounds and sign-off runs of commits
609edeb to 8595c6c.

Closed:
- The specification, the review table, the bit-exact model with its cases and schedule count, and the full
  RTL of both levels at full size (PES = 16, 9 macros a lane, 8 lanes). The RTL is frozen at commit bf18426:
  every layout here is built from it.
- The bench: every run passes on the RTL and, in gate-level simulation, on both final netlists from random
  and all-ones starts. Coverage and mutants are above their bars at both levels.
- Both final netlists are equivalent to synthesis and to the RTL (signoff equiv and rtl). The scan stitch
  had joined each scan output to a functional net, which the equivalence check cuts; each chain now has its
  own output buffer. The lane's metric sums, which synthesis renames into colliding names, are listed as
  retimed and rest on the random runs.
- The lane routes clean: 0 router markers after 14 rounds, 0 sign-off routing markers, 0 deck markers outside
  the stock rules, LVS clean, setup +3.2 ps at SS and hold +9.9 ps at FF (run signoff-lane-2). The permute
  stage's corner is placed at half density and global route keeps M2 and M3 for pin access (plan, "Lane
  routing").
- The top routes clean on the routed lane's views and merges the lane's GDS. Its sign-off passes routing,
  the deck, LVS, equiv, rtl, gatesim, crossings, macros, power (262 mW) and mutants (run signoff-top-2).
- Scan: 138 chains, 16 in each lane and 10 in the top on ports 128 to 137. The own check traces all 138 at
  the top and shifts the lane's 16 and the top's 10 end to end (the lanes are shells at the top, placed
  databases). reg_clk has its own tree; the register port's crossings are listed and pass.
- An ECO stage on the routed database (flow/common/eco.tcl): extraction in a session of its own, repair,
  legalization of new and resized cells only, and an incremental route. On the lane it cleared all 38 slew
  misses in one round, with setup +13.6 ps and hold +9.5 ps after (run eco-2).
- CI: commits 609edeb and 8595c6c passed `.ci/run` in clean clones, in about 55 minutes.

Open (each in `signoff/pending` where sign-off sees it):
- Lane IR drop: 0.576% on VDD and 0.545% on VSS against 0.5%, in one 10 um bin of the northeast pocket
  between the banks and the channel memory; the rest of the lane reads 0.35% or less. Denser M5 straps
  there are the next step. A record (--record) is made once the lane passes.
- Lane electrical: scan_in[13] meets its chain's first flop with no buffer (run signoff-lane-3); the scan
  stitch is to buffer scan inputs as it buffers scan outputs. Every slew and capacitance item passes.
- Top IR drop: VSS reads 6.6% against 2.5% over the west half of the south strip, uniformly (46 mV), while
  VDD passes; the strip's VSS grid there hangs on one weak link, not yet found.
- Top slack: setup -3.1 ps at SS on one register-file read path, and hold -7.1 ps at FF on 29 scan inputs into
  the lanes; top electrical: 38 slew misses at SS, the worst on a long repaired wire (0.49 ns), and
  scan_in[136] meets its first flop with no buffer; one spine register's clock pin slew (155 ps at TT against
  60) and one port register 76 ps from the mean (against 50). The first ECO round on the top was killed for
  lack of memory while other runs shared the machine (run eco-3); it is to be run alone.
- Clock budgets: the trunk reaches the lane pins in 338 to 357 ps at SS (first budget 280), the pins spread by
  19 ps (10), and a lane's skew is 41 ps at SS (30). Flat timing across both levels (`make flat-timing`) reads
  129 ps of skew over all sinks at SS, 157 ps derated, against the specification's 100 ps: some of the top's
  own registers arrive 91 ps from the mean lane sink (budget 15 ps). This is the largest open item; the top's
  tree is to be rebuilt with the register taps balanced to the lane sinks.
- The top's own checks on the routed top: the clock report fails its budgets as above; flat timing fails on
  the same skew and on the -3 ps setup path.
- The top was built on views of the lane before its ECO. The ECO'd lane's views differ by at most 0.1 ps on
  every arc except scan_en's setup and hold, which both sign-off modes hold constant.
- The flow's own SDC (not sign-off's) gives scan_en a multicycle of 10 so that the flow repairs the shift paths;
  it has no proof or bench assertion. Both sign-off modes hold scan_en constant by case analysis instead.
- `aesc_core_sched` keeps a start-while-running path (`waiting`) that the sequencer never uses.
- The test automorphisms are lower-triangular block-diagonal maps, which SC decoding cannot tell apart, so the
  lanes differ only through clipping and saturation. The decoder applies whatever maps the host configures.
