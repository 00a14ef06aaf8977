# Late scan chain heads

# The first flop of a chain is a port register through its scan input. The
# tree builder may delay it with the rest of its branch, to lend time to its
# functional path, and it then breaks the port skew bound although no
# buffer of the branch is weak. Such a head changes places with the flop of
# its chain that lies nearest to it among those near the mean arrival.
# Needs the chains of scan_order.tcl and the procedures of port_skew.tcl.

# Name the registers that functional ports reach or that reach them
set functional_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if { ![string match scan_* [get_full_name $port]] && [get_full_name $port] ni {clk clk_reg} } {
    lappend functional_inputs $port
  }
}
set functional [dict create]
foreach pin [get_fanout -from $functional_inputs -endpoints_only] {
  if { ![get_property $pin is_port] } {
    dict set functional [get_full_name [get_property $pin instance]] 1
  }
}
set functional_outputs {}
foreach port [get_ports -filter "direction == output"] {
  if { ![string match scan_* [get_full_name $port]] } {
    lappend functional_outputs $port
  }
}
foreach pin [get_fanin -to $functional_outputs -startpoints_only] {
  if { ![get_property $pin is_port] } {
    dict set functional [get_full_name [get_property $pin instance]] 1
  }
}

# Measure every flop against the mean clk arrival
set port_pins [port_clock_pins]
set mean 0.0
set count 0
set offset_of [dict create]
foreach inst [dict keys $leaf_of] {
  set arrival [slow_arrival [get_pins [$inst getName]/CLK] clk]
  if { $arrival ne "" } {
    dict set offset_of $inst $arrival
    set mean [expr { $mean + $arrival }]
    incr count
  }
}
set mean [expr { $mean / $count }]
dict for {inst arrival} $offset_of {
  dict set offset_of $inst [expr { $arrival - $mean }]
}

# Swap each head that is a port register through its scan input alone and
# still later than the ECO's aim. Partners come from within half the tree
# stage's aim of the mean.
set late_aim $::env(LMF_PORT_SKEW_AIM)
set aim $::env(LMF_TREE_PORT_SKEW_AIM)
set swapped 0
for { set index 0 } { $index < [llength $new_chains] } { incr index } {
  set flops [lindex $new_chains $index]
  set head [lindex $flops 0]
  if { ![dict exists $offset_of $head] || [dict get $offset_of $head] <= $late_aim } {
    continue
  }
  set name [string map {\\ {}} [$head getName]]
  if { [dict exists $functional $name] || [dict exists $follower $head] || [llength $flops] < 3 } {
    puts [format "Scan chain %d: head %s %+.1f ps stays, since it is a functional port register or a synchronizer" \
      $index $name [dict get $offset_of $head]]
    continue
  }

  # Take the nearest flop that is no port register, no synchronizer stage
  # and not the last, within half the aim of the mean
  set best ""
  set best_distance ""
  for { set position 1 } { $position < [llength $flops] - 1 } { incr position } {
    set flop [lindex $flops $position]
    if { [dict exists $follower $flop] || [dict exists $followed $flop] || ![dict exists $offset_of $flop] } {
      continue
    }
    set pin_name "[string map {\\ {}} [$flop getName]]/CLK"
    if { abs([dict get $offset_of $flop]) > $aim / 2.0 || $pin_name in $port_pins } {
      continue
    }
    set length [distance [centre_of $head] [centre_of $flop]]
    if { $best eq "" || $length < $best_distance } {
      set best $position
      set best_distance $length
    }
  }
  if { $best eq "" } {
    puts "Scan chain $index: no flop near the mean to take the place of $name"
    continue
  }

  # Rewire the scan inputs in the new order. The new head takes the scan
  # input's net, the others the QN net of the flop ahead.
  set partner [lindex $flops $best]
  set order [lreplace [lreplace $flops $best $best $head] 0 0 $partner]
  set head_net [[$head findITerm SI] getNet]
  set previous_net $head_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if { [$scan_input getNet] ne $previous_net } {
      $scan_input disconnect
      $scan_input connect $previous_net
    }
    set previous_net [[$flop findITerm QN] getNet]
  }
  lset new_chains $index $order
  incr swapped
  puts [format "Scan chain %d: head %s %+.1f ps swapped with %s %+.1f ps, %.1f um away" $index $name \
    [dict get $offset_of $head] [string map {\\ {}} [$partner getName]] [dict get $offset_of $partner] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
puts "Late scan chain heads swapped: $swapped"
