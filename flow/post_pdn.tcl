# After the power grid

# Check that every supply reaches every cell and SRAM
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
