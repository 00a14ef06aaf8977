# After the floorplan

set flow_dir [file dirname [info script]]

# Block the keep-out and the monitor corridor
source $flow_dir/keepout.tcl

# Swap every flop for its scan twin
source $flow_dir/scan_swap.tcl

# Fence units for global placement, once the swap has made the final flops
source $flow_dir/fences.tcl
