run,level,rtl,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
lane_01,ldc_lane,3d2aa1d,3_1 global placement (stopped),,,,,,10031,lane_01_placement_stall.rst
lane_02a,ldc_lane,bb6eda1,3_5 detailed placement (failed),,,,,,9505,lane_02_channel_legalization.rst
lane_02b,ldc_lane,bb6eda1,3_5 detailed placement (check failed),,,,,,9505,lane_02_channel_legalization.rst
lane_03,ldc_lane,bb6eda1,3_5 detailed placement,-601.9,-269763,5.6,0,,10292,lane_03_placed_timing.rst
lane_03r,ldc_lane,bb6eda1,3_6 setup repair on placement,-109.4,-44672,5.6,,,10313,lane_03_placed_timing.rst
lane_04,ldc_lane,46a105e+264d4f7 draft,3_5 detailed placement,-601.9,-118161,5.6,0,,10291,lane_04_second_cache_stage.rst
lane_04r,ldc_lane,46a105e+264d4f7 draft,3_6 setup repair on placement,-49.7,-5458,5.6,,,10316,lane_04_second_cache_stage.rst
top_01,ldc_top,46a105e,3_5 detailed placement,-1488.9,-917773,-6.0,27150,,10307,top_01_placement.rst
top_01r,ldc_top,46a105e,3_6 setup repair on placement,-743.6,-410867,-0.0,,,10316,top_01_placement.rst
top_02,ldc_top,46a105e,3_5 detailed placement,-918.5,-423770,-9.6,0,,10174,top_02_channel_blockages.rst
lane_05,ldc_lane,3df33e4,3_5 detailed placement (flow view),-200.2,-5033,,,,9426,lane_05_dadda_horner.rst
lane_05r,ldc_lane,3df33e4,3_6 setup repair on placement,-4.0,-23.8,0.5,,,9428,lane_05_dadda_horner.rst
top_03,ldc_top,b44ca58,3_5 detailed placement,-850.0,-360905,0.6,0,,10137,top_03_new_lane_views.rst
top_03r,ldc_top,b44ca58,3_6 setup repair on placement,-252.6,-18467,0.7,,,10150,top_03_new_lane_views.rst
top_04a,ldc_top,73911f8,3_6 setup repair on placement (port synchronizers merged),-218.4,-80573,-0.3,,,,top_04_port_syncs_and_tree.rst
top_04r,ldc_top,73911f8,3_6 setup repair on placement,-63.3,-5878,1.4,,,,top_04_port_syncs_and_tree.rst
top_04c,ldc_top,d8d6ae3,4_1 clock tree (legalization failed),,,,,,,top_04_port_syncs_and_tree.rst
top_05,ldc_top,87bff34,4_1 clock tree (global route stopped on pin access),-135.0,-73237,10.5,,,,top_04_port_syncs_and_tree.rst
lane_06,ldc_lane,3df33e4,6 GDS,-4.8,-7.0,-3.8,0,4,10421,lane_06_first_gds.rst
lane_06e1,ldc_lane,3df33e4,6 GDS after ECO round 1,-238.9,-238.9,-3.6,0,4,,lane_06_first_gds.rst
lane_06e2,ldc_lane,3df33e4,6 GDS after ECO round 2,4.2,0,7.2,0,4,,lane_06_first_gds.rst
top_06,ldc_top,e645ca7 without the stride register,4_1 clock tree (global route not completed),-43.5,-3111,10.1,,,,top_06_merges_and_staging.rst
top_07,ldc_top,e645ca7,4_1 clock tree (global route stopped on 38 overflows),-37.0,-554,7.6,38,,,top_06_merges_and_staging.rst
top_08,ldc_top,e645ca7,3_5 detailed placement (stopped: the lane of run lane_07 had moved its pins),,,,,,,top_06_merges_and_staging.rst
top_09,ldc_top,e645ca7,6 GDS (flow c512e9f; memories moved onto the M4 tracks before detailed routing),-61.7,-1515,-28.1,0,2,,top_06_merges_and_staging.rst
lane_07,ldc_lane,3df33e4 (flow e645ca7),6 GDS (ECO round stopped on DRT-1231),-2.2,-2.2,-2.3,0,0,10262,lane_07_bank_gap_and_grid.rst
lane_07e,ldc_lane,3df33e4 (flow c8f5928),6 GDS (ECO round on lane_07's routed database),4.3,0,3.6,0,0,10266.4,lane_07_eco_round.rst
top_10a,ldc_top,f297c87,4_1 clock tree with the lanes' views centred (stopped; placed again for the grid fix),-64.6,-18221,,,,,top_10_signoff_fixes.rst
top_10,ldc_top,f297c87 (flow c8f5928),6 GDS (lane of the ECO round merged),-119.0,-7574,-12.9,0,0,11538.2,top_10_signoff_fixes.rst
top_11,ldc_top,61e8461 (lane views of d5cfe61),6 GDS (routed base; sign-off --only),-32.1,-765,-6.7,0,0,11709.1,top_11_reset_and_tree.rst
top_11e,ldc_top,61e8461 (ECO round of d5cfe61),6 GDS (ECO round on top_11's routed database; sign-off --only),-14.8,-68,6.6,0,0,11733.3,top_11_reset_and_tree.rst
lane_08,ldc_lane,3df33e4 (flow 6a95608),5_1 global route (trials of the grid halo, tree and trunk rule; not routed),-0.7,,,0,,10170.9,lane_08_tree_grid_trials.rst
lane_09,ldc_lane,3df33e4 (flow 6a95608),6 GDS (routed base),-4.3,-12.4,0.0,0,0,10171.1,lane_09_routed.rst
lane_09e,ldc_lane,3df33e4 (flow 6a95608),6 GDS (ECO round on lane_09's routed database; whole sign-off),4.3,0,7.9,0,0,10178.0,lane_09_routed.rst
top_12a,ldc_top,61e8461 (flow 5916443; lane views of lane_09 at its tree),4 clock tree with the settings of top_11 (read after the tree and stopped in global route; the tree fixes of 0a66994 followed),,,,,,,top_12_tree_balance.rst
top_12,ldc_top,61e8461 (flow 23d175b; lane views of lane_09 at its tree),6 GDS (routed base; sign-off --only),-38.8,-794,-23.0,0,0,11645.8,top_12_tree_balance.rst
top_12e,ldc_top,61e8461 (flow 23d175b with the ECO script of 705cff4; lane views of lane_09's ECO round),ECO round on top_12's routed base (repair read setup +4.0 ps; stopped in its detailed routing to free memory for top_13),,,,,,,top_13_tree_memories.rst
top_13,ldc_top,61e8461 (flow 250da30; placement of top_12; lane views of lane_09's ECO round),6 GDS (routed base; sign-off --only),-53.0,-377,-7.2,0,0,11475.9,top_13_tree_memories.rst
top_13e,ldc_top,61e8461 (flow 250da30; placement of top_12; lane views of lane_09's ECO round),6 GDS (ECO round on top_13's routed database; whole sign-off SIGNOFF FAIL on the static drop),-16.4,-26,3.9,0,0,11350.1,top_13_tree_memories.rst
top_12r,ldc_top,61e8461 (flow 23d175b),sign-off --only rtl on top_12's routed base (633 registers and 58 macro inputs differ; 934 open points traced to synthesis merges and copies),,,,,,,top_12_rtl_comparison.rst
top_14,ldc_top,e83609b (lane-current grid and registers kept by name; synthesized against lane_09's ECO-round views),6 GDS (routed base; ORFS final report),-22.4,-781,2.7,0,0,,top_14_grid.rst
top_14e,ldc_top,e83609b (lane-current grid and registers kept by name; synthesized against lane_09's ECO-round views),6 GDS (ECO round; whole sign-off SIGNOFF FAIL on DRC at the lane edges and the lane's stale report),-21.9,-367,5.9,0,260,11506.8,top_14_grid.rst
top_14e2,ldc_top,e83609b (flow eco.tcl with ECO_SETUP_MARGIN),6 GDS (second ECO round from the first one's extraction with a 30 ps setup margin; sign-off --only slack and electrical),-16.8,-245,,0,,,top_14_grid.rst
top_14g,ldc_top,61e8461 (top_13's databases),drop trials: top_13's sign-off drop script again with one layer held ideal and with grids redrawn on its global route database (VDD 6.03% to 2.23%),,,,,,,top_14_grid.rst
lane_09r,ldc_lane,3df33e4 (lane_09's ECO round; tree of 7de6339),whole sign-off again on the same database (SIGNOFF OPEN; 23 checks pass) to renew the report that the top's levels check reads,4.3,,7.9,0,0,,top_14_grid.rst
top_15,ldc_top,e83609b with the lane stub ends of flow/top/post_pdn.tcl (4ebebf5),5 GRT (top_14's synthesis; floorplan to global route again; flow's repair after global route -37.8 ps; detailed route stopped in its third iteration for top_16),-37.8,,,0,,,top_14_grid.rst
top_16,ldc_top,e83609b with the merge region kept (93e079a),5 GRT (global route after the hold repair -24.4 ps; detailed route ended with the machine's shutdown in its third iteration),-24.4,-106.1,,0,,,top_16_merge_region.rst
lane_10,ldc_lane,3df33e4 (flow 6a95608; flows on 14 threads from 6da6dc3),6 GDS (lane_09 rebuilt on a new machine; ECO round; whole sign-off SIGNOFF OPEN),4.3,0,6.5,0,0,10066.1,top_16_merge_region.rst
top_17,ldc_top,e83609b (flow 6da6dc3; lane views of lane_10's ECO round),6 GDS (top_16 rebuilt; routed base -29.2 ps in the flow's final report; ECO round; whole sign-off SIGNOFF FAIL on port skew and two stale DRC pending rows),-16.9,-19.1,6.9,0,0,11590.5,top_16_merge_region.rst
lane_11,ldc_lane,3df33e4 (flow 09d51b8: ECO round extracting each pass in a session of its own),6 GDS (lane_10 rebuilt on a new machine; the first ECO round extracted in its own session and failed sign-off LVS on seven 3 nm M2 stubs; round run again; whole sign-off SIGNOFF OPEN with lane_10's figures),4.3,0,6.5,0,0,10066.1,top_19_tree_leaves.rst
top_18,ldc_top,e83609b (flow 3ff7d1e: memories on leaf buffers of their own; remote sinks moved to nearer leaves),4 CTS (second checkout; lane views of lane_11's tree; top registers 482.0 to 520.7 ps at placement against 482.0 to 551.5 ps with the old rules),,,,,,,top_19_tree_leaves.rst
top_19,ldc_top,e83609b (flow 11a129d; lane views of lane_11's ECO round),6 GDS (routed base -23.3 ps; ECO round of two extracted passes; whole sign-off SIGNOFF FAIL only on the port skew's stale pending row; port skew and flat tree met),-9.7,-57.7,8.1,0,0,11551.2,top_19_tree_leaves.rst
top_20,ldc_top,e83609b (flow ffb3f98: ECO repair timed with the placement estimate; lane views of lane_11's ECO round),6 ECO round on top_19's routed base (two passes; own extraction -17.7 then -11.8 ps and 16 slew pins; stopped in the final report; not signed off),-11.8,,8.2,,,,top_21_eco_sources.rst
top_21,ldc_top,e83609b (flow aa66a3d: late leaves for input capture registers; three passes; lane views of lane_11's ECO round),6 ECO round on top_19's routed base (first attempt stopped by the kernel at 31 GB beside lane_12; second: -23.2 then -10.1 ps and 16 slew pins; third pass stopped on a segmentation fault in the setup repair; database lost),-10.1,,8.2,,,,top_21_eco_sources.rst
lane_12,ldc_lane,3df33e4 (flow 806d998: row-end placement blockages; ECO round of 4a736d4: placement estimate, no buffer removal),6 GDS (second checkout; first detailed routing stopped beside top_21; routed again alone; ECO round of one pass; whole sign-off SIGNOFF FAIL only on the static drop's stale pending row; VDD 0.322% and VSS 0.338%),5.1,0,5.5,0,0,10059.5,top_21_eco_sources.rst
top_22a,ldc_top,e83609b (flow: gaze region with the west channel's end open; lane views of lane_12's ECO round),4 CTS (stopped: APB registers and a counter's carry chain drawn into the open channel end; tree repair stalled at -351.5 ps),,,,,,,top_22_gaze_region.rst
top_22,ldc_top,e83609b (flow ca471b4 and ef0fffb: gaze region under the channel's blockage; slew buffers in the ECO round; lane views of lane_12's ECO round),6 GDS (routed base -72.0 ps; ECO round of two passes with ECO_PASSES=2 after two rounds stopped before routing; whole sign-off SIGNOFF FAIL on the AXI port registers' skew and the stale slack and slew pending rows; flat tree skew 112.1 ps),10.0,0,8.0,0,0,11883.5,top_22_gaze_region.rst
lane_13,ldc_lane,3df33e4 (flow ef0fffb; rebuilt on a new machine for the top's views),6 GDS (ECO round of one pass; whole sign-off SIGNOFF OPEN with 24 checks passing; every sign-off figure equal to lane_12's),5.1,0,5.5,0,0,10059.5,top_23_rtl_mends.rst
top_23a,ldc_top,46e7418 (RTL of the six mends; flow with branch buffers split; lane views of lane_13),5 global route (stopped: overflow along the west staging buffer's pin edge and above it never cleared after the tree repair ended at -30.3 ps),,,,38,,,top_23_rtl_mends.rst
top_23,ldc_top,46e7418 (RTL of the six mends; flow ccb5973: branch buffers over 12 leaves split; staging buffers 26 um from the north edge with an 18 um channel; lane views of lane_13),6 GDS (routed base; global route without overflow; ECO round not run; whole sign-off of the base SIGNOFF FAIL: setup and slew before the ECO round; VSS drop 2.68%; RTL comparison on a dropped planner register; die area over its goal),-53.0,-3162.7,,0,0,15077,top_23_rtl_mends.rst
top_24,ldc_top,0adcb0a (RTL: planner search register without its constant bit; flow a85347e: spine and placement density 0.65, remote leaf groups; lane views of lane_13),6 GDS (ECO round of two passes; whole sign-off SIGNOFF FAIL only on six stale pending rows (removed) and the open levels and bench items; die 156,537 um2; flat skew 78.9 ps),3.1,,8.2,0,0,,top_24_closure.rst
top_23eco,ldc_top,46e7418 (ECO round on run top_23's routed base),6 ECO round (stopped in its first pass's detailed routing at 43.7 GB beside run top_24's global route; superseded by top_24),,,,,,,top_24_closure.rst
top_25,ldc_top,d8f5a47 (RTL: raised limit and aborted start; flow as top_24; lane views of lane_13),5_1 global route (stopped: overflow 134 to 1131 over seven rounds of 30 iterations above the staging buffers),,,,134,,,top_25_ring_presetn.rst
top_25b,ldc_top,d8f5a47 (RTL as top_25; flow 37e8c53: staging buffers 30 um from the north edge; lane views of lane_13; 10 threads to global route and 14 for detailed route),6 GDS (routed base; global route 0 overflow after 25 extra iterations; detailed route 0 violations; ECO round and sign-off not run),-228.6,-35463.4,,0,0,,top_25_ring_presetn.rst
top_25b_eco,ldc_top,d8f5a47 (ECO round of three passes on run top_25b's routed base; flow ee3a488),6 GDS (whole sign-off SIGNOFF FAIL: setup -8.5 ps on 13 endpoints; 2 slew pins at SS; AXI port registers' skew 77.1 ps; one router spacing violation at u_broadcaster0's staging memory; DRC and LVS pass; flat skew 112.2 ps),-8.5,-45.8,8.1,0,1,15421.1,top_25_ring_presetn.rst
