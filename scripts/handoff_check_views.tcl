# The hand-off LEF and netlist of dwh_top read back in a session of their own

proc fail {message} {
  puts stderr "handoff_check_views: $message"
  exit 1
}

foreach path [list $::env(CHECK_LEF) $::env(CHECK_NETLIST)] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc rect {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

source $::env(FLOW_DIR)/common/read_kit.tcl
read_lef $::env(CHECK_LEF)
set out [open $::env(CHECK_OUT) w]

# Abstract
set master [[ord::get_db] findMaster dwh_top]
if {$master eq "NULL" || $master eq ""} {
  fail "$::env(CHECK_LEF) defines no macro dwh_top"
}
lassign [$master getOrigin] origin_x origin_y
puts $out "lef_die [microns $origin_x] [microns $origin_y] [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  set use [expr {[$mterm getSigType] in {CLOCK POWER GROUND} ? [$mterm getSigType] : "SIGNAL"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $out "lef_pin [$mterm getName] [$mterm getIoType] $use [[$box getTechLayer] getName] [rect $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $out "lef_obs [[$box getTechLayer] getName] [rect $box]"
}

# Netlist
read_verilog $::env(CHECK_NETLIST)
link_design dwh_top
foreach bterm [[ord::get_db_block] getBTerms] {
  puts $out "port [$bterm getName] [$bterm getIoType]"
}
close $out
puts "views: [llength [$master getMTerms]] LEF pins, [llength [[ord::get_db_block] getBTerms]] netlist ports"
exit 0
