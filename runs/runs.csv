run,date,commit,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_1,2026-12-20,08e2463,compute_tile,place,-285.5,-36093,,0,,6642
place_1,2026-12-20,08e2463,memory_tile,place,-40.0,-2137,,30,,8066
place_1,2026-12-20,08e2463,quad,place,-551.7,-33674,,832,,
place_2,2026-12-20,2d7c1ba,compute_tile,place,-5.9,-5.9,,0,,6986
place_2,2026-12-20,2d7c1ba,memory_tile,place,1.4,0,,2,,8041
place_2,2026-12-20,2d7c1ba,quad,place,76.4,0,,395,,
route_1,2026-12-20,944cd7e,compute_tile,detailed route (stopped),0.3,0,3.1,0,,
route_1,2026-12-20,944cd7e,memory_tile,detailed route (fill failed),-88.8,-2226.5,-0.6,0,0,
route_2,2026-12-20,944cd7e,compute_tile,final (extracted),2.5,0,-3.6,0,0,5608,signoff cell area
route_2,2026-12-20,944cd7e,memory_tile,final (extracted),-19.8,-311.3,-3.2,0,0,2570,signoff cell area
quad_route_1,2026-12-21,1e21423,quad,clock tree (no hold repair),-150.9,-6354.4,-352.1,8,,
quad_route_1,2026-12-21,fe58ed8,quad,final (extracted; router stopped after 4 passes),-308.6,-6182.2,-324.0,8,58,,signoff FAIL
route_3,2026-12-21,8bbc5b6,compute_tile,place,-7.3,,,0,,16790,die area
route_3,2026-12-21,8bbc5b6,memory_tile,place,25.0,0,,0,,18348,die area
route_3,2026-12-21,8bbc5b6,compute_tile,global route,-0.3,-0.5,15.0,0,,
route_3,2026-12-21,8bbc5b6,memory_tile,global route,0.2,0,9.4,0,,
route_3,2026-12-21,8bbc5b6,compute_tile,detailed route (extracted),-1.1,-1.1,4.8,0,0,
route_3,2026-12-21,8bbc5b6,memory_tile,detailed route (extracted),-48.6,-169.1,6.0,0,0,
route_3,2026-12-21,3ef7d34,compute_tile,final (LVT repair),4.9,0,4.8,0,0,
route_3,2026-12-21,3ef7d34,memory_tile,final (LVT repair),2.1,0,6.0,0,0,
quad_route_2,2026-12-21,1f83153,quad,clock tree,2.4,0,14.9,,,100386,die area
quad_route_2,2026-12-21,1f83153,quad,global route,-349.5,-4080.2,-6.6,10,,
quad_route_2,2026-12-21,3ef7d34,quad,final (extracted),-321.2,-3045.2,-5.8,10,0,
route_4,2026-12-21,26e1ac9,memory_tile,detailed route,,,,0,0,,51.8 min; slew margin 15%
route_4,2026-12-21,26e1ac9,memory_tile,final (LVT repair),-3.1,-6.3,8.8,0,0,,tile2_req_valid into a clock gate enable
route_5,2026-12-21,b586a0f,memory_tile,clock tree,9.3,0,14.8,,,,setup margin 10 ps
route_5,2026-12-21,b586a0f,memory_tile,global route,1.2,0,8.1,0,,
route_5,2026-12-21,b586a0f,memory_tile,final (LVT repair),8.1,0,2.3,0,0,,SIGNOFF PASS (setup +8.6 ps and hold +2.5 ps in sign-off)
quad_route_3_trial_3,2026-12-21,26e1ac9,quad,clock tree,8.0,,19.9,,,,repeaters spread over each channel; taps north and south
quad_route_3_trial_3,2026-12-21,26e1ac9,quad,global route,-666.4,,-214.9,55,,,stopped
quad_route_3_trial_4,2026-12-21,b586a0f,quad,clock tree,12.2,,19.9,,,,repeaters on their lines; FastRoute with 10% critical nets
quad_route_3_trial_4,2026-12-21,b586a0f,quad,global route,-181.0,,-36.0,8,,
quad_route_3_trial_4,2026-12-21,b586a0f,quad,final (LVT repair),-77.0,-452.0,-28.8,8,0,,25.2 min detailed route; 774 slew violators
quad_route_3_trial_5,2026-12-21,b586a0f,quad,global route,-214.3,-2459,-26.5,8,,,repeaters beside the channel strap; stopped
quad_route_3,2026-12-21,b586a0f,quad,global route (CUGR),-182.9,-619.4,9.6,,,
quad_route_3,2026-12-21,b586a0f,quad,final (extracted),-114.5,,-1.1,,14,,48 min detailed route; 136 slew violators; shift hold -118.4 ps; signoff FAIL (routing)
quad_route_4_trial_1,2026-12-21,aa98ebf,quad,global route (CUGR),-124.8,-130.3,12.3,,,,M6 keep-out; shift hold repair at the tree (-91.6 to +48.2 ps slow); stopped by a machine restart in detailed route
route_6,2026-12-21,e4a9d8f,compute_tile,place,-18.7,-38.7,,,,16809,die area; make signoff from a clean checkout
route_6,2026-12-21,e4a9d8f,memory_tile,place,21.1,0,,,,18298,die area; make signoff from a clean checkout
route_6,2026-12-21,e4a9d8f,compute_tile,global route,-0.2,-0.2,-0.8,,,
route_6,2026-12-21,e4a9d8f,memory_tile,global route,-0.2,-0.2,14.2,,,
route_6,2026-12-21,e4a9d8f,compute_tile,final (LVT repair),1.7,0,-6.3,,0,,173 min detailed route; signoff FAIL (slack hold -6.3 ps; clocks 69.9 ps slew at 1 pin; record)
route_6,2026-12-21,e4a9d8f,memory_tile,final (LVT repair),15.4,0,5.7,,0,,88 min detailed route; SIGNOFF PASS on the recorded run
quad_route_4,2026-12-21,e4a9d8f,quad,clock tree,-23.8,-23.8,23.1,,,,fenced leaves (57 buffers); shift hold repair -73.6 to +52.5 ps slow
quad_route_4,2026-12-21,e4a9d8f,quad,global route (CUGR),-82.6,-211.4,10.4,,,,configuration bus; bridge clocked 98 ps after the first stage, balanced at the tree stage
eco_route_1,2026-12-21,1f570a8,compute_tile,ECO detailed route,,,,,0,,ECO A 4 cells and ECO B 4 cells; 21 nets rerouted; 59 min on 4 threads
eco_route_1,2026-12-21,1f570a8,compute_tile,ECO final (before repair),-60.8,-3338.4,-6.0,,0,,ECO A cells on the occupancy to trigger path
quad_route_4,2026-12-21,e4a9d8f,quad,detailed route,,,,,2,,76 min on 11 threads; both violations against the M6 keep-out
quad_route_4,2026-12-21,e4a9d8f,quad,final (LVT repair),7.7,0,7.2,,2,,shift hold +32.7 ps; 188 slew violators
route_7,2026-12-21,6bfe196,compute_tile,post-route fix (before routing),-3.9,-23.7,5.1,,,,1 clock sink moved; 1 slew and 21 hold buffers
route_7,2026-12-21,6bfe196,compute_tile,post-route fix (routed),,,,,0,,16 nets routed again; 18.8 min on 12 threads
route_7,2026-12-21,6bfe196,compute_tile,final (LVT repair),0.1,0,4.1,,0,,SIGNOFF PASS (setup +0.17 ps; hold +4.06 ps; clock slew passes)
eco_route_2,2026-12-21,56f9888,compute_tile,ECO detailed route,,,,,0,,ECO A and B on route 7's compute tile; 21 nets rerouted; 31.8 min on 4 threads
eco_route_2,2026-12-21,56f9888,compute_tile,ECO final (LVT repair),0.1,0,4.2,,0,,SIGNOFF PASS (8 cells added; 0 moved; frozen and equiv pass)
quad_route_5,2026-12-21,56f9888,quad,clock tree,7.0,0,23.2,,,,shift-mode repair with open clock gates: -87.6 to +47.7 ps slow; -39.5 to +25.0 ps fast
quad_route_5,2026-12-21,56f9888,quad,global route (CUGR),-54.3,-128.3,18.9,,,,952 nets with overflow; configuration bus from the bridge
quad_route_5,2026-12-21,56f9888,quad,detailed route,,,,,2,,54 min on 8 threads; both against the M6 keep-out (net6420)
quad_route_5,2026-12-21,15f3a6a,quad,post-route fix (routed),,,,,0,,shift mode at SS; 78 cells added and 4 resized; 85 nets routed again; 18.1 min on 14 threads
quad_route_5,2026-12-21,15f3a6a,quad,final (LVT repair),14.1,0,13.7,,0,,shift hold +25.5 ps slow and +8.9 ps fast; signoff slack and routing pass; 134 slew pins
quad_trial_straight_hops,2026-12-22,cc109d5,quad,clock tree,2.2,0,6.5,,,,memory bus repeaters at the memory pin's height and the step in the tile's channel: 1287 repeaters against 858
quad_trial_straight_hops,2026-12-22,cc109d5,quad,global route (CUGR),-285.6,-3694.1,15.4,2382,,,stopped: bus nets with a guide in a strip 312 of 1716 against 164 of 1287; not kept
quad_trial_bus_repair,2026-12-22,cc109d5,quad,post-route fix on quad route 5,,,,,0,,bus nets released to repair_design: 230 slew pins to 17 before routing; 226 nets routed again in 42 min
quad_trial_bus_repair,2026-12-22,cc109d5,quad,final,-177.9,-177.9,0.7,,0,,169 slew pins against 134; memory tile into tile 3's response data; not kept
quad_route_6,2026-12-22,cc109d5,quad,clock tree,4.0,0,8.3,,,,views with derated check arcs; 91 hold buffers; shift-mode hold -112.7/-60.8 to +48.5/+25.0 ps
quad_route_6,2026-12-22,cc109d5,quad,global route (CUGR),-374.6,-1776.7,17.1,1074,,,configuration bus from the first stage into the bridge through the south strip
quad_route_6,2026-12-22,cc109d5,quad,detailed route,,,,,2,,68 min on 8 threads; both against the M6 keep-out (bridge_wdata[15])
quad_route_6,2026-12-22,d728c74,quad,post-route fix (routed),,,,,0,,shift mode at SS; 83 cells added and 6 resized; 92 nets routed again in a second session after DRT-1231
quad_route_6,2026-12-22,d728c74,quad,final (LVT repair),-45.2,-64.4,13.2,,0,,east_peer_up into tile 3 behind three hold buffers; 163 slew pins; flat timing -52.9 ps
quad_trim_1,2026-12-22,a7d80d0,quad,hold-buffer trim (routed),,,,,0,,9 hold buffers removed and 1 cell resized on quad route 6; 11 nets routed again in 1913 s on 8 threads
quad_trim_1,2026-12-22,a7d80d0,quad,final (LVT repair),8.6,0,11.4,,0,,two-corner session; 162 slew pins; sign-off and own checks not read before the machine was replaced
route_8,2026-12-22,9263379,compute_tile,place,-18.7,-38.7,,,,16809,die area; clean clone on the replacement machine; identical to route 6
route_8,2026-12-22,9263379,memory_tile,place,21.1,0,,,,18298,die area; clean clone on the replacement machine; identical to route 6
route_8,2026-12-22,9263379,compute_tile,final (LVT repair),0.17,0,4.1,,0,,SIGNOFF PASS (28 checks); 41.7 min detailed route on 10 threads
route_8,2026-12-22,9263379,memory_tile,final (LVT repair),15.4,0,5.7,,0,,SIGNOFF PASS (28 checks); 36.9 min detailed route on 5 threads
route_8,2026-12-22,11a00ed,compute_tile,ECO final (LVT repair),0.17,0,4.2,,0,,SIGNOFF PASS (29 checks); 8 cells added; 21 nets rerouted
route_8,2026-12-22,11a00ed,quad,detailed route,,,,,2,,24.7 min on 10 threads; both against the M6 keep-out
route_8,2026-12-22,11a00ed,quad,hold-buffer trim (routed),8.6,0,11.4,,0,,two-corner session; 9 hold buffers removed; as quad trim 1
route_8,2026-12-22,11a00ed,quad,final (LVT repair),3.7,0,8.8,,0,,SIGNOFF OPEN (26 checks; slew 162 pins and the IR tool row); ECO quad OPEN (27 checks); flat timing -5.0 ps
quad_trial_trim_20,2026-12-22,11a00ed,quad,final,8.6,0,12.6,,0,,trim at a 20 ps setup margin on a copy of route 8: 13 buffers removed; flat timing -6.4 ps at m_axis_tready; not kept
route_9,2026-12-22,ede34bb,quad,place,-20.5,-20.5,,,,,views at 75/50/40 ps of input slew; the core reset's fanout to u_bridge
route_9,2026-12-22,ede34bb,quad,clock tree,-34.7,-34.7,5.3,,,,
route_9,2026-12-22,ede34bb,quad,global route,-375.2,-2312.1,,1392,,,CUGR; nets with overflow
route_9,2026-12-22,ede34bb,quad,final (LVT repair),-5.6,-5.6,11.5,,0,,sign-off timing only: setup -5.6 ps at m_axis_tready (pin sees 32 ps); slew 141 pins; flat timing passes (+6.5 ps); not kept
quad_trial_clock,2026-12-22,ede34bb,quad,final (LVT repair),-15.8,-15.8,11.2,,0,,route 9 placement with the clock balance of cb650c1; port registers -22.9 to +13.8 ps slow and -30.6 to +19.6 ps fast; flat timing -3.6 ps
route_10,2026-12-22,cb650c1,quad,clock tree,3.3,0,13.2,,,,views at each interface's slew; balance on the trunk's extracted figures
route_10,2026-12-22,cb650c1,quad,global route,,,,1195,,,CUGR; nets with overflow
route_10,2026-12-22,cb650c1,quad,detailed route,,,,,0,,32.7 min on 10 threads beside the trial's last stages
route_10,2026-12-22,cb650c1,quad,final (LVT repair),5.0,0,11.6,,0,100460,SIGNOFF OPEN (26 checks; slew 147 pins and the IR tool row); setup +5.3 ps and hold +5.9 ps at sign-off; flat timing passes (+8.8 ps)
quad_trial_taps,2026-12-23,32f3bc3,quad,final (LVT repair),0.6,0,-0.0,,0,,register-tap trim in the hold-buffer trim stage on a copy of route 10's build; not kept: port registers -13.4 to +17.2 ps slow and -11.1 to +7.8 ps fast; sign-off slack fails (shift hold -1.2 ps at scan_in[1]; setup +0.9 ps)
route_11,2026-12-23,32f3bc3,quad,clock tree,6.2,0,17.1,,,,west register tap on a return line folded at 455 um; not kept
route_11,2026-12-23,32f3bc3,quad,global route,-338.2,-1337.1,-0.7,853,,,CUGR; nets with overflow
route_11,2026-12-23,32f3bc3,quad,detailed route,,,,,0,,22.3 min on 12 threads; port registers -21.8 to +46.9 ps slow and -18.0 to +40.4 ps fast; stopped here
route_12,2026-12-23,b6a326a,compute_tile,place,-18.7,-38.7,,,,16809,make signoff from a clean checkout on a replacement machine; thread counts fixed in the Makefile; identical to route 8
route_12,2026-12-23,b6a326a,memory_tile,place,21.1,0,,,,18298,make signoff from a clean checkout; identical to route 8
route_12,2026-12-23,b6a326a,compute_tile,global route,-0.2,-0.2,-0.8,,,,
route_12,2026-12-23,b6a326a,memory_tile,global route,-0.2,-0.2,14.2,,,,
route_12,2026-12-23,b6a326a,compute_tile,final (LVT repair),0.17,0,4.1,,0,,SIGNOFF PASS (28 checks); 44.7 min detailed route on 10 threads
route_12,2026-12-23,b6a326a,memory_tile,final (LVT repair),15.4,0,5.7,,0,,SIGNOFF PASS (28 checks); 38.8 min detailed route on 5 threads
route_12,2026-12-23,5b0bc94,compute_tile,ECO final (LVT repair),0.1,0,4.2,,0,,make eco-compute_tile after the ECO rule's order was fixed; 8 cells added; 21 nets rerouted in 16.4 min on 4 threads
route_12,2026-12-23,b6a326a,quad,clock tree,3.3,0,13.2,,,,make signoff from a clean checkout; identical to route 10
route_12,2026-12-23,b6a326a,quad,global route,,,,1195,,,CUGR; nets with overflow
route_12,2026-12-23,b6a326a,quad,detailed route,,,,,0,,30.5 min on 10 threads
route_12,2026-12-23,b6a326a,quad,final (LVT repair),5.0,0,11.6,,0,100460,SIGNOFF OPEN (27 checks; slew 147 pins and the IR tool row); setup +5.3 ps and hold +5.9 ps at sign-off; flat timing passes (+8.8 ps)
route_12,2026-12-23,5b0bc94,quad,ECO quad,5.3,0,5.9,,0,100460,SIGNOFF OPEN (28 checks; the same two rows); eco-checks pass
route_13,2026-12-23,uncommitted,memory_tile,final (first lane order),-10.0,-32.9,6.6,,0,,tile2_req_valid into its clock gates 37 um from the pin; controls moved inside
route_13,2026-12-23,uncommitted,compute_tile,final (first lane order),7.7,0,-3.3,,0,,post-route fix read +10.5 ps of hold before its route
route_13,2026-12-23,4654245,compute_tile,global route,0.2,0,3.6,0,,,lanes with controls inside
route_13,2026-12-23,4654245,compute_tile,final (LVT repair),5.1,0,9.9,,0,16809,SIGNOFF PASS (29 checks); setup +2.949 ps and hold +9.338 ps at sign-off
route_13,2026-12-23,4654245,compute_tile,ECO,2.9,0,9.3,,0,16809,SIGNOFF PASS (30 checks); 8 cells added
route_13,2026-12-23,4654245,memory_tile,global route,1.2,0,10.2,0,,,lanes with controls inside
route_13,2026-12-23,4654245,memory_tile,final (LVT repair),10.2,0,10.3,,0,18298,SIGNOFF PASS (29 checks); setup +10.3 ps and hold +10.3 ps at sign-off
route_13,2026-12-23,4654245,quad,global route,-211.5,-1370.1,14.2,2493,,,CUGR; 684 nets with overflow; bus nets 192 off lane 118 in a strip 272 on M2 to M5; not routed
quad_trial_13a,2026-12-23,uncommitted,quad,global placement,,,,,,,RSZ-2008 in timing-driven rebuffering at input388 (s_axis_tvalid) with the new pins; port nets left alone since
quad_trial_13b,2026-12-23,uncommitted,quad,global route,-650.1,-3657.9,18.7,6420,,,repair wires bounded at 80 um; not kept
quad_trial_13c,2026-12-23,uncommitted,quad,global route,-231.1,-1641.1,17.8,832,,,no bound; bus nets 168 off lane 104 in a strip 251 on M2 to M5
quad_trial_13d,2026-12-23,uncommitted,quad,global route,-251.9,-1617.3,,887,,,30% critical nets; 149 84 236
quad_trial_13e,2026-12-23,uncommitted,quad,global route,-317.1,-3678.4,17.1,2684,,,repeaters beside the channel straps; 256 193 320; not kept
quad_trial_13f,2026-12-23,uncommitted,quad,global route,-392.3,-6549.4,,,,,FastRoute; 806 off lane 653 in a strip; overflow iterations stopped
route_14,2026-12-23,b529e15,compute_tile,global route,0.2,0,3.6,,,,clean build on a new machine; identical to route 13
route_14,2026-12-23,b529e15,memory_tile,global route,1.2,0,10.2,,,,identical to route 13
route_14,2026-12-23,b529e15,compute_tile,final (LVT repair),6.3,0,11.4,,0,,SIGNOFF PASS (29 checks) +4.239/+10.686 ps; post-route fix 2 passes (15+3 cells; 36 to LVT); 50.4 min detailed route on 10 threads
route_14,2026-12-23,b529e15,memory_tile,final (LVT repair),10.2,0,10.3,,0,,SIGNOFF PASS (29 checks) +10.305/+10.293 ps; 41.4 min detailed route on 5 threads
route_14,2026-12-23,b529e15,compute_tile,ECO final (LVT repair),,,,,0,,make eco-compute_tile: 8 cells added 0 moved; SIGNOFF PASS (30 checks) +4.870/+10.778 ps
route_14,2026-12-23,b529e15,quad,global route,-189.4,-1937.9,17.5,1074,,,final views; bus nets 193 off lane 119 in a strip 275 on M2 to M5; total wire overflow 1296; not routed
quad_trial_14a,2026-12-23,uncommitted,quad,global route,,,,1098,,,views from the partitions' global route; 211 138 288
quad_trial_14b,2026-12-23,uncommitted,quad,global route,-160.6,-6741.9,12.7,247,,,same views; rails to M7 through M3 and M6 straps; 62 18 156
quad_trial_14c,2026-12-23,uncommitted,quad,global route,-142.0,-6351.7,6.7,,,,same views; and repeaters fixed in their lanes' rows; 39 13 38
route_14,2026-12-23,9a5b0af,quad,global route,-251.5,-1316.6,10.4,349,,,final views; 37 14 35; total wire overflow 2039 almost all in the south strip along the memory tile
route_14a,2026-12-23,9a5b0af,quad,detailed route,,,,,0,,17.9 min on 10 threads; post-route fix stopped after 45 min in the incremental global route of its hold repair (83 slew buffers placed)
route_14a,2026-12-23,9a5b0af,quad,final (LVT repair),-78.2,-406.4,16.7,,0,,without post-route fix and trim; 69 slew pins at SS; sign-off stopped after lvs failed (memory_tile drawn with the quad's VIA23_1_2_36_36)
route_14b,2026-12-23,55342e0,quad,global route,-179.0,-1658.3,10.3,773,,,M3 straps 0.162 um; bus nets 42 off lane 14 in a strip 39 on M2 to M5; total wire overflow 1608
route_14b,2026-12-23,55342e0,quad,final (LVT repair),-78.6,-481.2,10.2,,2,,18.8 min detailed route on 10 threads; 2 violations at the M6 keep-out beside the memory tile; without post-route fix and trim; SIGNOFF FAIL (routing slack electrical record; ir open; drc and lvs pass); 72 slew pins at SS of them 4 on the memory bus
quad_trial_14d,2026-12-23,uncommitted,quad,global route,-145.6,-6325.9,12.2,,,,trial views; bridge fenced at the north end of the west strip; 65 47 63; south strip M4/M6 use 7846/4723 (15728/12323 in quad_trial_14b); not kept
quad_trial_15a,2026-12-24,uncommitted,quad,global route,-137.8,,10.3,338,,,trial on route 14's views at 4 threads; bridge fenced at 4-9 um x 51-73 um; bus nets 38 off lane 19 in a strip 37 on M2 to M5; total wire overflow 646; south strip along the memory tile M4/M6 77%/71%; not kept
route_15,2026-12-24,917bfa1,quad,global route,-196.2,-1591.3,14.7,652,,,tiles' scan ports between the upper stream input pins; bus nets 45 off lane 23 in a strip 37 on M2 to M5; total wire overflow 99 (1608 in route_14b); strips along the memory tile 56-58% M4 and 51-56% M6
route_15,2026-12-24,917bfa1,quad,detailed route,,,,,0,,17.6 min on 10 threads
route_15,2026-12-24,917bfa1,quad,post-route fix (shift),,,41.7,,0,,three passes; 83 cells added; slew violators 106 to 16; 38.8 min
route_15,2026-12-24,917bfa1,quad,hold-buffer trim,-29.5,-59.5,11.1,,0,,27 hold buffers off and 19 cells resized after the LVT repair (-63.0 ps)
route_15,2026-12-24,917bfa1,quad,final,-31.5,-74.3,11.2,,0,1512.5,SIGNOFF FAIL (electrical: 14 slew pins; routing and capacitance pending rows to remove); slack open at 4 input port endpoints; drc and lvs pass; ir open (tool row)
route_15,2026-12-24,917bfa1,compute_tile_eco,final,4.9,,10.8,,0,,ECO tile built again with the bounded routing procedure; 4+4 cells added 0 moved; SIGNOFF PASS 30 checks (route 14's figures)
route_15,2026-12-24,917bfa1,quad_eco,final,-31.5,-74.0,4.4,,0,1512.5,route 15's quad with the ECO tile; SIGNOFF FAIL (slack and record before their pending rows; slew 14 pins open; ir tool row); drc and lvs pass
route_16,2026-12-24,7da34b4,compute_tile,global route,-13.2,-22.5,7.2,,,,link_up outputs at 78% (one register feeds four edges); stopped and run again at 76%
route_16,2026-12-24,b9359fd,compute_tile,final (LVT repair),5.9,0,11.1,,0,16809,clean build on a new machine; 45.8 min detailed route; SIGNOFF PASS (29 checks) +5.261/+10.458 ps
route_16,2026-12-24,b9359fd,memory_tile,final,10.3,0,10.3,,0,18298,clean build; 41.8 min detailed route; SIGNOFF PASS (29 checks) +10.305/+10.293 ps
route_16,2026-12-24,b4855e2,quad,global route,-54.3,-913.1,-33.6,,,,hop budgets with -60/-40 ps minimum delays on every pair; tree-stage hold repair stopped at -50.1 ps within its margin; stopped in detailed route
route_16,2026-12-24,b9359fd,quad,global route,-71.5,-1450.0,-12.5,167,,,control outputs take the hold share (-100/0 ps); 73 hold buffers at the tree stage
route_16,2026-12-24,b9359fd,quad,LVT repair,-30.4,-155.0,4.7,,0,,post-route fix 70 cells in three passes (slew violators 77 to 11); 132 cells and 11 slew drivers to LVT
route_16,2026-12-24,b9359fd,quad,final,-0.6,-0.6,4.7,,0,,trim 20 hold buffers off 19 resized; sign-off setup -0.136 ps at north_rx_tag[6]; 11 slew pins; own grid drop 0.84% VDD 0.98% VSS
route_16,2026-12-24,33e1903,compute_tile_eco,final,5.9,,10.9,,0,16809,4+4 cells added 0 moved; SIGNOFF PASS (30 checks) +5.896/+10.947 ps
route_16,2026-12-24,33e1903,quad_eco,final,-0.1,-0.1,1.5,,0,1573.9,route 16's quad with the ECO tile; SIGNOFF OPEN (27 passed; slack -0.080 ps, slew 11 pins, ir tool row, record open); drc and lvs pass
route_17,2026-12-24,bf5e828,compute_tile,global route,-16.1,,-16.0,,,,north and south outputs at -100 ps minimum delay in the tile; hold repair stopped by setup; stopped
route_17,2026-12-25,bf5e828,compute_tile,global route,-7.1,-7.1,6.1,,,,north and south outputs 72% (link_up 76%) inputs 57%; minimum delays -60 ps out and -40 ps on rx_data
route_17,2026-12-25,bf5e828,compute_tile,final (LVT repair),5.4,0,7.7,,0,16809,clean build on a new machine; 95.7 min detailed route beside the memory tile's; SIGNOFF PASS (29 checks) +6.067/+6.750 ps
route_17,2026-12-25,bf5e828,memory_tile,final,10.3,0,10.3,,0,18298,clean build; 80.9 min detailed route on 5 threads beside the compute tile's; SIGNOFF PASS (29 checks) +10.305/+10.293 ps
route_17,2026-12-25,bf5e828,quad,global route,-96.1,-2511.3,-7.3,69,,,route 16's quad constraints on route 17's tile views; tiles' registers clocked about 124 ps before the top's at the global route's estimate
route_17,2026-12-25,bf5e828,quad,detailed route,,,,,1,,109.6 min; 64 iterations; one M2 spacing fault at the memory tile's west edge, gone after the post-route fix's first pass (62 cells); stopped in its second pass at the end of the session
route_17,2026-12-25,0eb82b4,quad,post-route fix (shift),,,28.0,,0,,three passes; 65 cells added; slew violators 76 to 9; 79.2 min beside route 18; second session of the stage after the first was stopped in its third pass
route_17,2026-12-25,0eb82b4,quad,hold-buffer trim,-9.5,-21.6,6.4,,0,,42 hold buffers off and 34 cells resized after the LVT repair (-28.0 ps at east_peer_up); every further removal stopped by the 11 ps hold margin
route_17,2026-12-25,0eb82b4,quad,final,-9.6,-32.4,6.3,,0,1502.2,north_rx_valid[2] into tile 2 behind four hold buffers; m_axis_tready -9.1 and east_peer_up -5.5 ps; 7 slew pins at SS; sign-off setup -9.132 ps (5 endpoints); drc and lvs pass; ir tool row tried again (4.9496%)
route_18,2026-12-25,0eb82b4,quad,global route,-170.2,-4739.3,-21.2,,,,TRUNK_STEP=100 on the command line; every register aimed at 640.1 ps (744.5 in route 17); 117 hold buffers at the tree stage (40)
route_18,2026-12-25,0eb82b4,quad,detailed route,-153.1,,64.5,,0,,37.0 min; extracted figures at south_rx_valid[3] into tile 3 (route 17: -65.7 and +31.6 ps); stopped before the post-route fix
route_19,2026-12-25,b42678b,quad,global route,-126.4,-2052.9,-5.9,75,,,valid tag and credit at 64% out and 43% in; 26 hold buffers at the tree stage; worst at a configuration read-back register
route_19,2026-12-25,b42678b,quad,detailed route,,,,,1,,63.2 min on 10 threads beside other runs; one M2 spacing violation left; cleared by the post-route fix (67 cells; slew violators 91 to 24)
route_19,2026-12-25,b42678b,quad,hold-buffer trim,-8.7,-8.7,5.2,,0,,32 hold buffers off and 16 cells resized after the LVT repair (-51.9 ps at east_peer_up); every north and south port met
route_19,2026-12-25,b42678b,quad,final,-12.6,-13.9,4.7,,0,1509.1,m_axis_tready into the memory tile and east_peer_up -1.4 ps; worst north or south port +5.3 ps; sign-off setup -12.429 ps (2 endpoints) hold +4.7 ps; 23 slew pins at SS
route_20,2026-12-25,047decb,quad,routed slew repair,-12.6,-13.9,4.7,,0,,route 19's trimmed quad; 2 buffers and 2 lane repeaters sized; slew pins at SS 23 to 7 (all request hops into the memory tile); 21.4 min on 12 threads
route_20,2026-12-25,047decb,quad,final,-12.6,-13.9,4.7,,0,1509.9,sign-off setup -12.424 ps (2 endpoints) hold +4.7 ps func +5.7 ps shift; 7 slew pins at SS; SIGNOFF OPEN (26 pass); own grid VDD 1.08% VSS 0.83%
route_20,2026-12-25,047decb,quad_eco,final,-12.4,-13.7,4.7,,0,1509.9,route 20's quad with the ECO tile; SIGNOFF OPEN (27 passed; slack -12.424 ps, slew 7 pins, ir tool row, record open); drc and lvs pass
