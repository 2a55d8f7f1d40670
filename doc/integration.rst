Integration notes for aesc_top
==============================

``aesc_top`` is the eight-lane polar decoder as one hard block in ASAP7. It holds eight placements of the
lane ``aesc_lane`` in four mirrored pairs beside a vertical spine, and the rest of its logic in a strip along
the south edge. Every signal pin is on the south edge on M5, and the supply comes in on an M8 and M9 mesh
from the bumps above. The baseband carries two decoders, so these notes cover one placement and what changes
for the second.

Each level has its own sign-off run, and the project's own checks, flat timing across both levels among
them, cover the rest. The views described here come from ``make handoff``. The results and figures of the
build that is handed over are below. ``make handoff-figures`` writes them from that build's hand-off NOTES,
sign-off reports, flat timing logs and scan trace (``flow/handoff/figures.py``), and the notes give no other
figure of a run.

.. include:: handoff_figures.rst

Hand-off views
--------------

``make handoff`` writes every view of both levels from the final databases into ``build/handoff/aesc_top``
and ``build/handoff/aesc_lane``, reads each one back, and fails if any view cannot be made. Each folder has
a NOTES file that says what each view rests on and gives the figures of that run.

=======================================  ====================================================================
view                                     content
=======================================  ====================================================================
``aesc_top.gds``                         the routed top with the lane's layout merged into its eight places
``aesc_top.lef``                         abstract with the signal pins, supply pins on M8 and M9, blockages
``aesc_top_ss.lib``, ``_ff``, ``_tt``    timing views at SS, FF and TT, written from the extracted top
``aesc_top.v``, ``aesc_top.spef``        netlist and extraction of the top, with the lanes as instances
``aesc_top.func.sdc``, ``.shift.sdc``    constraints by mode, self-contained, with the port budgets
``aesc_lane.*``                          the same views of the lane, with the abstract and timing views
                                         that the top was built and signed off on
=======================================  ====================================================================

The register files (``fakeregfile_64x64`` and ``fakeregfile_32x46``) are empty cells in both GDS files,
because the kit has no layout for them. Their abstracts and typical-only timing views stand in for them.

Placement
---------

The outline, the pins and the supply straps are in the table below, which ``flow/handoff/pin_table.py``
writes from the hand-off abstract (``make pin-table``).

The decoder was built to be placed R0, with ``clk`` and the register port at its southwest corner beside the
clock generator and the ``llr_`` and ``dec_`` pins at the foot of the spine. The second decoder may be
mirrored (MY), so that the two stand either side of the clock generator:

- ``clk`` and the register port move to the southeast corner. A pin at x in the table lies at
  241.056 - x um in the mirrored block.
- The ``llr_`` and ``dec_`` pins keep their span at the middle of the south edge, but each bus runs the
  other way, so ``llr_data[0]`` is at the east end of its group.
- The scan ports of each lane stay below that lane's column, so the two groups change sides: the left
  column's (``scan_in`` and ``scan_out`` 0 to 15, 32 to 47, 64 to 79 and 96 to 111) come to lie east of the
  ``dec_`` pins. Every signal pin but ``clk`` and the register port lies between x = 71.3 and 173.8 um.
- The clock tree inside is the same tree mirrored, so its arrivals do not change. The chip's port logic of
  each decoder is clocked to that decoder's mean arrival (see "Clock"), so the chip's clock routes to the two
  ``clk`` pins should be matched, or each decoder's port logic balanced to its own pin.

MX and R180 would put every pin on the north edge, away from the clock generator and the demapper, and were
not considered. Rotations by 90 degrees are not allowed, because the pins are on M5, which runs north and
south, and the supply straps would turn against the chip's mesh.

.. include:: top_pins.rst

Power
-----

The decoder has one supply pair, VDD and VSS, at 0.7 V typical (0.63 V at SS). Both rails are pins on every
M8 and M9 strap of the mesh in the table above: straps 1.6 um wide at a 12.5 um pitch, VDD and VSS in pairs.
The chip's bumps connect to the M9 straps from above.

The drop analysis assumed bumps that alternate VDD and VSS every 25 um in both directions, counted from the
block's southwest corner (``flow/bumps.py``, which writes the sources of ``signoff/aesc_top.power.toml``):

- bump (c, r) is centred at (12.5 + 25 c, 12.5 + 25 r) um and is VDD where c + r is even,
- 9 columns and 19 rows fit the outline, 86 VDD and 85 VSS bumps,
- each bump is a 16 um pad that feeds the M9 straps of its net under it at three points. Each VDD pad covers
  two VDD straps and each VSS pad one VSS strap (516 and 255 feed points).

A mirrored or shifted decoder sees the bump grid at another offset. Every 16 um pad still covers at least one
strap of its net, as each VSS pad does in the analysis, but that placement has not been analysed.

The power, the current in each rail and at each bump, and the static drops are among the figures at the head
of these notes. The power is an estimate, because the activity comes from a run without cell delays, each
lane counts with the power of its own sign-off run, and the register files' power comes from their
typical-only views. The currents and drops rest on it and are estimates too.

The specification allows 3% of static drop per rail for the decoder. The plan gives 0.5% of it to the lane,
fed at its M6 pins, and 2.5% to the top, fed at the bumps. Nothing is left for the chip. The analysis holds
each bump point at the ideal supply, so any drop in the package and the bumps comes on top of the 3%.

Clock
-----

``clk`` is the core clock, 1.0 GHz in function and 100 MHz in shift. ``reg_clk`` is the register port's
clock, 250 MHz, asynchronous to ``clk``. The constraints set no source latency on either, so every arrival
counts from the pin. They drive both pins from a BUFx4_ASAP7_75t_R, and the chip's clock must reach the pins
with a transition no slower than that cell gives.

The port budgets count from the mean clock arrival at the decoder's own registers, not from the pin. The
chip's registers that drive and sample the decoder's ports must be clocked at that arrival, that is, their
clock tree must reach them that much later than the decoder's clock pin. Each hand-off SDC names the
register that stands for the mean in its header and gives the mean at SS and FF.

The mean arrivals and the transitions at the pins are among the figures at the head of these notes. The
``clk`` means come from flat timing across both levels. The ``reg_clk`` means and the transitions rest on the
top's extraction, which sees the lanes as abstracts, and are estimates to that extent. The trunk, the lane
pins and the tree inside are described in the note "Clock tree of aesc_top".

Port budgets
------------

Each budget is the time taken outside the decoder, counted from the mean clock arrival above. Inputs are
driven by a BUFx4_ASAP7_75t_R and outputs see 4 fF in the constraints. The clock uncertainty is 30 ps for
setup and 8 ps for hold, and 5% of derate applies early and late.

=============================================  ===========  =========  ==========  ===
ports                                          clock        func, max  shift, max  min
=============================================  ===========  =========  ==========  ===
``llr_valid``, ``llr_last``, ``llr_data`` in   ``clk``      500 ps     500 ps      0
``llr_ready`` out                              ``clk``      500 ps     500 ps      0
``dec_ready`` in                               ``clk``      400 ps     400 ps      0
``dec_valid``, ``dec_last``, ``dec_data``,     ``clk``      400 ps     400 ps      0
``dec_crc_ok``, ``dec_metric`` out
``scan_en``, ``scan_in`` in                    ``clk``      100 ps     4,000 ps    0
``scan_out`` out                               ``clk``      100 ps     4,000 ps    0
``reg_req``, ``reg_we``, ``reg_addr``,         ``reg_clk``  2,000 ps   2,000 ps    0
``reg_wdata``, ``reg_rst_n`` in
``reg_ack``, ``reg_rdata`` out                 ``reg_clk``  2,000 ps   2,000 ps    0
=============================================  ===========  =========  ==========  ===

In shift the scan pins get 40% of the 10 ns shift period each way, and in function, where they carry
nothing, 10% of the core period. The asynchronous paths have bounds instead of budgets:

- ``rst_n`` is asserted asynchronously and must reach its synchronizer within 1,000 ps. It has no hold check.
- ``reg_rst_n`` also resets the core side of the handshake through its own synchronizer, within 3,000 ps.
- The register port's crossings between ``clk`` and ``reg_clk`` are bounded to 1,000 ps with no hold check,
  because they pass through two-flop synchronizers and their data is held.

The hand-off SDC holds every budget as a number against the reference register. Where a shift SDC holds
``scan_en`` at 1, as the lane's does, OpenSTA passes no clock through the register files' clock gates, and
their read registers show as unconstrained there. Sign-off times them.

Resets
------

Each reset can be asserted alone, at any time, and each is asserted asynchronously and released through
two flops of its own domain. The interface note ("Interface of aesc_top", section "Resets") gives the
outcome of every access that a reset catches.

=============  ======================================================================================
reset          effect when asserted alone
=============  ======================================================================================
``rst_n``      Drops every frame in flight, clears the register file, and holds ``llr_ready`` and
               ``dec_valid`` low. Ports respond from the third ``clk`` edge after the release, so
               ``clk`` must run for the release to take effect.
``reg_rst_n``  Clears the reg_clk side of the handshake and, through a synchronized copy, the core
               side. The core keeps its registers and its traffic. Both clocks must run for the release.
=============  ======================================================================================

No port accepts a transfer while the logic behind it is in reset, and a register request is accepted only
while neither side is in reset.

Scan
----

Shift runs through ``clk`` at 100 MHz with ``scan_en`` high. There are 138 chains, each from
``scan_in[c]`` to ``scan_out[c]``, and no chain crosses a partition boundary.

==========  ========================================
chains      where
==========  ========================================
0 to 127    lane l holds chains 16l to 16l + 15
128 to 137  the top
==========  ========================================

The chain lengths are among the figures at the head of these notes. The scan flops have only an inverting
output, so a chain's polarity follows from its length and the buffers in it. The netlist gives both. The
reg_clk flops and every synchronizer stage are on no chain, but the register port's ``clk`` flops and the
register file are scanned, so ``rst_n`` must be applied after shift before the decoder is used (interface
note "Interface of aesc_top", section "Modes"). The clock gates of the register files take ``scan_en`` on
their test input, so their clocks run during shift.

Routing over the block
----------------------

The abstract blocks M1 to M9 over the whole outline, except the supply pins on M8 and M9, so the chip routes
no signal over the decoder. The top uses M1 to M7 for its own signals and M8 and M9 for the mesh. The Pad
layer above is free for the bumps. The signal pins are reached from the south on M5.
