# Clock ECO on the routed slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
source $::env(LMF_SDC)
set_propagated_clock [all_clocks]

# Keep the delay cells for hold repair. The session reads no don't-use list,
# and without this the setup and slew repairs take HB1xp67_SL as a small
# buffer.
set_dont_use {HB*xp67_ASAP7_75t_SL}
set_hold_only $::env(LMF_HOLD_CELLS)

# Extract the routed wires for both corners
proc extract_corners { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
extract_corners 6_0_eco_before

# Clock arrival of a register clock pin at the slow corner, midway between
# early and late, as the clocks check of sign-off counts it
proc slow_arrival { pin clock } {
  with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
  if { [regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

# Find the registers of clk that ports reach or that reach ports
set port_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if { [get_full_name $port] ni {clk clk_reg scan_en} } {
    lappend port_inputs $port
  }
}
set port_clock_pins {}
foreach pin [get_fanout -from $port_inputs -endpoints_only] {
  if { [get_property $pin is_port] } {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "name == CLK"]
  if { $clock_pin ne "" } {
    lappend port_clock_pins [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only] {
  if { ![get_property $pin is_port] && [get_property $pin name] eq "CLK" } {
    lappend port_clock_pins [get_full_name $pin]
  }
}
set port_clock_pins [lsort -unique $port_clock_pins]

# Measure the spread of the port registers around the mean of all registers
proc port_spread { port_clock_pins } {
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
  set spread {}
  foreach name $port_clock_pins {
    set time [slow_arrival [get_pins $name] clk]
    if { $time ne "" } {
      lappend spread [list $name [expr { $time - $mean }]]
    }
  }
  puts [format "Mean clk arrival at the slow corner %.1f ps over %d registers, %d port registers" \
    $mean $count [llength $spread]]
  return [lsort -real -decreasing -index 1 $spread]
}
set spread [port_spread $port_clock_pins]
foreach corner {slow fast} {
  puts [format "Corner %s before the ECO: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
foreach item [lrange $spread 0 9] {
  puts [format "  %-50s %+6.1f ps" {*}$item]
}

# Strengthen the weak tree buffers ahead of late port registers. A buffer
# whose output slew is over the aim gets the smallest stronger buffer of the
# same family that brings it under the aim.
set skew_aim $::env(LMF_PORT_SKEW_AIM)
set slew_aim $::env(LMF_CLOCK_SLEW_AIM)
set stronger {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
follow_edits
set resized {}
foreach item $spread {
  lassign $item name offset
  if { $offset <= $skew_aim } {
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
    if { [string match ICG* $master] } {
      set pin [get_pins -of_objects $buffer -filter "name == CLK"]
      continue
    }
    if { ![string match BUF* $master] } {
      break
    }
    set slew [get_property $driver slew_max]
    if { $slew > $slew_aim && [get_full_name $buffer] ni $resized } {
      set position [lsearch $stronger $master]
      foreach candidate [lrange $stronger [expr { $position + 1 }] end] {
        replace_cell $buffer $candidate
        if { [get_property $driver slew_max] <= $slew_aim } {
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
if { [llength $resized] == 0 } {
  puts "No tree buffer ahead of a late port register is over the slew aim"
}

# Move scan enable pins that the tree builder carried far from their leaf
source [file join [file dirname [info script]] .. flow scan_enable.tcl]
regroup_scan_enable_pins $::env(LMF_SCAN_ENABLE_REACH)

# Place and route the changed cells, then fill the rows again
set result [follow_edits -detailed -route_args [list -droute_end_iter 64] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]]
puts "Edits placed and routed: $result"

# Limit the slew at the switching outputs. The register port and scan
# outputs on the north edge are driven from below the corridor wall, and
# their wires run round it for up to 330 um, which no driver alone can
# carry within the card's input slew limit.
proc switching_outputs {} {
  set found {}
  foreach port [get_ports -filter "direction == output"] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if { $drivers ne "" && [string match TIE* [get_property [get_property [lindex $drivers 0] instance] ref_name]] } {
      continue
    }
    lappend found $port
  }
  return $found
}
proc worst_output_slew {} {
  set worst {"" 0.0}
  foreach port [switching_outputs] {
    set slew [get_property $port slew_max]
    if { $slew > [lindex $worst 1] } {
      set worst [list [get_full_name $port] $slew]
    }
  }
  return $worst
}
# Trade spare setup slack for power by thresholds alone. The repair's own
# power recovery (repair_timing -recover_power 100 with the same margin, with
# and without its skip options) changed no cell on this layout.
source [file join [file dirname [info script]] .. flow vt_recovery.tcl]

# Flops above x1 first, since each one that can go saves the most. Their
# pins move, so the changed cells are placed and routed again.
follow_edits
set resized_flops [recover_flop_sizes $::env(LMF_POWER_SETUP_MARGIN)]
if { [dict size $resized_flops] > 0 } {
  set result [follow_edits -detailed -route_args [list -droute_end_iter 64] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "Resized flops placed and routed: $result"

  # Judge the resized flops again on their routed wires. Those near a path
  # that the routing took under the margin go back and are routed again.
  for { set round 1 } { $round <= 2 } { incr round } {
    set kept [restore_near_paths $::env(LMF_POWER_SETUP_MARGIN) $resized_flops $::env(LMF_FLOP_REACH) \
      "Flop size recovery on routed wires, round $round"]
    if { [dict size $kept] == [dict size $resized_flops] } {
      break
    }
    set resized_flops $kept
    set result [follow_edits -detailed -route_args [list -droute_end_iter 64] \
      -extract_args [list -ext_model_file $::env(RCX_RULES)]]
    puts "Flops turned back placed and routed: $result"
  }
} else {
  global_route -end_incremental
}
recover_thresholds $::env(LMF_POWER_SETUP_MARGIN)
foreach corner {slow fast} {
  puts [format "Corner %s after the threshold swaps: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Drive every switching output from a buffer. Hold repair may turn a port
# buffer into a delay cell, whose drive is too weak for the card's wire to
# the next slice, so the buffer comes back and stays untouched.
set port_drivers 0
foreach port [switching_outputs] {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
  set inst [get_property $driver instance]
  set master [get_property $inst ref_name]
  if { [regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
    replace_cell $inst BUFx2_ASAP7_75t_$flavor
    set_dont_touch $inst
    incr port_drivers
    puts "Port driver [get_full_name $inst] of [get_full_name $port]: $master to BUFx2_ASAP7_75t_$flavor"
  }
}
if { $port_drivers > 0 } {
  set result [follow_edits -detailed -route_args [list -droute_end_iter 64] \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "Port drivers placed and routed: $result"
}

set output_slew_aim $::env(LMF_OUTPUT_SLEW_AIM)
puts [format "Worst output slew before the ECO: %s %.1f ps (aim %s ps)" {*}[worst_output_slew] $output_slew_aim]
set_max_transition $output_slew_aim [switching_outputs]

# Repair hold and the output slews on the routed slice, because registers
# under the resized buffers now launch earlier into scan and data paths
repair_routed_timing -rounds 2 -hold_margin $::env(LMF_ECO_HOLD_MARGIN) -hold_args [list -hold_missed_only] -skip_layers \
  -route_args [list -droute_end_iter 64] -extract_args [list -ext_model_file $::env(RCX_RULES)]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extract again and judge the result
extract_corners 6_0_eco_after
set spread [port_spread $port_clock_pins]
foreach item [lrange $spread 0 4] {
  puts [format "  %-50s %+6.1f ps" {*}$item]
}
set late [lindex $spread 0 1]
set worst 0.0
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  set worst [expr { min($worst, $setup, $hold) }]
  puts [format "Corner %s after the ECO: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
}
report_checks -path_delay min -scene fast -fields {slew cap} -digits 1
if { [catch { detailed_route_num_drvs } violations] } {
  set violations [dict get $result violations]
}
lassign [worst_output_slew] slew_port output_slew
puts [format "Worst output slew %s %.1f ps (aim %s ps)" $slew_port $output_slew $output_slew_aim]
puts [format "Latest port register %+.1f ps from the mean (aim %s ps), %d routing violations" \
  $late $skew_aim $violations]
if { $late > $skew_aim || $violations > 0 || $worst < 0 || $output_slew > $output_slew_aim } {
  error "Clock ECO missed its aim"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
