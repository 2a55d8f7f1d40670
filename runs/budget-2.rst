budget-2: the cand_valid budget of lanes 6 and 7 traced and mended on the routed top
====================================================================================

Record build clean-4's flat timing put lanes 6 and 7 at 314 and 313 ps of their 300 ps ``cand_valid`` output
budget at SS, in both modes (``make flat-timing``, own-clean-4). This run traces the paths on clean-4's final
top, mends them by a scripted stage on the top's routed database, and takes the plan's clock figures that
clean-4 had let slip (lane pins 388 ps, insertion 564 ps, 373 ps in the top's clock report) back under
clean-3's. Record build clean-3's databases are no longer on this machine, so clean-3 enters only by the
figures that its record gives.

Trace
-----

Scratch sessions read clean-4's final top with its extraction and the lane's SS view (``report_checks
-through`` each lane's ``cand_valid``, the endpoints in order of slack, and the cells' places from the
database; four threads). Through lanes 6 and 7 the worst endpoint is ``u_spine/row_return_valid[3]``, 80 ps
worse than any other::

  lane 6 u_spine/row_return_valid[3]$_DFF_P_/D slack 514.7
  lane 6 u_spine/row_return_data[106]$_DFF_P_/D slack 594.0
  lane 6 u_spine/row_return_data[105]$_DFF_P_/D slack 598.0
  lane 6 u_spine/row_return_data[102]$_DFF_P_/D slack 602.4
  lane 6 u_spine/row_return_data[104]$_DFF_P_/D slack 613.8

  g_lane[6].u_lane/cand_valid (aesc_lane)            294.4   689.1
  u_spine/_2246_/Y (OR2x2_ASAP7_75t_SL)               41.7   730.9   cap 14.8 fF
  place5596/Y (BUFx3_ASAP7_75t_L)                     89.8   820.7   cap 36.9 fF
  u_spine/row_return_valid[3]$_DFF_P_/D               94.4   915.1   slew 308 ps, setup 55.9 ps

The OR gate of the two lanes' ``cand_valid`` stands at (123.0, 415.0) um beside row 3, the one repeater at
(123.2, 323.5), and the register at (123.0, 167.1), beside row 1: 248 um down the spine. Its QN drives the AND
gate of all four rows' valid flags (``u_spine/_2250_``, at (124.0, 166.6)) and the scan chain, and the other
rows' valid registers lie in their own rows (row 0 at y 137, row 1 at 178, row 2 at 283). The placer pulled
row 3's register to its load: the top's flow times the lane's output through the lane's view against the
whole period (514.7 ps of slack), and nothing in it holds the top's share of the crossing to the lane's 300 ps.

The four row-return registers that clean-4's slew residue stage moved (``row_return_data[102]`` to ``[106]``,
to y 314 to 329) take 594 to 614 ps of slack, 80 to 100 ps better than the valid register: the residue stage
was not the cause. The same cause reaches row 2: its return registers sit at the merge (y about 170) while
row 2's lanes lie at y 265 to 379, and lane 4 took 278 ps of 300 (``row_return_data[82]`` and ``[79]``,
118 um from their AO22 gates).

Clock figures
-------------

The latest lane pin is lane 2's (388 ps nominal at SS in flat timing). The lower H-tree branch
``clk_h_lower_net`` drives the taps of rows 0 and 1 and the roots of the top's trees r0 and r1 from
(120.9, 144.3) um. Its route leaves the spine on 17 um of M4 westward over lanes 0 and 2, climbs to M7 and
comes back on M6 (182 um for a span of 118), and the wire to row 1's tap takes 24.9 ps against 19.5 ps to
row 0's.

Three tries in scratch sessions on clean-4's databases (four threads):

- The branch routed again alone with the clock layers M6 to M7 (``set_routing_layers -clock``, the net's
  wires destroyed, incremental global route, detailed route, extraction): the same route and lane 2's pin
  0.4 ps later. The incremental global router keeps a net's guides unless a connection of it changes.
- Bigger tap buffers (``BUFx24``): lanes 0 to 3 5 ps later.
- Smaller roots of the trees r0 and r1, which drive 1 fF each from BUFx16f cells, timed with
  ``replace_cell`` on the final database and its extraction at SS and FF:

  =========================================  =========  =========  =========  =========  ==========
  change (cumulative within a row)           lane 0     lane 2     r0 tree    r1 tree    top hold FF
  =========================================  =========  =========  =========  =========  ==========
  none (SS / FF)                             395.2/296  401.8/303  465.2/339  500.8/364  12.4 ps
  r1 root BUFx4f, two r1 pads LVT            394.6/296  399.4/300  464.6/339  501.3/360  12.4 ps
  r0 and r1 roots BUFx4f, r1 pads LVT        392.4/293  398.7/299  459.9/334  500.5/359  9.0 ps
  =========================================  =========  =========  =========  =========  ==========

  (ps: late arrivals with sign-off's derate at the lane pins and at the trees' first buffers, at SS / at FF,
  the lanes by their views.) r0's sinks are the top's earliest at SS and at FF, where the alignment against the lanes' mean sink
  is counted; a faster r0 makes that figure worse and costs hold. r1's sinks lie 5 ps after the earliest at FF.

Stage
-----

``flow/common/budget_eco.tcl`` runs after the slew residue (``make build/aesc_top/budget.odb``; the final
stage now starts from it). It reads each lane output's top share at SS as flat timing counts it, with the
lane's mean early insertion (148 ps) in place of the sinks that the view lacks, and rebuffers the wire into
every register whose path takes the share within 30 ps of the budget: the single-fanout buffers between the
last gate and the register go, and BUFx6f repeaters stand at most 100 um apart from the gate on. The clock
swaps of ``flow/aesc_top/budget.mk`` come in the same route. Only the new and resized cells are legalized, and
only their nets are routed again.

A dry run at three threads on a copy (detailed route left out) chose the three registers and printed the
swaps. The first stage run took both roots smaller (the table's last row)::

  budget start: worst share 308.9 ps of 300.0 (g_lane[6].u_lane/cand_valid), 3 over 270.0 ps; setup 12.6 ps, hold 11.5 ps
  budget: u_spine/row_return_valid[3]$_DFF_P_/D from u_spine/_2246_, 248.0 um, 3 repeaters
  budget: u_spine/row_return_data[82]$_DFF_P_/D from u_spine/_2151_, 118.0 um, 2 repeaters
  budget: u_spine/row_return_data[79]$_DFF_P_/D from u_spine/_2154_, 119.5 um, 2 repeaters
  budget end: worst share 257.8 ps (was 308.9) of 300.0, 3 registers rebuffered with 7 repeaters, 6 clock cells swapped; latest lane clock pin 399.1 ps (was 401.8); setup 12.4 ps, hold 10.6 ps

r0's tree came out 3 ps earlier at FF (its first buffer 296.8 to 293.6 ps early) and the hold 0.9 ps lower,
as the table foretold, so the stage was run again with r1's root and pads alone (``flow/aesc_top/budget.mk``
as committed at 8f8cc59; 18 minutes at twelve threads, 11 of them in the detailed route)::

  budget: clk_top_r1_root BUFx16f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL
  budget: clk_top_r1_pad_2_buf BUFx4f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_L
  budget: clk_top_r1_pad_3_buf BUFx4f_ASAP7_75t_SL to BUFx4f_ASAP7_75t_L
  budget end: worst share 257.3 ps (was 308.9) of 300.0, 3 registers rebuffered with 7 repeaters, 3 clock cells swapped; latest lane clock pin 399.9 ps (was 401.8); setup 12.4 ps, hold 10.7 ps

The lane pins come 0.8 to 1.9 ps earlier (lanes 0 to 3), r0's first buffer 0.7 ps earlier at SS and 0.6 ps at
FF, r1's 0.7 ps later at SS and 3.0 ps earlier at FF. The stage's shares read 5 to 8 ps under flat timing's
(the view's pin lies about 5 ps before the netlist's), which the 30 ps margin covers.
