# Threshold recovery by slack

# Turn SLVT and LVT cells to RVT, or SLVT to LVT where RVT is too slow,
# wherever the setup slack through the cell, and into a flop's data input,
# stays at or above the margin. Flops go first, then the cells with the most
# slack. Only the threshold changes, so each cell keeps its footprint, pins
# and wires. The clock network stays as it is, because its latencies hold the
# port skew and hold slack.
proc worst_pin_slack { pins } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Turn back the changed cells on paths that side loads have pushed under the
# margin, and return those that stay changed. With by_leaf, changed flops on
# the clock nets of each path's two ends count as on the path, because a
# flop's clock pin load moves the arrival of its whole leaf.
proc restore_under_margin { margin changed label { by_leaf 0 } } {
  for { set round 1 } { $round <= 10 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
    if { [llength $paths] == 0 } {
      break
    }
    set restored 0
    foreach path $paths {
      set names {}
      foreach point [get_property $path points] {
        lappend names [get_full_name [get_property [get_property $point pin] instance]]
      }
      if { $by_leaf } {
        foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
          if { [get_property $end is_port] } {
            continue
          }
          set clock_pin [get_pins -quiet -of_objects [get_property $end instance] -filter "name == CLK"]
          if { $clock_pin eq "" } {
            continue
          }
          foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin]] {
            lappend names [get_full_name [get_property $pin instance]]
          }
        }
      }
      foreach name $names {
        if { [dict exists $changed $name] } {
          replace_cell [get_cells $name] [dict get $changed $name]
          dict unset changed $name
          incr restored
        }
      }
    }
    puts "$label, round $round: [llength $paths] paths under $margin ps, $restored cells turned back"
    if { $restored == 0 } {
      break
    }
  }
  return $changed
}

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

    # Judge a flop on its data input too, since a slower threshold lengthens
    # its setup time as well as its clock-to-output delay
    set judged $outputs
    if { [string match SDF* $master] } {
      lappend judged [get_pins -of_objects $inst -filter "name == D"]
    }
    set slack [worst_pin_slack $judged]
    if { $slack eq "" || $slack < $margin } {
      continue
    }
    lappend candidates [list $inst $stem $flavor $slack $judged [string match SDF* $master]]
  }
  set counts [dict create SL_R 0 SL_L 0 L_R 0 kept 0]
  set turned_cells [dict create]
  # Flops go first, because one draws as much as ten logic cells
  set ordered [lsort -integer -decreasing -index 5 [lsort -real -decreasing -index 3 $candidates]]
  foreach item $ordered {
    lassign $item inst stem flavor slack judged
    set original $stem$flavor
    set turned 0
    foreach target [expr { $flavor eq "SL" ? {R L} : {R} }] {
      replace_cell $inst $stem$target
      set worst [worst_pin_slack $judged]
      if { $worst ne "" && $worst >= $margin } {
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

  set turned_cells [restore_under_margin $margin $turned_cells "Threshold recovery"]
  puts "Threshold recovery over [llength $candidates] cells with at least $margin ps: [dict get $counts SL_R] SLVT\
    and [dict get $counts L_R] LVT turned to RVT, [dict get $counts SL_L] SLVT to LVT, [dict get $counts kept] kept, [dict size $turned_cells] turned in the end"
}

# Flop size recovery by slack

# Turn flops above x1 back to x1 of the same threshold wherever the setup
# slack at the data input and through the output stays at or above the
# margin. The x1 cell is narrower than the others, so it fits in place, but
# its pins move and the caller has to route the changed cells again.
proc recover_flop_sizes { margin } {
  set candidates {}
  foreach inst [get_cells -filter "ref_name =~ SDFHx*"] {
    set master [get_property $inst ref_name]
    if { ![regexp {^SDFHx[234]_ASAP7_75t_(R|L|SL)$} $master -> flavor] } {
      continue
    }
    set judged [concat [get_pins -of_objects $inst -filter "direction == output"] \
      [get_pins -of_objects $inst -filter "name == D"]]
    set slack [worst_pin_slack $judged]
    if { $slack eq "" || $slack < $margin } {
      continue
    }
    lappend candidates [list $inst $master SDFHx1_ASAP7_75t_$flavor $slack $judged]
  }
  set resized [dict create]
  foreach item [lsort -real -decreasing -index 3 $candidates] {
    lassign $item inst master target slack judged
    replace_cell $inst $target
    set worst [worst_pin_slack $judged]
    if { $worst ne "" && $worst >= $margin } {
      dict set resized [get_full_name $inst] $master
    } else {
      replace_cell $inst $master
    }
  }
  set resized [restore_under_margin $margin $resized "Flop size recovery" 1]
  puts "Flop size recovery over [llength $candidates] flops with at least $margin ps: [dict size $resized] turned to x1"
  return $resized
}

# Turn back the changed flops that lie within reach of a path under the
# margin. Routing the changed flops again moves the wires around them, so
# a path can lose slack without holding a changed cell.
proc restore_near_paths { margin changed reach label } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach * $dbu) }]
  set box_of [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set box_of [string map {\\ {}} [$inst getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  set areas {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property [get_property $point pin] instance]]
      if { [dict exists $box_of $name] } {
        lassign [dict get $box_of $name] x1 y1 x2 y2
        lappend areas [list [expr { $x1 - $reach }] [expr { $y1 - $reach }] [expr { $x2 + $reach }] [expr { $y2 + $reach }]]
      }
    }
  }
  set restored 0
  foreach name [dict keys $changed] {
    if { ![dict exists $box_of $name] } {
      continue
    }
    lassign [dict get $box_of $name] x1 y1 x2 y2
    foreach area $areas {
      if { $x1 < [lindex $area 2] && $x2 > [lindex $area 0] && $y1 < [lindex $area 3] && $y2 > [lindex $area 1] } {
        replace_cell [get_cells $name] [dict get $changed $name]
        dict unset changed $name
        incr restored
        break
      }
    }
  }
  puts "$label: [llength $paths] paths under $margin ps, $restored flops within [expr { $reach / double($dbu) }] um of them turned back"
  return $changed
}
