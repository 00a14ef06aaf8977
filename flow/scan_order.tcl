# Scan chains by clock leaf

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc centre_of { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc is_repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Net that feeds a clock net through a tree buffer, inverter or clock gate
proc clock_parent { net } {
  set driver [driver_of $net]
  if { $driver eq "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [[$inst findITerm CLK] getNet]
  } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
    return [[$inst findITerm A] getNet]
  }
  return NULL
}

# Port at the root of a clock net
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set net [clock_parent $net]
  }
  return ""
}

# Flop or scan input port that drives a net, through repeaters
proc scan_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      return $inst
    }
    if { ![is_repeater $inst] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Note each flop's leaf, the net at its clock pin
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set port [clock_port [$clock_pin getNet]]
  if { $port ni {clk clk_reg} } {
    utl::error FLW 741 "Flop [$inst getName] is clocked from '$port', not from clk or clk_reg"
  }
  dict set leaf_of $inst [$clock_pin getNet]
}

# Trace the chains as stitched, from each scan input to the flop ahead of
# each scan output
set next_of [dict create]
set first_of [dict create]
foreach inst [dict keys $leaf_of] {
  set source [scan_source [[$inst findITerm SI] getNet]]
  if { $source eq "" } {
    utl::error FLW 742 "No flop or scan input found ahead of [$inst getName]/SI"
  }
  if { [string match scan_in* $source] } {
    dict set first_of $source $inst
  } else {
    dict set next_of $source $inst
  }
}
set chains {}
set traced 0
for { set index 0 } { $index < $chain_count + 1 } { incr index } {
  if { ![dict exists $first_of "scan_in\[$index\]"] } {
    utl::error FLW 744 "No flop found behind scan_in\[$index\]"
  }
  set flop [dict get $first_of "scan_in\[$index\]"]
  set flops [list $flop]
  while { [dict exists $next_of $flop] } {
    set flop [dict get $next_of $flop]
    lappend flops $flop
  }
  set last [scan_source [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if { $last ne $flop } {
    utl::error FLW 745 "Scan chain $index ends at [$flop getName], but scan_out\[$index\] is driven from '$last'"
  }
  lappend chains $flops
  incr traced [llength $flops]
}
if { $traced != [dict size $leaf_of] } {
  utl::error FLW 746 "The scan chains hold $traced of [dict size $leaf_of] flops"
}

# Flops fed by a net, directly or through a few gates
proc flops_behind { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend found $inst
      }
    } elseif { $depth > 0 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[flops_behind [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

# Pair each synchronizer's first stage with its second stage
set follower [dict create]
set followed [dict create]
foreach inst [dict keys $leaf_of] {
  set name [$inst getName]
  if { ![regexp {^(.*[./])first_stage} $name -> prefix] } {
    continue
  }
  set second NULL
  foreach candidate [flops_behind [[$inst findITerm QN] getNet] 4] {
    if { [string first $prefix [$candidate getName]] == 0 && $candidate ne $inst } {
      set second $candidate
      break
    }
  }
  if { $second eq "NULL" } {
    utl::error FLW 743 "No second stage found behind synchronizer flop $name"
  }
  dict set follower $inst $second
  dict set followed $second $inst
}

# Leaf changes and scan wire along a chain
proc measure { flops } {
  upvar leaf_of leaf_of
  set changes 0
  set length 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    incr changes [expr { [dict get $leaf_of $previous] ne [dict get $leaf_of $flop] }]
    incr length [distance [centre_of $previous] [centre_of $flop]]
  }
  list $changes $length
}

# Units of a chain: a flop, or a synchronizer pair
proc units_of { flops } {
  upvar follower follower followed followed
  set units {}
  foreach flop $flops {
    if { [dict exists $followed $flop] } {
      continue
    }
    if { [dict exists $follower $flop] } {
      lappend units [list $flop [dict get $follower $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc group_centre { units } {
  set x 0
  set y 0
  foreach unit $units {
    lassign [centre_of [lindex $unit 0]] ux uy
    incr x $ux
    incr y $uy
  }
  list [expr { $x / [llength $units] }] [expr { $y / [llength $units] }]
}

# Order units nearest first from a point
proc order_units { units point } {
  set start $point
  set left {}
  foreach unit $units {
    lappend left [list $unit [centre_of [lindex $unit 0]] [centre_of [lindex $unit end]]]
  }
  set ordered {}
  while { [llength $left] } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set gap [distance $point [lindex $left $index 1]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    lappend ordered [lindex $left $best 0]
    set point [lindex $left $best 2]
    set left [lreplace $left $best $best]
  }
  return [untangle $ordered $start]
}

# Reverse stretches of a path from a fixed start while that shortens it
proc untangle { units start } {
  set points [list $start]
  foreach unit $units {
    lappend points [centre_of [lindex $unit 0]]
  }
  set count [llength $points]
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set better 0
    for { set first 1 } { $first < $count - 1 } { incr first } {
      for { set last [expr { $first + 1 }] } { $last < $count } { incr last } {
        set before [lindex $points [expr { $first - 1 }]]
        set gain [expr { [distance $before [lindex $points $first]] - [distance $before [lindex $points $last]] }]
        if { $last < $count - 1 } {
          set after [lindex $points [expr { $last + 1 }]]
          set gain [expr { $gain + [distance [lindex $points $last] $after] - [distance [lindex $points $first] $after] }]
        }
        if { $gain > 0 } {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set units [lreplace $units [expr { $first - 1 }] [expr { $last - 1 }] \
            {*}[lreverse [lrange $units [expr { $first - 1 }] [expr { $last - 1 }]]]]
          set better 1
        }
      }
    }
    if { !$better } {
      break
    }
  }
  return $units
}

# Units of a domain in depth-first order of the clock tree. At each branch
# the nearest child comes next, and within a leaf the nearest unit.
proc tree_order { units } {
  upvar leaf_of leaf_of
  set ::tree_units [dict create]
  set ::tree_children [dict create]
  set ::tree_sums [dict create]
  set roots {}
  foreach unit $units {
    set leaf [dict get $leaf_of [lindex $unit 0]]
    dict lappend ::tree_units $leaf $unit
    lassign [centre_of [lindex $unit 0]] x y
    set net $leaf
    for { set depth 0 } { $depth < 64 } { incr depth } {
      set sums [expr { [dict exists $::tree_sums $net] ? [dict get $::tree_sums $net] : {0 0 0} }]
      dict set ::tree_sums $net [list [expr { [lindex $sums 0] + $x }] [expr { [lindex $sums 1] + $y }] \
        [expr { [lindex $sums 2] + 1 }]]
      set parent [clock_parent $net]
      if { $parent eq "NULL" } {
        lappend roots $net
        break
      }
      if { [lindex $sums 2] == 0 } {
        dict lappend ::tree_children $parent $net
      }
      set net $parent
    }
  }
  set ::tree_ordered {}
  set ::tree_point [list 0 [[[ord::get_db_block] getCoreArea] yMax]]
  foreach root [lsort -unique $roots] {
    visit_branch $root
  }
  return $::tree_ordered
}

proc visit_branch { net } {
  if { [dict exists $::tree_units $net] } {
    foreach unit [order_units [dict get $::tree_units $net] $::tree_point] {
      lappend ::tree_ordered $unit
      set ::tree_point [centre_of [lindex $unit end]]
    }
  }
  if { ![dict exists $::tree_children $net] } {
    return
  }
  set left [dict get $::tree_children $net]
  while { [llength $left] } {
    set best 0
    set best_distance -1
    for { set index 0 } { $index < [llength $left] } { incr index } {
      lassign [dict get $::tree_sums [lindex $left $index]] x y count
      set gap [distance $::tree_point [list [expr { $x / $count }] [expr { $y / $count }]]]
      if { $best_distance < 0 || $gap < $best_distance } {
        set best $index
        set best_distance $gap
      }
    }
    visit_branch [lindex $left $best]
    set left [lreplace $left $best $best]
  }
}

# Lay out the new chains. Each keeps its first and last unit, so that the
# scan ports keep their paths, which repair has buffered and shared with
# other loads. The rest of the core clock's tree is cut, in depth-first
# order, into parts of equal length, because scan neighbours on sibling
# leaves meet hold without padding and those on distant branches mostly do
# not. The parts go to the chains west to east by place. The register
# clock's chain takes the rest of its own tree.
set ends {}
set fixed [dict create]
foreach flops $chains {
  set units [units_of $flops]
  lappend ends [list [lindex $units 0] [lindex $units end]]
  dict set fixed [lindex $units 0] 1
  dict set fixed [lindex $units end] 1
}
set core {}
set register {}
for { set index 0 } { $index < [llength $chains] } { incr index } {
  foreach unit [units_of [lindex $chains $index]] {
    if { [dict exists $fixed $unit] } {
      continue
    } elseif { $index < $chain_count } {
      lappend core $unit
    } else {
      lappend register $unit
    }
  }
}

set parts {}
set part {}
set filled 0
set total [llength [concat {*}$core]]
foreach unit [tree_order $core] {
  lappend part $unit
  incr filled [llength $unit]
  if { [llength $parts] < $chain_count - 1 && $filled >= ([llength $parts] + 1) * $total / double($chain_count) } {
    lappend parts [list [lindex [group_centre $part] 0] $part]
    set part {}
  }
}
lappend parts [list [lindex [group_centre $part] 0] $part]
set parts [lsort -integer -index 0 $parts]

set keyed {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lassign [lindex $ends $index] first last
  set x [expr { ([lindex [centre_of [lindex $first 0]] 0] + [lindex [centre_of [lindex $last 0]] 0]) / 2 }]
  lappend keyed [list $x $index]
}
set middles [dict create]
foreach item [lsort -integer -index 0 $keyed] part $parts {
  dict set middles [lindex $item 1] [lindex $part 1]
}
dict set middles $chain_count [tree_order $register]

set new_chains {}
for { set index 0 } { $index < [llength $chains] } { incr index } {
  lassign [lindex $ends $index] first last
  set units [list $first {*}[dict get $middles $index]]
  if { $last ne $first } {
    lappend units $last
  }
  lappend new_chains [concat {*}$units]
}

# Rewire each chain through the SI pins in the new order. The first flop
# keeps its scan input and the last one its path to the scan output.
set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
puts $report "chain, flops, leaf changes before and after, scan wire um before and after"
set dbu [$block getDbUnitsPerMicron]
set totals {0 0 0 0}
set loose {}
set placed 0
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set old [lindex $chains $index]
  set flops [lindex $new_chains $index]
  if { [lindex $flops 0] ne [lindex $old 0] || [lindex $flops end] ne [lindex $old end] } {
    utl::error FLW 747 "Scan chain $index lost its ends in the new order"
  }
  incr placed [llength $flops]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    set scan_input [$flop findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if { [$scan_input getNet] ne $net } {
      lappend loose [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $net
    }
  }

  lassign [measure $old] old_changes old_length
  lassign [measure $flops] new_changes new_length
  set figures [list $old_changes $new_changes [expr { $old_length / double($dbu) }] [expr { $new_length / double($dbu) }]]
  puts $report [format "%2d %5d %4d %4d %8.1f %8.1f" $index [llength $flops] {*}$figures]
  puts [format "Scan chain %d: %d flops, leaf changes %d to %d, scan wire %.0f um to %.0f um" \
    $index [llength $flops] {*}$figures]
  set totals [lmap total $totals figure $figures { expr { $total + $figure } }]
}
close $report
if { $placed != [dict size $leaf_of] } {
  utl::error FLW 748 "The new scan chains hold $placed of [dict size $leaf_of] flops"
}

# Remove the repeaters that fed only scan inputs and now drive nothing
set removed 0
while { [llength $loose] } {
  set next {}
  foreach net [lsort -unique $loose] {
    if { [llength [$net getBTerms]] || [llength [$net getITerms]] != 1 } {
      continue
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
      continue
    }
    set inst [$driver getInst]
    lappend next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set loose $next
}
puts [format "Scan chains reordered by clock leaf: leaf changes %d to %d, scan wire %.0f um to %.0f um, %d repeaters removed" \
  {*}$totals $removed]
