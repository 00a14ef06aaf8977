# LMF synthesis

lassign $argv out_dir fetch_entries sdc_file
set rtl_files [lrange $argv 3 end]

set_thread_count 4

# Read the slow corner, cells first so that they set the units
read_liberty $env(SYNTH_LIBS)

# Bar cells that congest the rows or have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Keep every register of the text under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_rtl -top lmf -parameter FETCH_ENTRIES=$fetch_entries $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist -flat -paths $out_dir/lmf.v
write_register_record -flat $out_dir/registers.tsv
