# After the clock tree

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

# Repair setup and hold at both corners, then legalize
repair_timing -setup_margin $::env(LMF_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_def $::env(RESULTS_DIR)/4_cts.def
