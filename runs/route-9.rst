route-9: the top from an empty build folder
===========================================

``make signoff`` on a new machine at commit 3ae957e: the top from synthesis on the views of the lane of
route-8, which now carry the cells' 320 ps transition limit on every pin, and on the RTL without the
``waiting`` path (sched-waiting-2). The top's stages now run on 12 threads, pinned in flow/flow.mk.

- Synthesis took under two minutes. A later change to ``aesc_core_sched`` lies inside ``ifndef SYNTHESIS``,
  and a synthesis of it gave this netlist line for line but for source line numbers (synth-check-1), so the
  top's stages up to the route were held with make's ``-o`` when the rest of ``make signoff`` ran again.
- Placement: repair_design found 42 slews and 2 capacitance misses and inserted 73 buffers.
- Tree stage: the five register trees padded to the lanes' mean sink on estimated wires, as in route-7::

      clock_align: clk_top, 2311 registers, lane sinks 495.1 ps, its registers 498.7 ps
      clock_align: clk_top_r0, 983 registers, lane sinks 495.1 ps, its registers 501.7 ps
      clock_align: clk_top_r1, 259 registers, lane sinks 495.1 ps, its registers 497.2 ps
      clock_align: clk_top_r2, 192 registers, lane sinks 495.1 ps, its registers 496.5 ps
      clock_align: clk_top_r3, 135 registers, lane sinks 495.1 ps, its registers 488.1 ps

  Hold repair after the tree inserted 2,599 buffers.
- Global route: no overflow; 15 slews repaired with 16 buffers.
- Detailed route: clean after 5 rounds in 23 minutes (9954, 1251, 932, 10 and 0 markers).

Extracted, the routed top reads setup -20.7 ps at SS, hold -37.4 ps at FF and 20 slew and capacitance misses,
because the lanes' mean sink arrives at 554.3 ps against the 495.1 ps estimated when the trees were aligned.
The ECO stage (eco-12, eco-13) takes it from there.
