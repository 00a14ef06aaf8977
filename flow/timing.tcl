# Timing by unit

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(LMF_STAGE)] ? $::env(LMF_STAGE) : "3_place" }]
# Take the stage's own constraints, else those of the latest stage before it
set sdc ""
foreach candidate [list $stage 5_route 5_1_grt 4_cts 3_place 2_floorplan] {
  if { [file exists $::env(RESULTS_DIR)/$candidate.sdc] && [string compare $candidate $stage] <= 0 } {
    set sdc $candidate.sdc
    break
  }
}
load_design $stage.odb $sdc
if { ![string match 3_* $stage] } {
  set_propagated_clock [all_clocks]
}

# Estimate wires from placement or from the global route, and extract them once routed
if { [string match 3_* $stage] || [string match 4_* $stage] } {
  estimate_parasitics -placement
} elseif { $stage eq "5_1_grt" } {
  # The saved database holds no global routes, so route again
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_timing.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_timing.spef
  }
}

# Totals at each corner
set summary [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
foreach corner {slow fast} {
  set lines [list "corner $corner" \
    "setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]" \
    "setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]" \
    "hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]" \
    "hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]"]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
}

# Name the unit of a path end: a port, an SRAM or the first level of the hierarchy
proc unit_of { pin } {
  if { [get_property $pin is_port] } {
    set name [get_full_name $pin]
    return "port [lindex [split $name _] 0]_*"
  }
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  set unit [lindex [split $name .] 0]
  if { $unit eq $name } {
    set unit top
  }
  if { [string match fake* [get_property $inst ref_name]] } {
    append unit " SRAM"
  }
  return $unit
}

# Group the ends below the slack limit by start and end unit at the slow corner
set limit [expr { [info exists ::env(LMF_SLACK_LIMIT)] ? $::env(LMF_SLACK_LIMIT) : 100 }]
set classes [dict create]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set key [list [unit_of $start] [unit_of $end]]
  if { ![dict exists $classes $key] } {
    dict set classes $key [list 0 0.0 $slack [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $classes $key] count total worst first last
  dict set classes $key [list [expr { $count + 1 }] [expr { $total + $slack }] $worst $first $last]
}

set rows {}
dict for {key value} $classes {
  lappend rows [concat $key $value]
}
set rows [lsort -real -index 4 $rows]
puts $summary ""
puts $summary "ends under $limit ps by class at the slow corner: start unit, end unit, ends, sum of slack ps, worst slack ps, worst path"
puts "[llength $paths] ends under $limit ps in [llength $rows] classes"
foreach row $rows {
  lassign $row from to count total worst first last
  set line [format "%-22s %-22s %6d %10.1f %8.1f  %s -> %s" $from $to $count $total $worst $first $last]
  puts $line
  puts $summary $line
}
close $summary

# Full reports of the worst path in each of the ten worst classes
set detail $::env(REPORTS_DIR)/${stage}_paths.rpt
file delete $detail
foreach row [lrange $rows 0 9] {
  lassign $row from to count total worst first last
  report_checks -path_delay max -corner slow -from $first -to $last \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $detail
}
puts "Wrote $::env(REPORTS_DIR)/${stage}_timing.rpt and ${stage}_paths.rpt"
