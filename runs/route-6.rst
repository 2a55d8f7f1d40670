route-6: the lane rebuilt with an extra strap pair and buffered scan inputs
===========================================================================

The lane from its floorplan on, at commit 77a9343, 12 threads: one more M5 strap pair at x = 100.5 um, in
the gap between the third bank macro and the channel memory, where the regular strap falls in the macro's
halo (flow/aesc_lane/pdn.tcl); and a buffer of its own on each scan input (flow/common/scan_stitch.tcl).
Placement reached the same figures as place-6 (setup +72.7 ps with ideal clocks, 54.4% utilization).
Global route had no overflow, and detailed route ended clean after 6 rounds in 42 minutes::

    [INFO DRT-0199]   Number of violations = 14879.
    [INFO DRT-0199]   Number of violations = 2235.
    [INFO DRT-0199]   Number of violations = 2098.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage (run eco-4) then found 10 slew and capacitance misses and cleared them::

    eco round 1 start: setup 62.1 ps at SS, hold 4.4 ps at FF, 10 slew and capacitance violators
    eco round 1: 6 cells new, resized, moved or removed; 12 nets rerouted
    eco end: setup 62.0 ps at SS, hold 6.3 ps at FF, 0 slew and capacitance violators

The own clock report on the routed lane (``make clock-report-aesc_lane``) reads insertion 176 ps at SS from
the lane pin (185 ps derated, budget 220) and skew 45 ps at SS and 34 ps at FF, against the plan's 30 ps:
that budget stays open. Sign-off is run signoff-lane-4.
