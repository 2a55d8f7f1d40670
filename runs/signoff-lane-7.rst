signoff-lane-7: the rebuilt lane signed off
===========================================

``make signoff-aesc_lane SIGNOFF_ARGS=--record`` (``signoff run signoff/aesc_lane.toml -j 4 --record``) on the
lane of route-8 and eco-11, at commit 3ae957e, after the start check of ``aesc_core_sched`` was armed by the
first reset (signoff-lane-6)::

    SIGNOFF PASS aesc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_frame_cycles=2305 synth_cells=42158 die_area_um2=12995 core_area_um2=12507 cell_area_um2=5850
      wire_length_um=3.1805e+05 power_mw=31.156 period_ns=1 setup_slack_ns=0.061953 hold_slack_ns=0.006304
      timed_endpoints=23354 exceptions=1 excepted_endpoints=0

gatesim passed its 20 runs. The 13 figures that the run wrote to runs/signoff.csv equal those of
signoff-lane-5, so the file is unchanged: the lane rebuilt from the sources on 12 threads is the lane that was
signed off before. IR drop stays 0.491% and hold at FF +6.3 ps.
