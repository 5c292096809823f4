# Clock arrival by group of leaves, late at SS and early at FF, read pin by pin from the timer

# The tile's own tree delay from one of its views (max or min), against the slew on its clock pin
proc tile_insertion {lib_file kind} {
  set text [read [set handle [open $lib_file]]]
  close $handle
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> slews
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)}]
  regexp $pattern $text -> delays
  list [split $slews ,] [split $delays ,]
}

proc tile_insertion_at {table slew} {
  lassign $table slews delays
  for {set k 1} {$k < [llength $slews] - 1 && [lindex $slews $k] < $slew} {incr k} {}
  set x0 [lindex $slews [expr {$k - 1}]]
  set x1 [lindex $slews $k]
  set y0 [lindex $delays [expr {$k - 1}]]
  set y1 [lindex $delays $k]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Groups: the tiles' registers (pin arrival plus the view's tree delay), the top's
# registers on tile paths, the SRAMs, the other clk registers and hclk registers.
proc clock_groups_report {path slow_lib fast_lib} {
  set late_table [tile_insertion $slow_lib max]
  set early_table [tile_insertion $fast_lib min]
  set block [ord::get_db_block]

  set tile_inputs {}
  set tile_outputs {}
  set tile_clocks {}
  set sram_clocks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dwh_tile"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] eq "clk"} {
          lappend tile_clocks $pin_name
        } elseif {[$iterm isInputSignal]} {
          lappend tile_inputs $pin_name
        } elseif {[$iterm isOutputSignal]} {
          lappend tile_outputs $pin_name
        }
      }
    } elseif {$master eq "fakeram_256x128"} {
      lappend sram_clocks "[$inst getName]/clk"
    }
  }

  # Registers that launch into a tile or capture from one
  set tile_path_regs {}
  foreach pin [get_pins [get_fanin -to [get_pins $tile_inputs] -startpoints_only]] {
    if {![string match */clk [get_full_name $pin]]} {
      dict set tile_path_regs [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_pins [get_fanout -from [get_pins $tile_outputs] -endpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ni {dwh_tile fakeram_256x128}} {
      dict set tile_path_regs [get_full_name $cell] 1
    }
  }

  set groups [dict create]
  foreach name $tile_clocks {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend groups "tile registers (pin + view)" [list \
      [expr {$late + [tile_insertion_at $late_table [get_property $pin slew_max_rise]]}] \
      [expr {$early + [tile_insertion_at $early_table [get_property $pin slew_min_rise]]}]]
    dict lappend groups "tile clock pins" [list $late $early]
  }
  foreach name $sram_clocks {
    set pin [get_pins $name]
    dict lappend groups "SRAM clock pins" [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "dwh_tile" || $master eq "fakeram_256x128" || [string match ICG* $master]} continue
    if {$clock eq "hclk"} {
      set group "hclk registers"
    } elseif {[dict exists $tile_path_regs $cell]} {
      set group "top registers on tile paths"
    } else {
      set group "other clk registers"
    }
    dict lappend groups $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  set report [open $path w]
  puts $report [format "%-28s %6s | %-27s | %-27s" "" "" "SS late arrival (ps)" "FF early arrival (ps)"]
  puts $report [format "%-28s %6s | %6s %6s %6s %6s | %6s %6s %6s %6s" group leaves min mean max spread min mean max spread]
  dict for {group pairs} $groups {
    set line [format "%-28s %6d" $group [llength $pairs]]
    foreach column {0 1} {
      set values [lmap pair $pairs {lindex $pair $column}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
      append line [format " | %6.1f %6.1f %6.1f %6.1f" $low $mean $high [expr {$high - $low}]]
    }
    puts $report $line
  }
  close $report
}
