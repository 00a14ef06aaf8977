# After the floorplan

set flow_dir [file dirname [info script]]

# Block the keep-out and the monitor corridor
source $flow_dir/keepout.tcl

# Swap every flop for its scan twin
source $flow_dir/scan_swap.tcl
