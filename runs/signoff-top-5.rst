signoff-top-5: the top of this build, after the ECO of eco-13
=============================================================

``signoff run signoff/aesc_top.toml --record`` (through ``make signoff-aesc_top``), commit b26a9dd, on the
final top made from route-9 and eco-13's third session, with the lane of route-8 and eco-11. Last line::

    SIGNOFF OPEN aesc_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Open items, as the command reports them:

- slack: setup -19.652 ps at SS in mode func, ``llr_data[32]`` to ``u_llr_in/beat_data[32]``; 51 of 10121
  endpoints miss, by 0.3119 ns in all. Hold +8.96 ps (the run's figure ``hold_slack_ns=0.00896``).
- electrical: 6 pins over the 0.32 ns slew limit at SS (3 at TT and FF); worst ``wire7427/A`` 0.6308 ns,
  then ``output434/A`` 0.4679 ns.

Everything else passed, drc included (250 of 1250 windows, as the command draws them). The record wrote 14
figures to runs/signoff.csv: power 260.6 mW, cell area 3605.2 um2, wire length 386,970 um.

The own checks ran beside it on the same databases (``make own-checks``):

- flat timing (``make flat-timing``): setup -16 ps at SS in func (+705 ps in shift), hold +16 ps at SS and
  +6 ps at FF; 6 transitions over their limit at SS, none in the lanes; insertion 573 ps, 602 ps derated
  (specification 600); skew across both levels 67 ps at SS (100 derated, at the limit) and 87 ps at FF (119
  derated, over). Both must-fail cases failed as they should.
- clock reports: lane pins 382 to 400 ps at SS (budget 280), pin spread 28 ps at SS and 24 ps at FF (10),
  lane skew 45 ps at SS and 34 ps at FF (30).
- area report: hold buffers 7.80% of the top's cell area and 4.24% of the whole design, SLVT 13.66% of the
  top's cells and 20.63% of the design's, spine 10.80 um, channels 4.28 to 4.33 um: all pass.
- scan shift: 138 chains (SCAN PASS).
