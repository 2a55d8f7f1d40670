run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc_count,cell_area_um2,commit,note
place-1,aesc_lane,global and detailed placement,141,0,not run,not run,not run,5459,de55c8d,ideal clocks; scan not stitched; 70.8% utilization on a 9564 um2 core
