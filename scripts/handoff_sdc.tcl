# Reference pins of one mode's port budgets, taken from the sign-off helper on the final layout

proc fail {message} {
  puts stderr "handoff_sdc: $message"
  exit 1
}

foreach path [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_MODE_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(HANDOFF_DB)

# The parasitics go in ahead of the SDC, whose helper times the tree as it reads.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

# One line a clock: name, reference pin, mean arrival and the pin's early and late arrival (ps)
set lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[lsearch -exact $words -reference_pin] < 0} {
    fail "$name has no reference pin; is its tree propagated?"
  }
  set pin [lindex $words end]
  set pin_name [get_full_name $pin]
  if {[get_full_name [get_pins $pin_name]] ne $pin_name} {
    fail "$pin_name does not name itself again"
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $name at $pin_name:\n$text"
  }
  set mean [mean_clock_arrival $name]
  lappend lines [join [list $name $pin_name [format %.3f $mean] $early $late] \t]
  puts [format "reference %s: %s, mean %.1f ps, pin %s:%s ps" $name $pin_name $mean $early $late]
}

set out [open $::env(HANDOFF_REFERENCE) w]
puts $out [join $lines \n]
close $out
exit 0
