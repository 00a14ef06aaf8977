# LMF slice sign-off configuration, 800 MHz grade after ECO 1
include = ["signoff/lmf_eco1.limits.toml", "signoff/lmf_common.toml"]
design = "design_eco1.json"
patience = 3

[vars]
results = "build/eco1/flow/results"

[files]
synth = "build/eco1/synth/lmf.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmf_func.sdc"]
vars = { LMF_GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/lmf_shift.sdc"]
vars = { LMF_GRADE = "800" }

# Scan ports in func mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["match_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# The ECO starts from the released layout and keeps its ports, pins,
# outline, placement and clock tree
[frozen]
start = "build/flow/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["rebuffer10576", "u_regs._3670_", "u_scorer._07230_", "u_scorer._11966_", "u_regs.min_length*", "u_scorer.record_min_length*"]
reason = "rebuffer10576 drove the read value of bit 3 into rdata_hold alone, and the ECO read-back OR takes its place; u_regs._3670_ drove the error register alone, and the ECO error multiplexer takes its input (one stage in place of two); u_scorer._07230_ and u_scorer._11966_ drove record_push alone and are replaced by the compare with MIN_LENGTH; the min_length and record_min_length flops are the new clock sinks"

# ECO goals
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.084

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Release 1.1 goals of the grade
[[goal]]
figure = "placed_cells"
max = 82000

[[goal]]
figure = "cell_area_um2"
max = 13250

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.1

# Hand-off views: the abstract is the release's, and the Liberty views are
# the ECO's own
[[rebuilt]]
committed = "views/lmf.lef"
built = "build/eco1/flow/views/lmf.lef"

[[rebuilt]]
committed = "views/eco1/lmf_slow.lib"
built = "build/eco1/flow/views/lmf_slow.lib"

[[rebuilt]]
committed = "views/eco1/lmf_typ.lib"
built = "build/eco1/flow/views/lmf_typ.lib"

[[rebuilt]]
committed = "views/eco1/lmf_fast.lib"
built = "build/eco1/flow/views/lmf_fast.lib"

# Faults where the ECO can go wrong
# A patch that keeps the record compare at 32 must fail the bench
[[fault]]
patch = "tests/faults/eco1_compare_32.patch"
build = "make eco-copy"
fails = "bench"

# The project's own checks on the ECO layout and views
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut.py build/eco1/flow/results/6_final.v"
command = "make scan-shift ECO=1"
says = "FAIL, netlist cut"
needs = ["build/eco1/flow/results/6_final.v", "build/eco1/flow/views/lmf.v",
         "build/eco1/flow/results/asap7/lmf/eco1/6_final.v", "build/eco1/flow/views/lmf_scan.txt",
         "build/eco1/flow/views/lmf_scan.json"]

[[fault]]
name = "scan_description_inversion"
build = "sed -E -i '/^chain 5$/,/^chain 6$/{/^  1 /{s/ no / yes /;t;s/ yes / no /}}' build/eco1/flow/views/lmf_scan.txt"
command = "make scan-shift ECO=1"
says = "chain 5: FAIL, lmf_scan.txt gives"
needs = ["build/eco1/flow/results/6_final.v", "build/eco1/flow/views/lmf.v",
         "build/eco1/flow/results/asap7/lmf/eco1/6_final.v", "build/eco1/flow/views/lmf_scan.txt",
         "build/eco1/flow/views/lmf_scan.json"]

[[fault]]
name = "corridor_via"
build = "python3 tests/faults/corridor_wire.py --via build/eco1/flow/results/6_final.def"
command = "python3 scripts/check_floorplan.py --chain-group 7 --floorplan build/floorplan/floorplan.json build/eco1/flow/results/6_final.def"
says = "FAIL corridor signal wiring"
needs = ["build/eco1/flow/results/6_final.def", "build/floorplan/floorplan.json"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_share.py build/eco1/flow/results/6_final.v"
command = "make slvt-share ECO=1"
says = "(35.1%, at most 35%)"
needs = ["build/eco1/flow/results/6_final.v"]

[[fault]]
name = "monitor_supply_pins"
build = '''perl -0pi -e 's/^    PORT\n      LAYER M8 ;\n(?:        RECT .*\n)+    END\n//mg' build/eco1/flow/views/lmf.lef'''
command = "make check-built-views ECO=1"
says = "FAIL lef monitor supply VDD"
needs = ["build/eco1/flow/views/lmf.v", "build/eco1/flow/views/lmf_slow.lib", "build/eco1/flow/views/lmf_typ.lib",
         "build/eco1/flow/views/lmf_fast.lib"]
