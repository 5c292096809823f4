# dwh_tile placement: scan stitch, timing-driven placement, repair and legalization

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# First placement, for the chain order only
global_placement -density $::env(PLACE_DENSITY)

set scan_chains {}
foreach chain {0 1 2 3} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
set scan_report $::env(REPORTS_DIR)/scan_chains.txt
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Port buffers
# buffer_ports leaves out scan_en, which case analysis holds, so it gets its own.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_port

# Timing-driven placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at SS, ideal clock, with the SDC's derates and uncertainty
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area > $reports/4_place_area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Cell counts, taps left out
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}

set summary [open $reports/4_place_summary.txt w]
puts $summary [format "cells %d" $cells]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $wns)}]]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "setup_worst_slack_ps %.1f" $wns]
puts $summary [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
close $summary

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
