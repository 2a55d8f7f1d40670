signoff-lane-3: the lane after its ECO round
============================================

``signoff run signoff/aesc_lane.toml`` on the lane after one ECO round (run eco-2, commit 924836d flow),
with the pending list of that time, ended::

    SIGNOFF FAIL aesc_lane (not signed off): 25 passed; failed: electrical; open: ir, record; not
    applicable: frozen, antenna, rebuilt, levels, goals, faults

Every slew, capacitance and timing item passes. electrical failed on one item, port_buffers:
``scan_in[13]`` meets its chain's first flop with no buffer between. The scan stitch joins each chain's
first SI to its port net, and hold repair happened to buffer every other scan input. The same item failed
in run signoff-lane-2 under the electrical row. It is now a pending row of its own; the stitch is to buffer
scan inputs as it buffers scan outputs.

Figures::

    setup_slack_ns=0.013563 (SS) hold_slack_ns=0.00983 (FF) clock_skew_ns=0.031
    power_mw=31.128 macro_power_mw=16.803 clock_power_mw=5.955 leakage_power_mw=1.304
    ir_drop_pct=0.576 placed_cells=44655 cell_area_um2=5836.9 utilisation_pct=57.7
    router_violations=0 drc_violations=0 lines_percent=99.49 branches_percent=98.48
    mutants 90% and 90% of control mutants

ir is unchanged from signoff-lane-2: 0.576% on VDD and 0.545% on VSS against 0.5%.
