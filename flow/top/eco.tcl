# dwh_top repair on the routed database: setup, hold and slew on extracted wires at SS and FF

source $::env(FLOW_DIR)/top/read_corners.tcl
read_db $::env(RESULTS_DIR)/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Scan enable tree
# Case analysis holds scan_en constant in both modes, and the timer computes no
# slew on a constant net, so no earlier repair saw the enable tree. The sign-off
# checks its slew all the same, and found 46 pins up to 376 ps against the
# 320 ps limit. For this stage the enable is freed, with no path from it timed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Before
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set before [format "setup SS %.1f ps (TNS %.1f), hold FF %.1f ps" \
  [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
puts "eco: before $before"
set cells_before [llength [$block getInsts]]

# Earlier clock for the fill_ready register
# The register sits by the sequencer, 430 um from its port on the west edge,
# and its clock arrives 95 ps after the mean arrival that the port budget
# counts from. Its own input has 165 ps to spare, so its clock pin moves from
# its leaf buffer to the net that drives the leaf buffers of the same gated
# clock, which gains about 45 ps. Repair alone stopped at -16.6 ps there.
set early_clock_registers {u_fill.fill_ready$_DFF_P_}
global_route -start_incremental
foreach name $early_clock_registers {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "eco: $name is not clocked from a buffer"
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  foreach net [list $leaf_net $parent_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $clock_pin disconnect
  $clock_pin connect $parent_net
  puts "eco: $name clocked from [$parent_net getName] in place of [$leaf_net getName]"
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)

# Repair rounds
# The route leaves a few tens of ps of setup on the gather beats to far tiles
# and hold on scan hops between tiles' port stages, and the sign-off of an
# earlier layout read 67 repair buffers' inputs 10 ps over the 320 ps slew
# limit. Each round repairs on extracted wires, routes the touched nets again
# and keeps the round only if it gained. Setup aims 5 ps past zero and slew 5%
# under the limit. Hold aims 8 ps past zero: with the sign-off's parasitics,
# flat timing read the fill_data inputs and tile 1's scatter leg 5 ps worse
# than the flow's own extraction does.
set routed_repair_rounds       $::env(TOP_ECO_ROUNDS)
set routed_repair_setup_margin 5
set routed_repair_hold_margin  8
set routed_repair_slew_margin  5
set routed_repair_passes       $::env(TOP_ROUTE_ITERATIONS)
set routed_repair_rules        $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$::env(ROUTED_REPAIR_HOOK) eq ""} {
  error "no hook repairs the routed design"
}

# Hold at the core clock's data inputs
# The input budgets count from the register nearest the mean clock arrival
# ($core_side in the SDC). Flat timing picks that register among the tiles'
# registers too, and at FF it is clocked about 10 ps before the one that the
# top picks alone, while the port registers are clocked 35 to 45 ps after
# either. On the first layout with the snapshot repair, flat timing read hold
# misses of up to 7.4 ps on 69 link, fill and scan inputs that the top alone,
# at FF in a session of its own, read at +2.8 ps or more (runs/ record 26).
# The repair rounds therefore see these inputs' minimum delay 15 ps earlier
# than the SDC gives it; their setup has 300 ps or more to spare. The SDC's
# value is set again for the reports.
set input_hold_pessimism 15
set core_data_inputs [get_ports {link_valid link_data[*] fill_valid fill_data[*] drain_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
if {![info exists ::core_side] || [llength $core_data_inputs] != 466} {
  error "eco: the core's input reference or its [llength $core_data_inputs] data inputs are not as the SDC gives them"
}
set_input_delay {*}$::core_side -min [expr {-$input_hold_pessimism}] $core_data_inputs
source $::env(ROUTED_REPAIR_HOOK)
set_input_delay {*}$::core_side -min 0 $core_data_inputs

check_placement -verbose
drt::check_drc -output_file $reports/6_2_eco_drc.rpt
set drc_file [open $reports/6_2_eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

write_db $::env(RESULTS_DIR)/6_2_eco.odb
write_def $::env(RESULTS_DIR)/6_2_eco.def

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/6_2_eco_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/6_2_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_2_eco_electrical.rpt

source $::env(FLOW_DIR)/top/clock_groups.tcl
clock_groups_report $reports/6_2_eco_clock_groups.txt \
  [file join $::env(TOP_TILE_VIEWS) dwh_tile_SS.lib] [file join $::env(TOP_TILE_VIEWS) dwh_tile_FF.lib]
source $::env(FLOW_DIR)/top/tile_legs.tcl
tile_legs_report $reports/6_2_eco_tile_legs.txt

set summary [open $reports/6_2_eco_summary.txt w]
puts $summary "before $before"
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold_ss_worst_slack_ps %.1f" [sta::worst_slack -min -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ff_tns_ps %.1f" [sta::total_negative_slack -min -corner FF]]
puts $summary "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
puts $summary "router_violations $router_violations"
close $summary
