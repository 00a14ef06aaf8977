# After global routing

# Repair slew and load once more, because hold repair above adds buffers
# after the last repair of the design. Hold buffers for slot 0's SRAM pins
# stand south of the corridor and drive wires that go round the keep-out.
global_route -start_incremental
repair_design -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_def $::env(RESULTS_DIR)/5_1_grt.def
