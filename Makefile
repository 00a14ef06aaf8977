# LMF slice build

SHELL := /bin/bash
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

all: place

# Speed grade
# Each grade has its own sign-off configuration and build folder, so that
# both layouts stand side by side. The constraints and the flow's aims read
# LMF_GRADE.
GRADE ?= 800
ifeq ($(GRADE),800)
BUILD := build
SIGNOFF_NAME := lmf
else ifeq ($(GRADE),900)
BUILD := build/grade900
SIGNOFF_NAME := lmf_900
else
$(error GRADE is 800 or 900, not $(GRADE))
endif

# Fixed copy of the frozen RTL
# The RTL in rtl/ stays as frozen, and the fixes of release 1.4 are patches
# in fixes/ that make applies to a copy, from which both grades are built.
FIXES := $(wildcard fixes/*.patch)
FIXED_COPY := build/fixed

# ECO 1
# ECO=1 selects the grade's layout after ECO 1, its sign-off configuration
# and the patched copy of the sources. The released layout of the grade is
# built as before and stays the ECO's start.
ECO ?=
ECO_COPY := build/eco1/copy
BASE_SYNTH_DIR := $(BUILD)/synth
ifeq ($(ECO),1)
SIGNOFF_NAME := $(SIGNOFF_NAME)_eco1
SYNTH_DIR := $(BUILD)/eco1/synth
SOURCE_ROOT := $(ECO_COPY)/
LAYOUT_TARGET := eco1
LAYOUT_WORK := $(abspath $(BUILD)/eco1/flow)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/lmf/eco1
else ifeq ($(ECO),)
SOURCE_ROOT := $(FIXED_COPY)/
LAYOUT_TARGET := final
LAYOUT_WORK := $(abspath $(BUILD)/flow)
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/lmf/eco
else
$(error ECO is 1 or empty, not $(ECO))
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
export LMF_GRADE := $(GRADE)
export LMF_BUILD := $(abspath $(BUILD))

include tools/tools.mk
include tools/bench.mk
-include model/murphi/model.mk

# Layout run folders
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lmf/base
FLOORPLAN_WORK := $(abspath $(BUILD)/floorplan)
PLATFORM_COPY := build/platform/asap7/config.mk
FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOW_SDC := $(FLOW_RESULTS)/1_2_yosys.sdc

# The flow is given the synthesized netlist and SDC as its own synthesis
# results. Both are marked old with -o, because the flow would otherwise
# redo synthesis, and every stage after it, on each call.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
	-o $(FLOW_NETLIST) -o $(FLOW_SDC) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOORPLAN_DIR=$(FLOORPLAN_WORK) SYNTH_NETLIST_FILES=$(abspath $(BASE_SYNTH_DIR)/lmf.v)

.PHONY: all ci test-model bench-check platform floorplan-plan place route final timing picture \
	check-floorplan check-withdrawn check-recovery early signoff signoff-only clean

# Copy the frozen RTL and apply the fixes
$(FIXED_COPY)/patched: $(FIXES) $(wildcard rtl/*.sv)
	@echo "fixed-copy: rtl with $(notdir $(FIXES)) into $(FIXED_COPY)"
	@rm -rf $(FIXED_COPY) && mkdir -p $(FIXED_COPY)
	@cp -r rtl $(FIXED_COPY)/
	@for patch in $(FIXES); do \
	    patch --quiet --batch -p1 -d $(FIXED_COPY) < $$patch || { echo "fixed-copy: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

$(FIXED_COPY)/rtl/%.sv: $(FIXED_COPY)/patched ;

# Technology set-up without the withdrawn SRAM shape
platform: $(PLATFORM_COPY)

$(PLATFORM_COPY): flow/platform.py
	$(PYTHON) flow/platform.py
	touch $@

# Outline and macro placement from the synthesized netlist
floorplan-plan: $(FLOORPLAN_WORK)/floorplan.tcl

$(FLOORPLAN_WORK)/floorplan.tcl: $(BASE_SYNTH_DIR)/lmf.v flow/floorplan.py $(wildcard flow/outline.mk) $(PLATFORM_COPY)
	$(PYTHON) flow/floorplan.py --netlist $(BASE_SYNTH_DIR)/lmf.v --out $(FLOORPLAN_WORK)

# Hand the netlist and constraints to the flow, and restart it from its first step when either changes
$(FLOW_NETLIST): $(BASE_SYNTH_DIR)/lmf.v
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_SDC): constraints/lmf_func.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# Floorplan, power grid, scan and placement. The flow decides which stages
# to redo, and flow/stages.mk tells it about the hook scripts.
place: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOORPLAN_WORK)/floorplan.tcl $(PLATFORM_COPY)
	$(ORFS) place

$(FLOW_RESULTS)/3_place.def: place

# Clock tree, routing and the final views
route: place
	$(ORFS) route

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(call copy_changed,$(FINAL_RESULTS),$(FLOW_WORK)/results)

# Copy the final DEF, GDS and netlist of folder $(1) into $(2) where they
# differ, so that a rebuild that changes nothing leaves the ECO's inputs as
# they were
define copy_changed
	@for file in 6_final.def 6_final.gds 6_final.v; do \
	    cmp -s $(1)/$$file $(2)/$$file || cp $(1)/$$file $(2)/$$file || exit 1; \
	done
endef

# The clock ECO on the routed database is a flow variant of its own
ECO_RESULTS := $(FLOW_WORK)/results/asap7/lmf/eco
FINAL_RESULTS := $(ECO_RESULTS)
include tools/eco.mk

# ECO 1 on the released layout
include eco/eco.mk
include tools/eco1.mk

# Slack by unit at a saved stage
TIMING_STAGE ?= 3_place
timing: $(FLOW_RESULTS)/$(TIMING_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl LMF_STAGE=$(TIMING_STAGE) RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)

# Power of a sign-off run by group, threshold, size, module and clock level
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
POWER_WORK ?= $(BUILD)/power
.PHONY: power-tables
power-tables:
	@test -s $(POWER_RUN)/power/instances.tsv || { echo "power-tables: no power check in $(POWER_RUN)"; exit 1; }
	@mkdir -p $(POWER_WORK)
	LMF_SIGNOFF_RUN=$(abspath $(POWER_RUN)) LMF_POWER_TABLES=$(abspath $(POWER_WORK)) LMF_SDC=constraints/lmf_func.sdc \
	    openroad -no_init -exit scripts/power_read.tcl > $(POWER_WORK)/read.log 2>&1 || { tail -5 $(POWER_WORK)/read.log; exit 1; }
	@grep "power-read:" $(POWER_WORK)/read.log
	$(PYTHON) scripts/power_tables.py --instances $(POWER_RUN)/power/instances.tsv \
	    --activity $(POWER_RUN)/activity/activity.tcl --tree $(POWER_WORK)/tree.tsv --flops $(POWER_WORK)/flops.tsv \
	    > $(POWER_WORK)/tables.rst
	@echo "power-tables: $(POWER_WORK)/tables.rst"

include flow/views.mk
include flow/handoff.mk

# Four copies of the views at a trial top
include flow/four_copy/four_copy.mk

# Picture of the placed slice
PICTURE_DEF ?= $(FLOW_RESULTS)/3_place.def
PICTURE_PNG ?= runs/placed.png
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(abspath build/platform/asap7) \
	    PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
	    openroad -no_init -exit flow/picture.tcl

# Placed design against the floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_WORK)/floorplan.json $<

# No netlist, DEF or LEF names the withdrawn SRAM shape
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py build

# Reference model tests
test-model:
	$(PYTHON) -m pytest -q tests

# Sign-off groups that need only the sources
bench-check: $(FIXED_COPY)/patched
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench -j 6

# Constraints and taps on the placed database
early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# The final layout against the floorplan and scan targets, with its utilization
# ECO 1 puts each group of seven new flops on the nearest chain of clk.
check-final: $(LAYOUT_TARGET)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_WORK)/floorplan.json \
	    $(if $(ECO),--chain-group 7) $(LAYOUT_WORK)/results/6_final.def

# Release 1.1 recovery targets on the final layout: hold-repair cells,
# inverters behind flop outputs, and core without rows outside the corridor
RECOVERY_MAX_HOLD_CELLS := 2500
RECOVERY_MAX_INVERTERS := 1500
RECOVERY_MAX_ROWLESS_UM2 := 100
RECOVERY_HALO := $(foreach axis,X Y,$(shell sed -n 's/^export MACRO_ROWS_HALO_$(axis) = //p' flow/config.mk))
check-recovery: $(LAYOUT_TARGET)
	$(PYTHON) scripts/check_recovery.py --floorplan $(FLOORPLAN_WORK)/floorplan.json \
	    --netlist $(LAYOUT_WORK)/results/6_final.v --halo $(RECOVERY_HALO) \
	    --max-hold-cells $(RECOVERY_MAX_HOLD_CELLS) --max-inverters $(RECOVERY_MAX_INVERTERS) \
	    --max-rowless-um2 $(RECOVERY_MAX_ROWLESS_UM2) --pending signoff/pending \
	    --json $(LAYOUT_WORK)/recovery.json $(LAYOUT_WORK)/results/6_final.def

# The whole sign-off run from a clean checkout, then the project's own checks.
# The views are built first, because sign-off compares the committed ones with them.
SIGNOFF_ARGS ?=
signoff: $(LAYOUT_TARGET) $(if $(ECO),eco-copy,$(FIXED_COPY)/patched) synth
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k xcheck scan-shift slvt-share check-final check-recovery check-withdrawn check-views || status=1; \
	exit $$status

# Checks of every landing, then the ECO configurations' lock with the
# patched testbench on the copy's RTL, and the 900 MHz grade's lock,
# placement and early constraints check last
ci: test-model bench-check synth equiv-synth place check-floorplan equiv-place early check-withdrawn
	$(MAKE) --no-print-directory eco-copy
	signoff run signoff/lmf_eco1.toml --only lock,design,bench --out build/signoff/eco1-bench -j 6
	signoff run signoff/lmf_900_eco1.toml --only lock --out build/signoff/lock900-eco1
	signoff run signoff/lmf_900.toml --only lock --out build/signoff/lock900
	$(MAKE) --no-print-directory GRADE=900 place early

clean:
	rm -rf build/*

# Setup paths of a layout under the grade's constraints at SS, with their
# delay split into cells by threshold and wires, from sign-off's parasitics
GRADE_PATHS_RUN ?= build/signoff/$(SIGNOFF_NAME)
GRADE_PATHS_NETLIST ?= $(FLOW_WORK)/results/6_final.v
GRADE_PATHS_LIMIT ?= 20
GRADE_PATHS_DIR ?= $(BUILD)/grade_paths
.PHONY: grade-paths
grade-paths:
	@test -s $(GRADE_PATHS_RUN)/parasitics/SS.spef || { echo "grade-paths: no SS parasitics in $(GRADE_PATHS_RUN)"; exit 1; }
	@mkdir -p $(GRADE_PATHS_DIR)
	LMF_LIBERTY="$(call kit_liberty,SS)" LMF_NETLIST=$(GRADE_PATHS_NETLIST) \
	LMF_SPEF=$(GRADE_PATHS_RUN)/parasitics/SS.spef LMF_SDC=constraints/lmf_func.sdc \
	LMF_SLACK_LIMIT=$(GRADE_PATHS_LIMIT) LMF_OUT=$(GRADE_PATHS_DIR)/paths.tsv \
	    sta -no_init -no_splash -threads 1 -exit scripts/grade_paths.tcl > $(GRADE_PATHS_DIR)/sta.log 2>&1; \
	    status=$$?; grep '^grade-paths:' $(GRADE_PATHS_DIR)/sta.log; \
	    test $$status -eq 0 && grep -q '^grade-paths: done' $(GRADE_PATHS_DIR)/sta.log
	$(PYTHON) scripts/grade_paths.py $(GRADE_PATHS_DIR)/paths.tsv > $(GRADE_PATHS_DIR)/summary.txt
	@cat $(GRADE_PATHS_DIR)/summary.txt

# Supply drop at the keep-out's M8 straps in a sign-off run's IR analysis,
# where the card's monitor takes its supply
KEEPOUT_DROP_RUN ?= build/signoff/$(SIGNOFF_NAME)
.PHONY: keepout-drop
keepout-drop:
	$(PYTHON) scripts/keepout_drop.py --floorplan $(FLOORPLAN_WORK)/floorplan.json --ir $(KEEPOUT_DROP_RUN)/ir
