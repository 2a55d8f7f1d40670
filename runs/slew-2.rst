slew-2: repeaters at the lane crossings, judged at global route (not adopted)
=============================================================================

Following slew-1, we tried one repeater on each net that crosses a lane row, placed at the row's edge on the
driver's side, so that the crossing itself runs between two repeaters. The trial ran on eco-17's final top
in a scratch session of two threads: fillers removed, the repeaters inserted (``insert_buffer -location``,
BUFx4f SLVT) and legalized with every other cell locked, every signal wire but the inner clock nets removed,
a fresh global route, and the slews read on the global route's estimate. The same steps without repeaters
give the reference. Neither global route stopped on congestion.

176 nets cross exactly one lane row with one load. Legalization moved the new repeaters 5.1 um at most.

=========================================================  ===============  ===========================
variant                                                    pins over 0.32   pins over 0.24 ns
=========================================================  ===============  ===========================
no repeaters (reference)                                   4                106
repeater at the load's x                                   11               117
repeater at the load's x, held to the top's M6 strips      15               77
(x = 81 to 113 um or 127 to 160 um)
=========================================================  ===============  ===========================

Neither variant helps. A repeater at the load's x, often 170 to 230 um east, left the crossing nets worse
(``net7020`` from 435 ps to 538 ps). The top's router climbs from M4 to M7 only where it has M6. Over a lane
that is the 35 um strip beside the spine, since the lane's abstract blocks the rest of M6, and the 4.3 um
channels hold few M6 tracks. So a crossing still runs sideways to x = 80 to 165 um. With the repeaters held
inside those strips, the near misses fell from 106 to 77. The nets whose far end lies in a channel 70 um
east (``net11335``, 420 ps) and the spine's own broadcast nets, now beside more repeaters, came out over
the limit instead.

The slews are therefore set by the floorplan's access to M6 and M7. The scan ports reach x = 239 um on the
south edge, and the repeaters of the lanes' chains stand at the channels' east ends, while every lane
crossing climbs within 35 um of the spine. Candidate fixes for the next build of the top are the scan ports
and their repeaters moved next to the M6 strips, or a wider M6 strip over each lane. Both change the
floorplan and need a review row first.
