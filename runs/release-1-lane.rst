release-1-lane: the lane's release run
======================================

``make release-aesc_lane`` (``signoff run signoff/aesc_lane.toml --release -j 4``) on the lane of route-8 and
eco-11, at commit 3ae957e, after signoff-lane-7 had written the record::

    SIGNOFF PASS aesc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the record check compares the run's figures with runs/signoff.csv, and passed. Its figures
are those of signoff-lane-7: setup +61.95 ps at SS, hold +6.30 ps at FF, IR drop 0.491%, 31.16 mW, lines
99.5% and branches 98.5%, 90% of mutants and of control mutants caught.

This is the lane's part of release 1.0. The top's release run needs a signed-off and recorded top first.
