signoff-lane-4: the lane signed off
===================================

``signoff run signoff/aesc_lane.toml -j 4 --record`` on the lane of run route-6 (commit 77a9343 flow, the
lane's rows removed from the pending list), which ended::

    SIGNOFF PASS aesc_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run wrote its figures to runs/signoff.csv (the record check compares later runs with them). Figures::

    setup_slack_ns=0.061962 (SS) hold_slack_ns=0.006304 (FF) clock_skew_ns=0.034 port_skew_ns=0.0138
    power_mw=31.156 macro_power_mw=16.803 clock_power_mw=5.981 leakage_power_mw=1.304
    ir_drop_pct=0.491 (3.43 mV) placed_cells=44818 cell_area_um2=5849.1 utilisation_pct=57.8
    router_violations=0 drc_violations=0 lines_percent=99.49 branches_percent=98.48
    mutants 90% and 90% of control mutants

IR drop is 0.491% against 0.5%: the extra strap pair cleared the pocket (0.576% in signoff-lane-3), and the
margin left is 0.009 points. Hold at FF is +6.3 ps, inside the 4 to 6 ps that flat timing has read worse
than a block alone on this kit; the flat run across both levels judges it with the top.
