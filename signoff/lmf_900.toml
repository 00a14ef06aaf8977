# LMF slice sign-off configuration, 900 MHz grade
include = ["signoff/lmf_900.limits.toml", "signoff/lmf_common.toml"]
design = "design_900.json"
patience = 3

[vars]
results = "build/grade900/flow/results"

[files]
synth = "build/grade900/synth/lmf.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lmf_func.sdc"]
vars = { LMF_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/lmf_shift.sdc"]
vars = { LMF_GRADE = "900" }

# Scan ports in func mode, at the input stream's share of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.498]
output_ns = [0.0, 0.498]

[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["match_*"]
modes = ["shift"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.392]

# Logic power is recorded beside the 800 MHz grade's, with no bound
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"

# Hand-off views: the abstract is the one of the 800 MHz grade, and the
# Liberty views are the grade's own
[[rebuilt]]
committed = "views/lmf.lef"
built = "build/grade900/flow/views/lmf.lef"

[[rebuilt]]
committed = "views/lmf_900_slow.lib"
built = "build/grade900/flow/views/lmf_slow.lib"

[[rebuilt]]
committed = "views/lmf_900_typ.lib"
built = "build/grade900/flow/views/lmf_typ.lib"

[[rebuilt]]
committed = "views/lmf_900_fast.lib"
built = "build/grade900/flow/views/lmf_fast.lib"

# Bad inputs for the project's own checks on this grade's layout and views.
# The faults of the RTL-level check and of the technology set-up, which both
# grades share, stand in signoff/lmf.toml.
[[fault]]
name = "monitor_supply_pins"
build = '''perl -0pi -e 's/^    PORT\n      LAYER M8 ;\n(?:        RECT .*\n)+    END\n//mg' build/grade900/flow/views/lmf.lef'''
command = "make check-built-views GRADE=900"
says = "FAIL lef monitor supply VDD"
needs = ["build/grade900/flow/views/lmf.v", "build/grade900/flow/views/lmf_slow.lib",
         "build/grade900/flow/views/lmf_typ.lib", "build/grade900/flow/views/lmf_fast.lib"]

[[fault]]
name = "scan_description_inversion"
build = "sed -E -i '/^chain 5$/,/^chain 6$/{/^  1 /{s/ no / yes /;t;s/ yes / no /}}' build/grade900/flow/views/lmf_scan.txt"
command = "make scan-shift GRADE=900"
says = "chain 5: FAIL, lmf_scan.txt gives"
needs = ["build/grade900/flow/results/6_final.v", "build/grade900/flow/views/lmf.v",
         "build/grade900/flow/results/asap7/lmf/eco/6_final.v", "build/grade900/flow/views/lmf_scan.txt",
         "build/grade900/flow/views/lmf_scan.json"]

[[fault]]
name = "scan_description_complement"
build = "python3 tests/faults/scan_complement.py --views build/grade900/flow/views"
command = "make scan-shift GRADE=900"
says = "marks u_core_reset.reset$_DFF_P_"
needs = ["build/grade900/flow/results/6_final.v", "build/grade900/flow/views/lmf.v",
         "build/grade900/flow/results/asap7/lmf/eco/6_final.v", "build/grade900/flow/views/lmf_scan.txt",
         "build/grade900/flow/views/lmf_scan.json"]

[[fault]]
name = "corridor_via"
build = "python3 tests/faults/corridor_wire.py --floorplan build/grade900/floorplan/floorplan.json --via build/grade900/flow/results/6_final.def"
command = "python3 scripts/check_floorplan.py --floorplan build/grade900/floorplan/floorplan.json build/grade900/flow/results/6_final.def"
says = "FAIL corridor signal wiring"
needs = ["build/grade900/flow/results/6_final.def", "build/grade900/floorplan/floorplan.json"]

# Keep-out: a plan whose keep-out sits 0.696 um east of one third of the die's
# width must fail the floorplan check, which takes the centre from the die
[[fault]]
name = "keepout_position"
build = "python3 tests/faults/keepout_shift.py build/grade900/floorplan/floorplan.json"
command = "python3 scripts/check_floorplan.py --floorplan build/grade900/floorplan/floorplan.json build/grade900/flow/results/6_final.def"
says = "FAIL keepout position"
needs = ["build/grade900/flow/results/6_final.def", "build/grade900/floorplan/floorplan.json"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut.py build/grade900/flow/results/6_final.v"
command = "make scan-shift GRADE=900"
says = "FAIL, netlist cut"
needs = ["build/grade900/flow/results/6_final.v", "build/grade900/flow/views/lmf.v",
         "build/grade900/flow/results/asap7/lmf/eco/6_final.v", "build/grade900/flow/views/lmf_scan.txt",
         "build/grade900/flow/views/lmf_scan.json"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_share.py build/grade900/flow/results/6_final.v"
command = "make slvt-share GRADE=900"
says = "(35.1%, at most 35%)"
needs = ["build/grade900/flow/results/6_final.v"]

# Four-copy trial at this grade's card clock: a copy mirrored about its
# vertical axis, and an abstract that obstructs M4 in the monitor corridor
[[fault]]
patch = "tests/faults/four_copy_mirrored.patch"
command = "make four-copy GRADE=900"
says = "monitor of copy 1 lies on"
release = true

[[fault]]
name = "four_copy_m4_closed"
build = "python3 tests/faults/four_copy_m4_closed.py"
command = "make four-copy GRADE=900"
says = "corridor of copy 0 obstructed on M4"
release = true
