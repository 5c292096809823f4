# Synthesis of one level at the slow corner, run by tools.mk as `gatesyn tools/synth.tcl`

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries
# Every flavour at SS; the first file sets the units, so macros and hardened blocks come last.
foreach vt {RVT LVT SLVT} {
  foreach family {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                  AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl
set_layout_estimate -figures $env(SYNTH_FIGURES)

# Cells
# Only flops with a scan twin are mapped (DFFHQN becomes SDFH after the floorplan).
# Scan flops come from the flow and clock gates from the RTL.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*} $env(SYNTH_DONT_USE)]
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Design rules
# Registers stay as written and in their own polarity, so that sign-off's rtl check and
# the equivalence check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set blackboxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_FILES)

link_design
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# Results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
write_register_record $out/registers.tsv

# Cell counts
set cells [get_cells *]
set flops {}
set gates {}
set slvt 0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
    lappend flops $cell
  } elseif {[string match {ICG*} $master]} {
    lappend gates $cell
  }
  if {[string match {*_SL} $master]} {
    incr slvt
  }
}

# A flop counts as gated where its clock pin hangs on a gate's output.
set gated 0
foreach flop $flops {
  set clock_net [get_nets -of_objects [get_pins -of_objects $flop -filter "direction == input && is_register_clock == 1"]]
  foreach pin [get_pins -of_objects $clock_net -filter "direction == output"] {
    if {[string match {ICG*} [get_property [$pin instance] ref_name]]} {
      incr gated
      break
    }
  }
}

set total [llength $cells]
set slvt_pct [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set gated_pct [expr {[llength $flops] ? 100.0 * $gated / [llength $flops] : 0.0}]
set area 0.0
foreach cell $cells {
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}

set report [open $out/counts.txt w]
puts $report [format "%-16s %s" design $top]
puts $report [format "%-16s %d" cells $total]
puts $report [format "%-16s %d" flops [llength $flops]]
puts $report [format "%-16s %d" clock_gates [llength $gates]]
puts $report [format "%-16s %.1f" gated_flops_pct $gated_pct]
puts $report [format "%-16s %d" slvt_cells $slvt]
puts $report [format "%-16s %.1f" slvt_pct $slvt_pct]
puts $report [format "%-16s %.1f" area_um2 $area]
puts $report [format "%-16s %.1f" worst_slack_ps [worst_slack -max]]
puts $report [format "%-16s %.1f" total_negative_ps [total_negative_slack -max]]
close $report

set limit $env(SYNTH_SLVT_MAX_PCT)
if {$slvt_pct > $limit} {
  puts stderr [format "SLVT share %.1f%% is over the limit of %s%%" $slvt_pct $limit]
  exit 1
}
