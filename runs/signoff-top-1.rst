route-top-1 and signoff-top-1: the top's first full pass
========================================================

The top was placed, given its scripted trunk, H-tree and row taps, and routed on views of the lane's tree
(LANE_VIEWS_STAGE=cts), so that it could be built while the lane routed. Detailed routing converged to no
violations. The final report stopped on PSM-0021 (no resistance on M8 and M9), which the flow now sets before
it, and the GDS merge needed the routed lane's GDS, which the flow now names. The lane's views were then
written again from the routed lane for sign-off.

At the clock tree the top's registers came 29 ps after the lane sinks as the lane's view gives them (435 ps),
so no delay was added.

``signoff run signoff/aesc_top.toml`` passed lock, placement, grid, size, design, parasitics, corners,
bench, coverage, exceptions, constrained, sdc and routing, and failed, with their causes in signoff/pending:

- structure: the top's own ten chains were stitched to scan ports 0 to 9, which lane 0 also drives. The
  stitch script numbers chains from 0 at every level; at the top they must start at 128.
- equiv and gatesim: 14 registers differ from the synthesized netlist, and the final netlist reads K as
  0x41f3 for 500. ``signoff run --only equiv`` on each saved database of the top placed it:

  ===========================  ==========================================
  database                     equiv
  ===========================  ==========================================
  floorplan                    pass
  3_1 (scan flops swapped)     pass
  3_2 (io placement)           pass
  3_3 (global placement)       fail: 20 registers and llr_data[111] of
                               every lane
  placed, cts, grt, final      fail: 14 registers
  ===========================  ==========================================

  Global placement is timing-driven, and the flow's first step there removes every buffer before the
  placer's own repair. That stage, or the scan stitch that runs after it, changed the logic. The lane shows
  the same kind of fault in 18 registers of its metric unit.
- clocks: reg_clk got no tree, because the tree builder was given clk_top alone.
- slack: setup at SS misses by 49 ps on 58 endpoints from llr_valid, hold by up to 49 ps at FF from the scan
  inputs into the lanes.
- electrical, crossings and macros as listed.

The checks after routing (drc, lvs, power, ir, levels and record) had not ended when this record was written.
