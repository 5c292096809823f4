# dwh_top detailed route on the global routes, then timing on extracted wires at SS and FF

source $::env(FLOW_DIR)/top/read_corners.tcl
read_db $::env(RESULTS_DIR)/6_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Fill waits for the finish and takes plain fillers only. Decaps placed ahead
# of the route made no difference to its first pass (429,784 violations either
# way), and the top's static drop is under 1% without them.

# Pass limit
# A route that does not close can take up to 64 passes of about a minute each
# here. It is stopped after TOP_ROUTE_ITERATIONS passes and finished as it
# stands. A pass count, unlike a wall-time limit, gives the same result at a
# fixed thread count whatever the machine's load.
set route_options [list -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)]

detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 {*}$route_options
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

# Reports on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/6_route_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt

source $::env(FLOW_DIR)/top/clock_groups.tcl
clock_groups_report $reports/6_route_clock_groups.txt \
  [file join $::env(TOP_TILE_VIEWS) dwh_tile_SS.lib] [file join $::env(TOP_TILE_VIEWS) dwh_tile_FF.lib]
source $::env(FLOW_DIR)/top/tile_legs.tcl
tile_legs_report $reports/6_route_tile_legs.txt

set drc_file [open $reports/6_route_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

set summary [open $reports/6_route_summary.txt w]
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold_ss_worst_slack_ps %.1f" [sta::worst_slack -min -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ff_tns_ps %.1f" [sta::total_negative_slack -min -corner FF]]
puts $summary "router_violations $router_violations"
close $summary
