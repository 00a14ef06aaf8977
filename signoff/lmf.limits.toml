# LMF slice sign-off limits
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode: core clock and register-port clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# AXI4 manager port
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# input byte stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# match record stream
[[timing.port]]
name = ["match_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# register port, on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# static IR drop judged at the slow corner; SRAM power from the specification
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeregfile_128x64 = 2.5

# sustained input rate on the workload run (FIGURE bytes_per_cycle)
[[goal]]
figure = "bench_bytes_per_cycle"
min = 8.0

# cache-hit candidate to the AXI read-address channel (FIGURE hit_latency_cycles)
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# outline fixed at RTL freeze: 284.688 x 177.930 um, 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 50655
