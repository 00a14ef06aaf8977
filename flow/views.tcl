# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set final $::env(LMF_FINAL_RESULTS)
set views $::env(LMF_VIEWS)

# Write the abstract
if { $::env(LMF_VIEW) eq "abstract" } {
  read_db $final/6_final.odb
  # This blocks every layer in use over the whole die, the keep-out and the
  # corridor included, so the holes are cut out of M1 to M7 afterwards.
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(LMF_ABSTRACT)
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
