signoff-lane-6: the rebuilt lane, gate-level runs stopped by the start check
============================================================================

``signoff run signoff/aesc_lane.toml -j 4 --record`` from ``make signoff``, on the lane rebuilt from an empty
build folder at commit 4b425f0 (runs route-8 and eco-11)::

    SIGNOFF FAIL aesc_lane (not signed off): 27 passed; failed: gatesim

The lane's benches run it inside the top's RTL, which now carries the start check of ``aesc_core_sched``
(run sched-waiting-2). Every gate-level run of the seed that starts every flop at one stopped in its first
nanosecond::

    [1000] %Error: aesc_core_sched.sv:121: Assertion failed in aesc_tb.dut.u_seq.u_core_sched:
        aesc_core_sched: start while a frame is running, leaf 776 stage 2

Before the first reset reaches it, the synchronized reset reads high and the schedule's state is whatever the
flops started with, so the check fired on power-up state and not on a start from the sequencer. The check is
now armed by the first reset (commit 3ae957e). A bench run with the old stimulus, a start 100 cycles into
a frame, still stops on it::

    ERROR: /work/main/rtl/aesc_core_sched.sv:126: aesc_core_sched: start while a frame is running, leaf 19 stage 0

The change lies inside ``ifndef SYNTHESIS``. A synthesis of the top from the changed RTL (run synth-check-1)
gave the netlist of this build line for line, apart from the source line numbers in its attributes.

The run wrote no record, since it failed. The other 27 checks passed, the die-area goal among them (only the
summary and the lines quoted here were kept, because the next run empties the run's folder). Its figures match
signoff-lane-5::

    figures: synth_cells=42158 die_area_um2=12995 cell_area_um2=5850 wire_length_um=3.1805e+05 power_mw=31.156
