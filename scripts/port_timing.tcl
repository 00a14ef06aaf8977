# Clock insertion delay and port slack of the final layout at one corner

set corner $::env(LMF_CORNER)
set report [open $::env(LMF_OUT) w]

proc say {text} {
  puts "port-timing: $::corner $text"
  puts $::report $text
  flush stdout
}

proc ps {value} {
  return [expr { [string is double -strict $value] ? [format %.2f $value] : $value }]
}

proc interface {port} {
  foreach {pattern name} {axi_* axi in_* in match_* match reg_* reg scan_* scan rst* reset} {
    if { [string match $pattern $port] } {
      return $name
    }
  }
  return other
}

proc measure {} {
  # Load the final netlist and parasitics at this corner alone
  foreach library $::env(LMF_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(LMF_NETLIST)
  link_design lmf
  read_spef $::env(LMF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LMF_SDC)
  say "constraints [file tail $::env(LMF_SDC)], parasitics [file tail $::env(LMF_SPEF)]"

  # Update timing before any arrival is asked for, because sta crashes on one asked before
  worst_slack -max

  # Clock arrival at the flip-flops, midway between early and late as the port
  # budgets count it. The SRAMs' clock pins are left out.
  set handoff_references {}
  if { [info exists ::env(LMF_HANDOFF_SDC)] && $::env(LMF_HANDOFF_SDC) ne "" } {
    set stream [open $::env(LMF_HANDOFF_SDC)]
    set reference_pattern {list -clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]}
    foreach {line clock pin} [regexp -all -inline $reference_pattern [read $stream]] {
      dict set handoff_references $clock $pin
    }
    close $stream
  }
  foreach clock {clk clk_reg} {
    set arrivals {}
    set earliest inf
    set latest -inf
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if { [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory] } {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      lappend arrivals [expr { ($early + $late) / 2 }]
      set earliest [expr { min($earliest, $early) }]
      set latest [expr { max($latest, $late) }]
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    say "clock $clock: [llength $arrivals] flip-flops, arrival mean [ps $mean] ps,\
      min [ps [tcl::mathfunc::min {*}$arrivals]], max [ps [tcl::mathfunc::max {*}$arrivals]],\
      earliest early [ps $earliest], latest late [ps $latest]"
    if { [llength [info commands mean_clock_arrival]] } {
      say "clock $clock: mean_clock_arrival gives [ps [mean_clock_arrival $clock]] ps"
    }
    if { [dict exists $handoff_references $clock] } {
      set pin [get_pins [dict get $handoff_references $clock]]
      set arrival [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
      say "clock $clock: hand-off reference [get_full_name $pin] at [ps $arrival] ps,\
        [ps [expr { $arrival - $mean }]] from the mean"
    }
  }

  # Worst path from each interface's inputs and to its outputs, clock ports
  # aside. The resets are bounded by a maximum delay, not a budget, so they
  # stay out of the totals.
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    set direction [get_property $port direction]
    set group [interface $name]
    dict lappend groups [list $group $direction] $port
    if { $group ne "reset" } {
      dict lappend groups [list all $direction] $port
    }
  }
  foreach key [lsort [dict keys $groups]] {
    lassign $key group direction
    set ports [dict get $groups $key]
    set side [expr { $direction eq "input" ? "-from" : "-to" }]
    set end_property [expr { $direction eq "input" ? "startpoint" : "endpoint" }]
    set label "$group ${direction}s ([llength $ports] ports)"
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if { ![llength $ends] } {
        say "$check $label: no timed path"
        continue
      }
      set ranked [lsort -real -index 0 [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end $end_property]]
      }]]
      lassign [lindex $ranked 0] slack port
      set line "$check $label: worst [ps $slack] ps at $port"
      if { $check eq "hold" } {
        if { $slack < 0 } {
          append line ", so the card's paths need [ps [expr { -$slack }]] ps of minimum delay"
        } else {
          append line ", so a minimum delay of 0 suffices"
        }
      }
      say $line
    }
  }
}

if { [catch measure message] } {
  say "failed: $message"
  close $report
  exit 1
}
close $report
puts "port-timing: $corner done"
