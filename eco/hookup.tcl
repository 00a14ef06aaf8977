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

# Hook up one group of new flops: scan chain, scan enable and clock leaf
proc hook_up_flops { names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach name $names {
    lappend flops [$block findInst $name]
  }
  lassign [centroid $flops] x y

  # Insert the group after the nearest flop of a clk chain, between two flops
  # on free leaves of clk, so that the new links see no gated clock
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $names [$inst getName]] >= 0 } {
      continue
    }
    set distance [distance_to $inst $x $y]
    if { $distance >= $best_distance || ![free_leaf [$inst findITerm CLK]] } {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    set next {}
    foreach iterm [$output getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } {
        lappend next $iterm
      }
    }
    if { [llength $next] != 1 || [llength [$output getBTerms]] > 0 } {
      continue
    }
    if { ![free_leaf [[[lindex $next 0] getInst] findITerm CLK]] } {
      continue
    }
    set best [list $inst [lindex $next 0]]
    set best_distance $distance
  }
  if { $best eq "" } {
    error "ECO 1: no clk scan chain near [lindex $names 0]"
  }
  lassign $best previous successor
  set chain_net [[$previous findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
  }
  $successor disconnect
  $successor connect $chain_net
  puts [format "ECO 1: %s to %s inserted after %s, ahead of %s (%.1f um away)" [lindex $names 0] [lindex $names end] \
    [$previous getName] [[$successor getInst] getName] [expr { $best_distance / double($dbu) }]]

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
  # 25 um, else the nearest leaf.
  set reach [expr { 25 * $dbu }]
  set leaves {}
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_*_clk [$net getName]] } {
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
  foreach leaf $leaves {
    lassign $leaf name distance
    set slack 1e30
    foreach sink [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      foreach data [get_pins -of_objects [get_cells -of_objects $sink] -filter "name == D || name == ENA"] {
        set slack [expr { min($slack, [get_property $data slack_min]) }]
      }
    }
    puts [format "ECO 1: leaf %s, %.1f um away, worst hold slack %.1f ps" $name \
      [expr { $distance / double($dbu) }] $slack]
    if { $slack > $best_slack } {
      set best $name
      set best_slack $slack
    }
  }
  set clock_net [$block findNet $best]
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
  }
  puts "ECO 1: [llength $flops] flops on $best"
}

hook_up_flops [lrange $::eco_new_flops 0 6]
hook_up_flops [lrange $::eco_new_flops 7 13]
