# LMF slice sign-off configuration, 800 MHz grade
include = ["signoff/lmf.limits.toml", "signoff/lmf_common.toml"]
design = "design.json"
patience = 3

[vars]
results = "build/flow/results"

[files]
synth = "build/synth/lmf.v"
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

# Release 1.1 targets that sign-off measures. The plan's section on release 1.1
# derives them; hold-repair cells, inverters behind flops and row-less core are
# held by make check-recovery.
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

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.084

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Hand-off views committed in views/, each held to the one that make views
# builds from the final layout
[[rebuilt]]
committed = "views/lmf.lef"
built = "build/flow/views/lmf.lef"

[[rebuilt]]
committed = "views/lmf_slow.lib"
built = "build/flow/views/lmf_slow.lib"

[[rebuilt]]
committed = "views/lmf_typ.lib"
built = "build/flow/views/lmf_typ.lib"

[[rebuilt]]
committed = "views/lmf_fast.lib"
built = "build/flow/views/lmf_fast.lib"

# An abstract that has lost the M8 supply pins in the keep-out, where the
# card's monitor takes its supply
[[fault]]
name = "monitor_supply_pins"
build = '''perl -0pi -e 's/^    PORT\n      LAYER M8 ;\n(?:        RECT .*\n)+    END\n//mg' build/flow/views/lmf.lef'''
command = "make check-built-views"
says = "FAIL lef monitor supply VDD"
needs = ["build/flow/views/lmf.v", "build/flow/views/lmf_slow.lib", "build/flow/views/lmf_typ.lib",
         "build/flow/views/lmf_fast.lib"]

# Scan chain description: one flop's SI inversion flipped in the built text must
# fail the shift check, which compares the description with the netlist and the
# simulation
[[fault]]
name = "scan_description_inversion"
build = "sed -E -i '/^chain 5$/,/^chain 6$/{/^  1 /{s/ no / yes /;t;s/ yes / no /}}' build/flow/views/lmf_scan.txt"
command = "make scan-shift"
says = "chain 5: FAIL, lmf_scan.txt gives"
needs = ["build/flow/results/6_final.v", "build/flow/views/lmf.v", "build/flow/results/asap7/lmf/eco/6_final.v",
         "build/flow/views/lmf_scan.txt", "build/flow/views/lmf_scan.json"]

# Scan chain description: the complement mark of a reset flop flipped in the
# built text and JSON must fail the shift check after reset
[[fault]]
name = "scan_description_complement"
build = "python3 tests/faults/scan_complement.py"
command = "make scan-shift"
says = "marks u_core_reset.reset$_DFF_P_"
needs = ["build/flow/results/6_final.v", "build/flow/views/lmf.v", "build/flow/results/asap7/lmf/eco/6_final.v",
         "build/flow/views/lmf_scan.txt", "build/flow/views/lmf_scan.json"]

# Bad inputs for the project's own checks, one for each
# Monitor corridor: a V4 via of the slice in the corridor of the final layout
# must fail the floorplan check
[[fault]]
name = "corridor_via"
build = "python3 tests/faults/corridor_wire.py --via build/flow/results/6_final.def"
command = "python3 scripts/check_floorplan.py --floorplan build/floorplan/floorplan.json build/flow/results/6_final.def"
says = "FAIL corridor signal wiring"
needs = ["build/flow/results/6_final.def", "build/floorplan/floorplan.json"]

# Keep-out: a plan whose keep-out sits 0.696 um east of one third of the die's
# width must fail the floorplan check, which takes the centre from the die
[[fault]]
name = "keepout_position"
build = "python3 tests/faults/keepout_shift.py build/floorplan/floorplan.json"
command = "python3 scripts/check_floorplan.py --floorplan build/floorplan/floorplan.json build/flow/results/6_final.def"
says = "FAIL keepout position"
needs = ["build/flow/results/6_final.def", "build/floorplan/floorplan.json"]

[[fault]]
name = "withdrawn_sram"
build = "python3 tests/faults/withdrawn.py"
command = "make check-withdrawn"
says = "names the withdrawn SRAM"
needs = ["build/synth/lmf.v"]

[[fault]]
name = "unknown_after_reset"
patch = "tests/faults/xcheck_read_count.patch"
command = "make xcheck"
says = "axi_rready unknown"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut.py build/flow/results/6_final.v"
command = "make scan-shift"
says = "FAIL, netlist cut"
needs = ["build/flow/results/6_final.v", "build/flow/views/lmf.v", "build/flow/results/asap7/lmf/eco/6_final.v",
         "build/flow/views/lmf_scan.txt", "build/flow/views/lmf_scan.json"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_share.py build/flow/results/6_final.v"
command = "make slvt-share"
says = "(35.1%, at most 35%)"
needs = ["build/flow/results/6_final.v"]

[[fault]]
name = "kit_keeps_withdrawn"
build = "python3 tests/faults/platform_kit.py --hide-withdrawn"
command = "python3 tests/faults/platform_kit.py && make platform FLOW_HOME=build/faults/kit"
says = "still names the withdrawn shape"

# Four-copy trial: a copy mirrored about its vertical axis takes its keep-out
# away from the card's monitor, and the trial stops before it routes
[[fault]]
patch = "tests/faults/four_copy_mirrored.patch"
command = "make four-copy"
says = "monitor of copy 1 lies on"
release = true

# Four-copy trial: an abstract that obstructs M4 in the monitor corridor
# leaves the monitor no way out, and the trial stops before it routes
[[fault]]
name = "four_copy_m4_closed"
build = "python3 tests/faults/four_copy_m4_closed.py"
command = "make four-copy"
says = "corridor of copy 0 obstructed on M4"
release = true

# Constraints that synthesis can't run in full must stop it, since it would
# otherwise build the slice against a partial clock
[[fault]]
name = "sdc_unread"
patch = "tests/faults/sdc_unread.patch"
command = "make synth"
says = "constraints not read in full"
