# Scan stitch by location, after a first global placement

set block [ord::get_db_block]

# The caller gives scan_chains ({scan_in_port scan_out_port clock_port} each, west
# to east) and scan_report. Hardened blocks add scan_segments ({instance in_pin
# out_pin length clock_port} each), and scan_avoid_end holds name patterns that
# must not end a chain, such as a synchronizer's first stage.
foreach name {scan_segments scan_avoid_end} {
  if {![info exists $name]} {
    set $name {}
  }
}

# The port that a clock pin's net comes from, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Elements: {name x y length instance in_pin out_pin}, grouped by clock port
set elements [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [scan_clock_root [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  lassign [scan_center $inst] x y
  dict lappend elements $domain [list [$inst getName] $x $y 1 $inst SI QN]
}
foreach segment $scan_segments {
  lassign $segment name in_pin out_pin length domain
  set inst [$block findInst $name]
  lassign [scan_center $inst] x y
  dict lappend elements $domain [list "$name/$in_pin" $x $y $length $inst $in_pin $out_pin]
}

# Cut a list of elements into count pieces of equal length, in the order given
proc scan_cut {items count} {
  set total 0
  foreach item $items {
    incr total [lindex $item 3]
  }
  set pieces {}
  set piece {}
  set done 0
  foreach item $items {
    lappend piece $item
    incr done [lindex $item 3]
    if {[llength $pieces] < $count - 1 && $done * $count >= $total * ([llength $pieces] + 1)} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  return $pieces
}

# Mean x of items first to last of a list sorted by x, from its running sums
proc scan_mean_x {sums first last} {
  if {$last < $first} {
    return ""
  }
  expr {double([lindex $sums [expr {$last + 1}]] - [lindex $sums $first]) / ($last - $first + 1)}
}

proc scan_running_sums {items} {
  set sums {0}
  set sum 0
  foreach item $items {
    incr sum [lindex $item 1]
    lappend sums $sum
  }
  return $sums
}

# Every combination of size picked from 0 .. count-1, in increasing order
proc scan_combinations {count size {first 0}} {
  if {$size == 0} {
    return [list {}]
  }
  set result {}
  for {set k $first} {$k <= $count - $size} {incr k} {
    foreach rest [scan_combinations $count [expr {$size - 1}] [expr {$k + 1}]] {
      lappend result [concat $k $rest]
    }
  }
  return $result
}

# Bands for a domain that holds block segments
# A segment is far longer than a flop, so equal cuts along x would leave chains
# a whole segment apart. The segments are dealt out in x order, as evenly as
# their count allows, and the flops then fill each chain up to a common length,
# also in x order. The chains that take one segment more are the ones for which
# the segments and flops of every chain lie closest together in x.
proc scan_balance {items count} {
  set segments {}
  set flops {}
  foreach item $items {
    if {[lindex $item 3] > 1} {
      lappend segments $item
    } else {
      lappend flops $item
    }
  }
  set segments [lsort -integer -index 2 $segments]
  set segments [lsort -integer -index 1 $segments]
  set flops [lsort -integer -index 1 $flops]
  set segment_sums [scan_running_sums $segments]
  set flop_sums [scan_running_sums $flops]
  set per_chain [expr {[llength $segments] / $count}]
  set extra [expr {[llength $segments] % $count}]

  set best_cost ""
  foreach picked [scan_combinations $count $extra] {
    # segments of each chain
    set counts {}
    set lengths {}
    set next 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set taken [expr {$per_chain + ([lsearch -exact $picked $chain] >= 0)}]
      set length 0
      foreach segment [lrange $segments $next [expr {$next + $taken - 1}]] {
        incr length [lindex $segment 3]
      }
      lappend counts $taken
      lappend lengths $length
      incr next $taken
    }

    # flops up to a common length, the remainder one each from the west
    set open $count
    set level [expr {double([tcl::mathop::+ {*}$lengths] + [llength $flops]) / $count}]
    foreach length [lsort -integer -decreasing $lengths] {
      if {$length <= $level} break
      incr open -1
      set level [expr {($level * ($open + 1) - $length) / $open}]
    }
    set quotas {}
    set left [llength $flops]
    foreach length $lengths {
      set quota [expr {max(0, int(floor($level - $length)))}]
      lappend quotas $quota
      incr left -$quota
    }
    for {set chain 0} {$left > 0} {set chain [expr {($chain + 1) % $count}]} {
      if {[lindex $lengths $chain] < $level} {
        lset quotas $chain [expr {[lindex $quotas $chain] + 1}]
        incr left -1
      }
    }

    # distance in x between each chain's segments and its flops
    set cost 0.0
    set next_segment 0
    set next_flop 0
    foreach taken $counts quota $quotas {
      set segment_x [scan_mean_x $segment_sums $next_segment [expr {$next_segment + $taken - 1}]]
      set flop_x [scan_mean_x $flop_sums $next_flop [expr {$next_flop + $quota - 1}]]
      if {$segment_x ne "" && $flop_x ne ""} {
        set cost [expr {$cost + abs($segment_x - $flop_x)}]
      }
      incr next_segment $taken
      incr next_flop $quota
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list $counts $quotas]
    }
  }

  lassign $best counts quotas
  set bands {}
  set next_segment 0
  set next_flop 0
  foreach taken $counts quota $quotas {
    lappend bands [concat [lrange $segments $next_segment [expr {$next_segment + $taken - 1}]] \
                          [lrange $flops $next_flop [expr {$next_flop + $quota - 1}]]]
    incr next_segment $taken
    incr next_flop $quota
  }
  return $bands
}

# Each clock domain is cut into vertical bands, a band a chain: of equal length
# where the domain holds flops alone, and balanced by scan_balance where it holds
# segments. A chain runs south down the west half of its band and back north up
# the east half, so it starts and ends near the pins on the north edge.
set report [open $scan_report w]
dict for {domain items} $elements {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 2] eq $domain} {
      lappend chains $chain
    }
  }
  if {![llength $chains]} {
    error "scan stitch: [llength $items] scan elements on $domain, which has no chain"
  }

  if {[lsearch -exact -index 3 -integer -not $items 1] >= 0} {
    set bands [scan_balance $items [llength $chains]]
  } else {
    set bands [scan_cut [lsort -integer -index 1 $items] [llength $chains]]
  }
  foreach chain $chains band $bands {
    lassign $chain scan_in scan_out
    lassign [scan_cut [lsort -integer -index 1 $band] 2] west east
    set order [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]

    # Keep flops such as synchronizer first stages off the end of the chain
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      set avoided 0
      foreach pattern $scan_avoid_end {
        if {[string match $pattern [lindex $order $k 0]]} {
          set avoided 1
        }
      }
      if {!$avoided} break
    }
    if {$k < 0} {
      error "scan stitch: every element of $scan_out is barred from ending it"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]

    # SDFH has only QN, so the chain inverts at every flop.
    set previous [[$block findBTerm $scan_in] getNet]
    set length 0
    foreach element $order {
      lassign $element name x y size inst in_pin out_pin
      set input [$inst findITerm $in_pin]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set output [$inst findITerm $out_pin]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${name}_$out_pin"]
        $output connect $previous
      }
      incr length $size
    }

    # The RTL ties the scan output low: drop the tie and hang the port on the chain
    set port [$block findBTerm $scan_out]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {![llength [$tied getITerms]]} {
        odb::dbNet_destroy $tied
      }
    }

    puts $report "chain $scan_in -> $scan_out clock $domain length $length"
    foreach element $order {
      puts $report "  [lindex $element 0]"
    }
    puts "scan stitch: $scan_in -> $scan_out on $domain, $length flops"
  }
}
close $report
