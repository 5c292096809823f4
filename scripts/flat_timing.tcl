# Flat timing of dwh_top with every tile's own netlist and parasitics

# The message goes to the log too, since the flow keeps only the log.
proc fail {message} {
  puts "flat_timing: $message"
  puts stderr "flat_timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

set platform $::env(PLATFORM_DIR)
set step $::env(FLAT_STEP)

# Level views
# A level's netlist and SPEF, written from its DEF. The kit's Liberty is read
# as well, so the wire estimates come in its units.
if {$step eq "views"} {
  source $::env(FLOW_DIR)/common/read_kit.tcl
  need_file $::env(VIEW_DEF)
  read_def $::env(VIEW_DEF)
  set out $::env(VIEW_OUT)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v

  # The routed tile is extracted. A level that is only placed gets the
  # placement estimate, which is what the flow itself times at that stage.
  if {$::env(VIEW_ROUTED)} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out.spef
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $out.spef
  }
  need_file $out.spef
  puts "views: $out.v $out.spef"
  exit 0
}
if {$step ne "check"} {
  fail "FLAT_STEP must be views or check, not '$step'"
}

# Libraries of the corner, for the chip at one corner and one mode
# The tile's own Liberty view is left out, so dwh_tile links to its netlist.
set corner $::env(CORNER)
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Netlists and parasitics of both levels
foreach level {TILE TOP} {
  need_file $::env(FLAT_${level}_NETLIST)
  need_file $::env(FLAT_${level}_SPEF)
  read_verilog $::env(FLAT_${level}_NETLIST)
}
link_design dwh_top

set tiles [get_cells -filter "ref_name == dwh_tile" *]
if {[llength $tiles] != 12} {
  fail "expected 12 dwh_tile instances, found [llength $tiles]"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constraints of the sign-off
# Before the top has its clock tree, its unbuffered clock nets would give slews
# of tens of ns. The top's clocks then stay ideal, and the tiles' trees are
# timed from their roots by a clock of the same waveform, defined there.
set top_tree $::env(FLAT_TOP_TREE)
set ::clock_tree_built $top_tree
need_file $::env(FLAT_SDC)
read_sdc $::env(FLAT_SDC)
if {$top_tree} {
  set_propagated_clock [all_clocks]
} else {
  set tree_roots {}
  foreach tile $tiles {
    lappend tree_roots {*}[get_pins -of_objects [get_nets [get_full_name $tile]/clk] -filter "direction == input"]
  }
  if {![llength $tree_roots]} {
    fail "no cell inside the tiles is driven by their clk pins"
  }
  set core [get_clocks clk]
  create_clock -name tile_clk -period [get_property $core period] $tree_roots
  set_propagated_clock [get_clocks tile_clk]
  set_assigned_transition $::env(FLAT_TILE_CLOCK_SLEW) $tree_roots
  set_clock_uncertainty -setup 22 [get_clocks tile_clk]
  set_clock_uncertainty -hold 8 [get_clocks tile_clk]
}

# Results
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report.electrical.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e29} {
    fail "no constrained path was timed"
  }
}
set summary [open $report.txt w]
puts $summary [format "corner %s" $corner]
puts $summary [format "sdc %s" $::env(FLAT_SDC)]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary [format "hold_tns_ps %.1f" $hold_tns]
close $summary
puts "flat: $corner [file tail $::env(FLAT_SDC)] setup $setup_wns ps (TNS $setup_tns), hold $hold_wns ps (TNS $hold_tns)"
if {$setup_wns < 0 || $hold_wns < 0} {
  exit 1
}
exit 0
