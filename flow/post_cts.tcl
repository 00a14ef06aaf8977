# After the clock tree

# Reorder the scan chains by clock leaf, now that the tree has made the leaves
source [file join [file dirname [info script]] scan_order.tcl]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LMF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang the SRAMs on the register tree, timed against their read registers
set block [ord::get_db_block]
hang_sram_clocks $block 8
global_connect
report_clock_skew -setup
report_clock_skew -hold

# Bring late port registers back towards the mean
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] scan_heads.tcl]

# Repair setup at both corners under the stage's don't-use list
repair_timing -setup -setup_margin $::env(LMF_SETUP_MARGIN) -repair_tns 100 -verbose

# Repair hold with the delay cells, and bar them again afterwards
unset_dont_use $::env(LMF_HOLD_CELLS)
repair_timing -hold -setup_margin $::env(LMF_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_dont_use $::env(LMF_HOLD_CELLS)

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement
foreach scene {slow fast} {
  puts [format "Corner %s after the tree: setup %.1f ps, hold %.1f ps" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

write_def $::env(RESULTS_DIR)/4_cts.def
