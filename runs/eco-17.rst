eco-17: the second ECO pass with a 20 ps setup margin
====================================================

The second ECO pass of eco-14 again, from the same first-pass database, with the top's setup margin raised
from 10 to 20 ps (``ECO_SETUP_MARGIN_aesc_top``, commit 1cfcff5). The reason: in
signoff-top-6 the flat run read the ``llr_data`` input paths at -7.3 ps where sign-off read +1.4 ps. The flat
run counts input budgets from the mean over both levels' registers, about 9 ps later than the top's own. The
full route after the repair also took 5 to 9 ps (eco-14). Twelve threads, through ``make``, with the stages up
to the first pass held.

- Alignment: 4 pads removed, as in eco-14.
- repair_design at a 30% slew margin: 200 buffers on 196 nets.
- Hold-buffer trim: 94 hold buffers removed (68 at the 10 ps margin), each only where the path kept 15 ps
  of hold slack at FF. Timing repair: 7 hold buffers.
- Full route (92 inner clock nets kept): no overflow, 0 markers. Its extraction read::

    eco end: setup 9.8 ps at SS, hold 7.3 ps at FF, 10 slew and capacitance violators

- Slew residue: 8 drivers to SLVT, then 4 drivers resized and every signal net routed again (0 markers)::

    eco end, 4 drivers resized: setup 12.3 ps at SS, hold 7.0 ps at FF, 5 slew and capacitance violators

Against eco-14, setup on the ECO's extraction went from +5.3 to +12.3 ps, hold at FF from 9.6 to 7.0 ps, and
the slews from 15 to 5. The slews still depend on the last full route.
