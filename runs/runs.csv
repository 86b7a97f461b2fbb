run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
ula_top_placeholder_1,ula_top,9391b5b+,3_place,-0.133,-1.859,0.013,,,,,placeholder partition views; scan ports at 500 ps in func miss through the partitions' budgets
ula_top_placeholder_2,ula_top,9391b5b+,3_place,0.001,0.000,0.014,,,2143,11787,placeholder views; scan ports at 100 ps in func; synthesis buffers removed; M6/M7 wire RC
ula_top_check_fault,ula_top,7eee2a8+,check,,,,,,,,floorplan check on a deliberately wrong copy of 3_place.odb and of the settings: fails as planted
ula_slice_synth_1,ula_slice,062f622+dirty,1_synth,,,,,,2349,18305,first synthesis; CACHE_ENTRIES 16 kept; area is standard cells
ula_encap_synth_1,ula_encap,062f622+dirty,1_synth,,,,,,1100,8221,first synthesis; area is standard cells
ula_slice_place_1,ula_slice,062f622+dirty,3_place,-0.019,-2.511,,,,2773,18172,scan_en timed at 1111 ps in the flow; repair spent on the SE tree
ula_slice_place_2,ula_slice,9391b5b+dirty,3_place,-0.004,-0.037,,,,2758,18112,flow-only multicycle of 9 on scan_en paths; SLVT 2.1%
ula_encap_floorplan_1,ula_encap,9391b5b+dirty,2_floorplan,,,,,,,,MPL-0034: 87 um macro row in an 80 um core; core width now from the rows
ula_encap_floorplan_2,ula_encap,9391b5b+dirty,2_floorplan,,,,,,,,PDN-0179 below the register files; macro grid halo 0
ula_encap_place_1,ula_encap,9391b5b+dirty,3_place,-0.005,-0.011,,,,1458,9638,first placement; utilization 57.7%
ula_slice_check_1,ula_slice,7eee2a8+dirty,check,,,,,,,,PSM-0069: macro supplies floating; macro grid reduced to M4-M5 connections
ula_slice_check_2,ula_slice,7eee2a8+dirty,check,,,,,,,,flow checks passed after the grid fix
ula_slice_place_3,ula_slice,7eee2a8+dirty,3_place,-0.016,-0.087,,,,2763,17701,repaired to +0.3 ps then lost 16 ps in legalization; setup margin 30 ps
ula_encap_place_2,ula_encap,7eee2a8+dirty,3_place,0.027,0.000,,,,1458,9640,setup margin 30 ps
ula_slice_place_4,ula_slice,7eee2a8+dirty,3_place,-0.090,-1.452,,,,2814,18025,newer RTL; one repair round stops at -91 ps on tick to u_release.mask
ula_slice_place_5,ula_slice,7eee2a8+dirty,3_place,0.024,0.000,,,,2839,18206,second repair_timing round after legalization; SLVT 1.0%
ula_slice_place_6,ula_slice,7eee2a8+dirty,3_place,0.027,0.000,,,,2820,18119,latest netlist; SLVT 1.1%; utilization 57.8%; early PARTIAL with no failing item
ula_encap_place_3,ula_encap,7eee2a8+dirty,3_place,0.027,0.000,,,,1458,9640,two repair rounds; SLVT 0.3%; utilization 57.7%; early PARTIAL with no failing item
ula_slice_groute_1,ula_slice,7eee2a8+dirty,global route (scratch),-0.186,-7.859,,11,,2820,18119,scratch global route of 3_place.odb at 0.3 adjustment with ideal clock nets routed; 39.9% usage
ula_top_views_1,ula_top,7eee2a8+,3_place,-0.283,-1.372,0.014,,,2141,11530,partition views; their scan_en setup of about 1.09 ns misses at the five partition pins
ula_top_views_2,ula_top,7eee2a8+,3_place,0.104,0.000,0.014,,,2143,11522,partition views; setup repaired with scan_en held low as in sign-off
ula_top_views_3,ula_top,7eee2a8+,3_place,0.044,0.000,0.013,,,2107,11422,fixed out_hdr fields by case analysis; partition grid without halo; early run PARTIAL with no failing item
ula_top_groute_1,ula_top,91be82c+,global route (scratch),-0.173,-14.816,,516,,2107,11422,scratch global route of 3_place.odb; every failing path from rst_n at 500 ps
ula_top_groute_2,ula_top,91be82c+,global route (scratch),0.082,0.000,,679,,2138,11680,rst_n at 300 ps and platform wire RC in placement; egress ports crossing the egress strip
ula_top_groute_3,ula_top,91be82c+,global route (scratch),0.093,0.000,,349,,2143,11685,egress ports run north; larger partition views; overflow on M6 under the via stacks
ula_top_groute_4,ula_top,91be82c+,global route (scratch),0.093,0.000,,23,,2143,11685,grid stacks from M5 limited to 2 rows of cuts; partition drop estimate 38/43 mV
ula_top_groute_5,ula_top,91be82c+,global route (scratch),0.101,0.000,,105,,2143,11685,stacks limited to 4 rows (kept); partition drop estimate 29/35 mV
ula_top_views_4,ula_top,91be82c+,3_place,0.148,0.000,0.013,,,2143,11685,die 402.9 x 258.9 um on the partitions' new views; early run PARTIAL with no failing item
ula_encap_groute_1,ula_encap,7eee2a8+dirty,global route (scratch),-0.040,-0.162,,1172,,1458,9640,4 um channels; overflow over the register files and the north row's lower edge
ula_encap_groute_2,ula_encap,8099afa+dirty,global route (scratch),-0.016,-0.090,,1637,,1458,9638,a tie cell a macro for the write masks; no better
ula_encap_place_4,ula_encap,8099afa+dirty,3_place,0.028,0.000,,,,1454,9639,6 um register-file channels; core 91.2 x 129.6; pins on neighbouring tracks
ula_encap_groute_3,ula_encap,8099afa+dirty,global route (scratch),-0.025,-0.057,,0,,1454,9639,6 um register-file channels; router 1 min
ula_slice_place_7,ula_slice,8099afa+dirty,3_place,0.027,0.000,,,,3415,21446,CACHE_ENTRIES 24 in the RTL; 21483 cells at synthesis; scratch global route did not end in 28 min
ula_slice_place_8,ula_slice,8099afa+dirty,3_place,,,,,,,,DPL-0036: 21 cells left over a fakeram by global placement; legalization reach 30 x 60 um
ula_slice_place_9,ula_slice,ea7c126+dirty,3_place,0.016,0.000,,,,3408,21468,channel rows removed; SLVT 4.4%
ula_slice_groute_2,ula_slice,ea7c126+dirty,global route (scratch),-0.345,-23.008,,362,,3408,21468,window read data over bank 3 to the queue in the south-east corner
ula_slice_place_10,ula_slice,ea7c126+dirty,3_place,-0.036,-1.018,,,,3395,21422,south row split around a middle gap; SLVT 2.2%; early PARTIAL with no failing item
ula_slice_groute_3,ula_slice,ea7c126+dirty,global route (scratch),-0.370,,,15,,3395,21422,read-mux cells pulled to the read-data pins 20-40 um down the channels
ula_slice_place_11,ula_slice,d3491b3,3_place,0.029,0.000,,,,3073,17922,clean checkout; one-hot bank and entry selects and write-back through S2; SLVT 1.3%; utilization 57.8%; core 130.6 x 118.8 um
ula_slice_place_12,ula_slice,d3491b3+dirty,3_place,0.022,0.000,,,,3643,20937,CACHE_ENTRIES 32 (21115 cells at synthesis); SLVT 0.9%; utilization 57.9%; core 134.4 x 122.6 um
ula_slice_cts_1,ula_slice,b088c56+dirty,4_cts (scratch),0.000,,-0.015,,,,,SRAM clock pins on the nearest leaf net; hold repair stopped by its buffer limit (RSZ-0060) after 2425 buffers
ula_encap_cts_1,ula_encap,b088c56+dirty,4_cts,0.001,,-0.086,,,,,SRAM clock pins on the nearest leaf net (202 fF and 109 ps slew); hold -118 ps at the tunnel tables before repair; RSZ-0060 after 1094 buffers
ula_encap_cts_2,ula_encap,b088c56+dirty,4_cts,-0.001,-0.001,-0.001,,,,,a leaf buffer per SRAM; two pad buffers to a 300 ps target gave 292.7 ps at SS
ula_encap_cts_3,ula_encap,b088c56+dirty,4_cts,0.010,0.000,0.005,,,1623,10932,insertion 266.9 ps SS and 153.2 ps FF; one pad buffer; one delay buffer off the free tree; hold buffers 5.1%
ula_slice_cts_2,ula_slice,b088c56+dirty,4_cts,0.000,0.000,0.005,,,3727,23739,insertion 271.7 ps SS and 155.2 ps FF; no pad; hold buffers 3.4%; placement came in at -0.036
ula_encap_grt_1,ula_encap,b088c56+dirty,5_1_grt,0.016,0.000,0.007,0,,1676,11655,BUFx2 hold repair at a 10 ps margin; hold buffers 8.1%
ula_encap_route_1,ula_encap,b088c56+dirty,5_route,,,,,0,1676,11655,detailed route 42.7 min at 4 threads; 147629 um and 121566 vias; no antenna rule in the kit
ula_encap_final_1,ula_encap,b088c56+dirty,6_final,-0.002,-0.002,0.006,,0,1653,,extracted; hold SS +0.011 FF +0.006; 36 pins over the 320 ps slew limit; GDS streamed in 6 s
ula_encap_signoff_1,ula_encap,b088c56+dirty,signoff,-0.002,,0.006,,0,1653,,FAIL; drc lvs routing placement clocks pass; macro_tie_N nets named as their tie cells stop the netlist readers; 11 supply pins cut off; 36 slew misses; setup -2 ps in_desc[90] to u_qos0 ce_in
ula_slice_grt_1,ula_slice,b088c56+dirty,5_1_grt,-0.317,-42.269,-0.015,0,,,,before repair; repair_design stopped with DPL-0036 on two NAND2 in the row stub at the foot of the register file's pin channel
ula_slice_grt_2,ula_slice,b088c56+dirty,5_1_grt (scratch),-0.218,-15.411,0.004,0,,3755,23998,repair_design left out; setup repair reached about 0 before hold repair and the last incremental route
ula_encap_grt_2,ula_encap,b088c56+dirty,5_1_grt,0.007,0.000,-0.014,0,,1646,11151,10% slew margin and HB hold cells; hold repair stopped at -3.4 ps on u_qos1 ce_in
ula_encap_route_2,ula_encap,b088c56+dirty,5_route,,,,,0,1646,11151,detailed route 39.2 min; 147348 um and 119566 vias
ula_encap_final_2,ula_encap,b088c56+dirty,6_final,-0.006,-0.011,0.003,,0,,,extracted; hold SS +0.009 FF +0.003; 3 slew misses up to 327 ps
ula_encap_signoff_2,ula_encap,b088c56+dirty,signoff,-0.006,,0.002,,0,1622,,FAIL structure slack electrical grid ir; drc lvs routing equiv gatesim power clocks pass; 15 min; recorded in runs/signoff.csv
ula_encap_cts_5,ula_encap,b088c56+dirty,4_cts,0.021,0.000,,,,1625,10946,hold repair keeps 20 ps of setup
ula_encap_grt_3,ula_encap,b088c56+dirty,5_1_grt,0.021,0.000,-0.007,0,,1649,11186,20% slew margin; hold repair keeps 20 ps of setup and stops at -6.8 ps on the SRAM enables and addresses
ula_encap_route_3,ula_encap,b088c56+dirty,5_route,,,,,0,1649,11186,detailed route 41.2 min; 147169 um and 120057 vias
ula_encap_final_3,ula_encap,b088c56+dirty,6_final,0.006,0.000,0.002,,0,1626,11186,extracted; hold SS +0.008 FF +0.002; no slew miss; hold buffers 6.1%; placed to GDS in 47 min
ula_encap_signoff_3,ula_encap,b088c56+dirty,signoff,0.007,0.000,0.002,,0,1626,11186,FAIL grid and ir only (11 cells in a 1.9 um row that no strap crosses); mutants open; 24 checks pass; skew 34 ps; insertion 257 ps SS
ula_encap_cts_6,ula_encap,3d830da+dirty,4_cts,0.023,0.000,,,,1622,10938,SLVT clock buffers to a 250 ps target: 215 ps unpadded and 255.6 ps SS (158.5 FF) with two pads; rows under 6 um gone
ula_encap_grt_4,ula_encap,3d830da+dirty,5_1_grt,0.022,0.000,-0.013,0,,1645,11174,hold repair stopped (RSZ-0064) 12.9 ps short at SRAM address pins with 189 ps of setup slack
ula_encap_grt_5,ula_encap,3d830da+dirty,5_1_grt,-0.009,-0.017,0.005,0,,1647,11197,23 buffers at the hold endpoints placed at the driver
ula_encap_final_4,ula_encap,3d830da+dirty,6_final,-0.027,-0.035,0.003,,0,,,HB1xp67 at the driver drove the long wire at 520 ps slew; grid and ir pass (VDD 0.35% VSS 0.35%)
ula_encap_grt_6,ula_encap,3d830da+dirty,5_1_grt,0.022,0.000,0.005,0,,,,hold buffers at the pin
ula_encap_route_4,ula_encap,3d830da+dirty,5_route,,,,,2,,,a short between a write-data net and the edge of u_qos1 1.3 um from its pin; the router now reroutes the nets of its report
ula_slice_cts_3,ula_slice,3d830da+dirty,4_cts,0.016,0.000,0.005,,,4027,23727,SLVT tree 248.3 ps SS 151.7 ps FF unpadded; 1534 hold buffers
ula_slice_grt_3,ula_slice,3d830da+dirty,global route probe,,,,1312,,,,read data facing the band (south MX north R0); 5 iterations; overflow at channel mouths
ula_slice_grt_4,ula_slice,73c1bb1,global route probe,,,,1566,,,,south R0 north MX; 4 and 6 um channels; overflow over bank 1 and the north-west banks
ula_slice_grt_5,ula_slice,73c1bb1,global route probe,,,,1591,,,,channels 7 and 9 um
ula_slice_grt_6,ula_slice,73c1bb1+dirty,global route probe,,,,1437,,,,west banks mirrored to face the middle gap; 669 at layer adjustment 0.05
ula_slice_grt_7,ula_slice,73c1bb1+dirty,global route probe,,,,2506,,,,three groups with two gaps; read data crossed the middle pair towards the other gap
ula_encap_route_5,ula_encap,73c1bb1,5_route,,,,,4,,,2 violations (a short at u_qos1); one reroute of the nets in the report left 4; the second was stopped
ula_encap_signoff_4,ula_encap,47c1f1d,signoff,-0.027,-0.035,0.003,,0,1626,11186,on ula_encap_final_4; FAIL slack and electrical only; 25 checks pass; 17.7 min at -j 4; recorded
ula_slice_place_13,ula_slice,47c1f1d,3_place,0.023,0.000,,,,3606,20831,rows without gaps and channels spread; core 133.1 x 133.4 um at 52%; utilization 53.6%; early PARTIAL with no failing item
ula_slice_cts_4,ula_slice,47c1f1d,4_cts,0.018,0.000,0.004,,,3999,23615,SLVT tree 240.4 ps SS 147.4 ps FF unpadded; utilization 55.8%
ula_slice_grt_8,ula_slice,47c1f1d,5_1_grt,0.021,0.000,0.005,0,,4049,24020,global route converged after 10 extra iterations (setup -49.6 ps hold -10.3 ps before repair); utilization 56.1%; SLVT 6.3%
ula_top_grt_1,ula_top,47c1f1d+dirty,5_1_grt,0.031,0.000,,0,,2517,14785,slice clock-tree views and encapsulator views of final_4; die 403.9 x 283.8 um; taps 22.9/13.7/8.5 ps SS/TT/FF; insertion 584.9 ps SS; skew 105.7 ps SS
ula_top_route_1,ula_top,93a4b0c,5_route,,,,,7,,,detailed route stopped after 25 iterations at 8 threads (about 57 min) with 7 violations; routed picture committed
ula_slice_route_9,ula_slice,af32532,5_route,,,,,0,,,detailed route on ula_slice_grt_8 with no violation after 5 iterations; 96 min at 8 threads beside other runs
ula_encap_grt_7,ula_encap,b680525,5_1_grt,0.020,0.000,-0.003,0,,1638,11038,core sized at 53% (91.2 x 136.6 um); utilization 56.0%; 13 hold buffers at the pin; one FF hold endpoint left 3.3 ps short
ula_encap_route_6,ula_encap,b680525,5_route,,,,,0,,,detailed route with no violation (50 min at 4 threads)
ula_encap_eco_1,ula_encap,b680525+dirty,5_2_eco,,,,,,,,3 hold buffers; reroute of only the 6 changed nets on the routed block read back from its database started from 180354 violations and stopped on broken connections (checkConnectivity)
ula_encap_eco_2,ula_encap,c18161b,5_2_eco,0.010,0.000,0.002,,0,,,3 hold buffers (FF hold -0.6 to +2.3 ps); full reroute on the new guides with no violation (48 min at 4 threads)
ula_encap_final_5,ula_encap,c18161b,6_final,0.0075,0.000,0.0018,,0,,,insertion 246.0 ps SS 154.2 ps FF; views one corner a session
ula_top_grt_2,ula_top,1472b7d,5_1_grt,0.017,0.000,0.003,0,,,,trial folder on the slice's clock-tree views and the encapsulator's views of final_4; strap keep-out and tap pads on the routes; taps 7.1/2.1/1.3 ps; skew 90.0/81.2/78.4 ps; insertion 605.9 ps SS
ula_top_grt_3,ula_top,1472b7d,5_1_grt,0.023,0.000,0.005,0,,,,trial folder on the slice's routed views before its ECO; repeaters off the register root and tap offsets; taps 15.5/8.0/3.8 ps; skew 93.7/72.9/65.5 ps; insertion 597.7 ps SS
ula_encap_signoff_5,ula_encap,c18161b,signoff,0.0071,0.000,0.0018,,0,1616,,on ula_encap_final_5; SIGNOFF PASS; 27 checks pass in both modes; 28.4 min at -j 3 beside other runs; recorded
ula_slice_eco_1,ula_slice,c18161b,5_2_eco,,,,,,,,"10 new cells and 2 resized for setup +1.9 ps, hold -0.1 ps and 20 slew pins; the full reroute stood at 9 violations in its 9th iteration after 105 minutes and was stopped"
ula_slice_final_1,ula_slice,c18161b,6_final,0.0019,0.000,-0.0001,,0,,,final stage run by hand on ula_slice_route_9 (the ECO stopped); insertion 203.6 ps SS 133.0 ps FF in the routed views; utilization 56.06%
ula_top_final_1,ula_top,c18161b,6_final,-0.0224,-0.028,-0.0033,0,0,2611,15212,slice views of ula_slice_final_1 and encapsulator views of ula_encap_final_5; route 0 violations in 42 min; taps 7.9/3.4/6.7 ps; insertion 558.0 ps SS; skew 82.9/72.6/67.7 ps (flow report)
ula_top_eco_1,ula_top,c973bb0,5_2_eco,0.003,0.000,0.0027,,0,,,3 new cells and 2 resized (estimate after the edits); full reroute with no violation in 38 min
ula_top_final_2,ula_top,c973bb0,6_final,-0.0107,-0.0107,0.0017,,0,,,"final stage on ula_top_eco_1 in a separate folder; setup -10.7 ps SS, hold +1.7 ps FF"
flat_timing_1,ula_top,c973bb0,flat timing,-0.0224,-0.028,-0.0048,,,,,ula_top_final_1 with ula_slice_final_1 and ula_encap_final_5; insertion 575.3 ps SS; skew 96.5 ps SS 78.7 ps FF; tap spread 12.2 ps SS 3.2 ps FF; hold -4.8 ps FF at the encapsulator's inputs
ula_slice_signoff_1,ula_slice,4a5b3d0,signoff,0.0019,0.000,-0.0001,,0,,19519,on ula_slice_final_1; FAIL slack (hold -0.09 ps FF one scan path) and electrical (20 slew pins) only; 25 checks pass; 28.8 min at -j 4 beside other runs; recorded
flat_timing_2,ula_top,c973bb0+dirty,flat timing,-0.0107,-0.0107,-0.0052,,,,,ula_top_final_2 with ula_slice_final_1 and ula_encap_final_5; insertion 575.4 ps SS; skew 97.5 ps SS 78.8 ps FF; tap spread 11.6 ps SS 3.0 ps FF; hold -5.2 ps FF at the encapsulator's inputs
ula_top_signoff_1,ula_top,4a5b3d0,signoff,-0.0224,-0.028,-0.0033,,,,,on ula_top_final_1 at -j 4; stopped when the machine ran out of memory after 17 passing checks; FAIL grid and ir (H-tree buffers' supplies on no net) clocks (slew 125 ps TT) slack electrical
ula_top_signoff_2,ula_top,c973bb0+dirty,signoff,-0.0107,-0.0107,,,,,,on ula_top_final_2 at -j 4; stopped when the machine ran out of memory after 12 passing checks (grid passes); FAIL slack and electrical (38 slew pins)
ula_top_signoff_3,ula_top,4bc531d,signoff,-0.0107,-0.0107,,,,,,on ula_top_final_2 at -j 1; after 90 min 18 checks pass; FAIL lvs (6 shorts of partition constant outputs) slack electrical clocks and ir (9.47% VDD 6.49% VSS at the encapsulator); routing coverage gatesim drc mutants not finished
ula_top_signoff_4,ula_top,c8b701d,signoff,-0.0107,-0.0107,,,,,,on ula_top_final_2 at -j 1; stopped after ir at 98 min when drc had done 38 of 238 windows at -j 1 (5 h to go); every other check ran: FAIL (pending) lvs slack electrical clocks ir; 17 pass; drc gatesim mutants in ula_top_signoff_4b
ula_top_signoff_4b,ula_top,c8b701d,signoff --only drc gatesim mutants,,,,,,,,on ula_top_final_2 at -j 4; completes ula_top_signoff_4
ula_encap_final_6,ula_encap,c8b701d+dirty,6_final,0.0052,0.000,0.0005,,0,,,ECO stage on ula_encap_route: 158 tie cells for constant output ports that shared a net; full reroute 0 violations; insertion 245.7 ps SS 153.9 ps FF
ula_slice_eco_2,ula_slice,c8b701d+dirty,5_2_eco,,,,,,,,3 tie cells and the repairs of ula_slice_eco_1; full reroute reached 8 violations in its 12th iteration after 2 h and was killed by a memory watchdog script that matched the wrong process
ula_slice_eco_3,ula_slice,c8b701d+dirty,5_2_eco (trial),,,,,,,,as ula_slice_eco_2 with only the changed nets' wires taken off: the router started from 541721 violations; stopped
ula_encap_signoff_6,ula_encap,406d475,signoff,0.0047,0.000,0.0005,,0,1622,8736,on ula_encap_final_6; SIGNOFF PASS; 28 checks pass in both modes; 28 min at -j 2 beside other runs; not recorded (runs/signoff.csv holds ula_encap_signoff_5)
ula_top_ir_study,ula_top,406d475,study,,,,,,,,analyze_power_grid on copies of ula_top_final_2 with sign-off's resistances powers and bumps; see runs/ula_top_ir_partitions.rst
ula_top_leaf_study,ula_top,406d475,study,,,,,,,,tree and global route stages on a copy of ula_top_final_2's placement with leaf groups; see runs/ula_top_clock_leaves.rst
ula_top_timing_study,ula_top,406d475,study,,,,,,,,sta on ula_top_final_2's stages; see runs/ula_top_timing_study.rst
ula_top_final_3,ula_top,406d475,6_final,0.0572,0.000,0.0004,0,0,2397,15500,slice views of ula_slice_final_1 and encapsulator views of ula_encap_final_6; global route +55.6 ps; route 0 violations; ECO 51 new cells 15 resized full reroute 0 violations; insertion 559.7 ps SS; skew 94.6 ps SS; taps 3.5/7.2/10.5 ps (flow report)
ula_slice_eco_4,ula_slice,406d475,5_2_eco,0.0053,0.000,0.0001,,0,,,3 tie cells 13 new cells 2 resized; full reroute 0 violations in 12 iterations (about 2 h beside other runs)
ula_slice_final_2,ula_slice,406d475,6_final,0.0053,0.000,0.0001,,0,,,on ula_slice_eco_4; insertion 203.5 ps SS 133.0 ps FF in the routed views
ula_top_signoff_5,ula_top,406d475,signoff --only (all but rtl bench coverage mutants drc),0.0574,0.000,0.0004,,,2397,10713,on ula_top_final_3 at -j 2; slack and clocks pass (their pending rows were stale); OPEN electrical (1 pin 338.2 ps) lvs (4 slice shorts with ula_slice_final_1's GDS) ir (9.47% VDD 6.48% VSS at the encapsulator; slices counted at 0 mW)
ula_top_signoff_6,ula_top,406d475,signoff --only lvs,,,,,,,,on ula_top_final_3 with its GDS streamed again with ula_slice_final_2's GDS; lvs passes (its pending row was stale)
flat_timing_3,ula_top,406d475,flat timing,0.0019,0.000,-0.0001,,,,,ula_top_final_3 with ula_slice_final_1 and ula_encap_final_6; insertion 577.1 ps SS; skew 112.1 ps SS 82.1 ps FF (over 100); tap spread 7.2 ps SS 6.3 ps FF; hold -0.1 ps FF inside the slice; encapsulator inputs +11.6 ps hold
flat_timing_4,ula_top,8f28456,flat timing,0.0053,0.000,0.0001,,,,,ula_top_final_3 with ula_slice_final_2 and ula_encap_final_6; setup and hold met; worst boundary hold 0.1 ps at u_slice0's outputs FF; insertion 577.1 ps SS; skew 112.1 ps SS 82.3 ps FF (over 100); tap spread 7.2 ps SS 6.3 ps FF
ula_slice_signoff_2,ula_slice,8f28456,signoff,0.0053,0.000,-0.00002,,0,4022,19519,on ula_slice_final_2 at -j 4; SIGNOFF OPEN: 26 checks pass; open slack (hold -0.023 ps FF rst_n to reset_n_q) and electrical (7 slew pins worst 332.3 ps); ir 0.46% VDD 0.44% VSS
ula_encap_signoff_7,ula_encap,e477849,signoff --record,0.0047,0.000,0.0005,,0,1622,8736,on ula_encap_final_6 at -j 3; SIGNOFF PASS; 27 checks; figures written to runs/signoff.csv
ula_top_signoff_7,ula_top,e477849,signoff --only drc,,,,,,,,on ula_top_final_3 (GDS with ula_slice_final_2 and ula_encap_final_6) at -j 6; drc passes (deck on 238 of 1189 windows; GDS cells match)
ula_encap_eco_5,ula_encap,7e4f7f5+dirty,5_2_eco,0.0047,0.000,0.0005,,0,,,ECO stage again from ula_encap's routed database under the committed scripts at 4 threads (2063 s); full reroute 0 violations; its database came out byte for byte as the one ula_encap_final_6 was made from (the final stage's input stamp unchanged); threshold stage 0 swaps
ula_slice_final_3,ula_slice,7e4f7f5+dirty,6_final,0.0053,0.000,0.0019,,0,,,threshold stage 5_3_vt on ula_slice_final_2's ECO database: 9 swaps (6 input buffers and 1 scan flop LVT to SLVT and 1 AO22 RVT to LVT for slew; input127 LVT to RVT for hold); worst slew 332.3 to 311.9 ps SS; hold 0.1 to 1.9 ps FF; no new route
ula_slice_signoff_3,ula_slice,7e4f7f5+dirty,signoff,0.0053,0.000,0.0019,,0,4021,21106,on ula_slice_final_3 at -j 4; SIGNOFF FAIL only on the stale pending rows ula_slice:slack and ula_slice:electrical (nothing failed under them); rows removed
ula_slice_signoff_4,ula_slice,7e4f7f5+dirty,signoff --record,0.0053,0.000,0.0019,,0,4021,21106,on ula_slice_final_3 at -j 4 into build/signoff/ula_slice; SIGNOFF PASS; 27 checks; setup +5.26 ps hold +1.87 ps; figures written to runs/signoff.csv
ula_encap_signoff_8,ula_encap,7e4f7f5+dirty,signoff,0.0047,0.000,0.0005,,0,1622,8736,on ula_encap_final_6 at -j 3 into build/signoff/ula_encap (read by the top's levels check); SIGNOFF PASS; 28 checks
ula_top_final_4,ula_top,ee1c664,6_final,0.0394,0.000,-0.0087,0,0,,15692,"top rebuilt from synthesis on the views of ula_slice_final_3 and ula_encap_final_6 with the SDC's 320 ps slew limit; global route +13.5 ps setup and -33.8 ps hold at FF on its estimate (a balance pad on a 130 um leaf net); route 0 violations; ECO before +16.7 / -2.8 ps, 40 slew buffers 11 hold buffers, full reroute; threshold stage 26 swaps; final setup +39.4 ps SS, hold -8.7 ps FF on the leg inputs, which the reroute moved from +2.7 ps; skew 87.4 ps SS on the views; not signed off (superseded by ula_top_final_5)"
ula_top_final_5,ula_top,ee1c664+dirty,6_final,0.0334,0.000,-0.0000,0,0,2493,16447,as ula_top_final_4 from its ECO stage with hold repaired 12 ps over the clock's uncertainty: 726 endpoints 289 hold buffers; full reroute 0 violations; threshold stage 12 swaps (input buffers LVT to RVT); final setup +33.4 ps SS hold about -0.05 ps FF (leg1_desc[71]); no slew violation; skew 87.0 ps SS on the views; hold buffers 10.82% of cell area
flat_timing_5,ula_top,ee1c664+dirty,flat timing,0.0053,0.000,-0.0003,,,,,ula_top_final_5 with ula_slice_final_3 and ula_encap_final_6; setup met; hold -0.3 ps FF on leg1_desc[71] to g_leg[1] skid; every partition boundary met (worst 10.5 ps hold at u_slice3's outputs FF); insertion 561.2 ps SS; skew 98.3 ps SS 80.9 ps FF (met); tap spread 8.9 ps SS 4.9 ps FF
checks_all_5,all,ee1c664+dirty,own checks,,,,,,,,make checks-all on ula_top_final_5 ula_slice_final_3 ula_encap_final_6: utilization slice 56.06% encap 56.07%; channels 9.984 um; SLVT top 5.10% slice 6.29% encap 4.12% all 5.94%; hold buffers top 10.82% (FAIL) slice 4.18% encap 5.20%; scan shift all levels pass; reset_x pass; ir_sum found no top report yet
ula_top_signoff_8,ula_top,ee1c664+dirty,signoff (stopped),,,-0.000218,,,,,on ula_top_final_5 at -j 3; stopped after 12 minutes since signoff/pending had a stale electrical row and no slack row when it started; electrical passed (nothing under the row) and slack read hold -0.218 ps at FF in func and shift on leg1_desc[71]
ula_top_signoff_9,ula_top,a05ad6b+dirty,signoff,0.0334,0.000,-0.000218,,10,2493,10713,make signoff-run-ula_top (-j 3) on ula_top_final_5 into build/signoff/ula_top; full run 76 minutes; SIGNOFF FAIL: 26 checks pass (electrical lvs clocks levels mutants among them); open slack (hold -0.218 ps FF on leg1_desc[71]) and ir (9.47% VDD 6.49% VSS at the encapsulator; slices at 65.25 mW each); failed drc (10 markers M6.W.3 M7.W.3 at the H-tree centre) and record (no top row in runs/signoff.csv); both then listed in signoff/pending
ir_sum_5,all,a05ad6b+dirty,own check,,,,,,,,make checks-ir-sum on build/signoff reports of ula_top_signoff_9 ula_slice_signoff_4 ula_encap_signoff_8: VDD 9.932% VSS 6.923% in all (FAIL against 3%)
ula_top_signoff_10,ula_top,842441e,signoff --record,0.0334,0.000,-0.000218,,10,2493,10713,on ula_top_final_5 at -j 4 with --record into build/signoff/ula_top; 14 figures written to runs/signoff.csv (the same as ula_top_signoff_9's); SIGNOFF FAIL: 25 pass; open slack ir drc; rtl ended in an error since its yosys was killed (exit -9) when four jobs ran two 13 to 14 GB yosys at once (9.7 GB left); rtl passed in ula_top_signoff_9 at three jobs
ula_top_signoff_11,ula_top,6010723,signoff,0.0334,0.000,-0.000218,,10,2493,10713,make signoff-run-ula_top (-j 3) on ula_top_final_5 into build/signoff/ula_top; 82 minutes; SIGNOFF OPEN: 27 checks pass with record; open ir drc slack as listed in signoff/pending (the first top run with every miss on the list)
ula_top_final_6,ula_top,21bb1b1+dirty,6_final,0.0410,0.000,-0.0095,,,,,make top-gds from ula_top_final_5's routed database with the held-wire ECO and hold-buffer recovery (439 removed) but the SDC read before extraction in the ECO sessions; threshold stage input -12.0 ps FF; 201 swaps; final hold -9.5 ps FF (own report); superseded (its ECO timing set-up was never committed)
ula_top_drc_12,ula_top,21bb1b1+dirty,signoff --only drc,,,,,10,,,on ula_top_final_6; stopped after 111 of 238 windows; the same 10 M6.W.3/M7.W.3 markers at the H-tree centre (window 66): they come from the detailed route stage
ula_top_final_7,ula_top,21bb1b1+dirty,6_final,0.0408,0.000,0.0047,,0,2403,,"make top-gds from ula_top_final_5's routed database: recovery 217 hold buffers removed; ECO 90 new cells 2 resized; 1102 nets routed with every other wire held; 0 router violations; 2 threshold swaps; final hold SS 18.9 TT 9.5 FF 4.7 ps (own report); flow files as committed in c80e01d; superseded: its held wires kept the in-session extraction's rewrite of some wire ends, and 3 M2 pieces were missing from its GDS (ula_top_signoff_14)"
checks_hb_7,ula_top,21bb1b1+dirty,own check,,,,,,,,make checks-hold-buffers: top 7.48% (179.73 of 2403.44 um2; 1760 HB4xp67 and one BUFx4) PASS; slice 4.18% encap 5.20%
flat_timing_7,ula_top,21bb1b1+dirty,flat timing,0.0053,0.000,0.0005,,,,,ula_top_final_7 with ula_slice_final_3 and ula_encap_final_6: setup +5.3 ps SS; hold +9.6 SS +0.5 FF; insertion 561.4 ps; skew 99.3 SS 81.7 FF; tap spread 7.9 SS 5.7 FF; worst boundary hold 7.7 ps (u_slice3 out FF); all PASS
ula_top_signoff_13,ula_top,c80e01d,signoff --record,,,,,,,,on ula_top_final_7 at -j 3; killed for memory (main process 21 GB beside two yosys of 13 and 10 GB) after 15 checks passed (slack 30 of 30 and electrical among them); no verdict and no record written
ula_top_signoff_14,ula_top,c80e01d,signoff --record,,,,,,,,on ula_top_final_7 at -j 2; stopped after lvs failed (gds/wires: 3 M2 wire pieces of the database missing from the GDS: ends of held wires that the ECO sessions' own extraction had rewritten as zero-extension stubs); 9 checks passed before it; no record written
ula_top_final_8,ula_top,edd5949,6_final,0.0417,0.000,0.0044,,,2403,,make top-gds from ula_top_final_5's routed database with the ECO sessions' extraction in a child session: recovery 217 hold buffers removed; ECO 90 new cells 2 resized; 1102 nets routed (0 violations); 2 threshold swaps; final hold SS 18.9 TT 9.5 FF 4.4 ps (own report and sign-off's alike)
checks_hb_8,ula_top,edd5949,own check,,,,,,,,make checks-hold-buffers on ula_top_final_8: top 7.48% PASS
flat_timing_8,ula_top,edd5949,flat timing,0.0053,0.000,0.0005,,,,,ula_top_final_8 with ula_slice_final_3 and ula_encap_final_6: setup +5.3 SS; hold +9.6 SS +0.5 FF; insertion 561.4; skew 99.3 SS 81.7 FF; tap spread 7.9 SS 5.7 FF; worst boundary hold 7.7 ps; all PASS
checks_all_8,all,edd5949,own checks,,,,,,,,make checks-all on ula_top_final_8 ula_slice_final_3 ula_encap_final_6: utilization channels SLVT (top 5.38% all 5.98%) hold buffers scan shift reset PASS; ir_sum FAIL (no top report: build/signoff/ula_top holds the stopped ula_top_signoff_14)
ula_top_check_15,ula_top,edd5949,signoff --only,0.0417,0.000,0.004407,,227,,,lvs slack electrical clocks drc on ula_top_final_8 at -j 3 (56 minutes); slack 30 of 30 electrical clocks lvs PASS; drc OPEN: the 10 H-tree markers and 217 spacing markers (M2.S.6 63 M3.S.6 134 M4.S.2 16 M5.S.2 4) along the ECO-routed nets; SIGNOFF PARTIAL
ula_top_final_9,ula_top,ac18069,6_final,0.0412,0.000,0.0045,,,,,make top-gds from ula_top_final_8's routed database with held wires keeping their patches in the route session: recovery 217 hold buffers; ECO 90 new cells 2 resized; 1102 nets routed (0 violations); final hold SS 18.7 TT 9.5 FF 4.5 ps
ula_top_check_16,ula_top,ac18069,signoff --only,,,,,232,,,drc lvs on ula_top_final_9 at -j 3; lvs PASS; drc OPEN: M4.S.2 and M5.S.2 gone; M2.S.6 79 M3.S.6 143 (corner spacing between ECO-routed and held wires) and the 10 H-tree markers; SIGNOFF PARTIAL
ula_top_final_10,ula_top,8460e0c,6_final,0.0144,0.000,0.0039,0,,,,make top-gds from the tree stage with the H-tree at 160 nm on M6 and M7: route 0 violations; recovery 429 hold buffers; ECO 58 new cells 2 resized; 1122 nets routed (0 violations); final hold SS 13.7 TT 9.5 FF 3.9 ps; tap spread 7.1/2.4/4.8 ps; skew 82.8/71.3/65.4 ps
flat_timing_9,ula_top,8460e0c,flat timing,0.0053,0.000,0.0005,,,,,ula_top_final_10 with ula_slice_final_3 and ula_encap_final_6: setup +5.3 SS; hold +9.6 SS +0.5 FF; insertion 556.8; skew 95.2 SS 76.4 FF; tap spread 11.3 SS 2.2 FF; worst boundary hold 8.5 ps; all PASS
checks_10,all,1624f63,own checks,,,,,,,,reset_x scan_shift utilization channels slvt_share hold_buffers on ula_top_final_10 ula_slice_final_3 ula_encap_final_6: all PASS; hold buffers top 6.49%; SLVT top 5.56% all 6.00%
ula_top_check_17,ula_top,8460e0c,signoff --only,,,,,,,,drc on ula_top_final_10; stopped after two minutes for the full run
ula_top_signoff_18,ula_top,1624f63,signoff,,,,,,,,full run at -j 2 on ula_top_final_10; killed for memory after 20 minutes (19 GB main process and two yosys jobs of 13 to 14 GB beside a 6 GB experiment and the own checks); lock size structure design placement equiv crossings had passed
ula_top_signoff_19,ula_top,1624f63,signoff,,,,,,,,full run at -j 2 with --record on ula_top_final_10 (24 GB swap file on the machine); stopped after 45 minutes when routing FAILED unlisted: 274 corner and line-end violations in the router's own check between ECO-routed and held nets; lock size structure design equiv crossings lvs placement power grid corners clocks constrained sdc had passed
ula_top_final_11,ula_top,4b5e4eb,6_final,-0.0071,-0.0071,0.0024,,,,,make top-gds from ula_top_final_10's routed database with the ECO stage routing every signal net again: recovery 429 hold buffers; ECO 58 new cells 2 resized; full route 33 minutes 0 violations; setup -7.1 ps at SS (u_merge out_desc[22]) against +40.3 predicted; hold SS 14.0 TT 9.4 FF 2.4 ps; wire6827/A slew as in ula_top_final_10
ula_top_check_21,ula_top,4b5e4eb,signoff --only,,,,,,,,routing on ula_top_final_11: PASS (no corner or line-end violation in the router's own check); SIGNOFF PARTIAL
ula_top_signoff_20,ula_top,c78bd7e,signoff,0.014369,0.000,0.004175,,243,2380,,full run at -j 2 with --record on ula_top_final_10 (121 minutes; 24 GB swap file on the machine): SIGNOFF FAIL; 25 passed; electrical FAILED unlisted (wire6827/A slew 337.8 ps against 320); routing OPEN (274 corner and line-end faults between ECO-routed and held nets); drc OPEN (M2.S.6 88 M3.S.6 155; no M6.W.3 or M7.W.3 left with the 160 nm H-tree); ir OPEN (9.47% VDD 6.49% VSS at the encapsulator)
checks_ir_11,all,e4de965,own check,,,,,,,,make checks-ir-sum on ula_top_signoff_20 ula_slice_signoff_4 ula_encap_signoff_8: FAIL 9.93% VDD 6.92% VSS against 3%
ula_top_vt_probe_1,ula_top,4340921,5_3_vt find,0.0256,0.000,0.0025,,,,,threshold stage's find step with the new setup step on ula_top_final_11's ECO database (scratch folder): one setup swap (_11898_ AO32x1 RVT to LVT) took setup at SS from -7.1 to +25.6 ps; hold FF 2.5 ps; wire6827/A stays at 341.7 ps
ula_top_final_12,ula_top,4340921,6_final,0.0266,0.000,0.0020,,,,,make top-gds from ula_top_final_11's routed database (ECO estimates with M2's resistance on every layer; setup swaps in the threshold stage): recovery 429 hold buffers; ECO 61 new cells 3 resized 125 nets; full reroute 0 violations (30 minutes); setup +26.6 ps SS; hold SS 12.9 TT 8.8 FF 2.0 ps; tap spread 5.9/1.8/4.7 ps; skew both levels 83.3/71.4/65.3 ps; slew wire6837/A 334.1 ps and wire6833/A 327.7 ps on ECO nets that run 137 um along M2 in the strip above u_slice3
ula_top_grt_strips_1,ula_top,16a3a5c+dirty,5_1_grt test,,,,0,,,,three global routes of ula_top_final_12's clock-tree database at 3 threads (scratch): stage settings alone M2 resource 771661 wire 328587 um; region adjustment 100% on M2-M5 over the four strips identical (no effect); M2 and M4 obstructions over u_slice3's strip M2 resource 764761 wire 344786 um; no overflow in any
ula_top_signoff_21,ula_top,16a3a5c,signoff,,,,,,,,full run at -j 2 with --record on ula_top_final_12; stopped after 54 minutes when ula_top_final_13 was built: 22 passed (routing slack lvs grid among them); electrical OPEN on the two listed slew pins; ir OPEN; drc gatesim mutants levels goals not run
ula_top_final_13,ula_top,542655b,6_final,0.0340,0.000,0.0021,,,,,make top-gds from ula_top_final_12's routed database with the strips closed during the ECO sessions' global routes: recovery 429; ECO 61 new cells 3 resized; full reroute 0 violations (ECO session 36.6 minutes); setup +34.0 ps SS; hold SS 12.5 TT 8.5 FF 2.1 ps; no pin over the slew limit; tap spread 5.8/1.8/4.7 ps; skew both levels 83.2/71.4/65.3 ps; insertion both levels 536.7 ps SS
flat_timing_10,all,11e6785,flat timing,0.0053,0.000,0.0005,,,,,make flat-timing on ula_top_final_13 ula_slice_final_3 ula_encap_final_6: PASS; setup +5.3 ps SS; hold +9.6 SS +0.5 FF; worst boundary hold 8.2 ps (u_slice2 out at FF); insertion 553.8 ps SS 363.5 FF; skew 95.1 SS 76.3 FF; tap spread 10.2 SS 1.5 FF
checks_12,all,11e6785,own check,,,,,,,,make checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers on ula_top_final_13 ula_slice_final_3 ula_encap_final_6: all PASS; SLVT top 5.55% all 6.00%; hold buffers top 6.49%
ula_top_signoff_22,ula_top,11e6785,signoff,0.034045,0.000,0.002029,,0,2379.9,,"full run at -j 2 with --record on ula_top_final_13 (about 137 minutes with partition builds beside it; 24 GB swap file on the machine): SIGNOFF OPEN (not signed off); 28 passed (drc routing electrical slack lvs among them; setup +34.0 ps SS, hold +2.0 ps FF at leg3_desc[40]); open: ir (9.47% VDD 6.49% VSS at the encapsulator)"
checks_ir_12,all,11e6785,own check,,,,,,,,make checks-ir-sum on ula_top_signoff_22 ula_slice_signoff_4 ula_encap_signoff_8: FAIL 9.93% VDD 6.92% VSS against 3%
ula_encap_grt_8,ula_encap,4340921+dirty,5_1_grt,,,,451,,,,three 0.408 um strap pairs per 5.4 um laid over the pin channels too: GRT-0116 after 50 iterations (M2 148 M3 247 M5 56); M5 resource 104377 against 189617; 291 of 414 GCells along the SRAM rows' inner edges
ula_slice_grt_9,ula_slice,4340921+dirty,5_1_grt,0.021,0.000,0.005,0,,4066,24127,two 0.312 um strap pairs per 5.4 um laid over the pin channels too: no overflow only after 50 iterations and a second pass with the clock root's NDR dropped (GRT-0273); route 15 min; setup -34.8 hold -6.7 ps before repair; 4 threads
ula_encap_grt_9,ula_encap,3d182e7,5_1_grt,0.023,0.000,0.005,0,,1654,11196,straps kept out of the pin channels: no overflow after 11 iterations; M5 usage 38.0%; setup -12.1 hold -11.6 ps before repair; 31 hold buffers at the pin; utilization 56.1%; 4 threads
ula_slice_grt_10,ula_slice,3d182e7,5_1_grt,0.022,0.000,0.005,0,,4098,24437,straps kept out of the pin channels: no overflow after 22 iterations in 5 min; M5 usage 18.0%; setup -68.0 hold -30.4 ps before repair; 3 hold buffers at the pin; utilization 56.3%; 4 threads; the global-route stage read settings with one comment worded differently
ula_top_ir_study_2,ula_top,3d182e7,ir estimate,,,,0,,,,partition-only static IR on the pre-grid top with abstracts of the ula_slice_grt_10 and ula_encap_grt_9 floorplans and the committed grid: worst 13.0 mV VDD 12.7 mV VSS at the encapsulator (1.86%) against 66.2 and 45.4; global route of the top's clock-tree database with the new grid: no overflow
ula_encap_final_7,ula_encap,a8cf946,5_2_eco,-0.0114,,0.0016,,3,,,make gds-ula_encap views-routed-ula_encap on the branch ir-straps (three 0.408 um strap pairs per 5.4 um) at 4 threads: detailed route 0 violations (72 minutes); before the ECO setup -11.4 ps SS hold +1.6 ps FF; ECO 159 new cells (+12.3 ps predicted); full reroute ended with 3 violations on net1065 (M5 spacing to VDD and VSS straps at (46.6 43.2); M4 short with u_lookup.u_qos0.u_macro at (46.6 35.2)); stage failed
ula_slice_final_4,ula_slice,a8cf946,5_route,0.022,,,0,9,4098,24437,"make gds-ula_slice views-routed-ula_slice on the branch ir-straps (two 0.312 um strap pairs per 5.4 um) at 8 threads: global route as ula_slice_grt_10 (setup +22 ps; 24437 cells; 56.3%); detailed route at 9 violations in its 8th stubborn-tiles iteration (709 144 28 9 9 after the optimization iterations), stopped after about two hours for the end of the pass"
ula_encap_final_8,ula_encap,5fe54ef,6_final,0.0052,0.000,0.0010,0,0,1638,,make views-routed-ula_encap gds-ula_encap on the branch ir-straps at 4 threads from the routed database of ula_encap_final_7: ECO reroute at the router's own 64-iteration limit held 3 violations on net1065 from the 8th iteration and cleared them in the 36th as the route stage had; 159 new cells 1 resized; 83 minutes; after the threshold stage setup +5.2 ps SS hold +1.0 ps FF insertion 249.0 ps SS (flow figures)
ula_encap_signoff_9,ula_encap,5fe54ef,signoff,0.004822,0.000,0.000977,,0,1638.3,8736,signoff run signoff/ula_encap.toml -j 3 --record on ula_encap_final_8 (19 minutes): SIGNOFF PASS; 27 passed; drc 258 rules clean on the 0.408 um straps; ir VDD 0.122% (0.856 mV) VSS 0.106% against 0.35% on the 0.12 um straps (ula_encap_signoff_8); setup +4.8 ps at in_desc[87] to u_lookup.u_qos1.u_macro; hold +1.0 ps
ula_slice_final_5,ula_slice,5fe54ef,5_route,,,,0,1,,,make views-routed-ula_slice gds-ula_slice on the branch ir-straps at 8 threads: detailed route's 64 iterations in 2 h 16 min ended with 1 M4 spacing fault between u_window.g_bank[1].u_bank.rdata[10] and its SRAM's west edge at (61.52 11.33); a round that rerouted that net alone left the same fault (29 minutes); stopped in the second round
ula_top_ir_study_3,ula_top,5fe54ef+dirty,6_final,0.0669,0.000,0.0020,0,0,,,study: make top-final at 3 threads in a work tree of 5fe54ef on the partitions' clock-tree views of the legal-strap builds: global route no overflow (setup +56.6 ps SS hold -5.7 ps FF after repair); route 0 violations; ECO stopped in its incremental global route with GRT-0116 (171 new cells 3 resized 342 nets; hold before it -20.4 ps FF) and went on only with -allow_congestion added for the study (dirty); ECO route 0 violations; sign-off's ir check alone without the partitions' sign-off folders gave the partitions no power (0.33% VDD 0.36% VSS from the top's own cells only)
ula_top_ir_study_4,ula_top,5fe54ef+dirty,ir check,,,,,,,,study: signoff run signoff/ula_top.toml --only ir on ula_top_ir_study_3 with the partitions' GDS and sign-off folders from ula_encap_final_8/ula_encap_signoff_9 and the old-strap ula_slice_final_3/ula_slice_signoff_4 (65.25 mW): VDD 1.87% (13.1 mV) VSS 1.81% (12.7 mV) at u_encap against 2.5% (no sign-off; the pending row's item fails as no miss is left); 855 s
ula_top_eco_congestion_1,ula_top,5fe54ef+dirty,grt diagnosis,,,,,,,,study: full global route of the signal nets with the clock nets kept as routed (10 congestion iterations; -allow_congestion) on ula_top_final_13's ECO database: overflow 37; on ula_top_ir_study_3's routed database: 17; on its ECO edits: 20 with the strips closed or open; every overflow in the GCells of the 84 cfg_* pins on M7 at 264 to 276 um on the north edge; the strips opened within 3 um of signal port pins left the ECO's GRT-0116 (not kept)
ula_slice_final_6,ula_slice,b40f7cf,5_route,,,,0,1,,,make final-ula_slice on the branch ir-straps at 12 threads from the global route of ula_slice_final_5: router 64 iterations in 1 h 48 min to the same 1 M4 spacing fault (rdata[10] at bank 1's west edge); 3 rounds of 13 nets each left it; the session ended in round 3; the named net was missed by name (bus-bit backslashes dropped) and rerouted only as a neighbour
ula_slice_final_7,ula_slice,bcb3216,5_route,,,,0,1,,,make final-ula_slice at 12 threads: router result saved before the rounds; the fault is a VIA45 on the M5 track at x 61.500 um whose M4 pad ends 37 nm from the SRAM's M4 obstruction; round 1 with a keep-out over the fault box moved the via to y 37.44 and back and ended with the fault inside the keep-out (obstructions made between router runs in one session are not read); stopped in round 2
ula_top_ir_study_5,ula_top,5fe54ef+dirty,5_2_eco,,,,0,0,,,study: the study work tree with the pin step fix of 97d10b6 from the pins stage on the partitions' clock-tree views at 3 threads: global route no overflow after 11 extra iterations; route 0 violations; ECO incremental global route passed without -allow_congestion (83 new cells 1 resized 163 nets; hold -10.2 ps at FF before); stopped in the ECO's detailed route
ula_top_grt_diag_2,ula_top,5fe54ef+dirty,grt diagnosis,,,,1460,,,,study: global route of ula_top_ir_study_5's clock-tree database with no extra iterations and -allow_congestion: first-pass overflow 1460 (M6 1386 M4 43 M2 31) in GCells over the slices; none within the cfg pins' span
ula_slice_final_8,ula_slice,c57b0e2,5_route,,,,0,0,,,make final-ula_slice gds-ula_slice views-routed-ula_slice at 12 threads from the unchanged global route: 34 keep-outs on M3 and M5 beside the macros' west and east edges (2 left out under straps); router 0 violations in its 11th iteration (51 after the 8th; 2 h 38 min in the router; 2 h 41 min the stage; peak 15.3 GB); no rounds; no antenna repair; 260 mm of wire; ECO started at the end of the pass
ula_encap_final_10,ula_encap,c57b0e2,5_2_eco,,,,0,0,,,make final-ula_encap gds-ula_encap views-routed-ula_encap at 4 threads under the changed route and ECO scripts (no keep-outs on the encapsulator): 5_route.odb and 5_2_eco.odb byte for byte the same as ula_encap_final_8's (sha256 compared; ECO 0 rounds); the threshold; final; GDS and view stages found their inputs unchanged and did not run; so ula_encap_signoff_9 reads the same final database
ula_slice_final_9,ula_slice,c57b0e2,5_2_eco,,,,0,3,,,"make final-ula_slice gds-ula_slice views-routed-ula_slice at 12 threads from ula_slice_final_8's routed database: before the ECO setup -20.0 ps at SS, hold -0.3 ps at FF, 20 slew misses; 3 tie cells; full reroute: 18017 violations after iteration 0, 49 after the 5th, 3 after the 8th (stubborn tiles, 33 min), still 3 through the 19th (two shorts with VDD and VSS via pads on M3 at strap and rail crossings, one M4 spacing); stubborn-tiles iterations every third at 15 to 33 min; stopped in the 19th (3 h 10 min) as not converging; the run of session 10 was stopped in its 6th iteration"
ula_top_ir_study_6,ula_top,5fe54ef+dirty,5_2_eco,,,,0,0,,,"study: make top-eco at 3 threads in the study work tree on ula_top_ir_study_5's routed database (partitions' clock-tree views): recovery removed 233 hold buffers (1548 kept); ECO 83 new cells 1 resized 163 nets; full reroute 0 violations after its 3rd iteration; ECO session 79 min (peak 6.9 GB); hold at FF -10.2 ps before and +2.0 ps after the edits on extracted and estimated wires; setup +36.3 ps at SS"
ula_encap_final_11,ula_encap,ec4e8c2,5_2_eco,,,,0,0,,,"make final-ula_encap gds-ula_encap views-routed-ula_encap at 4 threads after the ECO script's change (a level's own ECO settings file; the encapsulator has none): the ECO ran again (159 new cells 1 resized 164 nets; router 0 violations; 99.5 min beside the slice's 12-thread ECO; peak 12.5 GB) and wrote 5_2_eco.odb byte for byte the same as before (sha256); the later stages found their inputs unchanged; ula_encap_signoff_9 reads the same final database"
ula_slice_final_10,ula_slice,ec4e8c2,5_2_eco,,,,0,,,,"make final-ula_slice gds-ula_slice views-routed-ula_slice at 12 threads from ula_slice_final_8's routed database under the ECO limit of 11: the same iterations as ula_slice_final_9 to 3 violations after the 11th; first round with 2 named nets and 252 nets within 1 um: 2968 violations after its iteration 0, 86 after its 4th, 85 after its 5th; the run ended with the session in that round's later iterations (no database written; the ECO stage's stamp changed with commit 7100b10)"
ula_encap_final_12,ula_encap,7a6e888,5_2_eco,,,,0,0,,,make eco-ula_encap at 4 threads after the ECO script gained the kept-wire route (the encapsulator does not use it): the ECO ran again (158 tie cells; 159 new cells 1 resized 164 nets; router 0 violations; 78 min beside the slice's 12-thread ECO; peak 12.5 GB) and wrote 5_2_eco.odb byte for byte the same as before (sha256); make final-ula_encap gds-ula_encap views-routed-ula_encap then ran nothing; ula_encap_signoff_9 reads the same final database
ula_slice_final_11,ula_slice,7a6e888,6_final,-0.0013,-0.0013,0.0017,0,0,,,"make eco-ula_slice then make final-ula_slice gds-ula_slice views-routed-ula_slice at 12 threads from ula_slice_final_8's routed database, the ECO keeping the unchanged wires: before the ECO setup -20.0 ps at SS, hold -0.3 ps at FF, 20 slew misses; 3 tie cells; 9 new cells 13 resized 76 nets; after the edits (estimates) setup +2.4 ps at SS, hold +2.3 ps at FF, no slew miss; router 1508 violations after iteration 0, 664, 644, 105, 66, 13, 9, 9, 0 after the 8th (stubborn tiles); no round; ECO 89 min (peak 14.1 GB, beside the encapsulator's ECO); threshold stage 6 swaps; final stage setup -1.3 ps at SS (to u_cache.g_entry[18].u_tag_gate.u_icg/ENA), hold +1.7 ps at FF, insertion 236.4 ps at SS"
ula_slice_final_12,ula_slice,b3b6ab4,6_final,0.0021,0.0,0.0017,0,0,,,"make final-ula_slice gds-ula_slice views-routed-ula_slice final-ula_encap gds-ula_encap views-routed-ula_encap at 12 and 4 threads, with the slice's threshold stage swapping one cell faster on each path under 3 ps of setup at SS: 12 swaps in 6 rounds (6 for slew and hold, 6 AND5x1 RVT to LVT on the paths to u_cache.g_entry[18].u_tag_gate.u_icg/ENA); final stage setup +2.1 ps at SS, hold +1.7 ps at FF, insertion 236.4 ps at SS; the encapsulator's threshold stage ran again and wrote the same database byte for byte, and its later stages did not run"
ula_slice_signoff_5,ula_slice,7fada34,signoff --record,0.002083,0.000,0.001666,,0,4070.3,21106,signoff run signoff/ula_slice.toml -j 4 --record on ula_slice_final_12 (29 minutes beside the top's build): SIGNOFF PASS; 27 passed; setup +2.08 ps at SS (u_cache.g_entry[2].state_q[14] to u_cache.g_entry[18].u_tag_gate.u_icg/ENA); hold +1.67 ps; drc clean (258 rules) on the 0.312 um straps; ir VSS 0.175% (1.22 mV) VDD 0.151% against 0.5% (0.46% and 0.44% on the 0.12 um straps in ula_slice_signoff_4); figures written to runs/signoff.csv
ula_top_final_14,ula_top,b48e0c7,6_final,0.0392,0.0,0.0033,0,0,,,"make top-gds at 8 threads from synthesis on the legal-strap partitions' final views (ula_slice_final_12, ula_encap_final_8): global route setup +57 ps at SS after repair, no overflow; detailed route 0 violations (31 min); hold recovery removed 128 hold buffers (1571 kept); ECO (first try stopped on the undefined level in the full reroute's keep-out lookup, fixed in ed420ae) before its edits setup +52.7 ps SS, hold -9.3 ps FF, 5 slew misses; 130 new cells 3 resized 251 nets; full reroute 0 violations after its 6th iteration (39 min); threshold stage 2 swaps; final setup +39.2 ps at SS, hold +3.3 ps at FF (+7.3 TT, +18.8 SS), top registers' insertion 435.8 ps at SS; GDS first stopped on the encapsulator's VIA_VIA45_1_3_58_58 unlike the top's, then written with that via renamed (b48e0c7)"
flat_timing_11,all,30dabf6,flat timing,0.0021,0.000,0.0010,,,,,make flat-timing on ula_top_final_14 ula_slice_final_12 ula_encap_final_8: PASS; setup +2.1 ps SS (+214.5 FF); hold +10.6 SS +1.0 FF; worst boundary hold 1.6 ps (u_slice3 out at FF); insertion 541.4 ps SS 361.7 FF; skew 99.1 SS 83.8 FF; tap spread 1.9 SS 10.3 FF
checks_13,all,30dabf6,own check,,,,,,,,make checks-reset-x checks-scan-shift checks-utilization checks-channels checks-slvt-share checks-hold-buffers on ula_top_final_14 ula_slice_final_12 ula_encap_final_8: all PASS; utilization slice 56.33% encap 56.20%; widest channel 9.984 um; SLVT top 5.33% slice 6.05% encap 4.07% all 5.78%; hold buffers top 7.13% slice 5.00% encap 5.95%; scan chains longest 788 (top) 1221 (slice) 469 (encap); reset: no X or Z on any control output
