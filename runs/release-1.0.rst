release-1.0: the release runs on build clean-1
=============================================

``make release-aesc_lane`` and ``make release-aesc_top`` (``signoff run --release``) in the project's checkout,
on the build folder of clean-1, after its sign-off runs had written the record.

Lane (release-1.0-lane), at bd8c779, beside the top's ECO::

    SIGNOFF PASS aesc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 15 figures with runs/signoff.csv and passed. The figures are those of
release-1-lane: the lane built from an empty folder is the same lane.

Top (release-1.0-top), at 4f9fb7a, on the databases of signoff-top-8::

    SIGNOFF FAIL aesc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna,
      rebuilt, faults

With ``--release`` nothing may be open, so the one open check, electrical, fails the release. Its figure is
sign-off's: 7 pins over the 0.32 ns slew limit at SS, worst ``place6337/A`` at 0.442 ns (5 at TT and FF). It
stands in signoff/pending with its cause. Every other check passed, DRC among them (34 minutes), and the
record check compared the run's 16 figures with the ones signoff-top-8 wrote, and passed.

Release 1.0 is therefore made for the lane, and made but not passed for the top.
