# dwh_top views for the cluster: one corner's Liberty and SPEF a session, and
# the LEF and netlist from the SS session

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(HANDOFF_DB)

# The views carry the tree's latency, so the ports count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set corner $::env(CORNER)
set out $::env(RESULTS_DIR)
write_spef $out/dwh_top_$corner.spef
write_timing_model -library_name dwh_top_$corner $out/dwh_top_$corner.lib

if {$corner eq "SS"} {
  write_verilog $out/dwh_top.v
  write_abstract_lef -bloat_occupied_layers $out/dwh_top.lef
}
