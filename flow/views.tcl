# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set final $::env(LMF_FINAL_RESULTS)
set views $::env(LMF_VIEWS)

# Write the abstract
if { $::env(LMF_VIEW) eq "abstract" } {
  read_db $final/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  source $::env(LMF_FLOORPLAN)

  # Stop on any cell in the keep-out or the corridor. The keep-out is opened
  # down to the implant layers afterwards, so a cell there would be hidden, and
  # the corridor is opened on M4 for the card's monitor wires.
  foreach region [list $floorplan_keepout $floorplan_corridor] {
    lassign [lmap value $region { expr { round($value * $dbu) } }] x1 y1 x2 y2
    set inside {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
        lappend inside [$inst getName]
      }
    }
    if { [llength $inside] > 0 } {
      error "views: [llength $inside] cells lie in [join $region], such as [lindex $inside 0]"
    }
  }
  puts "views: no cell in the keep-out or the corridor"

  # This blocks every layer in use over the whole die, the keep-out and the
  # corridor included, so the keep-out and the corridor's M4 are cut out afterwards.
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(LMF_ABSTRACT)

  # List the layers under M1 and the M8 supply straps for the cut
  set below {}
  foreach layer [$tech getLayers] {
    if { [$layer getRoutingLevel] == 1 } {
      break
    }
    lappend below "\"[$layer getName]\""
  }
  set straps {}
  foreach name {VDD VSS} {
    set boxes {}
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
          lappend boxes "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
        }
      }
    }
    puts "views: $name has [llength $boxes] M8 straps"
    lappend straps "\"$name\": \[[join $boxes {, }]\]"
  }
  set channel [open $::env(LMF_SUPPLY) w]
  puts $channel "{\"dbu\": $dbu, \"below_m1\": \[[join $below {, }]\], \"m8\": {[join $straps {, }]}}"
  close $channel
  exit
}

# Load one corner. With several corners in one session the fast view can
# take the slow corner's clock-to-output, which hides hold misses at the top.
set timing_corner $::env(CORNERS)
if { [llength $timing_corner] != 1 } {
  error "views: give exactly one corner in CORNERS, not '$timing_corner'"
}
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $final/6_final.odb

# Extract the routed slice
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $views/lmf_$timing_corner.spef
log_cmd read_spef $views/lmf_$timing_corner.spef

# Read the functional constraints without their input drivers. The timing
# model can count the clock port's driver into every arc.
set skipped_drivers 0
rename set_driving_cell lmf_set_driving_cell
proc set_driving_cell { args } {
  incr ::skipped_drivers
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(LMF_SDC)
rename set_driving_cell {}
rename lmf_set_driving_cell set_driving_cell
if { $skipped_drivers == 0 } {
  error "views: the constraints set no input driver to leave out"
}
puts "views: left out $skipped_drivers set_driving_cell commands"
set_propagated_clock [all_clocks]

# Keep the source latency out of the model's arcs
set_clock_latency -source 0 [all_clocks]

# Write the timing model
log_cmd write_timing_model -scene $timing_corner -library_name lmf_$timing_corner \
  $views/lmf_$timing_corner.lib
