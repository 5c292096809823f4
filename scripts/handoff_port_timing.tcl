# Worst slack at every port of dwh_top, timed flat on both levels' netlists
# or through the top's Liberty view

proc fail {message} {
  puts stderr "handoff_port_timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
}

proc read_text {path} {
  need_file $path
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set platform $::env(PLATFORM_DIR)
set view $::env(TIMING_VIEW)
set corner $::env(CORNER)
set sdc_text [read_text $::env(TIMING_SDC)]

# Clock reconvergence pessimism removal: on by default. A Liberty view holds no
# clock tree and so earns no such credit, and flat timing runs once without it
# to compare with the view like for like.
set crpr [expr {[info exists ::env(TIMING_CRPR)] ? $::env(TIMING_CRPR) : 1}]
if {$crpr ni {0 1}} {
  fail "TIMING_CRPR must be 0 or 1, not '$crpr'"
}
set sta_crpr_enabled $crpr
set reference_pattern {\-reference_pin \[get_pins \{([^\}]+)\}\]}

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

if {$view eq "flat"} {
  # Both levels, each tile with its own parasitics
  foreach level {TILE TOP} {
    need_file $::env(TIMING_${level}_NETLIST)
    need_file $::env(TIMING_${level}_SPEF)
    read_verilog $::env(TIMING_${level}_NETLIST)
  }
  link_design dwh_top
  set tiles [get_cells -filter "ref_name == dwh_tile" *]
  if {[llength $tiles] != 12} {
    fail "expected 12 dwh_tile instances, found [llength $tiles]"
  }
  read_spef $::env(TIMING_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TIMING_TILE_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)

  # The reference pins' arrivals, which the Liberty view's session needs
  set references {}
  foreach {-> pin_name} [regexp -all -inline $reference_pattern $sdc_text] {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      fail "no rising arrival at $pin_name:\n$text"
    }
    lappend references "reference $clock $pin_name $early $late"
  }
  if {![llength $references]} {
    fail "$::env(TIMING_SDC) names no reference pin"
  }
} elseif {$view eq "model"} {
  need_file $::env(TIMING_MODEL)
  read_liberty $::env(TIMING_MODEL)

  # Wrapper
  # One instance of the Liberty view, with the top's own ports, so that the
  # SDC finds every port by its name.
  set ports {}
  set declarations {}
  foreach line [split [read_text $::env(TIMING_TOP_NETLIST)] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  if {![llength $ports]} {
    fail "no port declaration in $::env(TIMING_TOP_NETLIST)"
  }
  set wrapper $::env(TIMING_OUT).wrapper.v
  set file [open $wrapper w]
  puts $file "module dwh_top_context ([join $ports {, }]);"
  puts $file [join $declarations \n]
  puts $file "  dwh_top u_top ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design dwh_top_context

  # Port delays
  # The view holds no register, so each reference pin becomes its arrival in
  # flat timing: added to an input's delay, taken from an output's, late for
  # setup and early for hold on inputs and the other way round on outputs.
  set arrivals {}
  foreach line [split [read_text $::env(TIMING_REFERENCE)] \n] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line -> clock pin_name early late
      dict set arrivals $pin_name [list $early $late]
    }
  }
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
  }
  proc port_delay {command args} {
    set index [lsearch -exact $args -reference_pin]
    if {$index < 0} {
      return [sdc_$command {*}$args]
    }
    lassign [dict get $::arrivals [lindex $args $index+1]] early late
    set args [lreplace $args $index $index+1]
    set options {}
    set values {}
    set sides {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-max -min}} {
        lappend sides $word
      } elseif {$word eq "-clock"} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend options $word
      } else {
        lappend values $word
      }
    }
    if {[llength $values] != 2} {
      error "port_delay: can't read '$args'"
    }
    lassign $values delay objects
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "-max" ? $late : $early}]
      } else {
        set shift [expr {$side eq "-max" ? -$early : -$late}]
      }
      sdc_$command {*}$options $side [expr {$delay + $shift}] $objects
    }
  }
  proc set_input_delay {args} { port_delay set_input_delay {*}$args }
  proc set_output_delay {args} { port_delay set_output_delay {*}$args }

  set sdc $::env(TIMING_OUT).sdc
  set file [open $sdc w]
  puts -nonewline $file [regsub -all $reference_pattern $sdc_text {-reference_pin {\1}}]
  close $file
  read_sdc $sdc
  set references {}
} else {
  fail "TIMING_VIEW must be flat or model, not '$view'"
}

# Worst slacks by port
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
puts $out "view $view"
puts $out "crpr $crpr"
foreach line $references {
  puts $out $line
}
# A bus comes back from get_ports as one object, so it is split into its bits.
set bits {}
foreach object [get_ports *] {
  foreach bit [get_ports [get_full_name $object]] {
    dict set bits [get_full_name $bit] $bit
  }
}
set timed 0
foreach port [lsort -dictionary [dict keys $bits]] {
  if {$port in $clock_ports} continue
  set object [dict get $bits $port]
  set values {}
  foreach side {max min} {
    set slack [get_property $object slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
      lappend values -
    } else {
      lappend values [format %.2f $slack]
      incr timed
    }
  }
  puts $out "port $port [get_property $object direction] [join $values { }]"
}
close $out
if {!$timed} {
  fail "no port path was timed"
}
puts "port timing: $view at $corner, crpr $crpr, $timed port slacks"
exit 0
