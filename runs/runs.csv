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
place-6,aesc_lane,placement with the permute stage's corner at half density,72.7,0,not run,0,not run,5487,bf18426,permute stage spread from about 1430 to 3200 um2; scan outputs buffered; equivalent to synthesis
place-7,aesc_top,placement with the top's chains on scan ports 128 to 137 (LLR input before its change),-45.8,-190.9,not run,0,not run,3133,bf18426,ideal clocks on views of the lane's tree; worst path lane to scan_out; equivalent to synthesis
cts-3,aesc_top,clock tree with reg_clk given to the tree builder,no setup violation,0,hold met after 3049 buffers,not run,not run,,bf18426,reg_clk tree of 90 sinks; lane pins 0.301 to 0.311 ns at SS (estimated wires)
grt-3,aesc_lane,global route with M2 and M3 kept for pin access,4.7,0,hold met after 196 more buffers,0,not run,,bf18426,M2 58.8% M3 62.1% M4 35.5% M5 29.9% M6 16.3% of the adjusted resource
route-4,aesc_lane,detailed route (uncapped),3.2 (extracted),0,9.6 (FF),0,0 after 14 rounds,5836,803a254,40 minutes on 12 threads; 38 slew misses on two result-buffer nets
place-8,aesc_top,placement with the LLR input's data loads freed from llr_valid,-47.1,-157.7,not run,0,not run,3156,bf18426,ideal clocks; worst path lane to scan_out
cts-4,aesc_top,clock tree on place-8 (views of the lane's tree),0.4,,hold met after 3719 buffers,not run,not run,,bf18426,11.9 ps early with no pad and 19.6 ps late with one; the loop then stopped only within 8 ps and kept the pad
grt-4,aesc_top,global route on cts-4,0.9,,hold met after 1346 more buffers,0,not run,,bf18426,M3 37.5% M7 19.2%; not routed further
eco-1,aesc_lane,ECO round on the routed lane (extraction in session),3.2,,9.6,,crashed,,803a254,the router broke 215 untouched nets and crashed: the in-session extraction had dropped the router's patches
signoff-lane-2,aesc_lane,signoff run on the clean route,3.2,,9.9 (FF),0,0,5836,609edeb,SIGNOFF FAIL: 21 passed; ir 0.576%; electrical 34 to 37 pins of two result-buffer nets; the rest were stale pending rows
place-9,aesc_top,placement on the routed lane's views,-47.1,,not run,0,not run,3156,803a254,ideal clocks; views from the lane of route-4
cts-5,aesc_top,clock tree on the routed lane's views,-11.0,,hold met after 2988 buffers,not run,not run,,803a254,one clock pad: top sinks 7.6 ps after the lane sinks (means)
route-5,aesc_top,global and detailed route on the routed lane's views,see signoff,,,0,0 after detailed route,,803a254,global route setup -59.9 ps on lane to scan_out paths before the 10% function budget
eco-2,aesc_lane,ECO round on the routed lane (extraction in its own session),13.6,,9.5,,0,,924836d,6 buffers and 2 upsized cells; 0 slew and capacitance misses; 45 minutes of incremental detailed route on 4 threads
eco-3,aesc_top,ECO round on the routed top,-139.5 (flow SDC),,-7.1,,not reached,,8595c6c,killed for lack of memory 2 minutes into the incremental route; nothing reached the final database
signoff-lane-3,aesc_lane,signoff run after the lane's ECO round,13.6,,9.8 (FF),0,0,5837,924836d,SIGNOFF FAIL: 25 passed; electrical (scan_in[13] unbuffered); open ir 0.576% and record
signoff-top-2,aesc_top,signoff run on the top routed on the routed lane's views,-3.1,,-7.1 (FF),0,0,3519,924836d,SIGNOFF FAIL: 18 passed; stale rows for gatesim equiv rtl macros lvs; open slack clocks electrical; ir VSS 6.6%; power 262 mW
cts-6,aesc_top,tree stage trial: five register trees padded to the lane sinks (scratch; place-9's placement),not routed,,not run,not run,not run,,77a9343,15 pads on clk_top and 3 to 6 on each row tree; spread in each tree 15 ps or less on estimated wires
route-6,aesc_lane,floorplan to detailed route with the extra strap pair and buffered scan inputs,62.1 (extracted),0,4.4 (FF),0,0 after 6 rounds,5849,77a9343,42 minutes on 12 threads; placement as place-6 (+72.7 ps ideal)
eco-4,aesc_lane,ECO round on route-6,62.0,,6.3,,0,,77a9343,10 slew and capacitance misses cleared; 6 cells
signoff-lane-4,aesc_lane,signoff run on route-6 after eco-4,62.0,,6.3 (FF),0,0,5849,77a9343,SIGNOFF PASS: 27 passed; ir 0.491%; power 31.2 mW; recorded in runs/signoff.csv
place-10,aesc_top,placement with the flow's scan budget at 10% and the south strip's last row removed,143.7,0,not run,0,not run,3150,045c68e,ideal clocks; views of the lane before route-6 (same abstract)
cts-7,aesc_top,five register trees padded to the lane sinks on the views of route-6,,,hold met after 2448 buffers,not run,not run,,045c68e,16 pads on clk_top and 4 to 7 on each row tree; all five within 7.5 ps of the lanes' mean sink on estimated wires
route-7,aesc_top,global and detailed route,39.2 (extracted),,-19.1 (FF),0,0 after 7 rounds,,045c68e,910 more hold buffers at global route; 58 minutes of detailed route on 10 threads; 50 slew misses
eco-5,aesc_top,ECO round on route-7,,,,,stopped (DRT-1231),,045c68e,3 pads on the south strip's tree (38 ps early routed) and 22 repair buffers; the incremental route stopped on an untouched pin beside the new pads; the final top keeps route-7
eco-6,aesc_top,ECO trial on a copy of route-7 with the neighbours' nets rerouted,,,,,stopped (DRT-1231),,045c68e,same pin as eco-5 after 206 markers; the change was taken back
signoff-top-3,aesc_top,signoff run on route-7 (ECO at zero rounds),21.8,,-19.1 (FF),0,0,3515,045c68e,SIGNOFF FAIL: 27 passed; failed slack (hold 17 endpoints) and electrical (45 slews); ir 1.22%; clocks and levels pass; power 260.5 mW
eco-7,aesc_top,ECO round on route-7 with padded cells and a full-reroute fallback,1.4 (extracted),,4.6 (FF),,35 after 64 passes,,2dc1532,same DRT-1231 stop as eco-5; the full reroute did not converge (35 markers) and added 19 slews; not used
eco-8,aesc_top,ECO round on route-7 with the stopped net routed afresh,0.8 (extracted),,4.3 (FF),,0 after 5 passes,,2dc1532,3 pads on the south strip's tree; hold met; 18 long-wire slews left (repair_design on wire load models)
eco-9,aesc_top,second ECO round on eco-8 buffering on the global route's estimate,8.7 (extracted),,5.2 (FF),,0 after 4 passes,,6c87653,19 buffers in 15 nets; 2 slews left
eco-10,aesc_top,ECO end step on eco-9: SLVT drivers for the slews left,8.7 (extracted),,5.2 (FF),,0 (no routing),,6c87653,2 drivers swapped; 1 slew left at wire4664/A; the final top of this record
signoff-lane-5,aesc_lane,signoff run on route-6 and eco-4 with the die-area goal,62.0,,6.3 (FF),0,0,5849,2dc1532,SIGNOFF PASS: 29 passed; record within 2%
views-1,aesc_top,the top on the lane's views against flat timing on route-7,21.8 / -11.4 (flat),,,,,,ceee58a,the only differing term is the input delay's reference register (33.2 ps); views carry no derate and ideal edges
scan-en-1,aesc_top,scan_en timed in shift-mode sign-off on route-7,,,6.8 (FF scan_en),,,,2dc1532,3884 scan_en endpoints timed and passing; reset crossings listed for shift
sched-waiting-1,aesc_top,netlist reading of aesc_core_sched's waiting register,,,,,,,ceee58a,2 registers and 13 cells survive synthesis and routing
ci-8,both,.ci/run in a clean clone,,,,,,,2dc1532,rc 0 in 16 minutes with the parts side by side
signoff-top-4,aesc_top,signoff run on eco-10 with --record,1.5,,12.0 (FF),0,0,3523,6c87653,27 passed; slack and record failed only on stale pending rows (removed); electrical open on 1 slew (wire4664/A 0.338 ns)
flat-3,both,flat timing on the lane of route-6 and the top of eco-10,1 (SS derated),,6 (FF),,,,6c87653,setup and hold met in both modes at SS and FF; skew 63/103 ps at SS and 86/117 ps at FF (nominal/derated) against 100; insertion 584 ps derated
sched-waiting-2,aesc_top,waiting path removed from aesc_core_sched (RTL),,,,,,,dec0550,top bench passes with the new assertion; coverage 99.8% lines and 99.5% branches; mutants 28 of 30
route-8,aesc_lane,synthesis to detailed route from an empty build folder,62.1 (extracted),0,4.4 (FF),0,0 after 6 rounds,5850,d6f3729,12 threads; detailed route as route-6 round for round (18 minutes)
eco-11,aesc_lane,ECO round on route-8,62.0,,6.3 (FF),,0,,4b425f0,10 slew and capacitance misses cleared; 10 cells; first attempt stopped on ODB-0269 (marker file name)
signoff-lane-6,aesc_lane,signoff run on route-8 and eco-11 with --record,62.0,,6.3 (FF),0,0,5850,4b425f0,SIGNOFF FAIL: gatesim; the new start check fired on power-up state before the first reset
synth-check-1,aesc_top,synthesis of the top from the RTL with the start check armed by reset,,,,,,,3ae957e,netlist identical to the build's but for source line numbers in attributes
signoff-lane-7,aesc_lane,signoff run on route-8 and eco-11 with --record,62.0,,6.3 (FF),0,0,5850,3ae957e,SIGNOFF PASS: 28 passed; the same 13 figures recorded as signoff-lane-5
route-9,aesc_top,synthesis to detailed route on the lane of route-8,-20.7 (extracted),,-37.4 (FF),0,0 after 5 rounds,,3ae957e,12 threads; detailed route 23 minutes (9954 to 0 markers); lanes' mean sink 554 ps routed against 495 ps estimated
eco-12,aesc_top,ECO stage on route-9: ten stopped sessions,,,,,,,6796cb6,ODB-0269; EST-0005; RSZ-0074; GRT-0703 twice; DRT-1231 then DRT-0206; DRT-0206 on 51 rerouted nets after a full global route of the changed nets (open)
release-1-lane,aesc_lane,signoff run --release on route-8 and eco-11,62.0,,6.3 (FF),0,0,5850,3ae957e,SIGNOFF PASS: 29 passed; record compared within 2%
scan-1,both,make scan-check-aesc_top on the placed top of route-9 and the placed lane of route-8,,,,,,,3ae957e,SCAN PASS: 16 lane chains (340 to 345) and the top's 10 chains (382 to 388) shifted; 138 chains in all
ci-9,both,.ci/run in a clean clone at low priority beside the lane's flow,,,,,,,d6f3729,rc 0 in 19 minutes
ci-10,both,.ci/run in a clean clone at low priority beside the top's ECO,,,,,,,4b35d6e,rc 0 in 25 minutes
ci-11,both,.ci/run in a clean clone,,,,,,,af27825,rc 0 in 11 minutes
drt-check-1,aesc_top,detailed_route on the unchanged routed top of route-9 (4 threads),,,,,,,a59297b,stopped on DRT-1231 at u_select/lane_key[56] SE after its first pass; the ECO's DRT-1231 stops come from the routed database
eco-13,aesc_top,ECO stage on route-9 with every signal net routed again (three sessions),-16.9 (extracted),,7.4 (FF),0,0,,b26a9dd,session 1 stopped in the slew residue (Tcl error); session 2 rerouted the trunk and undid the alignment (-32.6 ps); session 3 kept 91 inner clock nets: 6 slews left
signoff-top-5,aesc_top,signoff run --record on the final top of eco-13,-19.7,-311.9,9.0 (FF),0,0,3605,b26a9dd,SIGNOFF OPEN: 27 passed; open slack (51 input paths) and electrical (6 slews); own checks: flat setup -16 ps SS; skew 100/119 ps derated SS/FF; area report passes
ci-12,both,.ci/run in a clean clone,,,,,,,b26a9dd,rc 0 in 12 minutes
ci-13,both,.ci/run in a clean clone,,,,,,,9f2bf07,rc 0 in 13 minutes
eco-14,aesc_top,second ECO pass on eco-13 with pads removed at the root end and hold buffers trimmed (session 3),5.3 (extracted),,9.6 (FF),0,0,,70e6abb,4 pads removed; 200 buffers at a 30% slew margin; 68 hold buffers trimmed; 15 slews left on nets of 106 to 209 um
eco-15,aesc_top,eco-14 again with a repeater on every net over 100 um,,,,244,,,eacaa70,1483 buffers; global route stopped on GRT-0116 with 244 overflows (218 on M6); no database
signoff-top-6,aesc_top,signoff run --record on the final top of eco-14,1.4,0,9.7 (FF),0,0,3653,70e6abb,SIGNOFF FAIL only on the stale pending slack row (removed after); electrical open (15 slews); flat setup -7.3 ps SS; insertion 598 ps derated (passes 600); skew 103/122 ps derated SS/FF
eco-16,aesc_top,eco-14 again with a repeater on every net over 130 um (scratch folder),-85.0 (extracted),,8.5 (FF),0,0,,04deb31,409 buffers; 2 slews left but setup -85 ps on the scan_out[116] path; not adopted
ci-14,both,.ci/run in a clean clone beside an ECO run,,,,,,,61e5146,rc 0 in 22 minutes (12 threads of ECO beside it)
eco-17,aesc_top,second ECO pass on eco-13 with a 20 ps setup margin,12.3 (extracted),,7.0 (FF),0,0,,1cfcff5,4 pads removed; 94 hold buffers trimmed; 5 slews left
signoff-top-7,aesc_top,signoff run --record on the final top of eco-17,8.7,0,12.0 (FF),0,0,3651,1cfcff5,SIGNOFF OPEN: 28 passed; electrical open (5 slews); flat setup +2 ps SS and hold +6 ps FF; insertion 597 ps derated; skew 106/124 ps derated SS/FF
ci-15,both,.ci/run in a clean clone,,,,,,,531a967,rc 0 in 11 minutes
ci-16,both,.ci/run in a clean clone,,,,,,,bd8c779,rc 0 in 12 minutes (734 s)
slew-1,aesc_top,the five slews of signoff-top-7 traced net by net (scratch session),,,,,,,33ed40a,every one crosses lane row 0 on M7 between the south strip and the row 0/1 channel; routed 258 to 307 um against 135 to 210 um Manhattan
retimed-1,aesc_lane,packed quad declaration tried on synthesis only (scratch clone),,,,,,,33ed40a,rtl check 5534 of 5534 proved with the retimed entry removed; control without the change fails on 18 registers; not applied
slew-2,aesc_top,repeaters at the lane-row crossings judged at global route (scratch session),,,,,,,cce8055,reference 4 slews on the estimate; repeaters at the load x 11; held to the M6 strips 15 (near misses 106 to 77); not adopted
signoff-lane-8,aesc_lane,signoff run --record in build clean-1 (fresh clone; lock N/A there),62.0,0,6.3 (FF),0,0,5850,bd8c779,SIGNOFF PASS: 27 passed; figures equal to the record; final netlist and views byte for byte those of 3ae957e
release-1.0-lane,aesc_lane,signoff run --release on build clean-1,62.0,0,6.3 (FF),0,0,5850,bd8c779,SIGNOFF PASS: 29 passed; record compared
route-10,aesc_top,global and detailed route in build clean-1,,,,0,0,,bd8c779,443041 um global; 0 markers after 21 minutes
eco-18,aesc_top,first ECO pass in build clean-1,-0.2 (extracted),,-0.4 (FF),0,0,,bd8c779,3 pads added; 15 hold buffers trimmed; residue reroute took setup from -14.7 to -0.2 and slews from 4 to 8
eco-19,aesc_top,second ECO pass in build clean-1,1.3 (extracted),,3.8 (FF),0,0,,bd8c779,2 pads removed; 46 hold buffers trimmed; residue reroute took setup from 22.4 to 1.3 and slews from 5 to 7
clean-1,both,make signoff from an empty build folder (fresh clone),-2.5,,12.5 (FF),0,,3670,bd8c779,lane PASS; top sign-off stopped in DRC after slack failed at -2.49 ps (llr_data[14]) with 7 slews open
vt-1,aesc_top,threshold swaps on eco-19 (vt.odb stage),10.3 (extracted),,12.5 (FF),0,0,,4f9fb7a,16 hold buffers RVT to SLVT on llr_data paths; constraints read after extraction
signoff-top-8,aesc_top,signoff run --record on the final top of clean-1 with the threshold swaps,13.3,0,12.5 (FF),0,0,3670,4f9fb7a,SIGNOFF OPEN: 28 passed; electrical open (7 slews); flat setup +1 ps SS and hold +3 ps FF; insertion 584 ps derated; skew 116/126 ps derated SS/FF
ci-17,both,.ci/run in a clean clone beside the top release run,,,,,,,ea3ad68,rc 0 in 15 minutes (925 s)
release-1.0-top,aesc_top,signoff run --release on the final top of signoff-top-8,13.3,0,12.5 (FF),0,0,3670,4f9fb7a,SIGNOFF FAIL: 29 passed; electrical fails (7 slews); record compared
scanpins-1,aesc_top,scan ports below their lanes judged at global route with and without a 20% slew margin (scratch sessions),13.4 (estimate),,-8.0 (FF estimate),0,,,3925e3b,slews over 0.32 ns 19 to 4 and over 0.256 ns 224 to 4 with the margin (pins alone: 2 and 178); wire length 443041 to 425435 um; margin adopted
ci-18,both,.ci/run in a clean clone beside the top's detailed route,,,,,,,3925e3b,rc 0 in 16 minutes
signoff-lane-9,aesc_lane,signoff run on the lane of clean-1 at this commit (project checkout),62.0,0,6.3 (FF),0,0,5850,9588b18,SIGNOFF PASS: 29 passed; figures equal to signoff-lane-8
route-11,aesc_top,synthesis to detailed route in build pins-1 (scan ports below their lanes; 20% slew margin),-18.7 (extracted),,2.2 (FF),0,0,,3925e3b,425435 um global; 369813 um routed; 0 markers after 24 minutes; 4 slew and capacitance violators at the ECO's start (31 in clean-1)
eco-20,aesc_top,first ECO pass in build pins-1,0.7 (extracted),,11.5 (FF),0,0,,3925e3b,4 pads added; 157 hold buffers trimmed; 2 slews left; residue route (13 slews) rejected
eco-21,aesc_top,second ECO pass in build pins-1,16.0 (extracted),,10.6 (FF),0,0,,3925e3b,1 pad removed; 42 hold buffers trimmed; 11 slews after the route; 5 after SLVT swaps; residue route kept with 3
signoff-top-9,aesc_top,signoff run --record on build pins-1's final top (threshold swaps: none),25.1,0,11.3 (FF),0,0,3644,3925e3b,SIGNOFF FAIL: 27 passed; clocks fail (one clock pin 66.3 ps at typical); electrical open (3 slews worst 0.325 ns); flat setup +19 ps SS hold +6 ps FF; skew 116/122 ps derated
residue-1,aesc_top,slew residue stage on build pins-1 (after the threshold swaps),16.1 (extracted),,10.6 (FF),0,0,,86f9f5b,4 of 4 pins mended: 3 slews by one SLVT swap; the clock pin by moving its register 59 um to its leaf's sinks (a resized leaf driver did not mend it)
signoff-top-10,aesc_top,signoff run --record on build pins-1's final top after the slew residue stage,25.3,0,11.3 (FF),0,0,3644,86f9f5b,SIGNOFF PASS: 29 passed; worst slew 0.315 ns; worst clock pin 50.9 ps; flat setup +19 ps SS hold +6 ps FF; skew 116/122 ps derated (open)
ci-19,both,.ci/run in a clean clone beside the top's sign-off run,,,,,,,f0ce54e,rc 0 in 15 minutes
clean-2,both,make signoff --record from an empty build folder (project checkout),25.3,0,11.3 (FF),0,0,3644,9b12910,lane and top SIGNOFF PASS; final databases byte for byte those of clean-1 (lane) and pins-1 (top); own checks fail only on the open clock budgets and skew
signoff-lane-10,aesc_lane,signoff run --record in build clean-2,62.0,0,6.3 (FF),0,0,5850,9b12910,SIGNOFF PASS: 28 passed; record written and unchanged
route-12,aesc_top,synthesis to detailed route in build clean-2,,,,0,0,,9b12910,0 markers; as route-11
eco-22,aesc_top,first ECO pass in build clean-2,0.7 (extracted),,11.5 (FF),0,0,,9b12910,as eco-20: 4 pads added; 157 hold buffers trimmed
eco-23,aesc_top,second ECO pass in build clean-2,16.0 (extracted),,10.6 (FF),0,0,,9b12910,as eco-21
signoff-top-11,aesc_top,signoff run --record in build clean-2,25.3,0,11.3 (FF),0,0,3644,9b12910,SIGNOFF PASS: 29 passed; DRC 32 minutes; record written and unchanged; flat setup +19 ps SS hold +6 ps FF; skew 116/122 ps derated (open)
release-2-lane,aesc_lane,signoff run --release on build clean-2,62.0,0,6.3 (FF),0,0,5850,9b12910,SIGNOFF PASS: 29 passed; record compared
pair-1,both,flat timing printing the pair of sinks that sets the skew (build pins-1),,,,,,,9b12910,SS and FF: lane 0 u_chan/read_data[34] against u_regport/core_rdata[8] on a branch net of clk_top; common clk_trunk_east_2; credit 12 ps SS derated
lanebr-1,aesc_lane,branch pads with BUFx4f ahead of the gates (scratch build; 3 threads),,,,,,,9b12910,stopped in detailed route: tree-stage estimate 22.1 ps and the gates' parents sped up (review row C1)
lanebr-2,aesc_lane,branch pads of BUFx12f on the lane's early branches (scratch build; 3 threads),42.0,,6.5 (FF),0,0,5873,9b12910,lane skew 45 to 31 ps SS and 34 to 27 ps FF; mean sink +17 ps; SIGNOFF PASS 28 (lock N/A); IR 0.498% of 0.5%
ci-20,both,.ci/run in a clean clone beside the top's release run,,,,,,,ac37c99,rc 0; make test 13 minutes
release-2-top,aesc_top,signoff run --release on build clean-2,25.3,0,11.3 (FF),0,0,3644,ac37c99,SIGNOFF PASS: 30 passed; record compared; DRC 31 minutes
ci-21,both,.ci/run in a clean clone (alone),,,,,,,98a4434,rc 0; make test 10 minutes
budget-1,aesc_lane,lane with the plan's budgets 700/-45 ps (scratch build; 12 threads),-6.3,,-6.2 (FF),0,,,c41a4f4,ECO end on llr_data_q/llr_beat_q: the window is too narrow; two earlier starts stalled on scan_en (hold -42.3 ps; setup -69.8 ps); stopped
p3-cts,aesc_top,tree stage with the south strip's tree fed from the H-tree root (clean-2 placed top; 3 threads),,,,,,,be03649,clk_top's registers 514.6 ps against the old lanes' 495.1 ps with no pad; core_rdata[8] moved to a leaf net
p3-grt,aesc_top,global route after p3-cts,,,,0,,,be03649,no overflow on any layer (M7 19.6%)
budget-check-1,both,flat partition budgets on build clean-2 (SS and FF; func),,,,,,,c41a4f4,input max 0.335 to 0.540 ns; input min +0.052 SS and +0.002 FF; output max up to 0.452 (scan_out); output min -0.011
signoff-lane-11,aesc_lane,signoff run --record on build trees-1 (lane at 08fb271),3.5,0,10.5 (FF),0,0,5908,2d60c65,SIGNOFF PASS: 28 passed (lock passed); record written; IR 0.369%/0.371%; rtl 5534 of 5534 registers proved; mutants 26 of 30 and 18 of 20
signoff-lane-12,aesc_lane,signoff run --record with the offset bench (build trees-1),3.5,0,10.5 (FF),0,0,5908,e0a6139,SIGNOFF PASS: 28 passed; mutants 28 of 30 and 18 of 20; coverage 99.5% lines 98.5% branches
eco-24,aesc_lane,lane ECO in build trees-1 (12 threads),3.5,,9.7 (FF),0,,,08fb271,routed setup 3.5 ps hold 9.7 ps; nothing to repair; lane skew 33 ps SS 28 ps FF; insertion 178 ps
route-13,aesc_top,top detailed route in build trees-1,29.1,,12.7 (FF),,,,2d60c65,south strip tree from the H-tree root; flat on the routed top: skew 89 ps SS and 73 ps FF derated; insertion 597 ps derated
eco-25,aesc_top,top ECO pass 1 (trees-1),47.9,,11.8 (FF),,,,2d60c65,1 pad added (clk_top_r3); 3 slews swapped
eco-26,aesc_top,top ECO pass 2 (trees-1),41.2,,10.7 (FF),,,,2d60c65,2 pads removed; 6 slew and capacitance violators left
ci-22,both,.ci/run in a clean clone beside the top's build,,,,,,,2d60c65,rc 0; make test 15 minutes
signoff-top-12,aesc_top,signoff run --record on build trees-1,,,,,,,e0a6139,SIGNOFF FAIL: electrical (slew place5989/A 0.324 ns at SS; 0.32); stopped
mutants-1,aesc_lane,bench runs for the surviving lane mutants (scratch clone; 2 jobs),,,,,,,e0a6139,all #1 and #27 caught by stalls seed 2; #13 #22 #100 #107 cannot change an output
residue-2,aesc_top,slew residue with the repeater step (trees-1),41.2,,10.7 (FF),,,,7fe87c9,6 of 6 pins mended with one repeater on lane_llr_data[109]; a first start at 800ebc3 stopped on STA-0116
signoff-top-13,aesc_top,signoff run --record on build trees-1,41.5,0,10.6 (FF),0,0,3588,7fe87c9,SIGNOFF PASS: 29 passed (lock passed); record written; IR 1.06%/1.24%; 263.8 mW; mutants 28 of 30 and 20 of 20
flat-trees-1,both,make flat-timing on the final databases of trees-1,4,,11 (FF),,,,7fe87c9,skew 87 ps SS and 70 ps FF derated (meets 100); insertion 592 ps derated; plan budgets miss; shift-mode scan port budgets fail
area-trees-1,both,make area-report on the final databases of trees-1,,,,,,,7fe87c9,hold buffers lane 4.62% top 5.80% design 4.71%; SLVT design 20.87%; spine 10.80 um
ci-23,both,.ci/run in a clean clone beside the top's residue stage,,,,,,,7fe87c9,rc 0; make test 12 minutes
ci-24,both,.ci/run in a clean clone beside the flat check's must-fail runs,,,,,,,2a1dbee,rc 0; make test 9 minutes
flat-shift-1,both,flat timing at SS in both modes on trees-1 with the lane's shift-mode scan budgets,,,,,,,ff4be4c,every partition line passes in shift and function (scan_in 4.386 and scan_out 4.321 of 4.5 ns in shift); plan clock budgets still fail
spread-1,aesc_top,make trunk-report on the final top of trees-1,,,,,,,ff4be4c,rows 0 and 1 about 15 ps after rows 2 and 3: the H-tree's lower half climbs to M6/M7 (20 and 57 vias against 8 and 18; 30% more capacitance); no non-default rule on any trunk net
mutants-2,aesc_top,"signoff run --only lock,design,bench,coverage,mutants with the crossbar run (6 jobs)",,,,,,,8cf5610,all #29 caught by crossbar lane 1; #21 cannot change an output; mutants 29 of 30 and 20 of 20; coverage unchanged
ci-25,both,.ci/run in a clean clone beside the record build's top ECO,,,,,,,7d22cb5,rc 0; make test 10 minutes (616 s in all)
release-3-lane,aesc_lane,signoff run --release on build clean-3,3.5,0,10.5 (FF),0,0,5908,42a8a9b,SIGNOFF PASS: 29 passed; record compared (15 of 15)
clean-3-lane,aesc_lane,make signoff SIGNOFF_ARGS=--record from an empty build folder (lane to GDS and views),3.5,0,10.5 (FF),0,0,5908,ff4be4c,final database and netlist byte for byte those of trees-1; SPEF equal but for its date; GDS equal by strmcmp
signoff-lane-13,aesc_lane,signoff run --record in record build clean-3,3.5,0,10.5 (FF),0,0,5908,ff4be4c,SIGNOFF PASS: 28 passed (lock passed); record written unchanged
clean-3-top,aesc_top,make signoff SIGNOFF_ARGS=--record from an empty build folder (top to GDS),41.2,0,10.7 (FF),0,0,3588,ff4be4c,final netlist byte for byte and DEF equal to trees-1's; GDS equal by strmcmp; residue 6 of 6 pins in one start
signoff-top-14,aesc_top,signoff run --record in record build clean-3,41.5,0,10.6 (FF),0,0,3588,ff4be4c,SIGNOFF PASS: 29 passed (lock passed); record written unchanged; IR 1.24%; 263.8 mW; mutants 28 of 30 (commit's bench) and 20 of 20
flat-clean-3,both,make flat-timing in record build clean-3,4,,11 (FF),,,,ff4be4c,partition budgets met in both modes; skew 87 ps SS and 70 ps FF derated; insertion 592 ps derated; fails on the plan's clock budgets only (signoff/pending)
own-clean-3,both,own checks of make signoff in record build clean-3,,,,,,,ff4be4c,scan xprop area floorplan pass and every must-fail copy refused; both clock reports and flat timing fail on the plan's budgets only; make signoff exits with an error
mutants-2-check,aesc_top,function checks again after the bench's random lane map moved into one task (4 jobs),,,,,,,42a8a9b,bench 15 of 15; mutants 29 of 30 (#29 caught by crossbar lane 1) and 20 of 20
handoff-3,both,make handoff on the databases of record build clean-3,,,,,,,4117f89,HANDOFF PASS for both levels in both modes; 9 views and notes each; rc 0
release-3-top,aesc_top,signoff run --release on build clean-3,41.5,0,10.6 (FF),0,0,3588,4117f89,SIGNOFF PASS: 30 passed; record compared; mutants 29 of 30 and 20 of 20; signoff/pending's own rows present
ci-26,both,.ci/run in a clean clone after the record build and releases,,,,,,,96ff62b,rc 0; make test 10 minutes (608 s in all)
regport-unit-1,aesc_top,register port alone in Icarus: writes pending at the rst_n release after reg_rst_n inside or just before rst_n,,,,,,,d02f92c,25 wrong writes on the port before the repair and none after (rst_n 0 to 20 ns after the reg_rst_n release in 0.5 ns steps); a scratch run; not committed
regreset-1,aesc_top,bench run regreset with the new cases on the register port before the repair,,,,,,,3c6266d,BENCH FAIL: reg_rst_n pulsed inside rst_n: register 0114 reads 12345678 (first of 25; 54 of 98 pending writes performed with the error limit raised)
regreset-2,aesc_top,whole bench on the repaired register port (Verilator),,,,,,,3c6266d,11 of 11 runs pass; regreset 6.3 s; power_on now waits 26 clk and 2 reg_clk cycles
function-regreset-1,aesc_top,signoff run --only lock design bench coverage mutants (3 jobs),,,,,,,3c6266d,5 passed; bench 15 of 15; coverage 99.797% lines 99.27% branches; mutants 29 of 30 and 20 of 20; three hand-made mutants of the new logic caught by regreset
clean-4-lane,aesc_lane,lane to GDS and views from an empty build folder (make final-aesc_lane and views-aesc_lane),3.5,0,10.5 (FF),0,0,5908,d02f92c,sign-off figures equal to clean-3's
clean-4-top,aesc_top,top to GDS (make final-aesc_top),12.6,0,11.5 (FF),0,0,3576,d02f92c,two ECO passes to setup +12.9 hold +6.2 with 5 slew violators; residue 8 of 8 pins with one repeater
signoff-lane-14,aesc_lane,signoff run --record in record build clean-4 (make signoff),3.5,0,10.5 (FF),0,0,5908,7bee606,SIGNOFF PASS: 28 passed (lock passed); record written; 31.54 mW
signoff-top-15,aesc_top,signoff run --record in record build clean-4 (make signoff beside the lane's run),12.6,0,10.8 (FF),0,0,3576,7bee606,SIGNOFF FAIL: 28 passed; levels failed (the lane's run had not finished); power 11.4 mW without the lanes
signoff-top-16,aesc_top,make signoff-aesc_top SIGNOFF_ARGS=--record after the lane's run,12.6,0,10.8 (FF),0,0,3576,7bee606,SIGNOFF PASS: 29 passed (lock passed); record written; IR 1.24%; 263.7 mW; mutants 29 of 30 and 20 of 20
own-clean-4,both,own checks of make signoff in record build clean-4,4,,11 (FF),,,,7bee606,scan xprop area floorplan pass and every must-fail copy refused; flat timing fails on lanes 6 and 7 cand_valid output max (314 and 313 ps of 300) and the plan's clock budgets; both clock reports fail on the plan's budgets
trunk-clean-4,aesc_top,make trunk-report on record build clean-4,,,,,,,7bee606,H-tree lower half mostly on M5 and M7; lane pins 373 to 383 ps at SS in the top's own analysis
handoff-4,both,make handoff on the databases of record build clean-4,,,,,,,7bee606,HANDOFF PASS for both levels in both modes; run with the record and pictures uncommitted
ci-27,both,.ci/run in a clean clone after the register port repair,,,,,,,7bee606,rc 0; make test 13 minutes (beside the top's sign-off and the hand-off)
ci-28,both,.ci/run in a clean clone of the README commit of record build clean-4,,,,,,,c9b97ee,rc 0; make test 11 minutes
release-4-lane,aesc_lane,signoff run --release on the lane of record builds clean-4 and clean-5,3.5,0,10.5 (FF),0,0,5908,7f550de,SIGNOFF PASS: 29 passed; record compared (15 of 15)
budget-2,aesc_top,trace of lanes 6 and 7's cand_valid paths on clean-4; clock tries on the lower H-tree branch; the partition budget stage,,,,,,,8f8cc59,row 3's valid register 248 um from its row (slack 80 ps under any other endpoint); branch rerouted on M6 and M7 came out the same; stage run twice (r0 and r1 roots; r1's root alone kept): worst share 309 to 257 ps in the stage's own timing
signoff-top-17,aesc_top,make top-signoff SIGNOFF_ARGS=--record on the final top of record build clean-5,12.4,0,11.1 (FF),0,0,3577,8f8cc59,SIGNOFF PASS: 29 passed (lock passed); record written; IR 1.24%; 263.7 mW; mutants 29 of 30 and 20 of 20
own-clean-5,both,own checks of make top-signoff in record build clean-5,4,,11 (FF),,,,8f8cc59,scan xprop area floorplan pass and every must-fail copy refused; flat timing passes every partition line (worst output max 264 ps of 300) and fails only on the plan's clock budgets; both clock reports fail on the plan's budgets
handoff-5,both,make handoff on the databases of record build clean-5,,,,,,,75abfe3,HANDOFF PASS for both levels in both modes; run while signoff/pending and the docs were being edited
handoff-6,both,make handoff on the databases of record build clean-5 at a clean commit,,,,,,,45fdee8,HANDOFF PASS for both levels in both modes; the hand-off figures come from it
release-4-top,aesc_top,signoff run --release on record build clean-5,12.4,0,11.1 (FF),0,0,3577,45fdee8,SIGNOFF PASS: 30 passed; record compared (16 of 16); mutants 29 of 30 and 20 of 20
ci-29,both,.ci/run in a clean clone of the record commit of record build clean-5,,,,,,,45fdee8,rc 0; make test 17 minutes beside the top's release run
ci-30,both,.ci/run in a clean clone after the interface note's register port corrections,,,,,,,6c02716,rc 0; make test 13 minutes
align-1,aesc_top,scratch sessions on the final top of record build clean-5: the top's earliest sinks by leaf and threshold swaps of r0's pads and clk_top's root,,,,,,,a9da923,top alignment 33.85 to 31.04 ps at FF and 46.00 to 40.61 ps at SS with r0's pads and clk_top's root in LVT; lane pins unchanged
signoff-top-18,aesc_top,make top-signoff SIGNOFF_ARGS=--record after the budget stage's new swaps (first run),12.4,0,10.4 (FF),0,0,3577,5f8c88f,SIGNOFF PASS: 29 passed; record written; superseded by signoff-top-19 after a comment fix in the stage's settings
own-align-1,both,own checks of the same make top-signoff,3.5,,10.5 (FF),,,,5f8c88f,flat timing top alignment 41 ps at SS and 31 ps at FF; every partition line passes; fails only on the plan's clock budgets; other checks pass and every must-fail copy refused
signoff-top-19,aesc_top,make top-signoff SIGNOFF_ARGS=--record on the final top of record build clean-6,12.4,0,10.4 (FF),0,0,3577,af56267,SIGNOFF PASS: 29 passed (lock passed); record written; IR 1.24%; 263.7 mW; mutants 29 of 30 and 20 of 20; figures the same as signoff-top-18
own-clean-6,both,own checks of make top-signoff in record build clean-6,3.5,,10.5 (FF),,,,af56267,scan xprop area floorplan pass and every must-fail copy refused; flat timing passes every partition line and fails only on the plan's clock budgets (top alignment 41 ps at SS and 31 ps at FF); both clock reports fail on the plan's budgets only
handoff-7,both,make handoff on the databases of record build clean-6 at a clean commit,,,,,,,39161d9,HANDOFF PASS for both levels in both modes; the hand-off figures and the clock arrival tables come from it and from clean-6's flat timing
release-5-top,aesc_top,signoff run --release on record build clean-6,12.4,0,10.4 (FF),0,0,3577,4c3117d,SIGNOFF PASS: 30 passed; record compared (16 of 16); mutants 29 of 30 and 20 of 20
ci-31,both,.ci/run in a clean clone after record build clean-6 and its hand-off,,,,,,,4c3117d,rc 0; make test 15 minutes beside the top's release run
ci-32,both,.ci/run in a clean clone of the release commit's documentation follow-up,,,,,,,6de0247,rc 0; make test 14 minutes
regport-1,aesc_top,bench runs with the register port's read-data enable inverted (aesc_regport.sv line 186),,,,,,,1a49f22,caught by regreset at 8 of 15 phases of the new case; survives the bench of 2496591; tests/bench/mutant.sh gives MUTANT CAUGHT on the new bench and MUTANT SURVIVES (exit 1) on the old
function-regport-1,aesc_top,"signoff run --only lock,design,bench,coverage,mutants with the read-data case (6 jobs)",,,,,,,1a49f22,5 passed; bench 15 of 15 (23.1 s of simulation); coverage 99.80% lines 99.27% branches; mutants 29 of 30 and 20 of 20 (survivor all #21)
ci-33,both,.ci/run in a clean clone with the bench's read-data case,,,,,,,1a49f22,rc 0; make test 15 minutes with nothing else running; top function checks: bench 15 of 15; mutants 29 of 30 and 20 of 20
ci-34,both,.ci/run in a clean clone of the README and run-table follow-up,,,,,,,e1657d0,rc 0; make test 15 minutes
ci-35,both,.ci/run in a clean clone of the interface-note change to reg_rdata,,,,,,,04fb1db,rc 0; make test 14 minutes
