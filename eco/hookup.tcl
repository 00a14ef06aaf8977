# ECO 1 scan and clock hookup

# Trace a clock net back to its port through clock gates and buffers
proc clock_port { net } {
  global eco_clock_ports
  set name [$net getName]
  if { [info exists eco_clock_ports($name)] } {
    return $eco_clock_ports($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if { $port eq "" } {
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      set input [expr { [string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A" }]
      set upstream [$driver findITerm $input]
      if { $upstream ne "NULL" && [$upstream getNet] ne "NULL" } {
        set port [clock_port [$upstream getNet]]
      }
    }
  }
  set eco_clock_ports($name) $port
  return $port
}

# A clock pin on a leaf of clk that no clock gate drives
proc free_leaf { clock_pin } {
  set net [$clock_pin getNet]
  return [expr { $net ne "NULL" && [string match clknet_leaf_*_clk [$net getName]] && [clock_port $net] eq "clk" }]
}

proc centroid { insts } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $insts] }] [expr { $sum_y / [llength $insts] }]]
}

proc distance_to { inst x y } {
  lassign [$inst getLocation] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

# Chains of the released netlist from the tap file, in shift order. Each
# group of new flops goes on a chain of its own, so that the chains of clk
# spread by the group's seven flops more than in the release.
set eco_chain_of [dict create]
set eco_chain_next [dict create]
set eco_chain_lengths [dict create]
set eco_chains_taken {}
dict for {chain description} $eco_chains {
  set flops [dict get $description flops]
  if { [dict get $description clock] eq "clk" } {
    dict set eco_chain_lengths $chain [llength $flops]
  }
  set previous ""
  foreach name $flops {
    dict set eco_chain_of $name $chain
    if { $previous ne "" } {
      dict set eco_chain_next $previous $name
    }
    set previous $name
  }
}
puts "ECO 1: [dict size $eco_chain_lengths] scan chains of clk, [dict size $eco_chain_of] flops in all chains"

# Hook up one group of new flops: scan chain, scan enable and clock leaf
proc hook_up_flops { names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach name $names {
    lappend flops [$block findInst $name]
  }
  lassign [centroid $flops] x y

  # Insert the group after the nearest flop of a clk chain that no group
  # took yet, between two flops on free leaves of clk, so that the new links
  # see no gated clock
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_chain_next $name] } {
      continue
    }
    set chain [dict get $::eco_chain_of $name]
    if { ![dict exists $::eco_chain_lengths $chain] || $chain in $::eco_chains_taken } {
      continue
    }
    set distance [distance_to $inst $x $y]
    if { $distance >= $best_distance || ![free_leaf [$inst findITerm CLK]] } {
      continue
    }
    set successor [[$block findInst [dict get $::eco_chain_next $name]] findITerm SI]
    if { ![free_leaf [[$successor getInst] findITerm CLK]] } {
      continue
    }
    set best [list $inst $successor $chain]
    set best_distance $distance
  }
  if { $best eq "" } {
    error "ECO 1: no clk scan chain near [lindex $names 0]"
  }
  lassign $best previous successor chain
  lappend ::eco_chains_taken $chain
  set link [$successor getNet]
  $successor disconnect
  foreach flop $flops {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
  }
  $successor connect $link
  puts [format "ECO 1: %s to %s on chain %d after %s, ahead of %s (%.1f um away), %d flops long" \
    [lindex $names 0] [lindex $names end] $chain [$previous getName] [[$successor getInst] getName] \
    [expr { $best_distance / double($dbu) }] [expr { [dict get $::eco_chain_lengths $chain] + [llength $flops] }]]

  # Take the scan enable from the nearest leaf buffer
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if { [string match scan_en_leaf_* [$inst getName]] } {
      set distance [distance_to $inst $x $y]
      if { $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
  }
  set enable_net [[$best findITerm Y] getNet]
  $enable_net setDoNotTouch 0
  foreach flop $flops {
    [$flop findITerm SE] connect $enable_net
  }
  $enable_net setDoNotTouch 1
  puts [format "ECO 1: scan enable from %s, %.1f um away, now %d loads" [$best getName] \
    [expr { $best_distance / double($dbu) }] [expr { [llength [$enable_net getITerms]] - 1 }]]

  # Clock the group from the free clk leaf nearby whose registers have the
  # most hold slack, since the new loads delay that leaf. Nearby is within
  # 25 um, else the nearest leaf. A leaf clocks registers and memories only:
  # some nets that the tree builder names leaf also drive further buffers,
  # and new loads there delay the whole branch below them. The leaf must
  # also keep the setup aim plus 25 ps on the paths that its registers
  # launch, since the new loads make them later. Run eco1-02 has both cases:
  # at 900 MHz a branch net under the scorer cost paths that the ECO does
  # not touch over 20 ps, a true leaf with the most hold slack cost credit_count
  # 11 ps, and each miss took more rounds of repair, whose routing moved
  # over 1,000 nets.
  set reach [expr { 25 * $dbu }]
  set launch_aim [expr { $::env(LMF_ECO1_SETUP_MARGIN) + 25 }]
  set leaves {}
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_*_clk [$net getName]] } {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if { ($pin ne "CLK" && $pin ne "clk") || [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set registers_only 0
      }
    }
    if { !$registers_only } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend leaves [list [$net getName] [distance_to [$iterm getInst] $x $y]]
      }
    }
  }
  set leaves [lsort -real -index 1 $leaves]
  set near {}
  foreach leaf $leaves {
    if { [lindex $leaf 1] <= $reach } {
      lappend near $leaf
    }
  }
  set leaves [expr { [llength $near] > 0 ? $near : [lrange $leaves 0 0] }]
  set best ""
  set best_slack -1e30
  set best_late ""
  set best_launch -1e30
  foreach leaf $leaves {
    lassign $leaf name distance
    set slack 1e30
    set launch 1e30
    foreach sink [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      set register [get_cells -of_objects $sink]
      foreach data [get_pins -of_objects $register -filter "name == D || name == ENA"] {
        set slack [expr { min($slack, [get_property $data slack_min]) }]
      }
      foreach output [get_pins -of_objects $register -filter "direction == output"] {
        set launch [expr { min($launch, [get_property $output slack_max]) }]
      }
    }
    puts [format "ECO 1: leaf %s, %.1f um away, worst hold slack %.1f ps, worst setup slack from it %.1f ps" \
      $name [expr { $distance / double($dbu) }] $slack $launch]
    if { $launch >= $launch_aim && $slack > $best_slack } {
      set best $name
      set best_slack $slack
    }
    if { $launch > $best_launch } {
      set best_late $name
      set best_launch $launch
    }
  }
  if { $best eq "" } {
    puts "ECO 1: no leaf nearby keeps [expr { $launch_aim }] ps of setup slack from its registers"
    set best $best_late
  }
  set clock_net [$block findNet $best]
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
  }
  puts "ECO 1: [llength $flops] flops on $best"
}

hook_up_flops [lrange $::eco_new_flops 0 6]
hook_up_flops [lrange $::eco_new_flops 7 13]
