signoff-top-2: the top routed on the routed lane's views
========================================================

``signoff run signoff/aesc_top.toml`` on the top of run route-5 (placed, clocked and routed on the views of
the lane of run route-4), after its final stage was run again to keep net and cell names apart (commit
924836d), with the pending list of that time, ended::

    SIGNOFF FAIL aesc_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, macros, ir, lvs,
    levels, record; open: structure, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    faults

gatesim, equiv, rtl, macros and lvs failed only on their stale pending rows ("nothing fails under the
pending row"): their checks pass, and the rows are removed. drc passed (250 of 1,250 windows, 167,813
markers in the 18 stock rules not judged), as did routing, crossings, power, mutants, bench and coverage.
structure failed on reg_addr[0] and reg_addr[1], unread as the interface note states; they are now
listed under [[allow]]. levels reads the lane's own report, which fails, and record needs a row in
runs/signoff.csv once the top passes.

Figures::

    setup_slack_ns=-0.003121 (SS) hold_slack_ns=-0.007059 (FF) power_mw=262.16 (eight lanes at 31.13 each)
    cell_area_um2=3519.4 wire_length_um=387,660 synth_cells=24636 timed_endpoints=20708

Open, each a pending row:

- slack: setup -3.1 ps at SS on one path, u_regport access_addr to u_regfile access_rdata; hold -7.1 ps
  at FF on 29 scan inputs into the lanes.
- electrical: 38 pins over the 0.32 ns slew limit at SS, the worst 0.49 ns into a long repaired wire
  (wire4713), and scan_in[136] meets its first flop with no buffer.
- clocks: u_spine row_metric[126] 76 ps from the mean port register (limit 50), and one spine
  register's clock pin at 155 ps at TT (limit 60).
- ir: VSS 6.6% against 2.5%, uniformly 46 mV over the west half of the south strip; VDD passes.

The run took 76 minutes, 42 of them in the deck.
