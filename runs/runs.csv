run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
slice_place_1,2026-12-22,hjp_slice,placed and repaired,-100.8,-301.7,13.2,not run,not run,4689,slice_place_1.rst
slice_place_2,2026-12-22,hjp_slice,placed and repaired,-100.8,-301.7,13.2,not run,not run,4689,slice_place_1.rst
engine_e1a,2026-12-22,hjp_engine,placed (test netlist),not timed,not timed,not timed,33898,not run,not timed,engine_e1_pins.rst
engine_e1b,2026-12-22,hjp_engine,placed (test netlist),not timed,not timed,not timed,9,not run,not timed,engine_e1_pins.rst
engine_e2,2026-12-22,hjp_engine,placed,22.8,0.0,16.5,4,not run,not recorded,engine_e2_floorplan.rst
engine_e3,2026-12-22,hjp_engine,placed,20.1,0.0,16.3,5,not run,3755.5,engine_e3_straps.rst
engine_e4,2026-12-22,hjp_engine,placed,-20.8,-20.8,3.5,4,not run,3831.5,engine_e4_place.rst
engine_e5,2026-12-22,hjp_engine,placed,-725.9,-30863.4,14.4,7,not run,4682.5,engine_e5_slice_views.rst
engine_e6,2026-12-22,hjp_engine,placed,-950.2,-11268.5,16.8,12841,not run,4824.6,engine_e6_filter_region.rst
engine_e7,2026-12-22,hjp_engine,placed,-273.8,-2538.0,2.8,27795,not run,4982.2,engine_e6_filter_region.rst
engine_e8,2026-12-22,hjp_engine,placed,-423.7,-5963.8,1.7,28200,not run,5227.5,engine_e6_filter_region.rst
engine_e9,2026-12-22,hjp_engine,placed,-249.7,-3843.1,5.7,28878,not run,4994.5,engine_e6_filter_region.rst
engine_e10,2026-12-22,hjp_engine,placed,-292.9,-15554.7,1.6,49763,not run,5081.4,engine_e6_filter_region.rst
engine_e12,2026-12-22,hjp_engine,placed,-162.8,-3163.5,5.6,5,not run,4732.0,engine_e5_slice_views.rst
slice_cts_1,2026-12-22,hjp_slice,clock tree (RVT tree),-165.0,-8588.3,-221.1,not run,not run,5229,slice_route_1.rst
slice_cts_2,2026-12-22,hjp_slice,clock tree (ring chain in one step),-92.5,-7241.6,-380.5,not run,not run,5231,slice_route_1.rst
slice_cts_3,2026-12-22,hjp_slice,clock tree (own macro drivers),-100.1,-9502.5,5.6,not run,not run,5064,slice_route_1.rst
slice_cts_4,2026-12-22,hjp_slice,clock tree (macro drivers moved up),-118.9,-24952.1,6.6,not run,not run,4980,slice_route_1.rst
slice_cts_5,2026-12-22,hjp_slice,clock tree (LVT tree),-202.1,-29680.1,-50.0,not run,not run,5060,slice_route_1.rst
slice_route_1,2026-12-22,hjp_slice,routed with GDS and views,17.8,0.0,-30.0,7,0,5039,slice_route_1.rst
slice_route_2,2026-12-22,hjp_slice,routed,8.4,0.0,-4.7,8,0,5068,slice_route_2.rst
slice_route_3,2026-12-22,hjp_slice,routed with GDS and views,10.5,0.0,-8.3,4,0,5094,slice_route_2.rst
slice_route_4,2026-12-23,hjp_slice,routed with GDS and views,2.3,0.0,-9.9,21,0,not recorded,slice_route_4.rst
slice_route_5,2026-12-23,hjp_slice,routed with GDS and views,-11.8,-17.5,-6.1,not recorded,not recorded,not recorded,slice_route_4.rst
slice_route_6,2026-12-23,hjp_slice,routed with GDS and views,2.9,0.0,-10.1,21,0,5016,slice_route_4.rst
slice_route_7,2026-12-23,hjp_slice,routed with GDS and views,7.4,0.0,7.9,see record,0,4827,slice_route_7.rst
engine_c1,2026-12-22,hjp_engine,clock tree (root moved by the tree builder),-209.8,-1913.3,7.6,not run,not run,4822.5,engine_e13_clock_tree.rst
engine_c2,2026-12-22,hjp_engine,clock tree (slice drivers by row and column),-175.9,-1549.2,14.8,not run,not run,4794.0,engine_e13_clock_tree.rst
engine_c3,2026-12-22,hjp_engine,clock tree (filter macros on a balanced chain),-171.9,-1491.6,15.0,not run,not run,4785.9,engine_e13_clock_tree.rst
engine_r1,2026-12-23,hjp_engine,global route failed (filter block),not timed,not timed,not timed,75,not run,4785.9,engine_e14_route.rst
engine_r2,2026-12-23,hjp_engine,global route failed (7.5 um strips),not timed,not timed,not timed,4,not run,not recorded,engine_e14_route.rst
engine_r3,2026-12-23,hjp_engine,global route failed (new slice views),not timed,not timed,not timed,3,not run,not recorded,engine_e14_route.rst
engine_r4,2026-12-23,hjp_engine,detailed route failed (no pin access),not timed,not timed,not timed,943,not run,not recorded,engine_e14_route.rst
engine_r5,2026-12-23,hjp_engine,global route failed (repair at global route),not timed,not timed,not timed,6434,not run,not recorded,engine_e14_route.rst
engine_r6,2026-12-23,hjp_engine,routed with GDS,-147.2,-676.2,8.5,0,0,4825.7,engine_e14_route.rst
slice_route_8,2026-12-23,hjp_slice,routed with GDS and views; SIGNOFF PASS,3.9,0.0,7.7,see record,0,4827,engine_signoff_1.rst
engine_signoff_1,2026-12-23,hjp_engine,whole sign-off of route r6: 18 passed,17.0,0.0,see record,0,see record,4980,engine_signoff_1.rst
slice_route_9,2026-12-23,hjp_slice,routed with GDS and views (growth 10.7%),0.1,0.0,7.1,see record,0,4821,slice_route_11.rst
slice_route_10,2026-12-23,hjp_slice,routed with GDS and views (growth 9.3% and 10 ps setup margin),0.7,0.0,9.1,see record,0,4905,slice_route_11.rst
slice_route_11,2026-12-23,hjp_slice,routed with GDS and views (growth 9.2%); 27 sign-off checks passed,6.7,0.0,9.0,see record,0,4856,slice_route_11.rst
engine_r7,2026-12-23,hjp_engine,routed with GDS (top chains stitched),22.3,0.0,7.1,0,0,not recorded,engine_route_8.rst
engine_signoff_2,2026-12-23,hjp_engine,sign-off of route r7 stopped before drc and mutants,see record,see record,see record,0,not run,not recorded,engine_route_8.rst
engine_r8,2026-12-23,hjp_engine,routed with GDS (filter macros behind their gates),11.7,0.0,8.4,0,0,not recorded,engine_route_8.rst
engine_signoff_3,2026-12-23,hjp_engine,whole sign-off of route r8: 25 passed,29.6,0.0,9.0,0,0,5408,engine_signoff_4.rst
slice_signoff_12,2026-12-23,hjp_slice,whole sign-off of slice run 11 with --record; SIGNOFF PASS,13.6,0.0,8.8,see record,0,3540,slice_route_11.rst
engine_r9,2026-12-23,hjp_engine,routed with GDS (ICGx4 filter clock gates),7.2,0.0,11.5,0,0,not recorded,engine_route_8.rst
engine_signoff_4,2026-12-23,hjp_engine,whole sign-off of route r9: SIGNOFF OPEN (goal pending),11.0,0.0,12.0,0,0,5608,engine_signoff_4.rst
engine_r10,2026-12-23,hjp_engine,routed with GDS (TAP status capture after freeze),40.0,0.0,5.4,0,0,not recorded,engine_route_10.rst
slice_signoff_13,2026-12-23,hjp_slice,whole sign-off in make signoff; SIGNOFF PASS with record compared,13.6,0.0,8.8,see record,0,3540,engine_route_10.rst
engine_signoff_5,2026-12-23,hjp_engine,whole sign-off of route r10 in make signoff: 28 passed; record off by 21.9 ps of setup,32.9,0.0,8.5,0,0,5513,engine_route_10.rst
engine_signoff_6,2026-12-23,hjp_engine,whole sign-off of route r10 with --record: SIGNOFF OPEN (goal pending),32.9,0.0,8.5,0,0,5513,engine_route_10.rst
slice_route_12,2026-12-23,hjp_slice,routed (scan inputs repaired to 6 ps hold),9.5,0.0,8.1,0,0,not recorded,slice_route_14.rst
slice_route_13,2026-12-23,hjp_slice,routed (and chains stitched by clock gate),-3.9,not recorded,10.5,0,0,not recorded,slice_route_14.rst
slice_route_14,2026-12-23,hjp_slice,routed with GDS (and setup repair to 10 ps),8.9,0.0,10.5,0,0,not recorded,slice_route_14.rst
engine_r11,2026-12-23,hjp_engine,routed with GDS (request buffer pass-through; hold by class),not recorded,0.0,not recorded,0,0,not recorded,engine_route_11.rst
slice_route_15,2026-12-23,hjp_slice,routed (second M5 set over the regfiles),not recorded,not recorded,not recorded,0,0,not recorded,slice_route_16.rst
slice_route_16,2026-12-23,hjp_slice,routed with GDS (M5 straps every 2.16 um),10.0,0.0,9.4,0,0,3428,slice_route_16.rst
slice_signoff_14,2026-12-23,hjp_slice,whole sign-off of slice run 16 with --record; SIGNOFF PASS,15.5,0.0,7.9,see record,0,3428,slice_route_16.rst
engine_r12,2026-12-23,hjp_engine,routed with GDS on slice run 16,28.0,0.0,12.4,0,0,not recorded,slice_route_16.rst
engine_signoff_7,2026-12-23,hjp_engine,whole sign-off of route r12: FAIL crossings and IR (2.57%),31.2,0.0,11.3,0,0,not recorded,engine_route_13.rst
engine_ir_b,2026-12-23,hjp_engine,global route with M7 straps every 6.4 um: stopped on M6 overflow (4 edges),not run,not run,not run,4,not run,not recorded,engine_route_13.rst
engine_ir_b2,2026-12-23,hjp_engine,global route with M7 centred on the slices: stopped on M6 overflow (3 edges),not run,not run,not run,3,not run,not recorded,engine_route_13.rst
engine_r13,2026-12-23,hjp_engine,routed with GDS (M9 on the bump grid; M8 and M9 at 2.0 um),31.9,0.0,8.6,0,0,5354,engine_route_13.rst
engine_signoff_8,2026-12-23,hjp_engine,whole sign-off of route r13 with --record: stopped (SDC edited during the run; exceptions read shifted lines),not recorded,not recorded,not recorded,0,not run,not recorded,engine_route_13.rst
eco_slice_1,2026-12-23,hjp_slice,ECO routed and extracted (logic built for 1000 ps; gated clock unbuffered),-451.1,-3243.6,-62.3,0,0,4771,eco_1_1.rst
eco_slice_2,2026-12-23,hjp_slice,ECO routed and extracted (logic for 650 ps; clock buffer; wait_q on the counters' leaf),-118.7,-144.3,-24.3,0,0,4770,eco_1_1.rst
eco_slice_3,2026-12-23,hjp_slice,ECO routed and extracted (wait_q on alloc_q's leaf),-5.1,-5.1,9.4,0,0,4770,eco_1_1.rst
eco_slice_4,2026-12-23,hjp_slice,ECO routed and extracted (request tapped through a buffer); sign-off failed parasitics power ir (unescaped names),6.4,0.0,9.4,0,0,4770,eco_1_1.rst
eco_slice_5,2026-12-23,hjp_slice,ECO routed and extracted (names escaped; hold buffers on two scan links); sign-off PASS 31 checks with setup +13.0 ps and hold +7.9 ps,6.8,0.0,9.4,0,0,4771,eco_1_1.rst
eco_engine_1,2026-12-24,hjp_engine,release 1.0 database extracted and merged with the ECO slice; sign-off passed every check but the pending goal and frozen (tool: start equals final),31.9,0.0,8.6,0,0,5355,eco_1_1.rst
recovery_E,2026-12-24,hjp_engine,routed; 14537 layout faults after detailed routing (timing aimed at sign-off; no placer repairs; nets of 30 um and more kept on M4 to M7),not extracted,not extracted,not extracted,0,faults,not run,engine_recovery_1_2.rst
recovery_G,2026-12-24,hjp_engine,routed (timing aimed at sign-off; no placer repairs); 16081 repeaters,11.7,0.0,5.2,0,not run,5363,engine_recovery_1_2.rst
recovery_H,2026-12-24,hjp_engine,routed; layout faults after detailed routing (E with sizing-first setup repair and no port buffers); 7304 repeaters,not extracted,not extracted,not extracted,0,faults,not run,engine_recovery_1_2.rst
recovery_J,2026-12-24,hjp_engine,routed (G with sizing-first setup repair and no port buffers); 9754 repeaters and 2961 hold buffers,22.9,0.0,-1.4,0,not run,5147,engine_recovery_1_2.rst
recovery_K,2026-12-24,hjp_engine,global route stopped with 4 edges over capacity (J with port buffers),not run,not run,not run,4,not run,not run,engine_recovery_1_2.rst
recovery_L,2026-12-24,hjp_engine,routed (J with signal wires priced at M4 and M5); 7634 repeaters and 2963 hold buffers,8.4,0.0,4.1,0,not run,5169,engine_recovery_1_2.rst
recovery_M,2026-12-24,hjp_engine,detailed routing stopped at 63622 violations (J with nets of 60 um and more kept on M4 to M7),not run,not run,not run,0,63622,not run,engine_recovery_1_2.rst
recovery_N,2026-12-24,hjp_engine,routed (J with HB1 to HB4 for hold); 9756 repeaters and 3022 hold buffers,22.3,0.0,1.6,0,not run,5067,engine_recovery_1_2.rst
recovery_O,2026-12-24,hjp_engine,detailed routing stopped at 120698 violations (N with nets of 60 um and more kept on M4 to M7),not run,not run,not run,0,120698,not run,engine_recovery_1_2.rst
recovery_P,2026-12-24,hjp_engine,routed (L with input port buffers; HB3 and HB4 for hold; setup repaired to 30 ps); 9431 repeaters and 1056 hold buffers,38.2,0.0,-0.1,0,not run,5131,engine_recovery_1_2.rst
recovery_Q,2026-12-24,hjp_engine,stopped at global route (P without port buffers; 10458 buffers in the second setup pass),not run,not run,not run,not run,not run,not run,engine_recovery_1_2.rst
recovery_R,2026-12-24,hjp_engine,routed and extracted (P with slice scan-output buffers; repair after routing; 5 gcell edges left to detailed routing); 8986 repeaters and 1401 hold buffers; flat hold +7.26 ps under the +7.30 bound,30.4,0.0,8.1,5,0,5157,engine_recovery_1_2.rst
recovery_S,2026-12-24,hjp_engine,routed and extracted (release 1.2: R with a delay cell on 4 ring inputs); 8990 repeaters and 1401 hold buffers; flat timing +33.78 ps and +9.27 ps,30.4,0.0,8.1,5,0,5157,engine_recovery_1_2.rst
recovery_T,2026-12-24,hjp_engine,routed and extracted (release 1.2: S with a buffer on 292 outputs driven by logic); 9241 repeaters and 1387 hold buffers; flat timing +34.45 ps and +9.37 ps,31.0,0.0,8.6,5,0,5190,engine_recovery_1_2.rst
errata_1,2026-12-24,hjp_slice,routed and extracted (release 1.3: ECO on release 1.2's slice; 22 cells added and none moved or removed; sign-off PASS),13.2,0.0,7.9,not run,0,3457,errata_1_3.rst
errata_engine,2026-12-24,hjp_engine,release 1.2's database extracted again with the slice of release 1.3 (DEF and netlist unchanged); sign-off FAIL on the pending goal and tool rows,35.9,0.0,9.3,not run,0,5190,errata_1_3.rst
relayout_slice_1,2026-12-24,hjp_slice,global route (release 1.4: clock nets at twice the spacing on M1 to M7; 40.9% of tracks),-8.7,not run,8.6,415,not run,4767,relayout_1_4.rst
relayout_slice_2,2026-12-24,hjp_slice,global route (the clock rule on M4 to M6; 37.5% of tracks),3.5,not run,8.7,191,not run,not run,relayout_1_4.rst
relayout_slice_3,2026-12-24,hjp_slice,routed and extracted (bound repair on the router's extraction; sign-off's extraction: factor 1 +19.29/+8.05 ps; bound -6.87/+1.46 ps),10.1,0.0,8.4,191,not run,not run,relayout_1_4.rst
relayout_slice_5,2026-12-24,hjp_slice,routed and extracted (repairs before routing aim 20 ps past the clock; dropped),14.2,0.0,10.1,470,not run,4890,relayout_1_4.rst
relayout_slice_7,2026-12-24,hjp_slice,routed and signed off (release 1.4 candidate: bound rounds on the open extractor; bound -10.17 ps on port paths and +3.61 ps hold),14.6,0.0,8.0,191,0,3531,relayout_1_4.rst
relayout_slice_8,2026-12-24,hjp_slice,routed (run 7 with an area weight of 100; bound -3.0 ps in the flow; no gain),not run,not run,not run,191,not run,not run,relayout_1_4.rst
relayout_engine_3,2026-12-24,hjp_engine,global route stopped (port buffers in the first rows under the north slices),not run,not run,not run,32,not run,not run,relayout_1_4.rst
relayout_engine_6,2026-12-24,hjp_engine,routed (port buffers 10 um from the slices; merge output and skid regions; bound -33.9/+7.5 ps; 38398 placed),-2.7,-33.4,9.0,6,not run,not run,relayout_1_4.rst
relayout_engine_v2,2026-12-24,hjp_engine,routed (run 6 with both regions empty; bound -19.8/+6.1 ps; 36552 placed),9.1,0.0,8.4,3,not run,not run,relayout_1_4.rst
relayout_engine_v4,2026-12-24,hjp_engine,routed (no regions; M7 port wires at twice the spacing; bound -22.1/+6.1 ps; 40286 placed),2.4,0.0,11.3,3,not run,not run,relayout_1_4.rst
relayout_engine_v5,2026-12-24,hjp_engine,routed (output region and port spacing; bound -28.4/+4.8 ps; 43761 placed),-4.1,-58.2,10.8,2,not run,not run,relayout_1_4.rst
relayout_engine_v6,2026-12-24,hjp_engine,routed (release 1.2's ports and no regions with the clock rule and the bound repair; bound +0.4/-5.2 ps on one endpoint; 34601 placed),27.6,0.0,9.7,4,not run,not run,relayout_1_4.rst
relayout_engine_v7,2026-12-24,hjp_engine,routed (v6 with a hold margin of 3 ps in the bound rounds; bound +4.0/-5.3 ps on one endpoint; 34514 placed),31.6,0.0,9.7,4,not run,not run,relayout_1_4.rst
relayout_engine_v8,2026-12-25,hjp_engine,routed (v7 with an RVT buffer at the hold endpoint left by the bound rounds; bound -1.0/+3.1 ps; 34515 placed),31.8,0.0,8.5,4,not run,not run,relayout_1_4.rst
relayout_engine_v8b,2026-12-25,hjp_engine,routed (v8 with an LVT buffer; bound +4.0/+3.1 ps; 34515 placed; sign-off stopped on 26 slew pins at slice ar_id outputs),31.8,0.0,8.5,4,not run,not run,relayout_1_4.rst
relayout_engine_v9,2026-12-25,hjp_engine,routed (v8 with a 10 ps hold margin before routing; bound -6.7/+3.1 ps; 34383 placed),31.4,0.0,8.5,2,not run,not run,relayout_1_4.rst
relayout_engine_v10,2026-12-25,hjp_engine,routed (merge output region 30 um wide; bound +2.9/+3.0 ps; 36063 placed; 36 result registers over 44 um),32.7,0.0,8.2,1,not run,not run,relayout_1_4.rst
relayout_engine_v11,2026-12-25,hjp_engine,global route stopped (output region 22 um and skid region; 29 edges over),not run,not run,not run,29,not run,not run,relayout_1_4.rst
relayout_engine_v12,2026-12-25,hjp_engine,global route stopped (output region 12 um and skid region; 102 edges over),not run,not run,not run,102,not run,not run,relayout_1_4.rst
relayout_engine_v13,2026-12-25,hjp_engine,routed (output region 12 um with free skid registers; bound +11.0/+1.6 ps; 34816 placed),31.8,0.0,8.5,8,not run,not run,relayout_1_4.rst
relayout_engine_v14,2026-12-25,hjp_engine,routed (v13 with buffers at 13 slice ar_id outputs; bound +10.98/+1.57 ps; 34829 placed),31.8,0.0,8.5,8,not run,not run,relayout_1_4.rst
relayout_engine_v15,2026-12-25,hjp_engine,routed (ring delay cells under 20 ps; sign-off stopped before drc with 24 checks passed; bound on sign-off's extraction +1.82/-1.04 ps at ring_in_data[22]; 34829 placed),31.8,0.0,8.5,8,not run,not run,relayout_1_4.rst
relayout_engine_v16,2026-12-25,hjp_engine,signed off (FAIL: faults not judged; goals open); every ring input with a delay cell; bound +1.83/+0.69 ps on sign-off's extraction; 34833 placed,31.0,0.0,10.3,8,0,5260,relayout_1_4.rst
relayout_slice_8,2026-12-25,hjp_slice,signed off (mended RTL; FAIL on the pin fault's missing top abstract and the record only),9.9,0.0,5.6,not recorded,0,3602,relayout_1_4.rst
relayout_engine_v17,2026-12-25,hjp_engine,global route stopped (mended RTL; 14 edges over against 8 allowed),not run,not run,not run,14,not run,not run,relayout_1_4.rst
relayout_engine_v18,2026-12-25,hjp_engine,routed (16 edges allowed; 40225 placed and 15400 repeaters behind the slice's HB1xp67 output buffers),21.0,0.0,8.8,14,0,not run,relayout_1_4.rst
relayout_slice_9,2026-12-25,hjp_slice,signed off (output buffers held at BUFx4; FAIL setup on ar_ready into u_issue.u_ar_gate),-9.7,-51.8,9.6,not recorded,0,3543,relayout_1_4.rst
relayout_engine_v19,2026-12-25,hjp_engine,global route stopped (21 edges over against 16 allowed),not run,not run,not run,21,not run,not run,relayout_1_4.rst
relayout_engine_v20,2026-12-25,hjp_engine,signed off (FAIL: slew 341 ps at a slice output's far load; levels; goals and faults open); 34019 placed,9.6,0.0,9.9,21,0,5210,relayout_1_4.rst
relayout_engine_v21,2026-12-25,hjp_engine,routed (slice outputs' edge check over the whole net; one BUFx12f); not signed off,not run,not run,not run,21,0,not run,relayout_1_4.rst
relayout_slice_10,2026-12-25,hjp_slice,signed off (PASS; request register's gate clocked near the mean),3.9,0.0,10.4,222,0,3553,relayout_1_4.rst
relayout_engine_v22,2026-12-25,hjp_engine,routed (40077 placed: 7711 buffers kept by the setup repair on global routes),14.0,0.0,8.4,2,0,not run,relayout_1_4.rst
relayout_engine_v23,2026-12-25,hjp_engine,stopped (buffer cap on the global routes' repair did not hold),not run,not run,not run,2,not run,not run,relayout_1_4.rst
relayout_engine_v24,2026-12-25,hjp_engine,signed off (FAIL: levels; faults not judged; flat -1.65 ps; bound -44.38 ps); 33100 placed,1.5,0.0,10.2,5,0,5084,relayout_1_4.rst
relayout_engine_v25,2026-12-25,hjp_engine,signed off (FAIL on faults: four stale pending rows; 13 of 13 faults caught; goals open on throughput); AR gates clocked 27 ps later; 33880 placed,28.0,0.0,7.9,19,0,5144,relayout_1_4.rst
