# After detailed placement

# Repair setup on the placement estimate, and legalize what repair moved or resized
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(LMF_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def
