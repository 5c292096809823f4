# dwh_top power grid and bump feed points

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/2_3_pins.odb

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1/M2 rails and M6 straps keep the kit's pitches. M5 straps come twice as
# often, because on one placement they took the drop estimate in the channels
# beside the SRAMs, where repair buffers crowd, from 2.2% to 1.5%. M7 bridges M6
# to the M8/M9 mesh and lands on the tiles' M6 pins. The mesh carries no signals,
# so each rail repeats every 10 um there, and it runs to the die edge over the
# keep-out.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 4.0 -extend_to_boundary

# Vias
# Above M6 the default cut arrays break the V6/V7 spacing of 45 nm and the M8/M9
# wire rules, so every via there gets an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# A tile brings its own grid up to M6 straps, and the top only drops vias onto
# them from the M7 straps that cross it.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dwh_tile -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The macro's supply pins are M4 stripes. It gets M5 straps of its own, placed from
# its outline, because core straps that happen to straddle its edge leave vias that
# do not fit.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Bumps
# Each rail has a bump every 40 um in x and y, centred on one of its own M9 straps.
# The VSS lattice sits 25 um east and 20 um north of the VDD one, so opposite
# bumps are at least 25 um apart. Sign-off feeds each bump at three points along
# its strap, 6 um apart, under a 16 um pad. The early drop estimate of the
# placement takes the same bumps from the .vsrc files.
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set m9 [[[ord::get_db] getTech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        dict lappend straps $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set first_vdd [tcl::mathfunc::min {*}[dict get $straps VDD]]
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
set counts {}
foreach net_name {VDD VSS} x_offset {0.0 25.0} y_first {20.0 40.0} volts {0.63 0.0} {
  set points {}
  set bumps {}
  foreach x [lsort -real -unique [dict get $straps $net_name]] {
    if {abs(fmod($x - $first_vdd - $x_offset, 40.0)) > 0.5} {
      continue
    }
    for {set y $y_first} {$y < $die_height - 8.0} {set y [expr {$y + 40.0}]} {
      foreach dy {-6.0 0.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
      lappend bumps [format "%.3f,%.3f,16,%s" $x $y $volts]
    }
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  set bump_file [open $::env(REPORTS_DIR)/$net_name.vsrc w]
  puts $bump_file [join $bumps "\n"]
  close $bump_file
  lappend counts "$net_name [llength $bumps]"
}
close $sources

set summary [open $::env(REPORTS_DIR)/3_pdn_summary.txt w]
puts $summary "pdn: bumps [join $counts {, }] on a 40 um pitch a rail"
close $summary

write_db $results/3_pdn.odb
