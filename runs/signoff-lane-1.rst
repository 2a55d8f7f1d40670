signoff-lane-1: the lane's first full sign-off run
==================================================

``signoff run signoff/aesc_lane.toml`` on the dirty route of run route-3 (commit b5e32de flow, database of
02:33) ended::

    SIGNOFF FAIL aesc_lane (not signed off): 20 passed; failed: gatesim, rtl, routing, drc, lvs, slack,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

It passed placement, grid, size, structure, macros, design, crossings, equiv, parasitics, corners, bench,
coverage, exceptions, constrained, clocks, sdc, mutants, power and ir. Its figures::

    setup_slack_ns=-0.010747 hold_slack_ns=0.001215 power_mw=31.013 cell_area_um2=5792.6
    synth_cells=42158 timed_endpoints=23354

Power is 31.0 mW at the typical corner in the bench's workload: macros 16.8 mW (1.87 mW a macro on average,
against the specified 1.8 mW for a 64x64 and 1.2 mW for a 32x46), clock 5.8 mW, leakage 1.3 mW. The static
drop is 0.38% (2.66 mV) against the lane's 0.5% share, fed at its M6 pins.

The failures and their causes, each listed in signoff/pending:

- routing, drc and lvs: the unfinished detailed route, with its faults in the permute stage's corner.
- slack: one setup endpoint at SS misses by 10.7 ps, and electrical: 47 pins over the 0.32 ns slew limit at
  SS, both on the dirty route.
- gatesim: every run fails from the all-ones start, because ``reg_ack`` is gated by the synchronized
  register reset, whose flops start at one, and not by the ``reg_rst_n`` port. The RTL bench never starts
  from ones, so only the gate-level runs see it. This is a design fault at the top, to be fixed at the cause.
- rtl: 18 registers of ``u_cand.u_metric.quad`` have next states that differ from the RTL in the routed
  netlist. Not yet traced.
- record: the lane has no sign-off record yet.
