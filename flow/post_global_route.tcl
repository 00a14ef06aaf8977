# After global routing

# Repair slew and load once more, because hold repair above adds buffers
# after the last repair of the design
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_def $::env(RESULTS_DIR)/5_1_grt.def
