scan-en-1: scan_en timed against the shift clock
================================================

The top's flow constraints give ``scan_en`` a multicycle of 10 for setup and 9 for hold, so that the flow,
which runs the 1 ns clock, times it against the 10 ns shift period. Both sign-off modes held ``scan_en`` by
case analysis, so sign-off never checked that assumption. Shift mode now leaves ``scan_en`` free, and its
paths are timed against the 10 ns shift clock with the tester's 40% budget outside. Function still holds it
low. The flow reads the file in neither mode, so what the flow times is unchanged.

``signoff run signoff/aesc_top.toml --only timing,crossings -j 4`` on the database of signoff-top-3 (the
same final.odb, by its hash) ended::

    SIGNOFF FAIL aesc_top (not signed off): 6 passed; failed: crossings; open: slack, electrical

Timing
------

Shift mode now has 3,884 endpoints from ``scan_en`` at each check. They are the SE pins of the top's 3,876
scan flops and the ``scan_en`` pins of the eight lanes, since the top has no clock gate of its own. Every one
passes. The worst rows of the timer's endpoint tables::

    SS  slack  max  setup  4.759049  u_regfile/mask_word[29][1]$_SDFFCE_PN0P_/SE  scan_en
    SS  slack  min  hold   0.092636  u_spine/foot_llr_data[146]$_DFF_P_/SE        scan_en
    FF  slack  max  setup  5.241868  u_regfile/mask_word[29][1]$_SDFFCE_PN0P_/SE  scan_en
    FF  slack  min  hold   0.006826  u_llr_in/skid_data[151]$_DFFE_PP_/SE         scan_en
    FF  slack  min  hold   0.111311  g_lane[1].u_lane/scan_en                     scan_en

=====================================  ==========================  ==========================
shift mode                             signoff-top-3               scan-en-1
=====================================  ==========================  ==========================
case analysis on ``scan_en``           held at 1                   none (function holds 0)
setup endpoints                        10,207                      14,091
hold endpoints                         10,125                      14,009
``scan_en`` setup, worst SS / FF       not timed                   +4.759 / +5.242 ns
``scan_en`` hold, worst SS / FF        not timed                   +92.6 / +6.8 ps
worst setup at SS                      +687.5 ps                   +687.5 ps
worst hold at FF                       -19.1 ps, 17 endpoints      -19.1 ps, 17 endpoints
port skew at SS (clocks)               35.0 ps, 483 registers      35.6 ps, 3,877 registers
crossings                              not searched                4 reset crossings unlisted
=====================================  ==========================  ==========================

Nothing else in shift mode moved. With the ``scan_en`` rows left out, the slack rows of every mode and corner
are identical to those of signoff-top-3, and the constraints as read differ only by the removed
``set_case_analysis 1 [get_ports {scan_en}]``. The electrical, sdc, constrained and exceptions items are
unchanged. The port skew of the clocks check now takes in the registers behind ``scan_en`` and stays far
inside the 500 ps that the shift period allows. The recorded figure timed_endpoints rises from 20,708 to
24,592, which the top's first sign-off record will carry.

Crossings
---------

With ``scan_en`` held high, the crossings check skipped shift ("mode shift only shifts scan chains, and was
not searched"). It now searches shift with ``scan_en`` taken as 0, and finds the two reset synchronizers,
whose entries name function only::

    fail unlisted/shift: 4 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to
    u_reg_reset_core.rst_out_n (clk), rst_n (asynchronous) to u_core_reset.rst_out_n (clk).

The same check on a copy of the configuration with ``modes = ["func", "shift"]`` on both reset entries
passed, 9 of 9 items. signoff/aesc_top.toml still names func only, so the top fails crossings until both
entries also name shift.

Lane
----

The lane's flow reads its sign-off constraints without a mode, so it already times ``scan_en`` at the 1 ns
clock with 250 ps outside and no multicycle, which is tighter than shift needs. The lane's timing views
carry ``scan_en`` setup (157 to 289 ps) and hold (50 to 64 ps) arcs, and the top's shift mode now checks every
lane's ``scan_en`` pin against them (+111 ps hold at FF, above). A one-off flat STA session across both
levels, with the top's shift constraints and the routed netlists and extractions of signoff-top-3 and
route-6, timed the 5,533 ``scan_en`` endpoints inside each lane, the register-file clock gates among them.
The worst were +4.694 ns setup at SS and +172 ps hold at FF. The lane's shift case analysis therefore hides
no path that goes unchecked, and the lane's constraints stay as they are.

Open
----

- signoff/aesc_top.toml: both reset crossings must also name shift.
- ``scan_en`` into the LLR input's skid register holds by 6.8 ps at FF. The flow's hold multicycle of 9
  asks the same of it, so the flow's repair keeps it, but an ECO that moves that register must check it.
- ``make flat-timing`` in shift mode now times ``scan_en`` too. It was not rerun here.
