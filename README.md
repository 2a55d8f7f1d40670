# bazarduzu-aesc

bazarduzu-aesc is the automorphism-ensemble successive-cancellation polar decoder of an NR uplink receiver:
eight lanes decode each 1,024-bit frame with CRC-11 in lockstep, each on its own automorphism of the code,
and the top returns the CRC-passing candidate with the best correlation metric. It is built for ASAP7 at
1.0 GHz as two levels: the lane partition `aesc_lane` (9 SRAM macros), placed eight times, under `aesc_top`.

The design is not signed off. See "Status" below.

## Targets and results

| target | limit | measured | run | commit |
| --- | --- | --- | --- | --- |
| sustained frame period (bench `frame_cycles`) | 2,400 cycles | not measured yet | | |
| frame period, schedule model | 2,380 cycles | not measured yet | | |
| cells, lane | 26,000 planned | not synthesized yet | | |
| cells, top | 14,000 planned | not synthesized yet | | |
| placed WNS at SS, lane / top | -50 ps or better | not placed yet | | |
| insertion delay, port to any sink | 600 ps | no clock tree yet | | |
| skew, both levels | 100 ps | no clock tree yet | | |
| hold buffers | under 10% of cell area | no clock tree yet | | |
| SLVT cells | at most 32% | not synthesized yet | | |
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

Closed: nothing yet.

Open: every sign-off check. Items not yet met are listed in `tb/pending` and `signoff/pending`.
