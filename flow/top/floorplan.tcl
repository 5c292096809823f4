# dwh_top die, rows, tracks, monitor keep-out and scan swap

source $::env(FLOW_DIR)/common/read_kit.tcl
read_verilog $::env(NETLIST)
link_design dwh_top

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# Die
# From south to north the die holds a tile row, a gap in front of its pin edge,
# the lower SRAM row, the spine, the upper SRAM row, another gap and the north
# tile row, inside a core margin of four rows:
#   H = 2 (T + gap + S) + spine + 2 x 1.08
# With T = 67.77 um (tile side), S = 84 um (SRAM height), a 40 um gap and a 64 um
# spine, H = 449.70 um. Rounded up to a whole number of 2.16 um steps (eight
# rows) it is 451.44 um, and the rounding goes to the spine. W = 1.5 H = 677.16 um.
# The H/5 keep-out is then 90.45 um, and the north row (6 T + 5 x 6 = 436.62 um),
# centred, runs from 120.27 to 556.89 um, 29.82 um short of it.
set tile_master [$db findMaster dwh_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_side   [ord::dbu_to_microns [$tile_master getHeight]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set core_margin 1.08
set step        2.16

set raw_height [expr {2 * ($tile_side + $::env(TOP_PIN_GAP_UM) + $sram_height) + $::env(TOP_SPINE_UM) + 2 * $core_margin}]
set die_height [expr {ceil($raw_height / $step - 1e-6) * $step}]
set die_width  [expr {round(1.5 * $die_height / 0.216) * 0.216}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep-out
# The monitor's square is H/5 on a side, rounded up to whole rows. Routing is
# blocked on M1 to M7 over it, so only the M8/M9 mesh crosses. Cells stop two
# rows short, so that no supply rail reaches its edge.
set keepout_side [expr {ceil($die_height / 5.0 / 0.27) * 0.27}]
set keepout_llx  [expr {$die_width - $keepout_side}]
set keepout_lly  [expr {$die_height - $keepout_side}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $keepout_llx] [ord::microns_to_dbu $keepout_lly] \
    [ord::microns_to_dbu $die_width]   [ord::microns_to_dbu $die_height]
}
create_blockage -region [list [expr {$keepout_llx - 0.54}] [expr {$keepout_lly - 0.54}] $die_width $die_height]

source $::env(FLOW_DIR)/common/scan_swap.tcl

puts [format "floorplan: die %.2f x %.2f um, keep-out %.2f um" $die_width $die_height $keepout_side]
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
