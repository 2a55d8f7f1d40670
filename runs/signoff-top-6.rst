signoff-top-6: the top after the second ECO pass
================================================

``signoff run signoff/aesc_top.toml --record`` (through ``make signoff-aesc_top``), commit 70e6abb, on the
final top made from route-9, eco-13 (first pass) and eco-14 (second pass), with the lane of route-8 and
eco-11. Last line::

    SIGNOFF FAIL aesc_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: every timing item passed: setup +1.4 ps at SS (``setup_slack_ns=0.001362``), hold +9.7 ps at FF
  (``hold_slack_ns=0.009701``). The check failed on its one remaining item, the pending row
  ``aesc_top:slack`` (setup -19.7 ps, from signoff-top-5), under which nothing failed any more: the command
  asks for the row to be removed, and it was (signoff/pending after this run).
- electrical: 15 pins over the 0.32 ns slew limit at SS (6 at TT and FF); worst ``wire4886/A`` 0.500 ns,
  then ``output429/A`` 0.424 ns. Each is on a net of 106 to 209 um between repeaters (eco-14).

Everything else passed, drc included. The record wrote 14 figures to runs/signoff.csv: cell area 3652.6 um2,
wire length 389,178 um, power 260.6 mW.

The own checks ran beside it on the same databases (``make own-checks``):

- flat timing: setup -7.3 ps at SS in func, on paths from ``llr_data`` into ``u_llr_in`` (TNS -66.8 ps;
  +704 ps in shift), hold +12 ps at SS and +6 ps at FF. The flat run counts the input budgets from a lane
  register (the mean over both levels), 9 ps later than the top's own mean that sign-off takes. 15
  transitions over the limit at SS, 4 of them at lane pins, the same nets as sign-off's.
- insertion, port to any sink: 569 ps at SS, 598 ps derated: within the specification's 600 ps (602 in
  signoff-top-5). Skew across both levels: 62 ps at SS (103 derated) and 91 ps at FF (122 derated), against
  100 ps.
- clock budgets of the plan: lane pins 388 to 396 ps at SS (budget 280), pin spread 13 ps at SS and 11 ps at
  FF (10), lane skew 44 ps at SS (30), top alignment 43 ps at SS and 70 ps at FF (15): the south strip's tree
  ``clk_top``, aligned at SS, reaches its registers at 342 ps at FF against the lanes' 395 ps.
- area report: hold buffers 7.57% of the top and 4.23% of the whole design, SLVT 13.61% of the top's cells and
  20.62% of the design's, spine 10.80 um, channels 4.28 to 4.33 um: all pass.
- scan shift: all 138 chains shift (16 in each lane, 10 at the top). Four-state run: passes.
