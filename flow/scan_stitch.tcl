# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc master_name { iterm } {
  [[$iterm getInst] getMaster] getName
}

proc centre_of { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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

# Sort flops into the two clock domains
set domains [dict create clk {} clk_reg {}]
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 721 "Flop [$inst getName] is clocked from '$port', not from clk or clk_reg"
  }
  dict lappend domains $port $inst
  incr flop_count
}

# Keep each synchronizer's first stage right ahead of its second stage, so that
# the metastable output feeds nothing else and never ends a chain
set follower [dict create]
set followed [dict create]
foreach port {clk clk_reg} {
  foreach inst [dict get $domains $port] {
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
      utl::error FLW 722 "No second stage found behind synchronizer flop $name"
    }
    dict set follower $inst $second
    dict set followed $second $inst
  }
}

# Units of one flop, or a synchronizer pair
proc units_of { insts } {
  upvar follower follower followed followed
  set units {}
  foreach inst $insts {
    if { [dict exists $followed $inst] } {
      continue
    }
    if { [dict exists $follower $inst] } {
      lappend units [list $inst [dict get $follower $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Order units down the west half of a strip and back up the east half,
# turning every band of rows so that neighbours in the chain are neighbours on the die
proc serpentine { units } {
  set band 4320
  set keyed {}
  foreach unit $units {
    lassign [centre_of [lindex $unit 0]] x y
    lappend keyed [list $x $y $unit]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr { [llength $keyed] / 2 }]
  set ordered {}
  foreach part [list [lrange $keyed 0 [expr { $half - 1 }]] [lrange $keyed $half end]] \
          direction {down up} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr { [lindex $item 1] / $band }] $item
    }
    set bands [lsort -integer [dict keys $rows]]
    if { $direction eq "down" } {
      set bands [lreverse $bands]
    }
    set turn 0
    foreach key $bands {
      set items [lsort -integer -index 0 [dict get $rows $key]]
      if { $turn } {
        set items [lreverse $items]
      }
      set turn [expr { !$turn }]
      foreach item $items {
        lappend ordered [lindex $item 2]
      }
    }
  }
  return $ordered
}

# Split the core clock's flops into strips of equal count, west to east
set core_units [units_of [dict get $domains clk]]
set keyed {}
foreach unit $core_units {
  lappend keyed [list [lindex [centre_of [lindex $unit 0]] 0] $unit]
}
set keyed [lsort -integer -index 0 $keyed]
set total 0
foreach item $keyed {
  incr total [llength [lindex $item 1]]
}
set chains {}
set strip {}
set filled 0
set chain 0
foreach item $keyed {
  lappend strip [lindex $item 1]
  incr filled [llength [lindex $item 1]]
  if { $chain < $chain_count - 1 && $filled >= ($chain + 1) * $total / double($chain_count) } {
    lappend chains [serpentine $strip]
    set strip {}
    incr chain
  }
}
lappend chains [serpentine $strip]

# The register-port flops form the last chain
lappend chains [serpentine [units_of [dict get $domains clk_reg]]]

# Wire each chain from its scan input through every SI pin to its scan output
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set flops [concat {*}[lindex $chains $index]]
  if { [llength $flops] == 0 } {
    utl::error FLW 723 "Scan chain $index has no flops"
  }

  # Start from the net behind the input port and its port buffer, if any
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [regexp {^BUF} [master_name [lindex $loads 0]]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if { [$scan_input getNet] ne "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }

  # Drive the output port from the last flop through a buffer of its own. The
  # ports were tied low together, so each one first gets a net of its own.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect

  # Rename the shared tie net, which still drives the constant AXI fields, so
  # that no net keeps the name of a port that it no longer reaches
  if { $tie_net ne "NULL" && [$tie_net getName] eq [$port getName] } {
    $tie_net rename "tie_low_$index"
  }
  set port_net [odb::dbNet_create $block "scan_out_$index"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  lassign [centre_of [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "Scan chain $index: [llength $flops] flops"
}
close $report

# Remove the tie cells and port buffers that drove the scan outputs and now drive nothing
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] } {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      }
    }
    if { $loads == 0 } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
          odb::dbNet_destroy [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "Stitched $flop_count flops into [llength $chains] scan chains"

# Buffer scan_en as a tree, leaves by location and a second level above them

# Group items by square cells of the given size
proc cluster { items size limit } {
  set cells [dict create]
  foreach item $items {
    lassign [lindex $item 1] x y
    dict lappend cells "[expr { $x / $size }],[expr { $y / $size }]" $item
  }
  set groups {}
  dict for {key members} $cells {
    set members [lsort -integer -index {1 0} $members]
    for { set first 0 } { $first < [llength $members] } { incr first $limit } {
      lappend groups [lrange $members $first [expr { $first + $limit - 1 }]]
    }
  }
  return $groups
}

proc drive_group { block master name group } {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  set x 0
  set y 0
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
    incr x [lindex $item 1 0]
    incr y [lindex $item 1 1]
  }
  [$buffer findITerm Y] connect $net
  set count [llength $group]
  $buffer setLocation [expr { $x / $count }] [expr { $y / $count }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Collect the enable pins behind any buffers and inverter pairs already on the
# net, and take those cells out
proc tree_sinks { net inverted } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $master -> kind] } {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[tree_sinks $output [expr { $inverted ^ [string match *INV $kind] }]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif { $inverted } {
      utl::error FLW 724 "[$inst getName] ($master) takes scan_en inverted"
    } else {
      lappend sinks [list $iterm [centre_of $inst]]
      $iterm disconnect
    }
  }
  return $sinks
}

set enable_net [[$block findBTerm scan_en] getNet]
set sinks [tree_sinks $enable_net 0]
set leaves {}
set leaf_index 0
foreach group [cluster $sinks 10800 32] {
  set input [drive_group $block [$db findMaster BUFx4_ASAP7_75t_R] scan_en_leaf_$leaf_index $group]
  lappend leaves [list $input [centre_of [$input getInst]]]
  incr leaf_index
}
set branches {}
set branch_index 0
foreach group [cluster $leaves 43200 16] {
  set input [drive_group $block [$db findMaster BUFx8_ASAP7_75t_R] scan_en_branch_$branch_index $group]
  lappend branches [list $input [centre_of [$input getInst]]]
  incr branch_index
}

# Drive the branches from a few trunk buffers, so that the port sees only those
set trunk_index 0
foreach group [cluster $branches 86400 12] {
  set input [drive_group $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_en_trunk_$trunk_index $group]
  $input connect $enable_net
  incr trunk_index
}

# Keep repair from rebuilding the tree
foreach inst [$block getInsts] {
  if { [string match scan_en_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
global_connect
puts "Buffered scan_en to [llength $sinks] pins through $leaf_index leaf, $branch_index branch and $trunk_index trunk buffers"
