route-7: the top rebuilt on the signed-off lane, with five register trees
=========================================================================

The top from synthesis (its flow SDC changed, commit 045c68e) on the views of the lane of run route-6,
written one corner a session from the routed, extracted lane. Placement (place-10, 3 threads) ran while the
lane routed, on the views of the lane before route-6: their abstract is identical, and the timing arcs
moved by a few ps (the lane's scan inputs gained a buffer). The tree stage on (cts-7, 10 threads) read the
new views.

- Floorplan: the south strip's last row is gone (``trim_rows: removed ROW_97``).
- Placement: setup +143.7 ps with ideal clocks (place-9: -47.1 ps, when the flow gave the scan pins 40% of
  the period outside), 23,374 cells, 3,150 um2, SLVT 14.2%.
- Tree stage: five register trees, padded to the lanes' mean sink on estimated wires::

      clock_align: clk_top, 2310 registers, lane sinks 495.2 ps, its registers 500.3 ps   (16 pads)
      clock_align: clk_top_r0, 994 registers, lane sinks 495.2 ps, its registers 499.5 ps (4 pads)
      clock_align: clk_top_r1, 263 registers, lane sinks 495.2 ps, its registers 494.3 ps (5 pads)
      clock_align: clk_top_r2, 168 registers, lane sinks 495.2 ps, its registers 501.5 ps (7 pads)
      clock_align: clk_top_r3, 147 registers, lane sinks 495.2 ps, its registers 501.7 ps (7 pads)

  Hold repair after the tree added 2,448 buffers, and 910 more at global route.
- Global route: no overflow. Detailed route: clean after 7 rounds in 58 minutes on 10 threads::

      9686, 1343, 855, 8, 2, 2, 0 violations

The ECO round on this database is run eco-5.
