# LMF functional mode

# Speed grade
# Period and port budgets in ps. GRADE in make, and each sign-off mode, set
# LMF_GRADE. The hand-off constraints set their grade by value.
set grade $::env(LMF_GRADE)
set core_period [dict get {800 1250 900 1111} $grade]
set axi_budget [dict get {800 560 900 498} $grade]
set stream_budget [dict get {800 500 900 445} $grade]
set match_budget [dict get {800 440 900 392} $grade]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 40 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_reg}]

# Functional mode keeps scan shift off, and with it the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they take twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_reg]

# AXI4 manager port
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core -max $axi_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Input byte stream
set_input_delay {*}$core -max $stream_budget [get_ports {in_valid in_data}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data}]
set_output_delay {*}$core -max $stream_budget [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Match record stream
set_input_delay {*}$core -max $match_budget [get_ports match_ready]
set_input_delay {*}$core -min 0 [get_ports match_ready]
set_output_delay {*}$core -max $match_budget [get_ports {match_valid match_data}]
set_output_delay {*}$core -min 0 [get_ports {match_valid match_data}]

# Scan chains 0 to 15
for {set chain 0} {$chain < 16} {incr chain} {
    set_input_delay {*}$core -max $stream_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core -max $stream_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr reg_wdata}]
set reg_outputs [get_ports {reg_ack reg_rdata reg_err}]
set_input_delay {*}$register_port -max 5000 $reg_inputs
set_input_delay {*}$register_port -min 0 $reg_inputs
set_output_delay {*}$register_port -max 5000 $reg_outputs
set_output_delay {*}$register_port -min 0 $reg_outputs

# Scan chain 16
set_input_delay {*}$register_port -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_port -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[16]}]

# Crossings
# clk and clk_reg are asynchronous. Every path between them ends in a two-flop
# synchronizer or on data that the sender holds while a synchronized level is up,
# so it is bounded to one core period instead of being timed against either edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold is not checked between the two clocks because each crossing ends on a
# synchronizer or on held data.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# Asynchronous resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# rst_n and rst_reg_n only reach the first flop of their reset synchronizer.
# They are bounded to one core period so that the pin-to-flop wire stays short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# Their release is resynchronized, so no hold check applies at the first flop.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
