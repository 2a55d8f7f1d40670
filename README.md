# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

The design is not signed off. See "Status" below.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | 2,305 | signoff bench, run test=workload | 6a404d4 |
| frame period, schedule model | 2,380 cycles | 2,309 (0 bank bubbles, R2 gap 4 edges) | `make model` | 6a404d4 |
| cells, lane | 26,000 planned | 40,640 after placement (core 19,298, candidate 11,654, permute 7,325) | lane placement, flow scripts at de55c8d | de55c8d |
| cells, top | 14,000 planned | not synthesized yet | | |
| placed WNS at SS, lane / top | -50 ps or better | lane +141 ps, TNS 0 (ideal clocks, no scan stitch) / top not placed | lane placement | de55c8d |
| lane utilization | 54% | 70.8% on the first outline (9,564 um2 core): outline too small | lane placement | de55c8d |
| insertion delay, port to any sink | 600 ps | no clock tree yet | | |
| skew, both levels | 100 ps | no clock tree yet | | |
| hold buffers | under 10% of cell area | no clock tree yet | | |
| SLVT cells | at most 32% | 22.1% of lane cells | lane placement | de55c8d |
| static IR drop, lane / top | 0.5% / 2.5% | no grid analysis yet | | |

## Layout

No placed layout yet.

## Using it

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform. Python 3 with NumPy runs the model.

| command | what it does |
| --- | --- |
| `make test` | the CI test: `signoff run --only lock,design,bench` on both levels, the lane through global placement, `signoff run --early` on both levels, and the floorplan check |
| `make model` | the reference model's self-test and the cycle-level count of the schedule |
| `make bench` | the top-level bench, every run, with a summary |

## Documents

- `doc/plan.rst`: the plan of record (specification, floorplan, clocking, power, sizes and margins).
- `doc/interface.rst`: everything seen at the top's ports and registers.
- `doc/design_review.rst`: the review table.
- `runs/`: the run table and records.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table, the bit-exact model with
its cases and schedule count, the full RTL of both levels at full size (PES = 16, 9 macros a lane, 8 lanes), and
a top-level bench whose runs pass but two. The figures above come from commit 6a404d4 (bench and model) and
de55c8d (lane placement with the flow scripts of that commit, run from a clean clone).

Open:
- Bench runs `regreset` and `decstall` fail and are listed in `tb/pending`.
- The lane is 56% over its planned 26,000 cells. Its first outline was too small (70.8% utilization against
  54%). The flow scripts of commit fd8eace resize it to 114 x 114 um, which places at 54.3% with +106 ps, but
  that run has not been repeated from a clean clone, so CI does not run the flow yet.
- The top places on provisional lane views, but its global route overflows (25,495), mostly vertical through
  gaps that the lane abstract leaves open on M1 to M6.
- The top is not synthesized or placed in CI. Scan is not stitched, and no clock tree, routing, GDS or
  sign-off run exists for either level.
- Coverage, mutants, gate-level simulation and every layout and timing check of `signoff` have not run.
- The test automorphisms are lower-triangular block-diagonal maps, which SC decoding cannot tell apart, so the
  lanes differ only through clipping and saturation. The decoder applies whatever maps the host configures.
