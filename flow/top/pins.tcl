# dwh_top pins by interface

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/2_2_macros.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Bands, from the placed macros
set sram_lly  $die_height
set sram_ury  0
set spine_lly 0
set spine_ury $die_height
set tile_east 0
foreach inst [$block getInsts] {
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  set lly [ord::dbu_to_microns [$box yMin]]
  set ury [ord::dbu_to_microns [$box yMax]]
  if {$master eq "fakeram_256x128"} {
    set sram_lly [expr {min($sram_lly, $lly)}]
    set sram_ury [expr {max($sram_ury, $ury)}]
    if {$ury < $die_height / 2} {
      set spine_lly [expr {max($spine_lly, $ury)}]
    } else {
      set spine_ury [expr {min($spine_ury, $lly)}]
    }
  } elseif {$master eq "dwh_tile" && $ury < $die_height / 2} {
    set tile_east [expr {max($tile_east, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set keepout_side [expr {ceil($die_height / 5.0 / 0.27) * 0.27}]
set keepout_llx  [expr {$die_width - $keepout_side}]
set keepout_lly  [expr {$die_height - $keepout_side}]
set core_llx     [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set spine_mid    [expr {($spine_lly + $spine_ury) / 2.0}]
set near_spine   "[expr {$spine_lly - 20}]-[expr {$spine_ury + 20}]"

# Core clock and reset
# The core clock enters on the west edge at the spine, where its trunk runs.
place_pin -pin_name clk -layer M4 -location [list 0 $spine_mid] -force_to_die_boundary
set_io_pin_constraint -region left:$near_spine -pin_names {rst_n scan_en}

# Core scan chains
# The stitch cuts the clk flops into vertical bands from west to east, one a
# chain, and each chain starts and ends at the north end of its band. Chains 0
# to 14 therefore have their ports in order along the north edge, west of the
# keep-out, and reach them on M7 over the north tiles.
set scan_west [expr {$core_llx + 2.0}]
set scan_step [expr {($keepout_llx - 2.0 - $scan_west) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$scan_west + ($chain + 0.5) * $scan_step}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.5}] $die_height] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] $die_height] -force_to_die_boundary
}

# Link and fill on the west edge, beside the input banks
set_io_pin_constraint -region left:$sram_lly-$sram_ury -pin_names [port_names link_* fill_*]

# Drain on the east edge, below the keep-out
set drain_top [expr {min($sram_ury, $keepout_lly - 2.0)}]
set_io_pin_constraint -region right:$sram_lly-$drain_top -pin_names [port_names drain_*]

# AHB-Lite, its clock and the hclk scan chain on the south edge, east of the tiles
set_io_pin_constraint -region bottom:[expr {$tile_east + 2.0}]-[expr {$die_width - 2.0}] \
  -pin_names [port_names hclk ahb_* {scan_in\[15\]} {scan_out\[15\]}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_3_pins.odb
