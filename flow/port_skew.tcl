# Port registers against the tree's mean

# Clock arrival of a register clock pin at the slow corner, midway between
# early and late, as the clocks check of sign-off counts it
proc slow_arrival { pin clock } {
  with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
  if { [regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

# Clock pins of the clk registers that ports reach or that reach ports
proc port_clock_pins {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if { [get_full_name $port] ni {clk clk_reg scan_en} } {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if { [get_property $pin is_port] } {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "name == CLK"]
    if { $clock_pin ne "" } {
      lappend found [get_full_name $clock_pin]
    }
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
    if { ![get_property $pin is_port] && [get_property $pin name] eq "CLK" } {
      lappend found [get_full_name $pin]
    }
  }
  return [lsort -unique $found]
}

# Port registers sorted by their offset from the mean of all clk registers
proc port_offsets { pins } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set time [slow_arrival $pin clk]
    if { $time ne "" && [get_property $pin name] eq "CLK" } {
      set sum [expr { $sum + $time }]
      incr count
    }
  }
  set mean [expr { $sum / $count }]
  set offsets {}
  foreach name $pins {
    set time [slow_arrival [get_pins $name] clk]
    if { $time ne "" } {
      lappend offsets [list $name [expr { $time - $mean }]]
    }
  }
  puts [format "Mean clk arrival at the slow corner %.1f ps over %d registers" $mean $count]
  return [lsort -real -decreasing -index 1 $offsets]
}

# Strengthen the slow tree buffers ahead of each late port register, the
# nearest first, until the register is within the aim or its path is done.
# The tree builder slows some branches on purpose to lend time to late
# paths, and a port register on such a branch would break the port budgets,
# which count from the mean. Doing it here lets the repair below see the
# clock as it will be.
set stronger {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set aim $::env(LMF_TREE_PORT_SKEW_AIM)
set pins [port_clock_pins]
set offsets [port_offsets $pins]
puts [format "Latest port register before: %s %+.1f ps (aim %s ps)" {*}[lindex $offsets 0] $aim]
set resized {}
foreach item $offsets {
  lassign $item name offset
  if { $offset <= $aim } {
    break
  }
  set pin [get_pins $name]
  while { 1 } {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver eq "" } {
      break
    }
    set buffer [get_property $driver instance]
    set master [get_property $buffer ref_name]

    # Follow a clock gate up to the trunk that feeds it, since a weak trunk
    # buffer ahead of a gate delays every register behind the gate
    if { [string match ICG* $master] } {
      set pin [get_pins -of_objects $buffer -filter "name == CLK"]
      continue
    }
    set position [lsearch $stronger $master]
    if { $position < 0 } {
      break
    }
    set slew [get_property $driver slew_max]
    if { $slew > $::env(LMF_CLOCK_SLEW_AIM) && [get_full_name $buffer] ni $resized } {
      foreach candidate [lrange $stronger [expr { $position + 1 }] end] {
        replace_cell $buffer $candidate
        if { [get_property $driver slew_max] <= $::env(LMF_CLOCK_SLEW_AIM) } {
          break
        }
      }
      puts [format "Resized %s from %s to %s: output slew %.1f ps to %.1f ps" [get_full_name $buffer] \
        $master [get_property $buffer ref_name] $slew [get_property $driver slew_max]]
      lappend resized [get_full_name $buffer]
    }
    set pin [get_pins -of_objects $buffer -filter "direction == input"]
  }
}
estimate_parasitics -placement
set offsets [port_offsets $pins]
puts [format "Latest port register after %d resized tree buffers: %s %+.1f ps" [llength $resized] {*}[lindex $offsets 0]]
