# dwh_top views for the cluster: one corner's Liberty a session, and the LEF,
# netlist and pin table from the SS session

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(HANDOFF_DB)

# Timing with the sign-off's parasitics of the corner, the same that are
# handed off. The SDC's port references are the tree's registers, so the
# views carry its latency.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set out $::env(RESULTS_DIR)
set work $::env(WORK_DIR)
write_timing_model -library_name dwh_top_$corner $out/dwh_top_$corner.lib

# Reference pins
# Their arrivals at this corner, for the integration notes.
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set references [open $work/reference_$corner.txt w]
foreach {-> clock pin_name} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts stderr "handoff: no rising arrival of $clock at $pin_name"
    exit 1
  }
  puts $references [join [list $clock $pin_name $early $late] \t]
}
close $references

# Arcs through the SRAMs
# The SRAM has a typical view only. A port whose worst path passes through
# one, or that reaches one with no register between, rests on that view at
# every corner.
proc srams {pins} {
  set found {}
  foreach pin $pins {
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "fakeram_256x128"} {
      lappend found [get_full_name $cell]
    }
  }
  return [lsort -unique $found]
}

set sram_count [llength [srams [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *]]]]
if {$sram_count != 40} {
  puts stderr "handoff: found $sram_count SRAMs, expected 40"
  exit 1
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set sram_arcs [open $work/sram_arcs_$corner.txt w]
set ports 0
set paths 0
set resting 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {[get_full_name $port] in $clock_ports || $direction ni {input output}} continue
  if {$direction eq "input"} {
    set reached [srams [get_fanout -from $port -endpoints_only]]
  } else {
    set reached [srams [get_fanin -to $port -startpoints_only]]
  }
  set worst {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set found [find_timing_paths -from $port -path_delay $side]
    } else {
      set found [find_timing_paths -to $port -path_delay $side]
    }
    foreach path $found {
      incr paths
      set through [srams [lmap point [get_property $path points] {get_property $point pin}]]
      if {[llength $through]} {
        lappend worst [format "%s %.1f" $side [get_property $path slack]]
      }
    }
  }
  incr ports
  if {[llength $reached] || [llength $worst]} {
    incr resting
    puts $sram_arcs [format "port %s %s reaches %s worst %s" [get_full_name $port] $direction \
      [expr {[llength $reached] ? [join $reached ,] : "-"}] [expr {[llength $worst] ? [join $worst ,] : "-"}]]
  }
}
puts $sram_arcs "summary $ports ports, $paths worst paths, $resting through an SRAM"
close $sram_arcs

if {$corner ne "SS"} {
  exit 0
}

# Netlist
set block [ord::get_db_block]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/dwh_top.v

# Abstract
# Written from the database, so that the keep-out stays open on M1 to M7 and
# the supply pins carry their M8 and M9 straps. The keep-out is the square
# that the floorplan blocks on every routing layer.
proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

set die [$block getDieArea]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$keepout eq ""} {
    set keepout $rect
  } elseif {$keepout ne $rect} {
    puts stderr "handoff: routing obstructions differ ($keepout, $rect); expected the keep-out alone"
    exit 1
  }
}
if {$keepout eq ""} {
  puts stderr "handoff: no routing obstruction marks the keep-out"
  exit 1
}
lassign $keepout keepout_llx keepout_lly keepout_urx keepout_ury
if {$keepout_urx != [$die xMax] || $keepout_ury != [$die yMax]} {
  puts stderr "handoff: the keep-out $keepout does not sit in the die's north-east corner"
  exit 1
}

proc edge {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set lef [open $out/dwh_top.lef w]
set pins [open $work/dwh_top.pins w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS [[ord::get_db_tech] getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $lef "MACRO dwh_top\n  CLASS BLOCK ;\n  FOREIGN dwh_top 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $pins "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $pins "keepout [microns $keepout_llx] [microns $keepout_lly] [microns $keepout_urx] [microns $keepout_ury]"

set bterms [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]]
foreach bterm $bterms {
  set name [$bterm getName]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  set use [expr {[$bterm getSigType] in {CLOCK POWER GROUND} ? [$bterm getSigType] : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
      puts $lef "      LAYER $layer ;\n        RECT $rect ;"
      puts $pins "pin $name $direction $use $layer $rect [edge $box $die]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# Everything below M8 is blocked but the keep-out, which the cluster may use.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns $keepout_lly] ;"
  puts $lef "      RECT [microns [$die xMin]] [microns $keepout_lly] [microns $keepout_llx] [microns [$die yMax]] ;"
}
puts $lef "  END\nEND dwh_top\n\nEND LIBRARY"
close $lef
close $pins
exit 0
