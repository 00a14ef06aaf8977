# Threshold recovery by slack

# Turn SLVT and LVT cells to RVT, or SLVT to LVT where RVT is too slow,
# wherever the setup slack through the cell stays at or above the margin.
# The cells with the most slack go first. Only the threshold changes, so each
# cell keeps its footprint, pins and wires. The clock network stays as it is,
# because its latencies hold the port skew and hold slack.
proc recover_thresholds { margin } {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if { ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavor] } {
      continue
    }
    set name [get_full_name $inst]
    if { [string match clkbuf_* $name] || [string match clkload* $name] || [string match ICG* $master] } {
      continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if { $outputs eq "" } {
      continue
    }
    set slack [get_property [lindex $outputs 0] slack_max]
    if { $slack eq "" || $slack < $margin } {
      continue
    }
    lappend candidates [list $inst $stem $flavor $slack $outputs]
  }
  set counts [dict create SL_R 0 SL_L 0 L_R 0 kept 0]
  set turned_cells [dict create]
  foreach item [lsort -real -decreasing -index 3 $candidates] {
    lassign $item inst stem flavor slack outputs
    set original $stem$flavor
    set turned 0
    foreach target [expr { $flavor eq "SL" ? {R L} : {R} }] {
      replace_cell $inst $stem$target
      set worst 1e30
      foreach pin $outputs {
        set worst [expr { min($worst, [get_property $pin slack_max]) }]
      }
      if { $worst >= $margin } {
        dict incr counts ${flavor}_$target
        dict set turned_cells [get_full_name $inst] $original
        set turned 1
        break
      }
      replace_cell $inst $original
    }
    if { !$turned } {
      dict incr counts kept
    }
  }

  # Turn back the cells on paths that side loads have pushed under the margin
  for { set round 1 } { $round <= 10 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    if { [llength $paths] == 0 } {
      break
    }
    set restored 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set name [get_full_name [get_property [get_property $point pin] instance]]
        if { [dict exists $turned_cells $name] } {
          replace_cell [get_cells $name] [dict get $turned_cells $name]
          dict unset turned_cells $name
          incr restored
        }
      }
    }
    puts "Threshold recovery, round $round: [llength $paths] paths under $margin ps, $restored cells turned back"
    if { $restored == 0 } {
      break
    }
  }
  puts "Threshold recovery over [llength $candidates] cells with at least $margin ps: [dict get $counts SL_R] SLVT\
    and [dict get $counts L_R] LVT turned to RVT, [dict get $counts SL_L] SLVT to LVT, [dict get $counts kept] kept, [dict size $turned_cells] turned in the end"
}
