# dwh_top global route, with setup and hold repaired on its parasitics at SS and FF

source $::env(FLOW_DIR)/top/read_corners.tcl
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Capacity
# M2 and M3 keep a third of their tracks for pin access. The upper layers only
# lose what the straps take, which the router counts already. Smaller reserves
# on M4 to M7 did not lower the overflow (0.1 and 0 raised it from 114 to 669).
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

global_route -congestion_report_file $reports/6_1_grt_congestion_before_repair.rpt -allow_congestion
estimate_parasitics -global_routing
puts [format "grt: before repair setup %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner SS] [sta::worst_slack -min -corner FF]]

# Repair on routed estimates
# As in the earlier steps, SLVT is left to the setup ends that still miss, hold
# cells are never SLVT, and the delay cells are freed for hold alone. Hold got
# its margin after the tree. Here a margin just under zero mends the ends that
# miss and pads far fewer of those that meet: on one database a margin of 5 ps
# took 6,076 cells, most of them on scan hops that met hold by a few ps, and
# -0.5 ps took 1,751.
set slvt [get_lib_cells -filter {dont_use == false} */*_ASAP7_75t_SL]
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
global_route -start_incremental
set_dont_use $slvt
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $slvt
repair_timing -setup -skip_pin_swap
set_dont_use $slvt
unset_dont_use $delay_cells
repair_timing -hold -hold_margin -0.5
set_dont_use $delay_cells
unset_dont_use $slvt
detailed_placement
file delete $reports/6_1_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/6_1_grt_congestion.rpt
check_placement -verbose

# The incremental update reroutes only the nets around the repairs. Where that
# leaves overflow, the whole design is routed again from the final placement.
set left 0
if {[file exists $reports/6_1_grt_congestion.rpt]} {
  set report [open $reports/6_1_grt_congestion.rpt]
  set left [regexp -all {congestion:\d+} [read $report]]
  close $report
}
if {$left} {
  puts "grt: $left gcells over capacity after repair, routing again"
  file delete $reports/6_1_grt_congestion.rpt
  global_route -congestion_report_file $reports/6_1_grt_congestion.rpt -congestion_iterations 100 -allow_congestion
}

# Reports
estimate_parasitics -global_routing
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/6_1_grt_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/6_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_electrical.rpt
report_clock_skew -digits 1 > $reports/6_1_grt_skew.rpt
source $::env(FLOW_DIR)/top/clock_groups.tcl
clock_groups_report $reports/6_1_grt_clock_groups.txt \
  [file join $::env(TOP_TILE_VIEWS) dwh_tile_SS.lib] [file join $::env(TOP_TILE_VIEWS) dwh_tile_FF.lib]
source $::env(FLOW_DIR)/top/tile_legs.tcl
tile_legs_report $reports/6_1_grt_tile_legs.txt

set congested 0
set overflow 0
if {[file exists $reports/6_1_grt_congestion.rpt]} {
  set report [open $reports/6_1_grt_congestion.rpt]
  foreach {match excess} [regexp -all -inline {congestion:(\d+)} [read $report]] {
    incr congested
    incr overflow $excess
  }
  close $report
}

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}

set summary [open $reports/6_1_grt_summary.txt w]
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold_ss_worst_slack_ps %.1f" [sta::worst_slack -min -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary "global_route_overflow $overflow"
puts $summary "global_route_congested_gcells $congested"
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
close $summary

write_db $::env(RESULTS_DIR)/6_1_grt.odb
write_def $::env(RESULTS_DIR)/6_1_grt.def
