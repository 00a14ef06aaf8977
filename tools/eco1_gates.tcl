# ECO 1 RTL as Yosys's one-bit gates, for the equivalence check from reset

lassign $argv out_file top fetch_entries
set rtl_files [lrange $argv 3 end]

set_thread_count 4

# The library only names the clock gate and SRAM cells, which stay instances
read_liberty $env(SYNTH_LIBS)

# Keep every register of the text under its own name, so that eqcheck pairs
# the candidate's registers with the golden's by name
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter FETCH_ENTRIES=$fetch_entries $rtl_files

# Stop at the first bit stage: gates, not cells (the suffix .gates.v asks for them)
synthesize -effort low -dump blast=$out_file -stop_after blast
