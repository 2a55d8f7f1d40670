signoff-top-7: the top after eco-17
===================================

``signoff run signoff/aesc_top.toml --record`` (through ``make signoff-aesc_top``), commit 1cfcff5, on the
final top made from route-9, eco-13 (first pass) and eco-17 (second pass, 20 ps setup margin), with the lane of
route-8 and eco-11. Last line::

    SIGNOFF OPEN aesc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: passes, 42 of 42 items: setup +8.7 ps at SS (``setup_slack_ns=0.00869``), hold +12.0 ps at FF
  (``hold_slack_ns=0.012023``).
- electrical, open: 5 pins over the 0.32 ns slew limit at SS (4 at TT and FF); worst ``wire4886/A``
  0.436 ns, then ``output430/A`` 0.372 ns.
- Everything else passed, drc included. IR drop at the top is 1.19% on VDD and 1.33% on VSS (limit 2.5%).
  The record wrote 14 figures to runs/signoff.csv: cell area 3650.6 um2, wire length 387,680 um, power
  260.6 mW.

The own checks ran beside it on the same databases (``make own-checks``):

- flat timing: setup +2 ps at SS in func (+704 ps in shift), hold +12 ps at SS and +6 ps at FF, both modes:
  closed. 5 transitions over the limit at SS, none in the lanes: the sign-off run's.
- insertion, port to any sink: 569 ps at SS, 597 ps derated, within the specification's 600 ps. Skew across
  both levels: 64 ps at SS (106 derated) and 93 ps at FF (124 derated), against 100 ps: open.
- the plan's clock budgets, open: lane pins 380 to 396 ps at SS (budget 280), pin spread 20 ps at SS and
  17 ps at FF (10), lane skew 44 ps (30), top alignment 41 ps at SS and 69 ps at FF (15).
- area report: hold buffers 7.53% of the top and 4.22% of the whole design, SLVT 13.60% of the top's cells and
  20.62% of the design's, spine 10.80 um, channels 4.28 to 4.33 um: all pass.
- scan shift: all 138 chains shift. Four-state run: passes. Every bad case was refused.
- ``make handoff`` on the same databases: every view of both levels made and read back.
