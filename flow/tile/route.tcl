# dwh_tile routing: global route, repair on its wires at SS and FF, fill, detailed route and extraction

source $::env(FLOW_DIR)/tile/read_corners.tcl
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set reports $::env(REPORTS_DIR)

# Global route and repair on its wires
global_route -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
global_route -end_incremental

# Fill goes in ahead of the detailed route, so decaps can't crowd finished wires.
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

# Reports on extracted wires
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/6_route_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.rpt

set summary [open $reports/6_route_summary.txt w]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ff_tns_ps %.1f" [sta::total_negative_slack -min -corner FF]]
close $summary
