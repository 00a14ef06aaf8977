# Late scan chain heads and tails

# The first flop of a chain is a port register through its scan input, and
# the last through its scan output. The tree builder may delay one with the
# rest of its branch, to lend time to its functional path, and it then
# breaks the port skew bound although no buffer of the branch is weak. Such
# a head or tail changes places with the flop of its chain that lies nearest
# to it among those near the mean arrival.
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

# Swap each tail that is a port register through the scan output alone and
# still later than the ECO's aim, in the same way. The partner becomes the
# last flop and takes over the tail's path to the scan output.
set swapped 0
for { set index 0 } { $index < [llength $new_chains] } { incr index } {
  set flops [lindex $new_chains $index]
  set tail [lindex $flops end]
  if { ![dict exists $offset_of $tail] || [dict get $offset_of $tail] <= $late_aim } {
    continue
  }
  set name [string map {\\ {}} [$tail getName]]
  if { [dict exists $functional $name] || [dict exists $followed $tail] || [llength $flops] < 3 } {
    puts [format "Scan chain %d: tail %s %+.1f ps stays, since it is a functional port register or a synchronizer" \
      $index $name [dict get $offset_of $tail]]
    continue
  }

  # Find the input on the tail's QN net that leads to the scan output
  set tail_net [[$tail findITerm QN] getNet]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set scan_load NULL
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![is_repeater [$driver getInst]] } {
      break
    }
    set input [[$driver getInst] findITerm A]
    if { [$input getNet] eq $tail_net } {
      set scan_load $input
      break
    }
    set net [$input getNet]
  }
  if { $scan_load eq "NULL" } {
    puts "Scan chain $index: no repeater path from $name to scan_out\[$index\]"
    continue
  }

  # Take the nearest flop that is no port register, no synchronizer stage
  # and not the first, within half the aim of the mean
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
    set length [distance [centre_of $tail] [centre_of $flop]]
    if { $best eq "" || $length < $best_distance } {
      set best $position
      set best_distance $length
    }
  }
  if { $best eq "" } {
    puts "Scan chain $index: no flop near the mean to take the place of $name"
    continue
  }

  # Rewire the scan inputs in the new order from the head, then move the
  # scan output's path to the new tail
  set partner [lindex $flops $best]
  set order [lreplace [lreplace $flops $best $best $tail] end end $partner]
  set previous_net [[[lindex $order 0] findITerm QN] getNet]
  foreach flop [lrange $order 1 end] {
    set scan_input [$flop findITerm SI]
    if { [$scan_input getNet] ne $previous_net } {
      $scan_input disconnect
      $scan_input connect $previous_net
    }
    set previous_net [[$flop findITerm QN] getNet]
  }
  $scan_load disconnect
  $scan_load connect [[$partner findITerm QN] getNet]
  lset new_chains $index $order
  incr swapped
  puts [format "Scan chain %d: tail %s %+.1f ps swapped with %s %+.1f ps, %.1f um away" $index $name \
    [dict get $offset_of $tail] [string map {\\ {}} [$partner getName]] [dict get $offset_of $partner] \
    [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
puts "Late scan chain tails swapped: $swapped"
