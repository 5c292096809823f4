# dwh_top scan stitch, placement, repair and an early global route

source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Wire estimates
# The platform prices every signal wire at 32 ohm/um, a mean over small blocks
# routed mostly on M2 and M3. The top's long nets run on M4 to M7, so signals
# take the M4/M5 values (20 and 19 ohm/um), and nets kept to M4-M7 below are
# priced on their own layers.
set_wire_rc -signal -layers {M4 M5}

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set density $::env(TOP_PLACE_DENSITY)

# Port stages beside their tiles
# Each tile's gather and scatter stage registers are held to a band in front of
# that tile's pin edge, across its width, so that the tile pins get a short wire
# and the crossbar routes the whole cycle. Left free, the placer would pull them
# towards the crossbars. The band is deep enough for the 249 scan flops at about
# a quarter of its area.
set stage_depth 6.48
set stage_groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwh_tile"} {
    continue
  }
  if {![regexp {tile\D*(\d+)} [$inst getName] -> index]} {
    error "no tile index in [$inst getName]"
  }
  set box [$inst getBBox]
  set depth [ord::microns_to_dbu $stage_depth]
  if {[$inst getOrient] eq "R0"} {
    set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  } else {
    set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  }
  set region [odb::dbRegion_create $block tile${index}_port_stages]
  odb::dbBox_create $region {*}$band
  dict set stage_groups $index [odb::dbGroup_create $region tile${index}_port_stages]
}
set stage_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_(gather|scatter)_stage\.} [$inst getName] -> index]} {
    [dict get $stage_groups $index] addInst $inst
    incr stage_cells
  }
}
if {[dict size $stage_groups] != 12 || $stage_cells < 12 * 249} {
  error "port stages: [dict size $stage_groups] bands for $stage_cells cells"
}
puts "port stages: $stage_cells cells in 12 bands of [format %.2f $stage_depth] um"

# First placement, for the chain order only
global_placement -density $density

# Scan chains
# Chains 0 to 14 hold the clk flops and the tiles' four chains each, and chain 15
# holds the hclk flops. The lengths of the tile's chains come from its own stitch.
set scan_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend scan_chains [list "scan_in\[15\]" "scan_out\[15\]" hclk]

set tile_lengths {}
set report [open $::env(TILE_SCAN_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain scan_in\[(\d+)\] .* length (\d+)} $line -> chain length]} {
    dict set tile_lengths $chain $length
  }
}
close $report
set scan_segments {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwh_tile"} {
    continue
  }
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend scan_segments [list [$inst getName] "scan_in\[$chain\]" "scan_out\[$chain\]" [dict get $tile_lengths $chain] clk]
  }
}
# No chain ends on the first stage of a synchronizer
set scan_avoid_end {*stage1*}
set scan_report $reports/scan_chains.txt
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# Port buffers
# buffer_ports leaves out scan_en, which case analysis holds, so it gets its own
# buffer and repair_design builds the tree behind it.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_port

# Timing-driven placement
# The tile counts as a black box until its slow view exists, so paths into and
# out of the tiles only steer placement once that view is read. The placer
# leaves the netlist alone here, because buffers it adds while cells still move
# end up strung along detours. Repair waits until the cells have settled.
global_placement -timing_driven -density $density -keep_resize_below_overflow 0

# Long nets on the upper layers
# Buses that cross an SRAM row or run along the spine are kept off M2 and M3,
# which the bank logic needs for its own wiring, and are priced on M4 to M7.
# Buffers put on these nets later take the same layers. Keeping a net to a
# layer range is a command of the layout tool's own, so the tool layer's hook
# applies it to long_nets. A run without the hook stops, because its placement
# would not be the recorded one.
set long_net_um 100
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > $long_net_um} {
    lappend long_nets [$net getName]
  }
}
set long_net_layers M4-M7
if {$::env(LONG_NET_LAYERS_HOOK) eq ""} {
  error "no hook keeps long nets to $long_net_layers"
}
source $::env(LONG_NET_LAYERS_HOOK)
puts "long nets: [llength $long_nets] over $long_net_um um kept to $long_net_layers"

# Repair without SLVT
# Left free, repair buffered long nets and swapped cells to SLVT wherever it
# gained a little, and the SLVT share reached 31%. Repair now works in RVT and
# LVT, and a last pass may use SLVT only on the ends that still miss.
set slvt [get_lib_cells -filter {dont_use == false} */*_ASAP7_75t_SL]
set_dont_use $slvt
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $slvt
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports at SS, ideal clocks, with the SDC's derates and uncertainty
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area > $reports/4_place_area.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def

# Early global route
# The routes only give the congestion figures and are not saved.
# M2 and M3 keep a third of their tracks for pin access. The upper layers only
# lose what the straps take, which the router counts already.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
global_route -congestion_report_file $reports/4_place_congestion.rpt -allow_congestion
set report [open $reports/4_place_congestion.rpt]
set congested 0
set overflow 0
foreach {match excess} [regexp -all -inline {congestion:(\d+)} [read $report]] {
  incr congested
  incr overflow $excess
}
close $report

# Detailed-route forecast
# The global route's capacity lies far above what the detailed router can
# use, so an overflow of a few dozen gcells still ended in 450,000 router
# violations. The forecast routes a copy in detail and counts what is left,
# and its report gives the crowded places, worst first.
if {$::env(ROUTABILITY_HOOK) eq ""} {
  error "no hook forecasts the detailed route"
}
set routability_report $reports/4_place_routability.rpt
source $::env(ROUTABILITY_HOOK)
set forecast 0
set report [open $routability_report]
foreach {match count} [regexp -all -inline {comment: (\d+) violations} [read $report]] {
  incr forecast $count
}
close $report

# Early static drop
# The tiles' timing view carries no power, so this counts the top's cells and
# SRAMs alone, at the slow corner. M8 and M9 have no resistance in the kit's
# LEF, so they take the extraction rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set drop {}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc -voltage_file $reports/4_place_$net_name.csv
  set csv [open $reports/4_place_$net_name.csv]
  gets $csv
  set worst 0.0
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {max($worst, $net_name eq "VDD" ? 0.63 - $volts : $volts)}]
  }
  close $csv
  dict set drop $net_name [expr {100.0 * $worst / 0.63}]
}

# Cell census, taps and end caps left out
set cells 0
set slvt_cells 0
set repeaters 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^(BUF|INV|HB)} $name]} {
    incr repeaters
  }
}

set summary [open $reports/4_place_summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers_and_inverters $repeaters"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $wns)}]]
puts $summary [format "setup_tns_ps %.1f" $tns]
puts $summary [format "setup_worst_slack_ps %.1f" $wns]
puts $summary [format "hold_worst_slack_ps %.1f" $hold]
puts $summary "global_route_overflow $overflow"
puts $summary "global_route_congested_gcells $congested"
puts $summary "route_forecast_violations $forecast"
puts $summary [format "ir_drop_vdd_pct %.2f" [dict get $drop VDD]]
puts $summary [format "ir_drop_vss_pct %.2f" [dict get $drop VSS]]
close $summary
