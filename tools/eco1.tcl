# ECO 1 on a released routed slice

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_released.odb 6_0_released.sdc
set ::clock_tree_built 1
source $::env(LMF_SDC)
set_propagated_clock [all_clocks]
set_dont_use {HB*xp67_ASAP7_75t_SL}
set_hold_only $::env(LMF_HOLD_CELLS)
set block [ord::get_db_block]
set eco_dir $::env(LMF_ECO_DIR)

# Extract the routed wires for both corners
proc extract_corners { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_corners { when } {
  foreach corner {slow fast} {
    puts [format "ECO 1 %s: %s setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}
extract_corners 6_0_eco1_before
report_corners before

# Lock every start cell, so that only new cells are placed
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status [list [$inst getName] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
set start_count [llength $start_status]
follow_edits

# Apply the netlist edits
source $::env(LMF_ECO_TAPS)
source $eco_dir/edits.tcl

# Put a new cell that drives start cells beside them, so that their nets stay
# short, and each other one beside the start cells of its own unit that it
# connects to. A cell with neither goes to its unit's anchor, which the edits
# set by the registers that the change reads.
set dbu [$block getDbUnitsPerMicron]
foreach name $eco_added {
  set inst [$block findInst $name]
  set unit [lindex [split $name .] 0]
  set location [dict get $eco_anchor $unit]
  foreach scope {loads unit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { $scope eq "loads" && ![$iterm isOutputSignal] } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst || [lsearch -exact $eco_added [$neighbour getName]] >= 0 } {
          continue
        }
        if { $scope eq "unit" && [lindex [split [$neighbour getName] .] 0] ne $unit } {
          continue
        }
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      set location [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
      break
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
# Cells that the edits put at a given spot, or beside another new cell
dict for {name where} $eco_place {
  if { [llength $where] == 1 } {
    set where [[$block findInst $where] getLocation]
  }
  [$block findInst $name] setLocation {*}$where
}
detailed_placement
foreach name $eco_added {
  set inst [$block findInst $name]
  puts [format "ECO 1: placed %s (%s) at %.2f %.2f" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] { expr { $value / double($dbu) } }]]
}

write_db $::env(RESULTS_DIR)/6_0_eco1_placed.odb

# Scan chain, scan enable and clock of the new flops
if { [catch { source $eco_dir/hookup.tcl } message] } {
  puts $::errorInfo
  error "ECO 1: hookup failed"
}

# Route the changed nets. Where the detailed router finds a pin without an
# access point (DRT-1231), the wires of the nets that it names are taken out
# too and the route is run again, never every wire.
set route_args [list -droute_end_iter 64]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set tries 0
while { [catch { follow_edits -detailed -route_args $route_args -extract_args $extract_args } result] } {
  incr tries
  set named [lsort -unique [regexp -all -inline -- {net\s+\S+} $result]]
  puts "ECO 1: routing stopped: $result"
  if { ![string match *DRT-1231* $result] || [llength $named] == 0 || $tries > 2 } {
    error "ECO 1: routing failed"
  }
  foreach item $named {
    set net [$block findNet [lindex $item 1]]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      puts "ECO 1: wires of [$net getName] taken out"
    }
  }
}
puts "ECO 1: edits placed and routed: $result"
report_corners "after routing"
write_db $::env(RESULTS_DIR)/6_0_eco1_routed.odb

# Repair every end under the flow's aims, setup at the slow corner and hold
# at both, without moving a start cell. The setup repair changes a few cells
# at a time: its full buffering pass put 1,900 to 2,500 buffers on the die
# to gain 10 ps in ECO runs g to j, against the ECO's goal of 300 cells.
# It sizes and adds no buffers on setup paths: each buffer that it tried and
# took back cost the wires of the nets around it, so that a kept round with
# buffering rerouted 1,400 to 2,400 nets of the 1.4 layouts against the
# ECO's goal of 1,000 (run eco1-03). Slew and capacitance
# repair and hold repair still add buffers.
repair_routed_timing -rounds 3 -setup_margin $::env(LMF_ECO1_SETUP_MARGIN) -hold_margin $::env(LMF_ECO_HOLD_MARGIN) \
  -repair_args [list -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering \
    -skip_last_gasp -few_cells] \
  -hold_args [list -hold_missed_only -skip_cell_moves] -skip_layers \
  -route_args $route_args -extract_args $extract_args

# Give the start cells back their placement status and fill the rows again
foreach item $start_status {
  lassign $item name status
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extract again and judge the result
extract_corners 6_0_eco1_after
report_corners after
if { [catch { detailed_route_num_drvs } violations] } {
  set violations [dict get $result violations]
}
puts "ECO 1: $violations routing violations"
set worst 0.0
foreach corner {slow fast} {
  set worst [expr { min($worst, [worst_slack -max -scene $corner], [worst_slack -min -scene $corner]) }]
}
if { $violations > 0 || $worst < 0 } {
  error "ECO 1 left routing violations or negative slack"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_released.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
