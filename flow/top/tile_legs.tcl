# Worst setup slack at SS of the paths between the tiles and the banks, by tile and bank

proc tile_leg_key {name} {
  if {[regexp {g_tile\\?\[(\d+)\\?\]} $name -> index]} {
    return "tile $index"
  }
  if {[regexp {g_(in|acc)_bank\\?\[(\d+)\\?\]} $name -> kind index]} {
    return "${kind}_bank $index"
  }
  return "other"
}

# Legs: gather (input bank to tile), request (tile to input bank), scatter
# (tile to accumulator bank, request and beats) and grant (accumulator bank to tile).
proc tile_legs_report {path} {
  set tiles [get_cells -filter "ref_name == dwh_tile" *]
  set worst [dict create]
  foreach {direction pins} [list \
      to   [get_pins -of_objects $tiles -filter "direction == input"] \
      from [get_pins -of_objects $tiles -filter "direction == output"]] {
    foreach path_end [find_timing_paths -$direction $pins -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 16 -unique_paths_to_endpoint -slack_max 0 -corner SS] {
      set start [tile_leg_key [get_full_name [get_property $path_end startpoint]]]
      set end [tile_leg_key [get_full_name [get_property $path_end endpoint]]]
      set slack [get_property $path_end slack]
      if {$direction eq "to"} {
        lassign [list $start $end] bank tile
        set leg [expr {[string match in_bank* $bank] ? "gather" : [string match acc_bank* $bank] ? "grant" : "other"}]
      } else {
        lassign [list $end $start] bank tile
        set leg [expr {[string match in_bank* $bank] ? "request" : [string match acc_bank* $bank] ? "scatter" : "other"}]
      }
      set key [list $leg $tile $bank]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }

  set report [open $path w]
  puts $report "leg      tile     bank        worst_ps"
  foreach key [lsort -dictionary [dict keys $worst]] {
    lassign $key leg tile bank
    puts $report [format "%-8s %-8s %-11s %8.1f" $leg $tile $bank [dict get $worst $key]]
  }
  if {![dict size $worst]} {
    puts $report "no path between a tile and the banks misses at SS"
  }
  close $report
}
