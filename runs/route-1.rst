route-1 and place-3: access and crossing
========================================

The lane's first detailed route stopped on DRT-0255 (no path) for nets of the channel memory, in boxes at the
west edges of the 64x64 macros. The router had warned on 1,001 register-file pins::

    [WARNING DRT-0418] Term u_chan/g_macro\[1\].u_ram/u_macro/rdata_out[0] has no pins on routing grid

The macros sat on the row grid, with pin centres 0.024 um off the M4 tracks (offset 0.012, pitch 0.048).
The floorplan now moves each macro by under one track pitch so that its pins lie on the tracks, and the
warnings are gone.

The top's placement on the lane abstract of that time (M1 to M6 blocked over the whole lane) could not be
routed: global routing was still in its extra rounds after 40 minutes. Over a lane the top had only M7, which
is vertical, and no free horizontal layer to reach it, so every vertical bundle had to stay in the 10.8 um
spine (about 690 tracks on M3, M5 and M7 for about 1,000 signals at its foot). The lane now routes its
signals to M5 and keeps M6 for its supply straps, and its abstract leaves M6 open. The top's placement then
routed globally with no overflow, using 6.3% of M7 and 2.4% of M6, and the lane's own global route at M5 also
ended with none (M3 at 57.6%).
