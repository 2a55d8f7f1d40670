residue-1: the slew residue stage on build pins-1
=================================================

Sign-off of build pins-1 after the threshold swaps (signoff-top-9) left four pins over their limits: three
loads of one net at 0.325 ns at SS, and one register clock pin at 66.3 ps at typical, where sign-off allows
60 ps. A full route would move every other net and leave a new set, as each of the ECO's four full routes did
(eco-20), so the new stage (flow/common/residue_eco.tcl) mends the pins on the routed database and routes
only the nets that it changes. It reads each register clock pin's slew in a session with the typical corner
alone, as sign-off does. A clock-path limit in the SDC (``set_max_transition -clock_path``) showed in
``report_check_types`` neither with the three corners loaded nor with typical alone, so the stage reads the
pins' slews itself.

Three tries were needed on the clock pin, each read from the stage's log and the pin's leaf:

===  ====================================================  ===============================================
try  change                                                result
===  ====================================================  ===============================================
1    the leaf's driver from BUFx12f to BUFx24              pin still over: the register stands 59 um from
                                                           its driver, and the other 18 sinks within 5 um
2    the register onto a nearer leaf of its own tree       no leaf of the row 2 tree within 30 um
3    the register to the middle of its leaf's sinks        mended
===  ====================================================  ===============================================

The register ``u_spine/row_return_data[127]`` moved from (122.47, 370.17) to about (122.69, 311.13), and its
four nets were routed again with the leaf. The three data pins were mended by the SLVT flavour of their
driver ``place6268`` (BUFx5) alone. The final stage's log reads::

    residue end: setup 16.1 ps at SS, hold 10.6 ps at FF, 0 pins over their limit
    residue end: 4 of 4 pins mended, 2 cells swapped, 1 resized or moved, 0 clock pins moved

The detailed route of the changed nets ended with 0 markers in about 5 minutes on 12 threads, and the stage
took 13 minutes in all. The second try's rule stays in the stage for a pin that does have a nearer leaf.
