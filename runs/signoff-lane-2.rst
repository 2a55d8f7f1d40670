signoff-lane-2: the lane routed clean
=====================================

``signoff run signoff/aesc_lane.toml`` on the lane of run route-4 (placement place-6, global route grt-3,
the final stage after the ECO stage's extraction-only pass), with the pending list of commit 803a254,
ended::

    SIGNOFF FAIL aesc_lane (not signed off): 21 passed; failed: rtl, routing, ir, drc, lvs; open:
    electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

rtl, routing, drc and lvs failed only because their rows were still on the pending list: each check's one
failing item was "nothing fails under the pending row". Their rows are now removed. The router's checker
found no marker, the deck none outside the 14 rules that stock blocks break too (12,655 markers, not
judged; 36 of 144 windows), and the metal trace no open or short. rtl passes with the candidate metric's
quad sums listed under [[retimed]]: synthesis lays them out as two 32-bit words whose bit names collide
with the RTL's.

A first pass of this run, on a final database written after an in-session extraction, failed routing
with 14,462 M2 minimum-area and 4,865 corner-spacing markers, because extract_parasitics drops the
router's patches. The ECO stage now extracts in a session of its own, and the run above is on the
database with its patches.

Figures::

    setup_slack_ns=0.003159 (SS) hold_slack_ns=0.009928 (FF) clock_skew_ns=0.031 port_skew_ns=0.015
    power_mw=31.128 macro_power_mw=16.803 clock_power_mw=5.955 leakage_power_mw=1.304
    ir_drop_pct=0.576 (4.03 mV) placed_cells=44649 cell_area_um2=5836.2 utilisation_pct=57.7
    wire_length_um=316709 vias=492466 router_violations=0 drc_violations=0
    lines_percent=99.49 branches_percent=98.48 mutants 27 of 30 and 18 of 20 (90%)

Open:

- electrical: 34 to 37 pins over the 0.32 ns slew limit, all on two nets of the result buffer in the
  candidate stage (a word select and the buffers that repair placed on it), worst 0.359 ns at FF.
- ir: 0.576% on VDD and 0.545% on VSS against 0.5%, worst at a clock leaf buffer at (100.2, 104.5) um,
  between the banks and the channel memory, and at a clock buffer at (78.8, 9.2) um. Run signoff-lane-1
  read 0.38% on the same grid with the earlier placement, at the same total power.
- record: made with --record once nothing else fails.
