release-1.0: the release runs on build clean-1
=============================================

``make release-aesc_lane`` and ``make release-aesc_top`` (``signoff run --release``) in the project's checkout,
on the build folder of clean-1, after its sign-off runs had written the record.

Lane (release-1.0-lane), at bd8c779, beside the top's ECO::

    SIGNOFF PASS aesc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with runs/signoff.csv and passed. The figures are those of
release-1-lane: the lane built from an empty folder is the same lane.

Top (release-1.0-top), at 4f9fb7a, on the databases of signoff-top-8::

RELEASE_TOP_BLOCK
