# Power of dwh_top at TT on one run's RTL activity, annotated on both levels' netlists

proc fail {message} {
  puts stderr "power_ratios: $message"
  exit 1
}

foreach name {PLATFORM_DIR POWER_TILE_NETLIST POWER_TILE_SPEF POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SDC
              POWER_SAIF POWER_TREE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_TILE_NETLIST POWER_TILE_SPEF POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SDC POWER_SAIF} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    fail "missing or empty input $::env($name)"
  }
}

# Typical libraries
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz
                  OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Both levels with their parasitics
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dwh_top
set tiles [get_cells -filter "ref_name == dwh_tile" *]
if {[llength $tiles] != 12} {
  fail "expected 12 dwh_tile instances, found [llength $tiles]"
}
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

set ::clock_tree_built $::env(POWER_TREE)
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Activity of the run's window
read_saif -scope dwh_top $::env(POWER_SAIF)
set report $::env(POWER_REPORT)
report_activity_annotation > $report.annotation.rpt

# Annotated share by kind of pin
proc count_annotated {pins} {
  set count 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr count
    }
  }
  return $count
}

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set register_pins {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ne "fakeram_256x128"} {
    lappend register_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set gate_pins [get_pins -of_objects $gates -filter "direction == output"]
set sram_pins [get_pins -of_objects $macros]
set input_pins [all_inputs]

set summary [open $report.summary w]
foreach {kind pins} [list registers $register_pins clock_gates $gate_pins sram_pins $sram_pins inputs $input_pins] {
  puts $summary "${kind}_annotated [count_annotated $pins]"
  puts $summary "${kind}_total [llength $pins]"
}

# Gated clocks
# Every pin of the clock net below an annotated gate, through buffers, inverters
# and tile ports down to the next gate, register or SRAM, must carry the gate's
# own activity, so that a tile whose root gate is off has no clock-tree power.
proc density {pin} {
  return [lindex [get_property $pin activity] 0]
}

proc clock_pins_below {driver} {
  set found {}
  set drivers [list $driver]
  set seen [dict create]
  while {[llength $drivers]} {
    set drivers [lassign $drivers pin]
    set nets [get_nets -of_objects $pin]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical]} {
          set inner [get_nets -quiet [get_full_name $load]]
          if {![llength $inner]} {
            fail "no net inside [get_full_name $load]"
          }
          lappend nets $inner
          continue
        }
        lappend found $load
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          set outputs [get_pins -of_objects $cell -filter "direction == output"]
          lappend found {*}$outputs
          lappend drivers {*}$outputs
        }
      }
    }
  }
  return $found
}

set checked 0
set checked_off 0
set mismatches {}
foreach gate_pin $gate_pins {
  if {[lindex [get_property $gate_pin activity] 2] ne "saif"} {
    continue
  }
  set expected [density $gate_pin]
  foreach pin [clock_pins_below $gate_pin] {
    incr checked
    if {$expected == 0} {
      incr checked_off
    }
    set found [density $pin]
    if {abs($found - $expected) > 0.01 * $expected + 1e3} {
      lappend mismatches "[get_full_name $pin] $found, gate [get_full_name $gate_pin] $expected"
    }
  }
}
puts $summary "gated_clock_pins $checked"
puts $summary "gated_clock_pins_off $checked_off"
puts $summary "gated_clock_mismatches [llength $mismatches]"
puts $summary [format "clk_port_ghz %.4f" [expr {[density [get_ports clk]] / 2e9}]]
close $summary
set listing [open $report.gated_clocks.rpt w]
puts $listing "clock pins below annotated gates: $checked, below gates that are off: $checked_off"
foreach line [lrange $mismatches 0 199] {
  puts $listing "mismatch $line"
}
close $listing

# Power
report_power -digits 4 > $report.rpt
report_power -format json -digits 5 > $report.json
report_power -instances $macros -digits 4 > $report.sram.rpt
