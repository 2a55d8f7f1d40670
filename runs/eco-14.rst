eco-14: the top's second ECO pass, with the trees aligned again and the hold buffers trimmed
============================================================================================

The second ECO pass (``ECO_PASSES_aesc_top = 2``, ``flow/common/eco.tcl``) on the first pass's result
(eco-13, session 3), with the pass's clock alignment allowed to remove pads (``ECO_ALIGN_REMOVE = 1``).
Twelve threads, stages up to ``eco_1.odb`` held with ``make -o``. The first pass's database was made by the
ECO code of commit b26a9dd, before the changes below. Start, on the first pass's extraction::

    eco round 1 start: setup -16.9 ps at SS, hold 7.4 ps at FF, 6 slew and capacitance violators

What the first pass left
------------------------

The final top of eco-13, timed on its extraction (a script of its own, not committed), gave these mean
register arrivals at SS with the late derate, against the lanes' mean sink of 558.7 ps: ``clk_top`` 575.3,
``clk_top_r0`` 570.0, ``clk_top_r1`` 572.0, ``clk_top_r2`` 558.7, ``clk_top_r3`` 572.3 ps. Four trees came
out 11 to 17 ps late although the first pass had aligned each within 7.5 ps.

The cause is in the alignment itself. A pad went between the tree net and its driver, so the tree net changed
driver, and the extraction read for it no longer matched: the tree was timed without its wire, 10 to 14 ps
early, from the first pad on. The first pad of ``clk_top`` in eco-13 moved its mean by 4.7 ps where a pad
takes about 14 ps. Routed again, the wire came back and the tree was late by that much.

The worst setup path (signoff-top-5, ``llr_data[32]`` to ``u_llr_in/beat_data[32]``, -19.7 ps) carried nine
hold buffers, seven of them on the pass's extraction with 39.8 ps of hold slack at FF on the same path, and
the input budget's reference register 70 ps later than the capture register with the derate (17 ps without).

Session 1 (stopped by hand)
---------------------------

With the pad removal as written at b26a9dd (last pad of a chain, next to the tree net), the alignment
removed a pad from ``clk_top`` and read 549.1 ps, 26 ps earlier, and then put one back; ``clk_top_r1`` and
``clk_top_r3`` did the same. The session was stopped, and pads now go in and come out at the root's end of
the chain, between the root and the first pad (commit 0c4a3d2). Tried alone on eco-13's final top, the four
late trees then each lost one pad and read 555.2 to 560.6 ps, within 2 ps of the lanes' mean sink.

Session 2 (commit 0c4a3d2)
--------------------------

Stopped on signal 11 in the new hold-buffer trim, after repair_design: the trim asked for hold slacks while
it held a setup path's points, and the min search that this started freed them. The trim now finds the min
arrivals first and reads a path's cells before it asks for any slack (commit 70e6abb).

Session 3 (commit 70e6abb)
--------------------------

- Alignment: 4 pads removed, one each from ``clk_top``, ``clk_top_r0``, ``clk_top_r1`` and ``clk_top_r3``.
- repair_design with the extraction read and a 30% slew margin: 202 slews found, 200 buffers on 196 nets.
- Hold-buffer trim: 68 hold buffers removed from paths short of the 10 ps setup margin, each only where the
  path kept 15 ps of hold slack at FF.
- Timing repair: 7 hold buffers.
- Full route of every signal net (92 inner clock nets kept): global route with no overflow, detailed route
  to 0 markers. Its extraction read::

    eco end: setup 6.6 ps at SS, hold 8.8 ps at FF, 14 slew and capacitance violators

- Slew residue: 9 drivers to SLVT (12 left), then 6 drivers resized and every signal net routed again::

    eco end, 6 drivers resized: setup 5.3 ps at SS, hold 9.6 ps at FF, 15 slew and capacitance violators

Result
------

Setup at SS went from -16.9 to +5.3 ps and hold at FF from 7.4 to 9.6 ps, on the ECO's own extraction.
Slews went from 6 to 15: each full route makes new ones. All 15 lie on nets of 106 to 209 um between
repeaters (driver to load), mostly routed on M2 and M3, where the wire's resistance sets the slew whatever
drives it: a BUFx24 reads 376 ps at the end of 185 um. The final top of this pass is the one of signoff-top-6.
