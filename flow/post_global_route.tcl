# After global routing

write_def $::env(RESULTS_DIR)/5_1_grt.def
