clean-1: make signoff from an empty build folder
================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit bd8c779, with ``build/`` linked to an
empty folder, on this machine's 15 cores: the lane to GDS, its views, the lane's sign-off beside the top's
build, and the top's sign-off beside the own checks. No stage was held or started by hand. Later commits up
to the one that the README names change only documents and run records, so ``make -n signoff`` at that
commit on this build folder starts no stage.

Lane
----

Synthesis to the final database took 44 minutes on 12 threads (21:10 to 21:54). The lane came out as before:
its final netlist and database are byte for byte those of the lane built at 3ae957e, and its three timing
views and abstract are the same files. Only the GDS and SPEF headers differ (dates). Its ECO::

    eco round 1 start: setup 62.1 ps at SS, hold 4.4 ps at FF, 10 slew and capacitance violators
    eco end: setup 62.0 ps at SS, hold 6.3 ps at FF, 0 slew and capacitance violators

The lane's sign-off (signoff-lane-8) gave SIGNOFF PASS, and its 13 recorded figures equal those already in
runs/signoff.csv. In the clone the ``lock`` check reads N/A, since the clone has no copy of the locked limits
beside it. The release run (release-1.0-lane) ran in the project's own checkout on the same build folder,
with the lock compared.

Top: route (route-10)
---------------------

Synthesis, floorplan and placement gave the same databases as route-9's build. The tree and what follows
differ, since the tree stage's clock alignment (flow/aesc_top/clock_align.tcl) changed after route-9, whose
stages up to the route had been held. The global route reached 443,041 um with no overflow, and the detailed
route ended with 0 markers in 21 minutes.

Top: first ECO pass (eco-18)
----------------------------

::

    eco round 1 start: setup -20.8 ps at SS, hold -13.8 ps at FF, 31 slew and capacitance violators
    clock_align: clk_top,    2311 registers, lane sinks 531.7 ps, its registers 496.5 ps (2 pads: 525.1 ps)
    clock_align: clk_top_r0,  983 registers, lane sinks 531.7 ps, its registers 548.1 ps
    clock_align: clk_top_r1,  259 registers, lane sinks 531.7 ps, its registers 542.1 ps
    clock_align: clk_top_r2,  192 registers, lane sinks 531.7 ps, its registers 530.8 ps
    clock_align: clk_top_r3,  135 registers, lane sinks 531.7 ps, its registers 511.0 ps (1 pad: 525.2 ps)
    eco round 1: 15 hold buffers removed from paths short of setup
    eco round 1: 319 cells new, resized, moved or removed; 28734 nets rerouted
    eco end: setup -14.7 ps at SS, hold 1.5 ps at FF, 7 slew and capacitance violators
    eco end, 7 drivers swapped: setup -14.7 ps at SS, hold 1.5 ps at FF, 4 slew and capacitance violators
    eco end, 3 drivers resized: setup -0.2 ps at SS, hold -0.4 ps at FF, 8 slew and capacitance violators

The residue's full route, which changed three drivers only, moved setup by 14.5 ps and the slews from 4 to 8:
the spread between two routes of nearly the same top is as large as what the ECO repairs.

Top: second ECO pass (eco-19)
-----------------------------

::

    eco round 1 start: setup -0.2 ps at SS, hold -0.4 ps at FF, 8 slew and capacitance violators
    clock_align: clk_top,    2311 registers, lane sinks 539.2 ps, its registers 532.7 ps
    clock_align: clk_top_r0,  983 registers, lane sinks 539.2 ps, its registers 554.3 ps (1 pad out: 539.4 ps)
    clock_align: clk_top_r1,  259 registers, lane sinks 539.2 ps, its registers 551.9 ps (1 pad out: 537.2 ps)
    clock_align: clk_top_r2,  192 registers, lane sinks 539.2 ps, its registers 537.5 ps
    clock_align: clk_top_r3,  135 registers, lane sinks 539.2 ps, its registers 533.7 ps
    eco round 1: 46 hold buffers removed from paths short of setup
    eco round 1: 204 cells new, resized, moved or removed; 28839 nets rerouted
    eco end: setup 22.4 ps at SS, hold 2.1 ps at FF, 7 slew and capacitance violators
    eco end, 7 drivers swapped: setup 22.4 ps at SS, hold 2.1 ps at FF, 5 slew and capacitance violators
    eco end, 3 drivers resized: setup 1.3 ps at SS, hold 3.8 ps at FF, 7 slew and capacitance violators

Pass 2 took 56 minutes. Again the residue's full route, for three resized drivers, cost 21 ps of setup and
left more slews than it mended (5 before, 7 after).

Top: sign-off of the clean build
--------------------------------

The top's sign-off run (``--record``, ``-j 10``) read the final top thus before it was stopped in its DRC
(see below)::

    FAIL  slack        41 of 42 items passed       setup -2.49 ps at SS, u_llr_in/beat_data[14] from llr_data[14]
    OPEN  electrical   7 of 13 items passed        7 slews at SS
    PASS  placement, size, grid, structure, design, parasitics, corners, equiv, macros, crossings, bench,
          clocks, constrained, exceptions, sdc, gatesim, power, routing, coverage, ir, lvs, rtl, mutants

Hold read +12.5 ps at FF. The own checks beside it read flat setup -19 ps at SS on the same ``llr_data``
paths, hold +3 ps at FF, 7 transitions over the limit at SS (two inside lanes, worst
``g_lane[3].u_lane/hold7005/A``, 0.443 ns), insertion 584 ps derated, and skew across both levels 116 ps
derated at SS and 126 ps at FF.

The failing path carries nine hold buffers (BUFx2, RVT) between the port and its register, and the ECO had
timed it at +9.5 ps where sign-off reads -2.5 ps. The cause of that gap: the ECO reads its constraints before
the extraction, so the mean register arrival from which the port budgets count comes from an estimate. It
put the ``llr_data`` paths 12 ps better and the ``scan_out`` paths 12 ps worse than sign-off does.

Top: threshold swaps (commit 4f9fb7a)
-------------------------------------

A stage of its own on the ECO's result (``vt.odb``, flow/common/vt_eco.tcl) extracts the routed top, reads
the constraints after the extraction, and swaps cells on each path short of 10 ps to their SLVT flavour, one
by one from the endpoint back. A swap stays only if it raises the endpoint's slack and leaves hold at FF
where it was. The script refuses any change other than a swap between flavours of one footprint, so every
wire stays as routed. repair_timing's own threshold move (``-sequence vt_swap``) stopped on a segmentation
fault here, and was not used::

    vt start: setup -9.5 ps, hold 12.5 ps
    vt pass 1: 16 swaps kept, setup 10.3 ps
    vt end: 16 cells swapped; setup 10.3 ps, hold 12.5 ps

With the constraints read after the extraction, the failing path reads -9.5 ps, 7 ps under sign-off, and
hold reads sign-off's +12.5 ps exactly. The 16 cells are hold buffers on ``llr_data`` input paths, BUFx2 RVT
to SLVT. The top's sign-off run was
stopped in its DRC, 30 minutes in, so that the final stage could be run again on this database at once:
``make top-signoff SIGNOFF_ARGS=--record LANE_VIEWS_STAGE=final`` in the project's checkout, on the same build
folder, ran the new stage, the final stage and the top's sign-off with the own checks (signoff-top-8). No
stage before the new one ran again, as the content stamps showed (64 of 64 unchanged).
signoff-top-8
-------------

::

    SIGNOFF OPEN aesc_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna,
      rebuilt, faults, record

Setup +13.3 ps at SS (the ``scan_out[116]`` output path; the ``llr_data[14]`` path now reads +17 ps or more),
hold +12.5 ps at FF, IR drop 1.18% on VDD and 1.35% on VSS, 260.6 mW, 0 DRC markers. Seven pins are over the
0.32 ns slew limit at SS (five at TT and FF), the worst ``place6337/A`` and the lane pins on the same net,
``g_lane[2]`` and ``g_lane[3]``'s ``cand_addr[2]``, at 0.442 ns: the ``cand_addr`` broadcast from the south
strip up the spine. The record of runs/signoff.csv took the top's new figures.

The own checks beside it:

=================================  ========================================================================
check                              result
=================================  ========================================================================
flat timing, SS and FF, both       setup +1 ps (SS, func), hold +3 ps (FF); 7 transitions over the limit at
modes                              SS (worst ``g_lane[3].u_lane/hold7005/A``, 0.443 ns, behind the
                                   ``cand_addr[2]`` pin), 5 at FF
clock, through both levels         insertion 556 ps, 584 ps derated (meets 600); skew 73 ps, 116 ps derated
                                   at SS and 96 ps, 126 ps derated at FF (misses 100)
clock budgets of the plan          lane pins 375 to 383 ps (280), pin spread 12 ps (10), lane skew 44 ps
                                   (30), top alignment 49 ps at SS and 75 ps at FF (15): missed
area                               hold buffers 3.97% lane, 6.88% top, 4.18% design; SLVT 21.17%, 13.26%,
                                   20.60%; spine 10.80 um, channels 4.28 to 4.33 um: AREA PASS
scan                               lane 16 chains of 340 to 345, top 10 chains of 382 to 388: SCAN PASS
four-state run                     XPROP PASS, 605 samples
each check on its bad input        refused, as expected
=================================  ========================================================================

``make handoff`` then built and read back every view of both levels on these databases (HANDOFF PASS for
each level and mode, and the top's GDS with the lane merged four times R0 and four times MY).
