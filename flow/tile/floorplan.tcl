# dwh_tile floorplan: die, rows, tracks, pins on the north edge, taps and the scan swap

source $::env(FLOW_DIR)/common/read_kit.tcl
read_verilog $::env(NETLIST)
link_design dwh_tile
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Die and core
# The side is derived in tile.mk. The core keeps four rows free along the north
# edge for the pins, one row on the south and 0.54 um on the east and west.
set side $::env(TILE_SIDE_UM)
set row 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list 0.54 $row [expr {$side - 0.54}] [expr {$side - 4 * $row}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pins
# All signal pins sit on the north edge, which faces the banks, in groups from
# west to east. The clock lies near the middle so the tree starts central.
# Neighbours alternate between M3 and M5 so each layer keeps a wide pitch.
set groups {
  {link_valid link_last link_data[*]}
  {cfg_index[*] cfg_slices[*]}
  {status_*}
  {rst_n clk scan_en}
  {scan_in[*] scan_out[*]}
  {gather_req gather_addr[*] gather_valid gather_data[*]}
  {scatter_req scatter_addr[*] scatter_grant scatter_data[*]}
}
set ordered {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list $name $bit]
    }
    foreach entry [lsort -integer -index 1 $names] {
      lappend ordered [lindex $entry 0]
    }
  }
}
set signal_ports [llength [get_ports *]]
if {[llength $ordered] != $signal_ports || [llength [lsort -unique $ordered]] != $signal_ports} {
  error "pin order covers [llength [lsort -unique $ordered]] of $signal_ports ports"
}

set margin 1.0
set pitch [expr {($side - 2 * $margin) / ([llength $ordered] - 1)}]
set index 0
foreach name $ordered {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  set x [expr {$margin + $index * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $side] -force_to_die_boundary
  incr index
}

# Taps and end caps, within the kit's 30 um of every cell
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $::env(FLOW_DIR)/common/scan_swap.tcl

# Utilization of the core after the swap
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: side %.2f um, core %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $side $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]

write_db $::env(RESULTS_DIR)/2_floorplan.odb
