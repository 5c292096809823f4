# dwh_top tile and SRAM placement, blockages, rows and taps

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

set tile_master  [$db findMaster dwh_tile]
set sram_master  [$db findMaster fakeram_256x128]
set tile_side    [ord::dbu_to_microns [$tile_master getHeight]]
set tile_width   [ord::dbu_to_microns [$tile_master getWidth]]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]
set pin_gap      $::env(TOP_PIN_GAP_UM)
set tile_channel $::env(TOP_TILE_CHANNEL_UM)
set keepout_side [expr {ceil($die_height / 5.0 / 0.27) * 0.27}]
set keepout_llx  [expr {$die_width - $keepout_side}]

# Bands, south to north
set south_tile_y $core_lly
set lower_sram_y [expr {$south_tile_y + $tile_side + $pin_gap}]
set north_tile_y [expr {$core_ury - $tile_side}]
set upper_sram_y [expr {$north_tile_y - $pin_gap - $sram_height}]

# Tiles
# Tile t sits in the south row for t < 6 and in the north row otherwise, west to
# east. South tiles keep their own frame, pins north. North tiles are mirrored
# about x (MX), so their pins face south. Both rows are centred on the die unless
# that would bring the north row within one channel of the keep-out.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dwh_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 12} {
  error "expected 12 dwh_tile instances, found [llength $tiles]"
}
set row_width [expr {6 * $tile_width + 5 * $tile_channel}]
set tile_west [expr {min(($die_width - $row_width) / 2.0, $keepout_llx - $tile_channel - $row_width)}]
if {$tile_west < $core_llx} {
  error "tile row of [format %.2f $row_width] um does not fit west of the keep-out"
}
foreach inst $tiles {
  set name [$inst getName]
  if {![regexp {tile\D*(\d+)} $name -> index]} {
    error "no tile index in $name"
  }
  set x [expr {$tile_west + ($index % 6) * ($tile_width + $tile_channel)}]
  if {$index < 6} {
    place_macro -macro_name $name -location [list $x $south_tile_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_tile_y] -orientation MX
  }
}

# SRAMs
# Each row holds 20 macros, banks in the order of bank_rows from west to east
# and lanes in order within a bank. The accumulator banks stay together at the
# east end of both rows, beside the drain port, so that the scatter selection
# of all four sits in one place and the gather selection in another, by the
# input banks. Putting the accumulator banks in the middle of each row, or
# between the input banks, pulled both selections into the middle of the die,
# and the forecast of the detailed route doubled.
# The macros go in pairs, the west macro mirrored (MY, pins east) and the east
# one as drawn (R0, pins west), with the logic of their bank in the channel
# between them. Pairs stand 2 um apart, back to back. The rows keep 10 um clear
# of the west and east core edges for the port registers.
set bank_rows {
  upper {in_bank 0 in_bank 1 in_bank 2 in_bank 3 acc_bank 0 acc_bank 1}
  lower {in_bank 4 in_bank 5 in_bank 6 in_bank 7 acc_bank 2 acc_bank 3}
}
set back_gap   2.0
set sram_west  [expr {$core_llx + 10.0}]
set sram_east  [expr {$core_urx - 10.0}]
set pair_channel [expr {($sram_east - $sram_west - 20 * $sram_width - 9 * $back_gap) / 10.0}]
set bank_slots {}
foreach {row banks} $bank_rows {
  set position 0
  foreach {kind bank} $banks {
    dict set bank_slots "$kind $bank" [list $row $position]
    incr position
  }
}
set upper_row {}
set lower_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_(in|acc)_bank\\?\[(\d+)\\?\].*g_lane\\?\[(\d+)\\?\]} $name -> kind bank lane]} {
    error "no bank and lane in $name"
  }
  if {![dict exists $bank_slots "${kind}_bank $bank"]} {
    error "$kind bank $bank has no place in either SRAM row"
  }
  lassign [dict get $bank_slots "${kind}_bank $bank"] row position
  lappend ${row}_row [list [format "%d%02d" $position $lane] $name]
}
foreach row [list $upper_row $lower_row] y [list $upper_sram_y $lower_sram_y] {
  if {[llength $row] != 20} {
    error "expected 20 SRAMs in a row, found [llength $row]"
  }
  set slot 0
  foreach entry [lsort -index 0 $row] {
    set name   [lindex $entry 1]
    set pair_x [expr {$sram_west + ($slot / 2) * (2 * $sram_width + $pair_channel + $back_gap)}]
    if {$slot % 2 == 0} {
      place_macro -macro_name $name -location [list $pair_x $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$pair_x + $sram_width + $pair_channel}] $y] -orientation R0
    }
    incr slot
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Placement blockages
# Nothing is placed between the tiles, beside the tile rows, or between a tile
# row and the die edge. Those strips are too narrow for taps and hold no logic.
# The south-east corner beside the south row stays open for the AHB registers.
set tile_east [expr {$tile_west + $row_width}]
foreach row_y [list $south_tile_y $north_tile_y] {
  set row_top [expr {$row_y + $tile_side}]
  create_blockage -region [list 0 $row_y $tile_west $row_top]
  for {set column 0} {$column < 5} {incr column} {
    set x [expr {$tile_west + $column * ($tile_width + $tile_channel) + $tile_width}]
    create_blockage -region [list $x $row_y [expr {$x + $tile_channel}] $row_top]
  }
}
create_blockage -region [list $tile_east $north_tile_y $die_width $die_height]

# Rows
# Rows under a hard blockage are cut away, so that taps land only where logic may go.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] ||
        [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set orient [$row getOrient]
    set name   [$row getName]
    set row_llx [$row_box xMin]
    set row_urx [$row_box xMax]
    set row_lly [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $row_llx) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_llx $row_lly $orient HORIZONTAL $west_sites $pitch
    }
    set east_llx [expr {$row_llx + int(ceil(double([$box xMax] - $row_llx) / $pitch)) * $pitch}]
    set east_sites [expr {($row_urx - $east_llx) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_llx $row_lly $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Taps and end caps, within the kit's 30 um of every cell, 1 um clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

puts [format "macros: tile row %.2f to %.2f um, channels %.2f um, pair channels %.2f um, spine %.2f um" \
  $tile_west $tile_east $tile_channel $pair_channel [expr {$upper_sram_y - $lower_sram_y - $sram_height}]]
write_db $::env(RESULTS_DIR)/2_2_macros.odb
