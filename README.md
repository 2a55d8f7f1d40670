# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

**Sign-off:** the lane is signed off and released: SIGNOFF PASS in its sign-off run (signoff-lane-8) and
in its release run (release-1.0-lane). The top is not signed off: its sign-off run (signoff-top-8) gives
SIGNOFF OPEN, with 28 checks passed, every timing check among them (setup +13.3 ps at SS, hold +12.5 ps at
FF), and one open: 7 slews over the limit. Both come from build clean-1, one `make signoff` from an empty
build folder at commit bd8c779, whose top then took one scripted stage more (threshold swaps, commit
4f9fb7a). Rows below come from that build unless they name another.

<img src="doc/images/aesc_top_routed.png" width="220" alt="routed top">

The routed top of build clean-1, drawn by the flow's final stage: eight lanes in four mirrored pairs beside the
spine, the top's M7 crossings over the 35 um M6 strips beside the spine, the rest of the top in the south
strip. More pictures are in doc/images.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench | bf18426 |
| mutants caught, top / lane | 26 of 30 / 14 of 20 | 28 of 30, 93% (signoff-top-8) / 18 of 20, 90% (signoff-lane-8) | signoff mutants | 4f9fb7a / bd8c779 |
| coverage, lines and branches | 90% | 99.8% and 99.3% (top, signoff-top-8), 99.5% and 98.5% (lane, signoff-lane-8) | signoff coverage | 4f9fb7a / bd8c779 |
| lane sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks (lock N/A in the clean clone), setup +62.0 ps SS, hold +6.3 ps FF, IR 0.491% | signoff-lane-8 (clean-1) | bd8c779 |
| lane release 1.0 | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 29 checks (record equal) | release-1.0-lane | bd8c779 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, not signed off: 28 checks pass, every timing check among them; electrical open (7 slews, worst 0.442 ns) | signoff-top-8 | 4f9fb7a |
| top release 1.0 | SIGNOFF PASS with `--release` | SIGNOFF FAIL: 29 checks pass; electrical fails, the one open bar (7 slews) | release-1.0-top | 4f9fb7a |
| setup / hold, top alone | 0 | +13.3 ps at SS / +12.5 ps at FF | signoff-top-8 | 4f9fb7a |
| flat timing, both modes, SS and FF, 5% derate | 0 | setup +1 ps (SS, func), hold +3 ps (FF): closed; 7 transitions over their limit at SS, the sign-off run's | `make flat-timing` beside signoff-top-8 | 4f9fb7a |
| insertion, port to any sink | 600 ps derated | 556 ps, 584 ps derated (meets) | `make flat-timing` beside signoff-top-8 | 4f9fb7a |
| skew across both levels | 100 ps | SS 73 ps, 116 derated; FF 96 ps, 126 derated (open) | `make flat-timing` beside signoff-top-8 | 4f9fb7a |
| hold buffers | under 10% of cell area | lane 3.97%, top 6.88%, whole design 4.18% | `make area-report` beside signoff-top-8 | 4f9fb7a |
| SLVT cells | at most 32% | lane 21.17%, top 13.26%, whole design 20.60% | `make area-report` beside signoff-top-8 | 4f9fb7a |
| spine / channels | at most 12 um | 10.80 um / 4.28 to 4.33 um | `make area-report` beside signoff-top-8 | 4f9fb7a |
| static IR drop, lane / top | 0.5% / 2.5% per rail at the top | 0.491% / 1.18% VDD, 1.35% VSS | signoff-lane-8 / signoff-top-8 | bd8c779 / 4f9fb7a |
| power, whole design (typical, bench workload) | | 260.6 mW | signoff-top-8 | 4f9fb7a |
| CI time (`.ci/run`, clean clone) | about 20 minutes | 11 minutes alone (ci-15); 15 minutes beside the top's release run (ci-17) | ci-15, ci-17 | 531a967, ea3ad68 |

Top rows come from build clean-1's top (route-10, eco-18, eco-19, threshold swaps) and its sign-off run signoff-top-8.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: the model, `signoff run --only lock,design,bench,coverage,mutants` on both levels side by side, a four-state Icarus run, the lane through placement with its floorplan, constraint and scan checks, and `signoff run --early` on both levels; every own check also runs once on a bad input and must refuse it. A clean clone of commit ea3ad68 ran `.ci/run` in 15 minutes beside a release run (ci-17) |
| `make signoff` | both levels from the sources to GDS, the lane's views from the routed lane, `signoff run` on each level (the lane's beside the top's build, the top's beside the own checks), and the own checks (scan, four-state run, clock insertion and skew, flat timing and transitions across both levels, hold-buffer area, SLVT share, utilization, spine and channels); `SIGNOFF_ARGS=--record` writes the figures to runs/signoff.csv |
| `make release` | `signoff run --release` on each level, after a recorded `make signoff` |
| `make handoff` | every hand-off view of both levels (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC by mode) into build/handoff, each read back; passed on the databases of signoff-top-8 |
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

- Top: not signed off. signoff-top-8 leaves 7 slews over 0.32 ns at SS (worst `place6337/A`, 0.442 ns, the
  `cand_addr[2]` broadcast up the spine to lanes 2 and 3). The rest lie on scan and `dec_` nets from the south
  strip, routed over lane row 0 on M7 and 1.3 to 2 times as long as their ends lie apart (slew-1). The router
  climbs to M7 only within the 35 um M6 strips beside the spine, so these nets run sideways on M2 to M4, where
  the wire sets the slew whatever drives it. Each full route of the ECO leaves a different set (5 after eco-17,
  7 in clean-1). Repeaters at each crossing made the global route's estimate worse (slew-2), as did repeaters
  on every net over 100 um (eco-15, overflow) or 130 um (eco-16, setup -85 ps). The fix lies in the floorplan
  (scan ports and their repeaters next to the M6 strips, or wider strips).
- Clock targets through both levels (flat timing beside signoff-top-8): skew 116 ps derated at SS and 126 ps
  at FF against 100. The lane's own spread is 57 ps at SS, and the south strip's tree, aligned at SS with pad
  cells, reaches its registers 56 ps before the lanes' mean sink at FF. The plan's budgets miss too: lane pins
  375 to 383 ps (budget 280), pin spread 12 ps (10), lane skew 44 ps (30), top alignment 49 ps at SS and 75 ps
  at FF (15).
- The ECO reads its constraints before its extraction, so its port budgets count from a mean register arrival
  on estimated clock wires: it timed the `llr_data` paths 12 ps better and the `scan_out` paths 12 ps worse
  than sign-off (clean-1). The threshold-swap stage reads them after the extraction and agrees with sign-off's
  hold; the ECO itself changes at the next build of the top. Each full route of the ECO also moves setup by
  15 to 21 ps, and its slew residue's full route made the slews worse in both passes of clean-1.
- Synthesis merged the spine's row-tap registers into one set under `u_spine/g_row[2]`, so the broadcast climbs
  the spine unregistered (run views-1), against the plan's one register stage at each row tap.
- Partition budgets are derived in the plan but the lane's constraints still take 250 ps and 0 ps.
- The lane's metric sums still rest on a `[[retimed]]` entry. A packed declaration of `quad` removes the name
  collision (retimed-1: the `rtl` check proves all 5,534 registers on the synthesized lane without the entry),
  and waits for the lane's next rebuild.
- The test automorphisms give no SC ensemble gain.
