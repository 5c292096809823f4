# dwh_tile views for the top: one corner's Liberty a session, and the LEF from the SS session

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(ABSTRACT_DB)

# Behind a clock tree the ports count from its mean arrival, and the views
# carry its latency.
set ::clock_tree_built $::env(ABSTRACT_CLOCK_TREE)
read_sdc $::env(ABSTRACT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ABSTRACT_ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner $::env(CORNER)
write_timing_model -library_name dwh_tile_$corner $::env(RESULTS_DIR)/dwh_tile_$corner.lib

if {$corner eq "SS"} {
  # The tile owns M1 to M6 over its core. Before routing some layers hold no
  # wires yet, so the core is blocked on every one of them here, and the top
  # may cross the tile on M7 only.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dwh_tile.lef
}
