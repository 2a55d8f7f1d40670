signoff-top-4: the top after the ECO rounds
===========================================

``signoff run signoff/aesc_top.toml -j 8 --record`` on the top of runs route-7 and eco-8 to eco-10, at commit
6c87653, with the lane of signoff-lane-5::

    SIGNOFF FAIL aesc_top (not signed off): 27 passed; failed: slack, record; open: electrical

Slack and record failed only on their own pending rows, which nothing failed under any more::

    fail pending/*: nothing fails under the pending row aesc_top:slack: remove the row
    fail pending/*: nothing fails under the pending row aesc_top:record: remove the row

Both rows are removed, so the next run reads SIGNOFF OPEN, with one item open::

    fail slew/func/SS: 1 pins over; worst wire4664/A 0.3384 ns (at most 0.32)

=========================  ===================  ===================
figure                     signoff-top-3        signoff-top-4
=========================  ===================  ===================
setup at SS                +21.8 ps             +1.5 ps
hold at FF                 -19.1 ps, 17 ends    +12.0 ps
slews over 0.32 ns         45                   1 (0.338 ns)
power, typical             260.5 mW             260.5 mW
=========================  ===================  ===================

ir, drc, lvs, clocks, crossings (reset entries now in shift too), levels and goals passed. The figures are
recorded in runs/signoff.csv.
