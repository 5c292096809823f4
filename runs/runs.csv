run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,die_um2,record
first synthesis,dwh_tile,2cd674b,synthesis,,,,,,15327,2408,,01_first_synthesis.rst
first synthesis,dwh_top,9cde2f3,synthesis,,,,,,53744,63043,,01_first_synthesis.rst
tile first layout,dwh_tile,2cd674b,place,-4.2,-4.2,18.0,,,16703,,4593,02_tile_first_layout.rst
tile first layout,dwh_tile,2cd674b,cts,14.6,0,12.7,,,,,4593,02_tile_first_layout.rst
tile first layout,dwh_tile,2cd674b,route,13.7,0,20.5,0,0,17748,,4593,02_tile_first_layout.rst
top gap 10 spine 30,dwh_top,9cde2f3,place,-189,,,151672,,,,190531,03_top_floorplan_spacing.rst
top gap 20 spine 40,dwh_top,9cde2f3,place,-52.6,-3742,25.9,20536,,108903,,224210,03_top_floorplan_spacing.rst
top gating and inputs,dwh_top,4197a9a,synthesis,-69.8,-2657,,,,57360,100692,,05_top_gating_and_inputs.rst
top placement run E,dwh_top,b4bae34,place,-7.3,-7.3,20.8,72,,76486,10981,249993,06_top_placement_closure.rst
top placement clean rebuild,dwh_top,b4bae34,place,-18.4,-18.4,25.2,577,,76467,11003,249993,06_top_placement_closure.rst
top first clock tree,dwh_top,b4bae34,cts,-43.8,-2150.8,4.2,,,88764,,249993,06_top_placement_closure.rst
top first global route,dwh_top,b4bae34,grt,-119.7,-18254.6,8.5,1095,,100300,,249993,06_top_placement_closure.rst
tile finished,dwh_tile,50c7e02,final,18.0,0,9.0,0,0,18931,3100,4593,07_tile_signoff.rst
top R4 global route,dwh_top,13f1454,grt,-163.2,-9808,-12.7,58,,90569,,249993,08_top_route_attempt.rst
top R5 detailed route,dwh_top,13f1454,route,-103.7,-43356,-7.6,,449785,88103,,249993,08_top_route_attempt.rst
top R6 spine 64 um,dwh_top,13f1454,route,-96.6,-3060,-4.0,,200400,88590,,277141,08_top_route_attempt.rst
port stages,dwh_top,5054f1f,synthesis,-222.7,-35192,,,,61378,101662,,09_tile_port_stages.rst
tile after assertions left,dwh_tile,5054f1f,final,18.0,0,9.0,0,0,18931,3100,4593,09_tile_port_stages.rst
top accumulators mid-row,dwh_top,d3c0be3,place,-449.6,-41610,,45362,,85681,,,10_top_routed.rst
top final floorplan,dwh_top,d3c0be3,place,-807.2,-153190,,74,,82354,,305697,10_top_routed.rst
top final floorplan,dwh_top,d3c0be3,cts,-209.2,-27141,1.7,,,91221,,305697,10_top_routed.rst
top final floorplan,dwh_top,d3c0be3,grt,-223.3,-172068,-3.9,130,,101529,,305697,10_top_routed.rst
top final floorplan,dwh_top,d3c0be3,route,-228.8,-160131,-6.9,,1742,101529,14624,305697,10_top_routed.rst
route by passes,dwh_top,42a67dd,route,-229.6,-161648,-6.9,,743,101529,14624,305697,12_acc_lane_pipeline.rst
lanes pipelined,dwh_top,a152784,cts,-53.9,,6.4,,,96193,,305697,12_acc_lane_pipeline.rst
lanes pipelined,dwh_top,a152784,grt,-70.4,,-1.0,126,,101556,,305697,12_acc_lane_pipeline.rst
lanes pipelined,dwh_top,a152784,final,-95.1,-4936,-1.1,,2607,101556,15808,305697,12_acc_lane_pipeline.rst
lanes pipelined 40 passes,dwh_top,5af2ae8,final,-83.2,-4147,-1.2,,0,101556,15808,305697,12_acc_lane_pipeline.rst
scatter relay,dwh_top,686713e,cts,-70.4,,1.1,,,102545,,305697,13_scatter_relay.rst
scatter relay,dwh_top,686713e,grt,-32.4,,3.8,249,,109112,,305697,13_scatter_relay.rst
scatter relay,dwh_top,686713e,final,-33.2,-128,-7.0,,0,109112,16698,305697,13_scatter_relay.rst
routed repair,dwh_top,084543c,route,-33.2,-128,-7.0,,0,109112,,305697,14_routed_repair.rst
routed repair,dwh_top,084543c,eco,6.5,0,3.2,,0,109124,,305697,14_routed_repair.rst
routed repair,dwh_top,084543c,final,6.5,0,3.2,,0,109124,16700,305697,14_routed_repair.rst
clean make signoff,dwh_tile,f39a0d1,signoff,18.0,0,9.0,,0,18931,3100,4593,17_clean_signoff.rst
clean make signoff,dwh_top,f39a0d1,signoff,9.6,0,4.9,,0,109124,16703,305697,17_clean_signoff.rst
drc draw seeds 101 and 102 (ended out of memory),dwh_top,f39a0d1,drc,,,,,,,,305697,18_top_drc_draws.rst
drc draw seed 101,dwh_top,5690a56,drc,,,,,0,,,305697,18_top_drc_draws.rst
drc draw seed 102,dwh_top,c46cdcc,drc,,,,,0,,,305697,18_top_drc_draws.rst
drc draw seed 103 (stopped),dwh_top,c46cdcc,drc,,,,,,,,305697,18_top_drc_draws.rst
CI on a clean clone (design-file check),dwh_top,54a679d,ci,,,,,,,,305697,17_clean_signoff.rst
CI on a clean clone,dwh_top,5690a56,ci,,,,,,,,305697,17_clean_signoff.rst
top parasitics check alone,dwh_top,f39a0d1,parasitics,,,,,,,,305697,21_planted_faults.rst
tile own-port bench,dwh_tile,47006cc,signoff,18.0,0,9.0,,0,18931,3100,4593,19_tile_bench.rst
planted faults,dwh_tile,db70065,faults,,,,,,,,4593,21_planted_faults.rst
planted faults,dwh_top,db70065,faults,,,,,,,,305697,21_planted_faults.rst
hand-off views,dwh_top,78d3aaf,handoff,,,,,,109124,16703,305697,20_handoff_views.rst
hand-off timing check (CRPR; reset ports),dwh_top,5f8f626,handoff,,,,,,,,305697,22_handoff_timing.rst
drc draw seed 103,dwh_top,60c622b,drc,,,,,0,,,305697,18_top_drc_draws.rst
make handoff (release run),dwh_top,28eec3c,handoff,,,,,,109124,16703,305697,23_release_run.rst
release sign-off,dwh_tile,28eec3c,signoff,18.0,0,9.0,,0,18931,3100,4593,23_release_run.rst
drc draw seed 104 (ended out of memory),dwh_top,28eec3c,drc,,,,,,,,305697,23_release_run.rst
drc draw seed 104 (ended out of memory again),dwh_top,28eec3c,drc,,,,,,,,305697,23_release_run.rst
release sign-off,dwh_top,28eec3c,signoff,9.6,0,4.9,,0,109124,16703,305697,23_release_run.rst
drc draw seed 104,dwh_top,394a7e2,drc,,,,,0,,,305697,18_top_drc_draws.rst
drc draw default again,dwh_top,394a7e2,drc,,,,,0,,,305697,18_top_drc_draws.rst
drc windows cut again for seeds 101 to 103 (stopped after the cut),dwh_top,394a7e2,drc,,,,,,,,305697,18_top_drc_draws.rst
reset check with the tile bench in four states,dwh_tile,7767405,verify,,,,,,,,,24_reset_bench_runs.rst
faults check with run_left_unknown (5 of 5),dwh_tile,28de77b,faults,,,,,,,,,24_reset_bench_runs.rst
reset check with the top bench in four states too,dwh_top,0f42937,verify,,,,,,,,,24_reset_bench_runs.rst
reset probe (205 reset assignments),dwh_top,0f42937,verify,,,,,,,,,24_reset_bench_runs.rst
planted fault cdc_pending_left_unknown by hand,dwh_top,5d6f259,faults,,,,,,,,,24_reset_bench_runs.rst
top faults check with cdc_pending_left_unknown (4 of 4),dwh_top,169d469,faults,,,,,,,,,24_reset_bench_runs.rst
CI (.ci/run on a clean clone; 2532 s beside drc draws),dwh_top,8098a52,ci,,,,,,,,,18_top_drc_draws.rst
drc draw seed 105,dwh_top,394a7e2,drc,,,,,0,,,305697,18_top_drc_draws.rst
drc draw seed 106,dwh_top,394a7e2,drc,,,,,0,,,305697,18_top_drc_draws.rst
drc draw seed 107,dwh_top,394a7e2,drc,,,,,0,,,305697,18_top_drc_draws.rst
CI (.ci/run on a clean clone; 1802 s),dwh_top,e9793df,ci,,,,,,,,,18_top_drc_draws.rst
release 1.0 rebuilt on a new machine (DEFs hashed),dwh_top,6d7680f,layout,5.7,0,8.2,,0,109172,16703,305697,25_release_1_1_eco.rst
tile drc draw default,dwh_tile,6d7680f,drc,,,,,0,,,4592.8,25_release_1_1_eco.rst
tile drc draw seed 1,dwh_tile,6d7680f,drc,,,,,0,,,4592.8,25_release_1_1_eco.rst
tile drc draw seed 2,dwh_tile,6d7680f,drc,,,,,0,,,4592.8,25_release_1_1_eco.rst
tile drc draw seed 3,dwh_tile,6d7680f,drc,,,,,0,,,4592.8,25_release_1_1_eco.rst
tile drc draw seed 4,dwh_tile,6d7680f,drc,,,,,0,,,4592.8,25_release_1_1_eco.rst
tile drc draw seed 5 (stopped once all 49 windows were read),dwh_tile,6d7680f,drc,,,,,,,,4592.8,25_release_1_1_eco.rst
ECO run 1 (cones copied whole),dwh_top_eco1,8e1e71f,eco,-321.2,,-4.4,,0,,,305697,25_release_1_1_eco.rst
ECO run 2 (cones stop at layout nets of the same function),dwh_top_eco1,8e1e71f,eco,-205.6,,1.0,,0,,,305697,25_release_1_1_eco.rst
ECO run 3 (registered carry; correction in the core),dwh_top_eco1,8e1e71f,eco,-360.8,,2.9,,0,,,305697,25_release_1_1_eco.rst
ECO run 4 (post-route repair rounds; stopped on fill overlaps),dwh_top_eco1,8e1e71f,eco,,,,,,,,305697,25_release_1_1_eco.rst
ECO run 5 (hold repair before the route; stopped),dwh_top_eco1,8e1e71f,eco,,,,,,,,305697,25_release_1_1_eco.rst
ECO run 6 (count at production),dwh_top_eco1,8e1e71f,eco,-48.1,,5.4,,0,,,305697,25_release_1_1_eco.rst
ECO run 7 (start nets held; nearest register copies),dwh_top_eco1,1c5b609,eco,-64.8,,7.5,,0,,,305697,25_release_1_1_eco.rst
ECO run 8 (new loads split behind one buffer),dwh_top_eco1,faa99c2,eco,-99.5,,7.2,,0,,,305697,25_release_1_1_eco.rst
ECO run 9 (flops at their clock neighbour),dwh_top_eco1,faa99c2,eco,-132.8,,7.7,,0,,,305697,25_release_1_1_eco.rst
partial sign-off on run 9 (equiv and frozen fail),dwh_top_eco1,faa99c2,signoff,,,,,,,,305697,25_release_1_1_eco.rst
equivalence of run 9 with the RTL (undecided after 1800 s),dwh_top_eco1,faa99c2,verify,,,,,,,,305697,25_release_1_1_eco.rst
ECO run 10 (inverted register copies; second folder),dwh_top_eco1,faa99c2,eco,-133.2,,7.7,,0,,,305697,25_release_1_1_eco.rst
ECO run 11 (gate by its flop; stopped at placement),dwh_top_eco1,faa99c2,eco,,,,,,,,305697,25_release_1_1_eco.rst
ECO run 12 (old cones not reused; proved equal to synthesis),dwh_top_eco1,faa99c2,eco,-157.5,,8.2,,0,,,305697,25_release_1_1_eco.rst
mutants of the new lines (31 of 34 killed; 2 survive),dwh_top_eco1,92ddb57,mutants,,,,,,,,,25_release_1_1_eco.rst
partial sign-off on run 12 (equiv and frozen pass),dwh_top_eco1,83434a8,signoff,,,,,,,,305697,25_release_1_1_eco.rst
ECO run 13 (copy cleared through its gate; not equal to synthesis),dwh_top_eco1,f17eb66,eco,5.7,,4.3,,0,,,305697,25_release_1_1_eco.rst
proof of ECO run 13 (fails; 18 points differ),dwh_top_eco1,f17eb66,verify,,,,,,,,305697,25_release_1_1_eco.rst
ECO run 14 (tree copies only; proof fails on 13 points),dwh_top_eco1,6490189,eco,5.7,,4.3,,0,,,305697,25_release_1_1_eco.rst
ECO run 15 (biased patterns; proved equal to synthesis),dwh_top_eco1,c510b2f,eco,5.7,,4.5,,0,,,305697,25_release_1_1_eco.rst
CI (.ci/run on a clean clone; 3946 s beside ECO runs),dwh_top,6c71c00,ci,,,,,,,,,25_release_1_1_eco.rst
bench on the RTL before the snapshot repair (fails: snapshot and core_reset runs),dwh_top,cbffcf8,bench,,,,,,,,,26_snapshot_repair.rst
bench with white-box checks after the snapshot repair (12 runs pass),dwh_top,69060c1,bench,,,,,,,,,26_snapshot_repair.rst
tile rebuilt (DEF equal to release 1.0),dwh_tile,69060c1,layout,18.0,,9.0,,0,18931,,4593,26_snapshot_repair.rst
tile sign-off with the release bars (SIGNOFF PASS),dwh_tile,69060c1,signoff,18.0,,9.0,,0,18931,3100.4,4593,26_snapshot_repair.rst
top run 1 with the snapshot repair (flat FF hold -7.4 ps on 69 inputs),dwh_top,69060c1,layout,7.6,0,8.1,,0,107665,17042.8,305697,26_snapshot_repair.rst
partial sign-off of the top run 1 (lock to equiv and mutants pass),dwh_top,69060c1,signoff,,,,,,,,,26_snapshot_repair.rst
top run 2 (inputs repaired for hold 15 ps early; flat FF hold +5.2 ps),dwh_top,f6927e4,layout,6.0,0,8.1,,0,108016,17075.1,305697,26_snapshot_repair.rst
second full top sign-off of the rebuilt layout (27 checks passed to ir; not ended; routing outstanding),dwh_top,0138c6a,signoff,12.8,,5.1,,,108016,,305697,26_snapshot_repair.rst
tile rebuilt at 0138c6a and signed off with the release bars (SIGNOFF PASS),dwh_tile,0138c6a,signoff,18.0,,9.0,,0,18931,3100.4,4593,26_snapshot_repair.rst
saturation run with drains ending on a carry (two carry mutants killed),dwh_top,771f703,bench,,,,,,,,,27_saturation_carry.rst
third full top sign-off of the rebuilt layout (SIGNOFF PASS; 30 passed; record renewed),dwh_top,643dc13,signoff,12.8,,5.1,,0,108016,17075.1,305697,26_snapshot_repair.rst
