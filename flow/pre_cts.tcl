# Before the clock tree

# Price clock wires as M5, where the tree is routed, not at the platform's
# average of 51 ohm/um
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] sram_clocks.tcl]
disconnect_sram_clocks [ord::get_db_block]
