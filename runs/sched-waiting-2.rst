sched-waiting-2: the waiting path removed from the core schedule
================================================================

Run sched-waiting-1 showed that the ``waiting`` register of ``aesc_core_sched`` and its buffer select
``waiting_buffer`` serve no function, because the sequencer raises ``core_start`` only after ``core_busy`` has
been low, and 13 cells of them survive in the routed top. The path is removed from the RTL
(row D1 of the review table).

Both registers and the ``waiting`` port are gone. A restart is now ``start && (frame_end || !running)`` and
takes its buffer from ``start_buffer``. Everything else in the module is unchanged. A start while a frame
runs, other than in its last cycle, is now dropped, so an assertion inside ``ifndef SYNTHESIS`` reports it
with ``$error``. The synthesis front end reads the RTL with ``-D SYNTHESIS`` and ignores assertions. The open
``.waiting ()`` in ``aesc_seq`` and the connections in the unit benches are removed.

The core unit bench started frame 1 100 cycles into frame 0 and checked that it was held, which relied on the
path. It now starts frame 1 once ``busy`` has fallen after frame 0, as the sequencer does, so the frame period
that it checks is 2,306 cycles instead of 2,304. Frame 3 still starts in the cycle after frame 2's last word,
which the latency check covers. run_core.sh took the log's last line as the verdict, but Icarus 13 and
Verilator 5.046 both print their own lines after ``BENCH PASS``, so the script failed in both modes before this
change too. It now needs a ``BENCH PASS`` line and no error line, because an Icarus ``$error`` does not stop
the run.

To see the assertion fire, we built a scratch copy of core_tb with the old stimulus (start 100 cycles into a
frame). Verilator stopped the run at the start::

    [180000] %Error: aesc_core_sched.sv:121: Assertion failed in core_tb.u_sched: aesc_core_sched: start while a frame is running, leaf 19 stage 0

Icarus printed the same message, and the bench then ended with its watchdog and ``BENCH FAIL``, because the
dropped start left one frame undone.

Results
-------

``signoff run signoff/aesc_top.toml --only lock,design,bench,coverage,mutants -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        14 of 14 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 767 s
    figures: bench_frame_cycles=2305

The two mutant survivors lie outside the module (``aesc_cand_result.sv:98`` and ``aesc_permute.sv:66``).
``signoff run signoff/aesc_lane.toml --only design,bench`` also passed, since the lane's bench takes the top
as its harness.

============================================  ==================  ==========================
figure                                        before              after
============================================  ==================  ==========================
flops, Yosys generic synthesis of the module  46                  44
generic cells, same synthesis                 2,456               2,426
bench_frame_cycles                            2,305               2,305
line coverage                                 99.6%               99.8% (983 of 985)
branch coverage                               99.0%               99.5% (411 of 413)
mutants caught                                28 of 30            28 of 30, control 20 of 20
core unit bench frame period                  2,304               2,306
============================================  ==================  ==========================

The before column takes the coverage and mutants figures from signoff-top-3 (the RTL and bench have not changed
since) and bench_frame_cycles from runs/signoff.csv. The synthesis is ``read_slang -D SYNTHESIS`` of the two
packages and the module, ``synth -top aesc_core_sched``, ``stat``, on the committed file and on the new one.

The unit benches passed: run_core.sh in both modes (``FIGURE frame_cycles 2306``, ``FIGURE start_to_xhat
2314``, ``BENCH PASS``) and run_lane.sh (``LANE UNIT PASS``, ``LANE PASS`` for K = 100 and 1,024).
tests/xprop/run.sh gave ``XPROP PASS 605 clk samples of every control output, no unknown value``.

Not run
-------

- The top was not synthesized, placed or routed again, so the built top of signoff-top-4 still holds the path.
  Its ASAP7 cell count and the scan positions after the change are not measured.
- Gate-level simulation, equivalence and the layout checks of the top were not run.
