release-2: the release runs on build clean-2
===========================================

``make release-aesc_lane`` and ``make release-aesc_top`` (``signoff run --release``) in the project's checkout,
on the build folder of clean-2, after its sign-off runs had written the record. The lane's ran at commit
9b12910 beside the top's ECO, on two jobs; the top's ran at ac37c99 beside CI run ci-20, on ten jobs. Both
builds' stage inputs are those of 9b12910.

Lane (release-2-lane)::

    SIGNOFF PASS aesc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (release-2-top), 31 minutes of DRC in a run of 32::

    SIGNOFF PASS aesc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--release`` nothing may be open, and the record check compared each level's figures with
runs/signoff.csv (13 for the lane, 16 for the top) and passed. The top's release run on clean-1
(release-1.0-top) had failed on 7 slews; this one is the first top release that passes, so release 2 is made
for the whole design.
