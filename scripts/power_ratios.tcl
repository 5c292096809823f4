# Power of dwh_top at TT on one run's gate-level activity

proc fail {message} {
  puts stderr "power_ratios: $message"
  exit 1
}

foreach name {PLATFORM_DIR POWER_TILE_NETLIST POWER_TILE_SPEF POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SDC
              POWER_VCD POWER_WINDOW POWER_SCOPE POWER_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {POWER_TILE_NETLIST POWER_TILE_SPEF POWER_TOP_NETLIST POWER_TOP_SPEF POWER_SDC POWER_VCD POWER_WINDOW} {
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

set ::clock_tree_built 0
read_sdc $::env(POWER_SDC)

# Activity of the run's window, given to every pin on each dumped net
set window [open $::env(POWER_WINDOW)]
set times [dict create {*}[read $window]]
close $window
if {![dict exists $times begin_ps] || ![dict exists $times end_ps]} {
  fail "$::env(POWER_WINDOW) has no begin_ps and end_ps"
}
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time [dict get $times begin_ps] -end_time [dict get $times end_ps] \
  $::env(POWER_VCD)
set report $::env(POWER_REPORT)
report_activity_annotation > $report.annotation.rpt
report_power > $report.rpt
report_power -format json > $report.json
report_power -instances [get_cells -filter "ref_name == fakeram_256x128" *] -digits 4 > $report.sram.rpt
