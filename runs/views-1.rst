views-1: the top's sign-off on the lane's views against flat timing
====================================================================

Sign-off of the top of route-7 (run signoff-top-3) passed setup at SS with +21.8 ps. Flat timing of the same
databases read -11.4 ps on 13 paths from ``llr_data`` into ``u_llr_in/beat_data``. We timed the worst
endpoints again by hand in three kinds of STA session, each with the committed constraints of commit
ceee58a and 4 threads at most:

- the top as sign-off sees it: openroad on the top's final database and SPEF (route-7, ECO at zero rounds),
  the lane's Liberty views of route-6, the top's ``func`` or ``shift`` constraints and propagated clocks;
- flat, loaded as the flat timing check loads it: both final netlists, the top's SPEF and one copy of the
  lane's SPEF for each instance, the same constraints;
- the lane alone: its final netlist and SPEF with its own constraints, once as sign-off of the lane reads
  them and once as the views are written.

The first kind reproduces sign-off's own figures exactly: setup +21.781 ps at SS, output setup +101.03 ps
at SS, and hold -1.530 ps at ``g_lane[0].u_lane/cand_addr[2]`` at FF in ``shift``. The flat sessions
reproduce the flat check's -11.391 ps and -2.544 ps.

Setup on the LLR input
----------------------

Both sessions time ``llr_data[74]`` to ``u_llr_in/beat_data[74]$_DFFE_PP_/D`` identically except for one
line, the clock arrival at the register that the input delay counts from::

    sign-off view                                      flat
    clk_top_pad_15_buf/Y           356.631             clk_tap_1/Y                        384.769
    clkbuf_leaf_59_clk_top/Y       512.936             g_lane[2].u_lane/clkbuf_leaf_39_clk/Y  546.970
    u_regfile/mask_word[14][2]$_SDFFCE_PN0P_/CLK       g_lane[2].u_lane/u_permute/clip_address[4]$_DFF_P_/CLK
                                   514.489                                                547.661
    input external delay  500.000 1014.489             input external delay  500.000     1047.661
    beat_data[74]/D               1411.003             beat_data[74]/D                   1444.175
    data required time            1432.784             data required time                1432.784
    slack (MET)                     21.781             slack (VIOLATED)                   -11.391

======================================  =============  =============  ==========
term                                    sign-off view  flat           difference
======================================  =============  =============  ==========
clock source and trunk to the tree      identical      identical      0
reference register's arrival (late)     514.489        547.661        +33.172
input delay                             500.000        500.000        0
data, port to D                         396.514        396.514        0
capture clock at ``beat_data[74]``      1482.329       1482.329       0
derates on cells and nets               5%             5%             0
uncertainty                             30.000         30.000         0
setup time                              19.546         19.546         0
slack                                   +21.781        -11.391        -33.172
======================================  =============  =============  ==========

Both sessions apply the 5% derate, so the difference does not come from a derate that sign-off leaves out.
The input and output delays use ``at_mean_arrival`` of the kit's sign-off helper. It takes the mean of each
register's early and late arrival over all register clock pins, leaves out every instance whose master is a
block, and returns the register nearest that mean as the reference pin.

- In sign-off the lanes are blocks, so the mean runs over the top's 3,882 registers alone: 487.9 ps at SS.
  The south strip's tree ``clk_top`` holds 2,310 of them at 470.2 ps, and the row trees ``clk_top_r0`` to
  ``clk_top_r3`` stand at 518.2, 505.2, 511.6 and 504.8 ps. The reference is a register on the south
  strip's tree.
- Flat timing runs in sta, which has no database, so nothing is left out. The mean runs over 48,074 clock
  pins (the top's and 5,524 in each lane) and reads 511.9 ps. The reference is a lane flop.

This confirms the suspected cause. The top's own mean is pulled early by the south strip's tree, which the
routed trunk left early (run eco-5), while flat timing's mean is set by the lanes. At FF the two means are
328.8 and 367.7 ps, and the references' early arrivals 290.2 and 342.7 ps, so every port hold check differs
by 52.5 ps there. Output hold on ``dec_data[12]`` reads -9 ps flat, while sign-off's worst output hold at
FF is +40.6 ps. Port budgets are
defined against the mean arrival at the top's own port registers, as sign-off measures them, so the
-11.4 ps of flat timing is not a miss of the design against its budget. Flat timing should take its port
reference from the top's registers too.

Hold from the spine into lane 0
-------------------------------

Flat timing's worst top-to-lane hold at FF runs from ``u_spine/g_row[2].cand_addr_q[2]$_DFF_P_`` to
``g_lane[0].u_lane/cand_addr_q[2]$_DFF_P_``. Sign-off reads -1.530 ps at the lane pin, flat timing -2.544 ps.
The launch is the same in both (the register clocked at 284.445 ps from the south strip's tree, data at the
top's last inverter at 337.2 ps), and so are the 8 ps uncertainty and 8.015 ps of reconvergence credit.

=============================================  =============  ======================  ==========
term (FF, derated)                             sign-off view  flat                    difference
=============================================  =============  ======================  ==========
clock at the lane pin (late)                   295.010        about 293.7             -1.3
lane pin to ``cand_addr_q[2]/CLK`` (late)      in the arc     111.4                   +7.0
data, lane pin to D (early)                    in the arc     64.5                    +4.7
hold arc of ``cand_addr[2]`` (fall)            50.101
slack                                          -1.530         -2.544                  -1.014
=============================================  =============  ======================  ==========

The view's hold arc equals the lane's own timing without derate and with ideal edges: clock 104.350 ps,
hold 5.566 ps, data 59.815 ps. With the lane's 5% derate it reads 58.309 ps, and with the 18.4 ps clock
transition the pin sees in place, 60.046 ps. In place the data also reaches the pin with a 28 ps transition,
which slows the lane's first buffer by about 7 ps. These effects almost cancel here. The miss itself comes
from the launch: ``cand_addr_q[2]`` to ``[4]`` hang on the south strip's tree, which at FF arrives 66 to 78 ps
before the lanes' mean sink, and each drives the pins of all eight lanes.

Lane to top at SS
-----------------

The worst lane-to-top setup path, ``g_lane[6].u_lane/u_core/stage3_llr[30]`` to ``scan_out[108]``, reads
+101.03 ps in sign-off and +131.61 ps flat. Its output delay counts from the same reference register as
above (+33.17 ps), and the view's clock-to-``scan_out[12]`` arc ends 2.59 ps earlier than the lane does flat.
On a register path, ``g_lane[4].u_lane/cand_valid`` to ``u_spine/row_return_data[84]``, sign-off reads
+526.35 ps and flat timing +523.03 ps. The view's tap ``clk_tap_2`` drives 1.9 ps later (its load is the view's
pin capacitance), and the data reaches the top's ``place6663`` 3.30 ps earlier than flat. At FF the worst
lane-to-top hold, ``g_lane[1]`` ``cand_metric[11]`` to ``u_spine/row_metric[27]``, reads +25.18 ps on the
view and +18.94 ps flat. We did not split that 6.2 ps into its terms.

What the views get wrong
------------------------

The views are written by ``write_timing_model`` in a session per corner, and three of their properties
differ from the lane as it is timed alone or in place.

- Their arcs carry no derate. The tool leaves out the SDC's ``set_timing_derate``. The top's derate then
  applies to the delay arcs (clock to output) but not to setup and hold arcs, so the lane's own 5% is
  missing from every input check. For ``cand_addr[2]`` the hold arc at FF is 8.2 ps low (50.10 against
  58.31 ps) and the setup arc at SS 13.7 ps low (5.24 against 18.96 ps).
- They are computed from ideal transitions at ``clk`` and at every input, since the views are written without
  a driving cell, and their setup and hold tables are scalars. In place the lane's input pins see slow
  transitions: 1,028 of the 2,296 input pins are over 320 ps at SS, up to 833 ps (``g_lane[6]``
  ``llr_data[6]``). On ``g_lane[7].u_lane/sch_core[16]`` (674 ps) the lane's first buffer takes 131.6 ps
  flat against 33.1 ps alone, so sign-off reads +247.54 ps where flat timing reads +126.04 ps.
- Their pins have no transition limit, so sign-off's electrical check does not see those transitions.

Two findings lie outside the views. Synthesis merged the equal row-tap registers of the spine into one set
under ``u_spine/g_row[2]`` near row 0 (y = 60 to 130 um). Only ``cand_read_q`` and ``cfg_valid_q`` remain per
row. The broadcast to rows 2 and 3 therefore crosses about 300 um of spine without a register. Also, the
lane's own constraints drive its ``clk`` port through the BUFx4 driving cell like every input, which adds
25 ps and a 50 ps transition to the lane's clock at SS.

For the views' use this means that sign-off of the top on the views is optimistic on the lane crossings by
up to 121 ps in setup and about 10 ps in hold, and flat timing must remain the judge of those paths. The
views would come closer with a transition limit on their pins and with clock and input transitions set to
the in-place values when they are written. The derate cannot be added by the SDC. Flat timing in turn
should count port budgets from the top's own registers, as sign-off does. The partition budgets derived
from these arrivals (700, -45, 300 and -20 ps with the top as it is, or 250 and 0 ps once the row taps, the
three ``cand_addr`` registers and the slow nets are fixed) are proposed for the plan of record.

Not checked: the TT corner, ``shift`` at SS, the sign-off session's own extraction (the route's SPEF gave
sign-off's figures on all three compared paths), and any endpoint beyond those named here. No view was
written again.
