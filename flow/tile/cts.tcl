# dwh_tile clock tree, then ports timed against it and setup and hold repaired at SS and FF

source $::env(FLOW_DIR)/tile/read_corners.tcl
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 to
# M6, and M5 has 19.
set_wire_rc -clock -layer M5

# The top balances its registers on tile paths to this tree's latency, so the
# tree is kept balanced and no skew is spent on timing.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -max_skew 25
set_propagated_clock [all_clocks]

# Port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/5_cts_hold.rpt
report_clock_skew -digits 1 > $reports/5_cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

set summary [open $reports/5_cts_summary.txt w]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ff_tns_ps %.1f" [sta::total_negative_slack -min -corner FF]]
close $summary

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
