run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,cell_area_um2,commit,note
place-1,aesc_lane,global and detailed placement,141,0,not run,not run,not run,5459,de55c8d,ideal clocks; scan not stitched; 70.8% utilization on a 9564 um2 core
place-2,aesc_lane,placement on the 114.048 x 113.940 um outline,98,0,not run,0,not run,5475,bc662c1,register-file pins on the M4 tracks; scan stitched into 16 chains of 340 to 345
cts-1,aesc_lane,clock tree (stock),no setup violation,0,hold met after 5666 buffers,not run,not run,not run,55c1ef2,macro gates on a tree of their own: SRAM clocks 165 ps after the flops and 7 delay buffers at the root
cts-2,aesc_lane,clock tree (macro gates hung two stages above the leaves),no setup violation,0,hold met after 2416 buffers,not run,not run,not run,306988c,insertion 0.170 ns at SS from the lane pin; skew 0.036 ns at SS
route-1,aesc_lane,detailed route,not reached,,,0,stopped (DRT-0255),,55c1ef2,1001 register-file pins off the M4 tracks had no access point
place-3,aesc_top,placement on placed-lane views with M1 to M6 blocked over the lanes,17,0,not run,did not converge in 40 min,not run,3130,063863d,spine alone carries the vertical bundles; M7 over the lanes unreachable without a free horizontal layer
place-4,aesc_top,placement on placed-lane views with M6 open over the lanes,10,0,not run,0,not run,3135,306988c,global route M7 6.3% and M6 2.4% used
grt-2,aesc_lane,global route with lane signals to M5,no setup violation,0,hold met after 182 more buffers,0,not run,not run,306988c,M3 57.6% and M2 49.3% used
route-2,aesc_lane,detailed route with lane signals to M5,no setup violation,0,,0 (global),15406 after 3 rounds (stopped),,306988c,M2 eolKeepOut and shorts and M4 eolKeepOut dominate; no convergence after 3 rounds of 15 to 20 min
place-5,aesc_lane,placement with 12 um bank channels,,,,187 at global route (M2 116),not run,5550,3935ef4,M3 65.6% and M2 54.5% used against 57.6% and 49.3% with 6 um channels; dropped
route-3,aesc_lane,detailed route with M6 beyond the top's strip (two rounds),see signoff,,,0 (global),8470 after 2 rounds (capped),,b5e32de,7000 of the markers in the permute stage's corner (x 20 to 60 um and y 80 to 110 um); GDS written dirty
signoff-lane-1,aesc_lane,signoff run on the dirty route,-10.7,,+1.2,,8470,5793,b5e32de,SIGNOFF FAIL: 20 passed; gatesim rtl routing drc lvs slack electrical record failed
signoff-top-1,aesc_top,signoff run on the top routed on the lane's tree views,-49,,-49 (FF),0 (router),0,,0841fef,structure equiv gatesim clocks slack electrical crossings macros failed; drc lvs power ir not ended
