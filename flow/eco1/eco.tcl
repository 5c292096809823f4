# dwh_top release 1.1: functional ECO and spare cells on release 1.0's final database

source $::env(FLOW_DIR)/top/read_corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set prefix  $::env(ECO_PREFIX)
file mkdir $reports

# eco_cells, eco_reconnect and eco_registers
source $::env(ECO_CONES)

# Before
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set before [format "setup SS %.1f ps, hold FF %.1f ps" [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
puts "eco: before $before"

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

global_route -start_incremental

# Lookups
# The database keeps the brackets of hierarchical names escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

set register_by_base [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    set plain [string map {\\ {}} [$inst getName]]
    dict set register_by_base [lindex [split $plain {$}] 0] $inst
  }
}

set touched_nets [dict create]
set eco_nets [dict create]
set new_insts {}
set new_register_insts [dict create]
set copy_choices {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::prefix[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc eco_net {ref} {
  lassign $ref kind name pin copies
  switch $kind {
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    register {
      if {![dict exists $::register_by_base $name]} {
        error "eco: no register $name in the database"
      }
      return [pin_net [dict get $::register_by_base $name] $pin]
    }
    new_register {
      return [pin_net [dict get $::new_register_insts $name] $pin]
    }
    pin {
      set inst [$::block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
      }
      return [pin_net $inst $pin]
    }
    layout_net {
      foreach candidate [list $name [db_name $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
          return $net
        }
      }
      error "eco: no net $name in the database"
    }
    net {
      if {![dict exists $::eco_nets $name]} {
        dict set ::eco_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::eco_nets $name]
    }
  }
  error "eco: unknown reference $ref"
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

# New registers
# Each is the scan twin of the flop that synthesis chose. Clock, scan input and
# scan enable are connected below, once they are placed.
foreach entry $eco_registers {
  lassign $entry name full_name master data_ref gate
  set full_name [db_name $full_name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "eco: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $full_name]
  dict set new_register_insts $name $inst
  lappend new_insts $inst
}

# Cones
foreach entry $eco_cells {
  lassign $entry name master connections
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  lappend new_insts $inst
  foreach {pin ref} $connections {
    connect $inst $pin [eco_net $ref]
    if {[lindex $ref 0] eq "register" && [llength [lindex $ref 3]] > 0} {
      lappend copy_choices [list $inst $pin [lindex $ref 3]]
    }
  }
}

foreach entry $eco_registers {
  lassign $entry name full_name master data_ref gate
  set full_name [db_name $full_name]
  connect [dict get $new_register_insts $name] D [eco_net $data_ref]
}

# Changed pins
set dead_candidates {}
foreach entry $eco_reconnect {
  lassign $entry kind name pin ref
  if {$kind eq "register"} {
    set inst [dict get $register_by_base $name]
  } else {
    set inst [$block findInst [db_name $name]]
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  touch $old_net
  $iterm disconnect
  connect $inst $pin [eco_net $ref]
  lappend dead_candidates $old_net
}

# Dead gates
# A gate whose outputs reach no pin and no port is removed, and so are the
# gates that fed only it, back to registers, blocks and ports.
set removed {}
set dead_names {}
foreach net $dead_candidates {
  lappend dead_names [$net getName]
}
while {[llength $dead_names] > 0} {
  set net [$block findNet [lindex $dead_names 0]]
  set dead_names [lrange $dead_names 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} continue
  set master_name [[$driver getMaster] getName]
  if {[$driver isBlock] || [regexp {^(SDFH|DFF|ICG|TIE|TAPCELL|FILLER|DECAP)} $master_name]} continue
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} continue
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      touch $input_net
      lappend dead_names [$input_net getName]
    }
  }
  lappend removed [list [$driver getName] $master_name]
  dict unset touched_nets [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cells added, [llength $removed] dead gates removed"

# Places
# Each new cell starts at the mean place of the cells that it connects to in
# the database, then moves to the mean of its neighbours, old and new, a few
# times, so that chains of new cells spread between their ends.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}

proc collect_anchors {} {
  global new_insts is_new anchors neighbours
  set anchors [dict create]
  set neighbours [dict create]
  foreach inst $new_insts {
    set name [$inst getName]
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $is_new [$other_inst getName]]} {
          lappend others [$other_inst getName]
        } elseif {[$other isOutputSignal] || [$iterm isOutputSignal]} {
          lappend points [inst_center $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    dict set anchors $name $points
    dict set neighbours $name $others
  }
}
collect_anchors

set all_points {}
dict for {name points} $anchors {
  set all_points [concat $all_points $points]
}
proc mean_of {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set centre [mean_of $all_points]
set place [dict create]
dict for {name points} $anchors {
  dict set place $name [expr {[llength $points] ? [mean_of $points] : $centre}]
}
proc spread {fixed} {
  global anchors neighbours place
  for {set round 0} {$round < 20} {incr round} {
    set next [dict create]
    dict for {name points} $anchors {
      if {[dict exists $fixed $name]} {
        dict set next $name [dict get $place $name]
        continue
      }
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $place $other]
      }
      dict set next $name [expr {[llength $points] ? [mean_of $points] : [dict get $place $name]}]
    }
    set place $next
  }
}
spread [dict create]

# Clocks of the new registers
# Each takes the leaf net of the nearest register behind the same clock gate,
# so the tree keeps its buffers and only gains a sink.
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFFH)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [list $inst $net]
      }
    }
  }
  return $sinks
}

set gate_sink_cache [dict create]
set clock_report {}
set fixed_registers [dict create]
foreach entry $eco_registers {
  lassign $entry name full_name master data_ref gate
  set full_name [db_name $full_name]
  set gate_inst [$block findInst [db_name $gate]]
  if {$gate_inst eq "NULL"} {
    error "eco: no clock gate $gate in the database"
  }
  if {![dict exists $gate_sink_cache $gate]} {
    set sinks {}
    foreach sink [gate_sinks $gate_inst] {
      lassign $sink inst net
      if {![dict exists $is_new [$inst getName]]} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] == 0} {
      error "eco: clock gate $gate drives no register"
    }
    dict set gate_sink_cache $gate $sinks
  }
  lassign [dict get $place $full_name] x y
  set best ""
  foreach sink [dict get $gate_sink_cache $gate] {
    lassign $sink inst net
    lassign [inst_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst $net]
    }
  }
  lassign $best distance neighbour leaf
  # The register sits by its clock neighbour, whose leaf and reset branch
  # reach it there, and the gates in front of it spread between it and
  # their inputs.
  dict set place $full_name [inst_center $neighbour]
  dict set fixed_registers $full_name 1
  connect [dict get $new_register_insts $name] CLK $leaf
  lappend clock_report [format "%-40s %-34s leaf %s (%s)" $full_name $gate [$leaf getName] [$neighbour getName]]
}

# The gate that drives a new flop's D sits by the flop, so that a late input
# such as the core reset's branch meets it there, and the rest spread.
foreach entry $eco_registers {
  lassign $entry name full_name master data_ref gate
  set full_name [db_name $full_name]
  set data_net [[[$block findInst $full_name] findITerm D] getNet]
  foreach iterm [$data_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $is_new [$driver getName]] && ![regexp {^(SDFH|DFFH)} [[$driver getMaster] getName]]} {
      dict set place [$driver getName] [dict get $place $full_name]
      dict set fixed_registers [$driver getName] 1
    }
  }
}
collect_anchors
spread $fixed_registers

# Nearest copies
# A cone input on a register with buffered copies, such as a reset, takes the
# copy whose driver lies nearest the new cell, not the register's own net. A
# copy of the opposite sense comes through one new inverter for each such
# copy, next to the cells that it feeds.
set copies_taken 0
set inverters [dict create]
foreach choice $copy_choices {
  lassign $choice inst pin copies
  lassign [dict get $place [$inst getName]] x y
  set iterm [$inst findITerm $pin]
  set best [list [expr {1e18}] [$iterm getNet] 0]
  foreach candidate [concat [list [list [[$iterm getNet] getName] 0]] $copies] {
    lassign $candidate candidate_name inverted
    set net [$block findNet $candidate_name]
    if {$net eq "NULL"} {
      set net [$block findNet [db_name $candidate_name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $candidate_name in the database"
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [inst_center [$other getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < [lindex $best 0]} {
          set best [list $distance $net $inverted]
        }
      }
    }
  }
  lassign $best distance net inverted
  if {$inverted} {
    set key [$net getName]
    if {![dict exists $inverters $key]} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] "${prefix}inv_[dict size $inverters]"]
      set inverted_net [odb::dbNet_create $block "${prefix}inv_[dict size $inverters]_net"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      touch $net
      touch $inverted_net
      dict set inverters $key [list $inverter $inverted_net {}]
      lappend new_insts $inverter
      dict set is_new [$inverter getName] 1
    }
    lassign [dict get $inverters $key] inverter inverted_net points
    dict set inverters $key [list $inverter $inverted_net [concat $points [list [list $x $y]]]]
    set net $inverted_net
  }
  if {$net ne [$iterm getNet]} {
    touch [$iterm getNet]
    $iterm disconnect
    connect $inst $pin $net
    incr copies_taken
  }
}
dict for {key entry} $inverters {
  lassign $entry inverter inverted_net points
  dict set place [$inverter getName] [mean_of $points]
}
puts "eco: $copies_taken cone inputs moved to nearer copies of their register, [dict size $inverters] through new inverters"

# Split loads
# Where new cells read a start net at two pins or more, one new buffer beside
# them takes those pins, so the start net gains one pin and its own timing
# barely moves. The start nets stay held in the repair below, and the new
# nets behind these buffers are the repair's to mend.
set split_loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {![dict exists $start_nets [$net getName]]} continue
    dict lappend split_loads [$net getName] $iterm
  }
}
set splits 0
dict for {net_name iterms} $split_loads {
  if {[llength $iterms] < 2} continue
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] "${prefix}split_$splits"]
  set split_net [odb::dbNet_create $block "${prefix}split_${splits}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  touch $net
  touch $split_net
  set points {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $split_net
    lappend points [dict get $place [[$iterm getInst] getName]]
  }
  dict set place [$buffer getName] [mean_of $points]
  dict set is_new [$buffer getName] 1
  lappend new_insts $buffer
  incr splits
}
puts "eco: $splits start nets split for their new loads"

collect_anchors
spread $fixed_registers

# Scan
# The new registers of a clock gate go into one chain as a group, after the
# chain's register that lies nearest their mean place, whose scan output
# feeds the next register's scan input directly. The group is ordered from
# that register outwards, nearest first.
set chain_lines {}
set report_file [open $::env(ECO_SCAN_REPORT_IN)]
set chain_lines [split [string trimright [read $report_file] "\n"] "\n"]
close $report_file

set chain_index [dict create]
set line_number 0
foreach line $chain_lines {
  if {![string match "chain *" $line]} {
    dict set chain_index [string trim $line] $line_number
  }
  incr line_number
}

set groups [dict create]
foreach entry $eco_registers {
  lassign $entry name full_name master data_ref gate
  set full_name [db_name $full_name]
  dict lappend groups $gate $full_name
}

set scan_inserts {}
dict for {gate names} $groups {
  set centre_points {}
  foreach name $names {
    lappend centre_points [dict get $place $name]
  }
  lassign [mean_of $centre_points] cx cy
  set candidates {}
  foreach sink [dict get $gate_sink_cache $gate] {
    lassign $sink inst net
    lassign [inst_center $inst] sx sy
    lappend candidates [list [expr {abs($sx - $cx) + abs($sy - $cy)}] $inst]
  }
  set anchor ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {![dict exists $chain_index [$inst getName]]} continue
    set line [dict get $chain_index [$inst getName]]
    set next_line [lindex $chain_lines [expr {$line + 1}]]
    if {$next_line eq "" || [string match "chain *" $next_line]} continue
    set next_name [string trim $next_line]
    set next_inst [$block findInst $next_name]
    if {$next_inst eq "NULL"} continue
    set scan_net [[$inst findITerm QN] getNet]
    set next_si [$next_inst findITerm SI]
    if {[$next_si getNet] ne $scan_net} continue
    set anchor [list $inst $next_inst]
    break
  }
  if {$anchor eq ""} {
    error "eco: no chain register behind $gate takes a scan insert"
  }
  lassign $anchor previous next_inst
  # Order the group from the anchor outwards
  set ordered {}
  set left $names
  lassign [inst_center $previous] px py
  while {[llength $left] > 0} {
    set best ""
    foreach name $left {
      lassign [dict get $place $name] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
    set name [lindex $best 1]
    lappend ordered $name
    set left [lsearch -all -inline -not -exact $left $name]
    lassign [dict get $place $name] px py
  }
  set scan_net [[$previous findITerm QN] getNet]
  set scan_enable [[$previous findITerm SE] getNet]
  [$next_inst findITerm SI] disconnect
  touch $scan_net
  foreach name $ordered {
    set inst [$block findInst $name]
    connect $inst SI $scan_net
    connect $inst SE $scan_enable
    set scan_net [pin_net $inst QN]
  }
  connect $next_inst SI $scan_net
  lappend scan_inserts [list [$previous getName] $ordered]
}

# Scan report with the inserts
set out_lines {}
set inserted [dict create]
foreach insert $scan_inserts {
  lassign $insert previous ordered
  dict set inserted $previous $ordered
}
set chain_header -1
set chain_added [dict create]
set line_number 0
foreach line $chain_lines {
  if {[string match "chain *" $line]} {
    set chain_header [llength $out_lines]
  }
  lappend out_lines $line
  set name [string trim $line]
  if {![string match "chain *" $line] && [dict exists $inserted $name]} {
    foreach new_name [dict get $inserted $name] {
      lappend out_lines "  $new_name"
    }
    dict incr chain_added $chain_header [llength [dict get $inserted $name]]
  }
}
dict for {header added} $chain_added {
  set line [lindex $out_lines $header]
  regexp {length (\d+)} $line -> length
  lset out_lines $header [regsub {length \d+} $line "length [expr {$length + $added}]"]
}
set report_file [open $::env(ECO_SCAN_REPORT) w]
puts $report_file [join $out_lines "\n"]
close $report_file

# Spare cells
# Groups of gates and scan flops beside the register file, the sequencer, the
# crossings, the drain and the fill, for later metal-only changes. Each spare
# has a tie cell of its own beside it, which holds its inputs low, and its
# outputs are left open. A tie for several spares drew wire enough for the
# repair to split it again. The kit has no two-input multiplexer, so AO22
# with an inverter stands in for one.
set spare_kinds {
  INVx1_ASAP7_75t_R 12 NAND2x1_ASAP7_75t_R 10 NOR2x1_ASAP7_75t_R 10 XOR2x1_ASAP7_75t_R 6
  AO22x1_ASAP7_75t_R 6 AOI21x1_ASAP7_75t_R 4 OAI21x1_ASAP7_75t_R 4 SDFHx1_ASAP7_75t_R 3
}
set spare_groups {regs u_regs. seq u_seq. cdc u_cdc. drain u_drain. fill u_fill.}
set spare_insts {}
set spare_report {}
foreach {group module} $spare_groups {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "${module}*" [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
      lappend points [inst_center $inst]
    }
  }
  if {[llength $points] == 0} {
    error "eco: no cell of $module for its spare group"
  }
  lassign [mean_of $points] gx gy
  set count 0
  foreach {master number} $spare_kinds {
    regexp {^([A-Z]+[0-9]*)} $master -> kind
    for {set k 0} {$k < $number} {incr k} {
      set name "spare_${group}_[string tolower $kind]_$k"
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_low"]
      [$tie findITerm L] connect $tie_net
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $tie_net
        }
      }
      lappend spare_insts $inst $tie
      dict set place [$inst getName] [list $gx $gy]
      dict set place [$tie getName] [list $gx $gy]
      incr count
    }
  }
  lappend spare_report [format "%-6s %-8s %5d spares and %d ties around (%.1f, %.1f) um" $group $module $count $count \
    [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
}
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Room
# Fill comes out of the 10 um squares that hold a new cell's place and of
# the squares next to them, so that the legalizer finds sites there. After
# the route, every removed filler that no new cell overlaps goes back with its
# own name and place, and new fillers close the gaps that are left.
set bin_size [expr {int(10.0 * $dbu)}]
set fill_bins [dict create]
dict for {name point} $place {
  lassign $point x y
  dict set fill_bins "[expr {int($x) / $bin_size}],[expr {int($y) / $bin_size}]" 1
}
set fill_saved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set bx [expr {$x / $bin_size}]
  set by [expr {$y / $bin_size}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $fill_bins "[expr {$bx + $dx}],[expr {$by + $dy}]"]} {
        set near 1
      }
    }
  }
  if {$near} {
    lappend fill_saved [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "eco: [llength $fill_saved] fillers taken out around the new cells"

foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst [concat $new_insts $spare_insts] {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Timing of the new logic
# The cones come from a synthesis that met no timing of its own, since the
# release's layout repaired its netlist after placement. Setup and slew are
# repaired here before the route, with every start cell and net held where
# and as they are, since an earlier run that held only the cells found
# buffers added on the core reset's tree and a release path 48 ps late. Hold waits for the extracted route: on these estimates a repair
# of hold put 4,845 buffers on start paths that met hold in the release.
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5 -skip_cell_moves -skip_placing_again
detailed_placement
check_placement -verbose
puts [format "eco: placed, setup SS %.1f ps, hold FF %.1f ps on estimates" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_insts $name]
  }
}
write_db $::env(RESULTS_DIR)/1_place.odb

# Route
# The touched nets lose their wires and are routed again with the new ones.
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter $::env(TOP_ROUTE_ITERATIONS)
write_db $::env(RESULTS_DIR)/2_route.odb
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -scenes SS -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/eco1_route_setup.rpt
puts [format "eco: routed, setup SS %.1f ps, hold FF %.1f ps" [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

# Repair on extracted wires, as in the release's own repair stage
set routed_repair_rounds       $::env(ECO_REPAIR_ROUNDS)
set routed_repair_setup_margin 5
set routed_repair_hold_margin  8
set routed_repair_slew_margin  5
set routed_repair_passes       $::env(TOP_ROUTE_ITERATIONS)
set routed_repair_rules        $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$routed_repair_rounds > 0} {
  source $::env(ROUTED_REPAIR_HOOK)
}

# Fill
# Cells are binned by 2 um squares for the overlap test.
set cell_bin [expr {int(2.0 * $dbu)}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $cell_bin}]} {$bx <= [$box xMax] / $cell_bin} {incr bx} {
    for {set by [expr {[$box yMin] / $cell_bin}]} {$by <= [$box yMax] / $cell_bin} {incr by} {
      dict lappend occupied "$bx,$by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set fill_restored 0
set fill_dropped {}
foreach entry $fill_saved {
  lassign $entry name master_name x y orient status
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set overlap 0
  for {set bx [expr {$x / $cell_bin}]} {$bx <= $x1 / $cell_bin && !$overlap} {incr bx} {
    for {set by [expr {$y / $cell_bin}]} {$by <= $y1 / $cell_bin && !$overlap} {incr by} {
      if {![dict exists $occupied "$bx,$by"]} continue
      foreach box [dict get $occupied "$bx,$by"] {
        lassign $box cx0 cy0 cx1 cy1
        if {$x < $cx1 && $x1 > $cx0 && $y < $cy1 && $y1 > $cy0} {
          set overlap 1
          break
        }
      }
    }
  }
  if {$overlap} {
    lappend fill_dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr fill_restored
}
puts "eco: $fill_restored fillers put back, [llength $fill_dropped] under new cells"
filler_placement -prefix ECO1_FILLER_ {FILLER*_ASAP7_75t_*}
global_connect

# Checks
check_placement -verbose -report_file_name $reports/eco1_placement.rpt
drt::check_drc -output_file $reports/eco1_drc.rpt
set drc_file [open $reports/eco1_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def

# Reports on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -scenes SS -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/eco1_setup.rpt
report_checks -scenes FF -path_delay min -group_path_count 10 -digits 1 > $reports/eco1_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_electrical.rpt
set after [format "setup SS %.1f ps, hold FF %.1f ps" [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
puts "eco: after $after"

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![string match ECO1_FILLER_* [$inst getName]]} {
    incr added
  }
}

set record [open $reports/eco1_cells.txt w]
puts $record "# new and spare cells of release 1.1, with their places in um"
foreach inst [concat $new_insts $spare_insts] {
  set box [$inst getBBox]
  puts $record [format "%-48s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts $record "# fillers under new cells"
foreach name $fill_dropped {
  puts $record $name
}
puts $record "# removed gates"
foreach entry $removed {
  puts $record [format "%-48s %s" {*}$entry]
}
close $record

set clock_file [open $reports/eco1_clocks.txt w]
puts $clock_file [join $clock_report "\n"]
close $clock_file
set spare_file [open $reports/eco1_spares.txt w]
puts $spare_file [join $spare_report "\n"]
close $spare_file

set summary [open $reports/eco1_summary.txt w]
puts $summary "before $before"
puts $summary "after $after"
puts $summary "cells_added_eco [llength $new_insts]"
puts $summary "cells_added_spare [llength $spare_insts]"
puts $summary "cells_added_total $added"
puts $summary "gates_removed [llength $removed]"
puts $summary "fill_removed [llength $fill_dropped]"
puts $summary "nets_touched [dict size $touched_nets]"
puts $summary [format "setup_ss_worst_slack_ps %.1f" [sta::worst_slack -max -corner SS]]
puts $summary [format "hold_ff_worst_slack_ps %.1f" [sta::worst_slack -min -corner FF]]
puts $summary [format "hold_ss_worst_slack_ps %.1f" [sta::worst_slack -min -corner SS]]
puts $summary "router_violations $router_violations"
close $summary
