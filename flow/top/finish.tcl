# dwh_top finish: antennas, full rows, supply and routing checks, the final database and its timing

source $::env(FLOW_DIR)/top/read_corners.tcl
read_db $::env(RESULTS_DIR)/6_2_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]

# Antennas
# Neither the kit's LEF nor the tile's abstract has antenna rules, so this is
# expected to find nothing.
set antenna_nets [check_antennas -report_file $reports/7_final_antenna.rpt]

# Fill
# Plain fillers carry no metal but the rails, so they can go in after the route.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set rows_filled_pct [expr {100.0 * $placed_area / $row_area}]
if {$rows_filled_pct < 99.999} {
  error [format "finish: rows are %.3f%% filled" $rows_filled_pct]
}

# Checks
check_placement -verbose -report_file_name $reports/7_final_placement.rpt
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $reports/7_final_drc.rpt
set drc_file [open $reports/7_final_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

# The DEF is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/7_final_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/7_final_hold.rpt
report_checks -scenes SS -path_delay min -group_path_count 3 -digits 1 > $reports/7_final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_final_electrical.rpt
report_clock_skew -digits 1 > $reports/7_final_skew.rpt

# The scan enable tree's slews, which case analysis hides from the reports above
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/7_final_electrical_scan_en.rpt
set report [open $reports/7_final_electrical_scan_en.rpt]
set scan_en_limit_violations [regexp -all {VIOLATED} [read $report]]
close $report
report_design_area > $reports/7_final_area.rpt

source $::env(FLOW_DIR)/top/clock_groups.tcl
clock_groups_report $reports/7_final_clock_groups.txt \
  [file join $::env(TOP_TILE_VIEWS) dwh_tile_SS.lib] [file join $::env(TOP_TILE_VIEWS) dwh_tile_FF.lib]
source $::env(FLOW_DIR)/top/tile_legs.tcl
tile_legs_report $reports/7_final_tile_legs.txt

# Cells and area without blocks, fill, decap and taps
set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [open $reports/7_final_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "rows_filled_pct %.1f" $rows_filled_pct]
puts $summary [format "setup_ss_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max -corner SS])}]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "hold_ff_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -min -corner FF])}]]
puts $summary [format "hold_ff_tns_ps %.1f" [sta::total_negative_slack -min -corner FF]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ss_worst_slack_ps %.1f" [sta::worst_slack -min -corner SS]]
puts $summary [format "scan_en_limit_violations %d" $scan_en_limit_violations]
puts $summary [format "router_violations %d" $router_violations]
puts $summary [format "antenna_nets %d" $antenna_nets]
close $summary
