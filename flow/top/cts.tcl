# dwh_top clock trees, then ports timed against them and setup and hold repaired at SS and FF

source $::env(FLOW_DIR)/top/read_corners.tcl
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Wire estimates, as in placement. Clock wires run on M4 to M7 and are priced
# on M5 (19 ohm/um) rather than the platform's 51 ohm/um.
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5

# SRAM clocks
# Each SRAM sits behind its own clock gate, which the tree builder takes as a
# leaf of the register tree, so the SRAM is clocked with the registers around
# it and no macro tree forms. Taking the SRAM pins off the gates during the
# build, as on designs whose SRAMs hang on the clock directly, made it worse
# here: the unloaded gates were sized down to ICGx1 and clocked late, and the
# SRAMs came 470 ps after their registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend sram_clock_pins "[$inst getName]/clk"
  }
}

# Reset synchronizer at its port
# rst_n counts from the registers' mean clock arrival and is bounded to one
# period, so it has only the period less the tree's latency (about 70 ps at SS
# on global routes) to reach the synchronizer. The placer left both flops 190 um
# from the port, behind a string of ten buffers, and the path missed by 40 to
# 140 ps. They are moved next to the port, and their output, a plain register
# path with a whole period, takes the distance.
# Of the buffers strung from the port, the last one stays as the port's buffer.
set rst_buffers {}
set net [[$block findBTerm rst_n] getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} break
  lappend rst_buffers $inst
  set net [[$inst findITerm Y] getNet]
}
set rst_moved [list [lindex $rst_buffers end]]
if {[llength $rst_buffers] > 1} {
  remove_buffers {*}[lmap inst [lrange $rst_buffers 0 end-1] {$inst getName}]
}
foreach name {u_reset_sync.stage1$_DFF_PN0_ u_reset_sync.stage2$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no $name to move to the rst_n port"
  }
  lappend rst_moved $inst
}
set rst_pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
foreach inst $rst_moved {
  $inst setLocation [expr {[$rst_pin_box xMax] + [ord::microns_to_dbu 3.0]}] [$rst_pin_box yMin]
}
detailed_placement
puts "reset synchronizer: [llength $rst_buffers] buffers from rst_n, [expr {[llength $rst_buffers] - 1}] removed"

# Trees
# The tiles count with their own insertion delay from their timing view, so the
# top's registers on tile paths are balanced to the registers inside the tiles.
# The builder's skew bound of a tenth of the period is kept. A 30 ps bound with
# BUFx4 to BUFx12 padded every branch and took the tree's latency from 384-647 ps
# to 636-901 ps, for no gain in the registers' spread. The builder's own cells
# are RVT. LVT buffers took the registers' mean arrival at SS from 670 to 562 ps
# and the ports' hold misses before repair from 2,029 to 1,320, because a shorter
# tree loses less to the 5% derates. They are a little over 1% of the cells.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Port delays count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -include_internal_latency -digits 1 > $reports/5_cts_skew_before_repair.rpt

# Setup, then hold
# Setup repair works in RVT and LVT first, as in placement. Hold cells are never
# SLVT. Hold is repaired at both corners with 5 ps beyond the SDC's uncertainty,
# because flat timing reads hold across the tile boundary a few ps worse.
# The kit's delay cells (HB1xp67 to HB4xp67) are barred with the other thin
# cells, and are freed for hold alone. With buffers only and the RVT tree, hold
# took 9,955 cells here, most of them on the input ports and SRAM pins, and their
# crowd in the spine overflowed the global route. With delay cells and the LVT
# tree it took 4,400 to 5,100.
set slvt [get_lib_cells -filter {dont_use == false} */*_ASAP7_75t_SL]
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
set_dont_use $slvt
repair_timing -setup -skip_pin_swap
unset_dont_use $slvt
repair_timing -setup -skip_pin_swap
set_dont_use $slvt
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
unset_dont_use $slvt
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt
report_clock_skew -include_internal_latency -digits 1 > $reports/5_cts_skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/5_cts_latency.rpt

source $::env(FLOW_DIR)/top/clock_groups.tcl
clock_groups_report $reports/5_cts_clock_groups.txt \
  [file join $::env(TOP_TILE_VIEWS) dwh_tile_SS.lib] [file join $::env(TOP_TILE_VIEWS) dwh_tile_FF.lib]

# SRAM clock arrivals at SS, against the registers' spread in the latency report
set arrivals {}
foreach name $sram_clock_pins {
  with_output_to_variable text {report_arrival -scene SS -digits 3 [get_pins $name]}
  if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
}
set sram_report [open $reports/5_cts_sram_clocks.txt w]
if {[llength $arrivals]} {
  puts $sram_report [format "sram clock arrival at SS: %d pins, %.1f to %.1f ps" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
} else {
  puts $sram_report "sram clock arrival at SS: none read"
}
close $sram_report

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}

set summary [open $reports/5_cts_summary.txt w]
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "setup_ss_tns_ps %.1f" [sta::total_negative_slack -max -corner SS]]
puts $summary [format "hold_ss_worst_slack_ps %.1f" [sta::worst_slack -min -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ff_tns_ps %.1f" [sta::total_negative_slack -min -corner FF]]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / $cells}]]
close $summary

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
