# LMF slice sign-off limits, 900 MHz speed grade
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode: core clock at 900 MHz (1:4 DFI clock of DDR5-7200), register-port clock unchanged
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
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

# AXI4 manager port: 44.8% of the period, as at 800 MHz, rounded up
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.498]
output_ns = [0.0, 0.498]

# input byte stream: 40% of the period, rounded up
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# match record stream: 35.2% of the period, rounded up
[[timing.port]]
name = ["match_*"]
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.392]

# register port, on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# static IR drop judged at the slow corner; SRAM power of the specification scaled by 900/800
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.375
macro_mw.fakeram7_64x256 = 3.9375
macro_mw.fakeregfile_128x64 = 2.8125

# sustained input rate on the workload run (FIGURE bytes_per_cycle)
[[goal]]
figure = "bench_bytes_per_cycle"
min = 8.0

# cache-hit candidate to the AXI read-address channel (FIGURE hit_latency_cycles)
[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# the outline of the 800 MHz grade: 284.688 x 177.930 um
[[goal]]
figure = "die_area_um2"
max = 50655
