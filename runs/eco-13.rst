eco-13: the top's ECO with every signal net routed again
========================================================

The ECO stage on the routed top of route-9 (``flow/common/eco.tcl``), with ``ECO_REROUTE_ALL = 1`` for the
top: after the repairs every signal net loses its wires and the level is routed again from a fresh global
route, on the route stage's settings. Twelve threads. Each session starts from route-9's database::

    eco round 1 start: setup -20.7 ps at SS, hold -37.4 ps at FF, 20 slew and capacitance violators
    eco round 1: 7 pads added to the clock trees

Session 1 (commit of the session's first change, before 13375a7)
------------------------------------------------------------------

repair_design on placement's estimate (14 buffers on 13 nets), timing repair on the extraction (setup reached
+10.7 ps, with 88 buffers removed; 68 hold buffers). The full route then converged clean: global route with
no overflow in 2 minutes 20 seconds, detailed route to 0 markers in 13 minutes, where the changed nets alone
had ended on DRT-0206 in eco-12. Its extraction read::

    eco end: setup -13.4 ps at SS, hold 1.5 ps at FF, 36 slew and capacitance violators

The session then stopped in the slew residue on a Tcl error (``can't read "f_db"``) that its log did not
trace, before it wrote a database. The residue's code, run alone on route-9 and its extraction, swapped and
resized 29 drivers without an error, so the cause was not found; the residue now names a slew that it cannot
trace and goes on, and the rounds' database is written before the residue.

A test on route-9 and its extraction showed that repair_design with the extraction read first finds 33 slews
at its 10% margin and leaves none, and that setup then reads +15.7 ps at SS before timing repair.

Session 2 (commit 13375a7)
--------------------------

repair_design with the extraction read first (32 buffers on 33 nets), timing repair with every buffer kept
(setup +10.4 ps on the extraction, 144 cells to a faster Vt, 66 hold buffers), then the full route (0 markers).
Its extraction read::

    eco end: setup -32.6 ps at SS, hold -2.5 ps at FF, 17 slew and capacitance violators

The worst path runs from ``llr_data[19]`` to ``u_llr_in/beat_data[19]``: the input budget counts from a
register of the south strip's tree, and the capture register hangs on the first row's. Route-9 and the
rerouted top, each timed on its own extraction (a script of its own, not committed), give these mean
register arrivals at SS, in ps:

===============================  ==================  =========================
tree                             route-9             session 2, rerouted
===============================  ==================  =========================
lanes' clock pins                392.3 to 407.0      370.1 to 391.9
clk_top (south strip)            498.6 (then 5 pads) 573.1
clk_top_r0                       569.0               546.2
clk_top_r1                       563.7               549.1
clk_top_r2                       553.6               534.2
clk_top_r3                       536.8 (then 2 pads) 545.7
===============================  ==================  =========================

So routing the trunk again moved the lanes' clock pins 15 to 22 ps earlier and undid the alignment that the
pads had been timed for. The session was stopped during its residue route.

Session 3
---------

The clock nets above the leaves (trunk, H-tree, row taps, the trees' inner levels: 93 nets) now keep their
wires unless a pin of theirs changed; the leaves and every other signal net are routed again.
Its log::

    eco round 1: 91 clock nets above the leaves keep their wires
    eco round 1: 248 cells new, resized, moved or removed; 28880 nets rerouted
    eco end: setup -23.2 ps at SS, hold 6.7 ps at FF, 12 slew and capacitance violators
    eco end, 10 drivers swapped: setup -23.2 ps at SS, hold 6.7 ps at FF, 6 slew and capacitance violators
    eco end, 5 drivers resized: setup -16.9 ps at SS, hold 7.4 ps at FF, 6 slew and capacitance violators

Both full routes converged to 0 markers. The final stage and the top's sign-off run (signoff-top-5) followed
on this database, at commit b26a9dd, whose ECO with ``ECO_PASSES_aesc_top = 1`` is this session's.

The worst setup paths run from the ``llr_data`` inputs into ``u_llr_in``: sign-off's input budget counts from
a register of ``clk_top_r3`` (``u_select/lane_key[112]``, 571.8 ps at SS), which the session's two pads left
about 17 ps later than the lanes' sinks, while the capture registers hang on ``clk_top_r0``. Each such path
carries eight hold buffers, which hold at FF needs. The 6 slews are new with the last route (``wire7427/A``,
0.631 ns: a BUFx16f input 146 um from its BUFx3 driver), so each full route both mends slews and makes new
ones. A second ECO pass that aligns the trees again on this result, removing pads from a late tree, is written
(``flow/aesc_top/clock_align.tcl``, ``ECO_PASSES``) but was stopped before it ran, for lack of time, and is off.
