# Setup paths of a layout by class

proc say {text} {
  puts "grade-paths: $text"
  flush stdout
}

proc kind_of {pin} {
  if { [get_property $pin is_port] } {
    return port
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match fake* $cell] } {
    return sram
  }
  if { [string match ICG* $cell] } {
    return gate
  }
  return register
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if { [get_property $pin is_port] } {
    return "port [lindex [split $name _] 0]_*"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set unit [lindex [split $name .] 0]
  expr { $unit eq $name ? "top" : $unit }
}

proc clock_name {clock} {
  expr { $clock in {"" NULL} ? "none" : [get_property $clock name] }
}

proc flavor_of {cell} {
  foreach {suffix flavor} {_ASAP7_75t_SL slvt _ASAP7_75t_L lvt _ASAP7_75t_R rvt} {
    if { [string match *$suffix $cell] } {
      return $flavor
    }
  }
  return sram
}

# Load the layout at SS, under the grade's own constraints
if { [catch {
  foreach library $::env(LMF_LIBERTY) {
    read_liberty $library
  }
  read_verilog $::env(LMF_NETLIST)
  link_design lmf
  read_spef $::env(LMF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LMF_SDC)
  say "grade $::env(LMF_GRADE), [file tail $::env(LMF_NETLIST)], [file tail $::env(LMF_SPEF)]"
  say "worst setup slack [format %.1f [worst_slack -max]] ps"

  # Write each endpoint under the limit with its delay split by kind
  set limit $::env(LMF_SLACK_LIMIT)
  set out [open $::env(LMF_OUT) w]
  puts $out [join {slack class unit start end start_clock end_clock cell wire rvt lvt slvt sram launch_latency capture_latency} \t]
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit -sort_by_slack]
  say "[llength $paths] endpoints under $limit ps"
  set rows {}
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    set delays [dict create cell 0.0 wire 0.0 rvt 0.0 lvt 0.0 slvt 0.0 sram 0.0]
    set previous ""
    set previous_time 0.0
    set launch_latency ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set time [get_property $point arrival]
      if { $previous ne "" } {
        set step [expr { $time - $previous_time }]
        set same_cell [expr { ![get_property $pin is_port] && ![get_property $previous is_port] && \
          [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous]] }]
        if { $same_cell } {
          dict set delays cell [expr { [dict get $delays cell] + $step }]
          set flavor [flavor_of [get_property [get_cells -of_objects $pin] ref_name]]
          dict set delays $flavor [expr { [dict get $delays $flavor] + $step }]
        } else {
          dict set delays wire [expr { [dict get $delays wire] + $step }]
        }
      } else {
        set launch_latency $time
      }
      set previous $pin
      set previous_time $time
    }
    set start_kind [kind_of $start]
    set end_kind [kind_of $end]
    if { $start_clock ne $end_clock } {
      set class crossing
    } elseif { $start_kind eq "port" || $end_kind eq "port" } {
      set class port
    } elseif { $end_kind eq "gate" } {
      set class gate_enable
    } else {
      set class ${start_kind}_to_$end_kind
    }
    set row [list [format %.1f [get_property $path slack]] $class [unit_of $end] [get_full_name $start] \
      [get_full_name $end] $start_clock $end_clock]
    foreach key {cell wire rvt lvt slvt sram} {
      lappend row [format %.1f [dict get $delays $key]]
    }
    set capture_pin ""
    if { ![get_property $end is_port] } {
      set clock_pin [get_property $path endpoint_clock_pin]
      if { $clock_pin ni {"" NULL} } {
        set capture_pin [get_full_name $clock_pin]
      }
    }
    lappend row [format %.1f $launch_latency]
    lappend rows [list $row $capture_pin]
  }

  # Ask for clock arrivals only once every path is read, because a pin
  # arrival query frees the path objects
  foreach item $rows {
    lassign $item row capture_pin
    set capture_latency ""
    if { $capture_pin ne "" } {
      set capture_latency [format %.1f [get_property [get_pins $capture_pin] arrival_max_rise]]
    }
    puts $out [join [concat $row [list $capture_latency]] \t]
  }
  close $out
  say "done"
} message] } {
  say "failed: $message"
  exit 1
}
exit 0
