# One SDC read on the final netlist of dwh_top, summed up for comparison

proc fail {message} {
  puts stderr "handoff_sdc_check: $message"
  exit 1
}

foreach path [list $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

source $::env(FLOW_DIR)/common/read_kit.tcl
read_verilog $::env(CHECK_NETLIST)
link_design dwh_top

# As in the sign-off, the tree is built, so the source SDC's helper sets
# reference pins and propagated clocks as it reads.
set ::clock_tree_built 1
puts "sdc begin"
read_sdc $::env(CHECK_SDC)
puts "sdc end"

set summary [open $::env(CHECK_SUMMARY) w]
foreach clock [all_clocks] {
  puts $summary [format "clock %s period %.3f waveform %s sources %s propagated %s" [get_name $clock] \
    [get_property $clock period] [lmap edge [$clock waveform] {format %.3f [expr {$edge * 1e12}]}] \
    [lsort [get_full_name [get_property $clock sources]]] [get_property $clock is_propagated]]
}

set constrained 0
set unconstrained 0
set endpoints [sta::endpoints]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e29} {
    incr unconstrained
  } else {
    incr constrained
  }
}
if {$constrained == 0} {
  fail "no endpoint is constrained"
}
puts $summary "endpoints [llength $endpoints]"
puts $summary "constrained $constrained"
puts $summary "unconstrained $unconstrained"
close $summary
puts "sdc check: [llength [all_clocks]] clocks, $constrained constrained and $unconstrained unconstrained endpoints"
exit 0
