run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,runtime_s,change,record
slice_place_1,gre_slice,3_place,45052,-77.1,-1338.8,34.8,not run,not run,7650,256,"depth 16, default ABC script",slice_first_pass.rst
slice_place_2,gre_slice,3_place,48560,9.1,0.0,30.1,not run,not run,8045,211,"depth 16, depth-oriented ABC script",slice_first_pass.rst
slice_place_3,gre_slice,4_global_route,37379,7.3,0.0,not read,12047,not run,6826,126,"depth 8, global route added",slice_congestion.rst
slice_strips,gre_slice,4_global_route (WNS -1517.5),37379,7.6,0.0,31.9,2314,not run,6777,417,"rows beside the banks cut, routability-driven",slice_congestion.rst
slice_gap_8,gre_slice,4_global_route (WNS -575.0),37379,11.7,0.0,30.6,2233,not run,6792,416,"bank rows 8.1 um apart",slice_congestion.rst
slice_gap_13,gre_slice,4_global_route (WNS -183.4),37379,9.7,0.0,31.7,1188,not run,6780,372,"bank rows 13.5 um apart",slice_congestion.rst
slice_sdfh_unrepaired,gre_slice,4_global_route (WNS -1279.2),31649,-688.6,-2438.4,not read,899,not run,not read,not read,"SDFHx1 mapping, scan enable unbuffered",slice_congestion.rst
slice_sdfh_13,gre_slice,4_global_route (WNS -536.8),31649,9.0,0.0,13.9,1082,not run,6719,not read,"scan enable repaired, rows 13.5 um apart",slice_congestion.rst
slice_gap_20,gre_slice,4_global_route (WNS -171.9),31649,6.0,0.0,not read,785,not run,not read,not read,"rows 20 um apart, gap from the environment",slice_congestion.rst
top_place_1,gre_top,3_place (stopped),83732,-383.1,not read,not read,not run,not run,not read,not read,"DFFHQN, first floorplan; stopped in repair, WNS at its start",top_first_pass.rst
top_place_2,gre_top,3_place,83732,-243.1,-6171.4,28.8,not run,not run,69556,779,"halo and pencil selects without the ready inputs",top_first_pass.rst
top_place_3,gre_top,3_place,57076,-142.4,-236325.2,12.9,not run,not run,not read,890,"SDFHx1, per-edge port enables, routability-driven",top_first_pass.rst
slice_sdfh_20,gre_slice,4_global_route (WNS -325.5),31649,6.0,0.0,14.9,778,not run,6714,362,"rows 20 um apart, the flow as committed",slice_congestion.rst
top_place_4,gre_top,3_place,57076,-148.8,-54547.3,12.9,not run,not run,66192,1840,"timing-driven, density margin 0.2",top_first_pass.rst
top_place_5,gre_top,3_place,55531,8.1,0.0,13.3,not run,not run,66005,584,"engine qualifiers, staging read valid, halo and pencil selects as registers",top_first_pass.rst
slice_final_1,gre_slice,5_1_grt (stopped),31649,2.7,0.0,-56.1,1836,not run,6949,not read,"clock tree, repair on global-route parasitics stalled 45 min (WNS at global route -363.4)",backend_first_pass.rst
slice_final_2,gre_slice,5_2_route (stopped),31649,2.7,0.0,-56.1,1828,164,6949,not read,"no repair after global route, detailed route stopped in its 23rd iteration",backend_first_pass.rst
top_place_6,gre_top,4_global_route (8 iterations),55531,-384.8,-1520.3,not read,13853,not run,66212,675,"placed on the slice's clocked views, elbow 45%",backend_first_pass.rst
top_place_e1,gre_top,4_global_route (8 iterations),55531,-413.0,-1560.6,not read,11528,not run,66329,1326,"elbow 38%",backend_first_pass.rst
top_place_e2,gre_top,4_global_route (8 iterations),55531,-373.9,-1569.6,not read,14640,not run,66211,1359,"elbow 45%, routability-driven",backend_first_pass.rst
slice_final_3,gre_slice,6_final,31649,-281.6,-49167.7,-98.8,1828,181,6949,2793,"12 detailed-route iterations, filler in the final stage",backend_first_pass.rst
top_final_1,gre_top,6_final,55531,-387.3,-259923.1,-106.9,11510,1564,66761,6143,"elbow 38%, M7 straps 21.6 um, chains from slice 3, early slice views, 3 detailed-route iterations",backend_first_pass.rst
slice_final_4,gre_slice,6_final,31649,-67.6,-804.3,9.9,0,0,7065,1523,"bank columns, leaves of 16 within 30 um, banks on register leaves, one ECO round",second_pass.rst
slice_cts1,gre_slice,5_1_grt,31649,-342.1,-95509.2,-181.9,2261,not run,6990,480,"first-pass placement, leaves of 16 within 30 um",second_pass.rst
slice_cts2,gre_slice,5_1_grt,31649,-226.4,-29257.8,-68.3,2229,not run,6993,529,"as slice_cts1, banks on leaf nets",second_pass.rst
slice_cts3,gre_slice,5_1_grt,31649,-316.4,-49892.0,-75.2,2152,not run,7067,582,"first-pass placement, leaves of 20 within 40 um, banks on register leaves",second_pass.rst
top_final_3,gre_top,6_final,55531,-385.8,-106124.6,-160.9,11242,2194,67053,6878,"RTL 23a1bf9, top grid with M8 and M9 mesh, leaves of 16, slice views before the bank columns, 3 detailed-route iterations, no ECO round",second_pass.rst
top_final_2,gre_top,5_1_grt,55531,-600.9,-431579.8,-231.6,10800,not run,not read,1377,"RTL 23a1bf9, first-pass grid, leaves of 30; stopped in detailed route for the grid change",second_pass.rst
slice_final_6,gre_slice,6_final,30765,-21.5,-23.7,-0.2,0,0,6877,1729,"RTL 80f680e, slice banks on own clock branches, scan enable tree, M5 straps 2.7 um, BIST enable not timed as data",third_pass.rst
slice_final_5,gre_slice,6_final,30765,-33.0,-387.6,-36.4,0,0,not read,not read,"RTL 80f680e, second-pass clock tree, BIST enable timed as data in the flow",third_pass.rst
top_place_6,gre_top,4_global_route,not read,(-194.9),(-10616.8),not read,923,not run,not read,not read,"slice 0 at the notch corner, slice 1 12 um below it, abstract without M6 strap-pair obstructions, M7 at 10.8 um over all slices",third_pass.rst
slice_final_7,gre_slice,6_final,30765,-20.8,-23.3,8.1,0,0,6878,not read,"slice_final_6's route, ECO delay cells at the gate input with most setup room on hold paths that repair left",fourth_pass.rst
top_place_7,gre_top,4_global_route,not read,(-339.6),(-14060.9),not read,237,not run,not read,2035,"top rebuilt on slice_final_7's LEF and Liberty from the floorplan, 30 global-route iterations",fourth_pass.rst
top_final_4,gre_top,6_final,not read,-261.3,-31686.0,-128.4,345,324,66704,not read,"top_place_7 with the clock balance, four detailed-route iterations (TOP_DROUTE_ITERATIONS=4), no ECO round; not through sign-off",fourth_pass.rst
slice_final_8,gre_slice,6_final,30765,6.7,0.0,8.0,0,0,6877,1981,"slice_final_7's route, ECO lightens hold cells on setup paths within 30 ps",fifth_pass.rst
top_place_8,gre_top,4_global_route (WNS -316.0),55425,-48.9,-95.5,13.5,196,not run,66024,4683,"the top of top_place_7 built again from a clean checkout on slice_final_7's views, global route before the tree",fifth_pass.rst
top_final_5,gre_top,5_1_grt (stopped),55425,(-406.8),(-34561.5),not read,321,not run,66753,not read,"top on slice_final_8's views, memories 3.24 um from the inner corner; stopped after the global route that follows the tree",fifth_pass.rst
top_final_6,gre_top,5_2_route,55425,(-259.9),(-8940.7),(-34.6),0,7,66663,not read,"trial: staging memories 15.24 um from the inner corner, on slice_final_7's views; four detailed-route iterations, no ECO or final stage",fifth_pass.rst
top_final_7,gre_top,6_final,55425,(-241.4),(-5149.1),(-107.1),0,4,66627,not read,"staging memories 15.24 um from the inner corner, on slice_final_8's views; four detailed-route iterations (69 minutes), no ECO round (TOP_ECO_ROUNDS=0), extracted wires; its sign-off was stopped by the machine's shutdown",sixth_pass.rst
top_final_8,gre_top,5_3_eco (stopped),55425,(-241.4),(-5149.1),(-107.1),0,4,not read,not read,"ECO round on top_final_7's route (extracted wires before repair); reroute stopped by DRT-1231 in its third iteration and started again, then ended by the machine's shutdown; typed from the log",sixth_pass.rst
top_place_10,gre_top,5_1_grt,58503,(-150.9),(-14024.5),(-59.1),0,not run,67088,3561,"RTL 0c04e39, brick and halo output queues of two entries, on slice_final_8's views, four threads beside another run; typed from the logs",seventh_pass.rst
top_final_9,gre_top,6_final,56944,-101.8,-7008.7,-49.3,0,7,66691,2768,"RTL 9be284c, flow e21ecdc, on slice_final_8's views; four detailed-route iterations (64 minutes), no ECO round (TOP_ECO_ROUNDS=0), extracted wires; signed off without drc; typed from the logs",seventh_pass.rst
top_final_9_eco,gre_top,6_final,56944,-128.1,-25127.0,4.1,0,4,not read,not read,"top_final_9's route with one ECO round, delay cells barred until hold repair (flow/eco.tcl of 288a730), extracted wires; reroute 59 minutes; not signed off; typed from the logs",seventh_pass.rst
top_final_10,gre_top,5_2_route,58503,-162.1,-15983.9,-69.6,0,12,67088,3562,"top_place_10 taken on from its global route at be5f43b; detailed route 70 minutes, extracted wires before the ECO round, in which it was stopped; typed from the logs",eighth_pass.rst
top_final_11,gre_top,6_final,58506,-87.5,-10454.1,-25.2,0,2,66942,3069,"RTL bc77922 (write-gate wake, read-pointer copies, gated scan outputs), flow 7370b9e, on slice_final_8's views; detailed route 68 minutes, no ECO round (TOP_ECO_ROUNDS=0), extracted wires; typed from the logs",eighth_pass.rst
top_place_12,gre_top,5_1_grt,58622,(-112.6),(-14359.7),(-63.7),0,not run,66891,2926,"trial: top_final_11's RTL with the slot read pointer in four copies (branch commit 40fb549, not on main), four threads beside other runs; typed from the logs",eighth_pass.rst
top_final_11_eco_hold,gre_top,5_3_eco,not read,-184.4,-22570.2,-1.3,0,2,not read,not read,"copy of top_final_11's route, one ECO round with setup repair left out (TOP_ECO_SETUP=0, commit 7370b9e), extracted wires; repair's estimate -50.8 ps; not taken to its final stage; typed from the logs",eighth_pass.rst
top_final_11_eco_grt_1,gre_top,5_3_eco (stopped),not read,(-82.5),(-9890.3),(-19.1),not run,not run,not read,103,"ECO on global-route wires from the kept guides (commit 6139a49) on top_final_11's route; repair_design stopped with RSZ-0074 (u_gather/net20230, route to 1 pin of 2); figures are the estimate before repair",ninth_pass.rst
top_final_11_eco_grt_2,gre_top,5_3_eco (stopped),not read,not read,not read,not read,not run,not run,not read,98,"as _1 with global_route first (commit 00560ef), which read the kept guides back in 14 s; the same RSZ-0074 stop",ninth_pass.rst
top_final_11_eco_grt_3,gre_top,5_3_eco (stopped),not read,not read,not read,not read,not run,not run,not read,68,"as _2 with every net's guides cleared (commit b55cc46): global_route routed no net (nets with detailed wires are left out) and the estimate stopped with EST-0005",ninth_pass.rst
top_place_13,gre_top,5_1_grt,58622,(-75.2),(-6141.7),(-88.7),0,not run,66891,3606,"power grid to global route (synthesis of top_place_12 reused); trial on branch f9 (not on main): M7 strap pair kept in the staging channel (pdn_top.tcl), slot read-pointer copies of 40fb549, no repair at global route; four threads beside other runs; hold miss at u_z_hold's gated clock",ninth_pass.rst
top_final_12,gre_top,6_final,58506,-18.2,-77.5,-7.2,0,9,67167,4270,"top_final_11's clock-tree database taken on from global route at 5193e62 with repair on global-route wires (flow/grt_repair.tcl: output buffers, clock relays, repair_design, setup and hold repair, margins 15 ps), no ECO round (TOP_ECO_ROUNDS=0); detailed route 71 minutes; extracted wires; typed from the logs",ninth_pass.rst
top_final_13,gre_top,5_1_grt (stopped),58622,(-1.4),not read,(-88.7),0,not run,not read,not read,"branch f9 at 373a47b from top_place_13's clock tree: repair at global route with margins 40 and 25 ps; setup repair -60.4 to -1.4 ps, hold repair on 11,148 endpoints stopped after 90 minutes in its first iteration; typed from the logs",ninth_pass.rst
top_final_12_eco_size,gre_top,6_final,58506,-8.9,-10.2,8.3,0,7,67173,4134,"copy of top_final_12's route with one ECO round of setup sizing and Vt swaps, no design repair, hold repair (ECO_SETUP_REPAIR=size, ECO_DESIGN_REPAIR=none, commit ca8209a's flow, f9 constraints with the slice-input slew limit), four threads; ECO 3,510 s of which detailed route 2,962 s, final stage 624 s; extracted wires; not signed off; typed from the logs",tenth_pass.rst
top_place_14,gre_top,5_1_grt,58622,(-81.0),(-9993.3),(-47.8),0,not run,66962,1293,"trial: top_place_13's placement, clock tree with the clock gates moved to the middle of their registers (CTS_GATE_MOVE_UM=40, 37 gates), global route without repair; four threads beside other runs; hold at FF on 378 endpoints; typed from the logs",tenth_pass.rst
top_final_14,gre_top,6_final,58622,-0.3,-0.3,-19.4,0,5,67303,7827,"branch f9 (RTL 40fb549, M7 strap pair in the staging channel, slice-input slew limit) from top_place_13's placement: clock gates moved to their registers (CTS_GATE_MOVE_UM=40, 37 gates), repair at global route with margins 40 and 15 ps, no ECO round (TOP_ECO_ROUNDS=0); detailed route 62 minutes; extracted wires; runtime from the clock tree on; typed from the logs",tenth_pass.rst
top_final_14_eco,gre_top,5_3_eco,58622,3.6,0.0,9.1,0,4,not read,3559,"copy of top_final_14's route with one ECO round of setup sizing and hold repair (ECO_SETUP_REPAIR=size, ECO_DESIGN_REPAIR=none) that also reroutes the nets of the detailed route's short (commit c9457ed), four threads; 1,721 nets changed; detailed route 1,970 -> 134 -> 84 -> 4 -> 4 violations (the two notch-edge spacing markers, the short gone), 21.5 GB; extracted wires; no final stage, not signed off; two earlier attempts were stopped for memory beside the sign-off; typed from the logs",tenth_pass.rst
top_final_15,gre_top,5_1_grt,58622,-60.5,-377.0,15.0,0,not run,67345,4049,"commit 5a8cbd6 from top_final_14's placement: no clock gate moved, repair at global route with tie cells beside their loads, test_mode and test_scan_en free during design repair and port buffers on the scan outputs (margins 40 and 15 ps); global-route estimate; stopped in its detailed route's first iteration; typed from the logs",eleventh_pass.rst
top_final_16,gre_top,6_final,58622,-62.7,-2305.2,10.0,0,1,67357,11558,"commit afae37a from top_final_14's placement: the gather's slot gates and the pot port's main gate moved to their registers (TOP_CTS_GATE_MOVE_NAMES), the constant-net repairs of top_final_15, detailed route 3,785 s with 2 violations, one ECO round (sizing, hold cells, marker nets rerouted) 3,248 s; extracted wires; runtime from the clock tree on, without a first final stage of 418 s that ran without the round; typed from the logs",eleventh_pass.rst
top_place_17,gre_top,5_1_grt,58622,-1.7,-4.0,14.3,0,not run,67371,5609,"commit 6d3a87c: grid with M5 straps at 2.7 um and the staging memories' grid halo at 0.5 um, placement, tree with the named gates moved, repair at global route; four threads beside top_final_16; global-route estimate; typed from the logs",eleventh_pass.rst
grid_trial_v1,gre_top,ir trial,58622,not run,not run,not run,not run,not run,not run,not read,"trial: top_final_14's final database with its grid rebuilt at a core M7 pitch of 10.8 um, scripts/ir_split.tcl with top_final_14's power: VDD 1.390%, VSS 1.390%, clock cells up to 1.377%/1.390%",eleventh_pass.rst
grid_trial_v2,gre_top,ir trial,58622,not run,not run,not run,not run,not run,not run,not read,"trial: as v1 with the built pitch and no M7 keep-out in the staging channel: VDD 1.497%, VSS 1.501%, unchanged",eleventh_pass.rst
grid_trial_v3,gre_top,ir trial,58622,not run,not run,not run,not run,not run,not run,not read,"trial: as v1 with the built pitch and the staging memories' grid halo at 0.5 um: VDD 1.417%, VSS 1.500%, clock cells up to 1.417%/1.500%",eleventh_pass.rst
grid_trial_v4,gre_top,ir trial,58622,not run,not run,not run,not run,not run,not run,not read,"trial: v3 with core M5 straps at 2.7 um: VDD 1.397%, VSS 1.193%, clock cells up to 1.037%/1.103%",eleventh_pass.rst
grid_trial_g0,gre_top,global route trial,58622,not run,not run,not run,0,not run,not run,277,"trial: global route of top_final_14's placement before the tree with the built grid, no repair, two threads: wire 1,621,002 um",eleventh_pass.rst
grid_trial_g4,gre_top,global route trial,58622,not run,not run,not run,0,not run,not run,273,"trial: as g0 with grid v4 built over the placement: M5 resource -5.6%, M3 -3.9%, wire 1,625,699 um",eleventh_pass.rst
ir_retry_16d,gre_top,sign-off ir,58622,not run,not run,not run,not run,not run,not run,1481,"signoff 1.6d, --only ir on top_final_14's database: VDD 5.8013%, VSS 6.156% at u_slice_3's one node, as before",eleventh_pass.rst
top_final_17,gre_top,6_final,58622,7.0,0.0,4.3,0,3,67401,12463,"commit 6d3a87c from top_place_17: detailed route 4,787 s with 3 violations, one ECO round (sizing, 199 hold cells, marker nets rerouted) 3,428 s leaving 3 markers, final stage 616 s; extracted wires at the flow's corners; sign-off read setup +2.1 ps at SS and hold +4.3 ps at FF; typed from the logs",twelfth_pass.rst
top_grt_18,gre_top,5_1_grt trial,58622,not run,not run,not run,not run,not run,not run,1074,"trial on top_place_17's tree: clock relays by load clusters with no floor on single loads (relays on the four slice and two bank clock nets) and the clock balance on global-route wires; stopped at the port-register report, which called all_fanout, a command that OpenROAD does not have; typed from the log",twelfth_pass.rst
top_grt_19,gre_top,5_1_grt trial,58622,not run,not run,not run,not run,not run,not run,1844,"trial: tree stage again with u_gather/u_z_hold/* among the gates to move (none moved, within 40 um), relays with the single-load floor and the 1.5 factor, the balance inside the repair's incremental route; the repair stopped on EST-0104 right after the balance; typed from the logs",twelfth_pass.rst
top_grt_20,gre_top,5_1_grt,58622,-9.5,-106.5,3.6,0,not run,67445,4026,"trial on top_grt_19's tree: 3 clock relays, the balance in an incremental route of its own (546 buffers, port registers 598.3 to 627.3 ps on the estimate, 0 over 45.5 ps), then the repair at global route; global-route estimate; not routed; typed from the log",twelfth_pass.rst
top_final_17e,gre_top,5_3_eco,58622,8.9,0.0,7.4,0,2,not read,8091,"commit b26c5e8's ECO round on top_final_17's routed database: hold cells moved to their loads (301 cells, 52 by more than 20 um), slew drivers sized up (5 cells), two marker passes that left net28505's M2 spacing at the notch corner; 0 pins over the slew limit on the extracted wires; ECO stage time only; final stage started after this row; typed from the log",twelfth_pass.rst
top_final_17e_signoff,gre_top,sign-off,58622,2.8,0.0,7.4,0,0,not read,6666,"sign-off of top_final_17e's final database at ef25000 (signoff 1.6d, -j 6, beside a detailed route): SIGNOFF FAIL with 25 passed; routing, drc and electrical fail only on pending rows that nothing fails under; open: clocks (port skew 61.0 ps, APB slew 163.9 ps), ir; setup at SS and hold at FF from the sign-off record; typed from the log",thirteenth_pass.rst
top_final_20,gre_top,6_final,58622,10.4,0.0,9.7,0,0,67448,7916,"top_grt_20 taken on at ef25000: detailed route 4,170 s with 8 violations, ECO round 3,143 s (first attempt killed by the out-of-memory handler), 159 Vt swaps and 52 hold cells, route clean, final stage 603 s; 3 slew pins on one net left; flow extraction; flat SS -0.5 ps and flat skew 106.0 ps; sign-off interrupted when the disk filled; typed from the logs",thirteenth_pass.rst
slice_final_9,gre_slice,6_final,30767,2.0,0.0,8.4,0,0,not read,not read,"RTL of 85c71d5 (registered BIST enable, slice test_mode timed outside scan shift); ECO round 1 routed -68.0 ps after a +10.5 ps estimate (an HB4xp67 hold cell behind a BUFx2 on write_index[1]), round 2 by sizing alone; flow extraction; sign-off SIGNOFF FAIL with 27 passed, slack -1.0 ps at SS on read_axis[1], 93.1 mW and 0.551% drop at the new virus; typed from the logs",fourteenth_pass.rst
slice_final_10,gre_slice,6_final,30767,6.6,0.0,7.5,0,0,not read,not read,"ECO setup margin 20 ps (routed +1.8 ps), then threshold swaps on 22 cells in the final stage and their nets routed again; flow extraction; sign-off SIGNOFF PASS with 28 checks, setup +3.4 ps, hold +8.6 ps, 93.1 mW, drop 0.551%; typed from the logs",fourteenth_pass.rst
top_grt_21,gre_top,5_1_grt,58758,0.1,0.0,14.2,0,not run,67534,3661,"RTL of this pass on slice_final_10's views, flow of d654f69; setup and hold after the repair at global route on its estimate (-141.4 ps and -53.9 ps after the balance, slice 3's test_mbist_en pin worst before repair at -98.9 ps); 2,212 cells added; detailed route started on twelve threads; typed from the log",fourteenth_pass.rst
top_final_21,gre_top,6_final,58758,13.4,0.0,8.5,0,7,67582,19233,"RTL of the fourteenth pass on slice_final_10, flow of this pass; the ECO routed at -118.2 ps (a hold cell at the far end of the fft_pencil_ready input wire) and the final threshold swaps (221) brought the flow to +13.4 ps; final stage steps after the DEF run again from its database; sign-off setup -13.1 ps on 32 endpoints, 2 slew pins, 457.4 mW; split drop 2.313%/2.141%; typed from the logs",fifteenth_pass.rst
top_final_21e,gre_top,6_1_eco,58758,8.0,0.0,8.5,0,0,67583,4135,"top_final_21's final database through the scripted ECO stage of 617bdf3: 36 clock leaf buffers one flavour slower, 2 repeaters, 1 driver stepped up, 10 nets routed again (route 0 markers, 0 nets without wire); flow extraction; sign-off setup +7.3 ps at SS, hold +8.5 ps at FF, slew 317.0 ps; typed from the logs",sixteenth_pass.rst
