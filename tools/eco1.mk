# ECO 1 stage on each grade's released layout

ECO1_BUILD := $(BUILD)/eco1
ECO1_WORK := $(abspath $(ECO1_BUILD)/flow)
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/lmf/eco1
ECO1_TAPS := $(abspath $(ECO1_BUILD)/taps.tcl)

ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
	-o $(FLOW_NETLIST) -o $(FLOW_SDC) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO1_WORK) FLOORPLAN_DIR=$(FLOORPLAN_WORK) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/lmf.v) \
	FLOW_VARIANT=eco1 LMF_ECO_DIR=$(CURDIR)/eco LMF_ECO_TAPS=$(ECO1_TAPS)

.PHONY: eco1 eco1-layout eco1-taps eco1-route

# Nets of the released netlist that the edits tap
eco1-taps: $(ECO1_TAPS)

$(ECO1_TAPS): $(FLOW_WORK)/results/6_final.v eco/find_taps.py scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --netlist $< --complement $(BASE_SYNTH_DIR)/complement.txt \
	    --text $(ECO1_BUILD)/released_scan.txt --json $(ECO1_BUILD)/released_scan.json
	$(PYTHON) eco/find_taps.py --netlist $< --scan $(ECO1_BUILD)/released_scan.json \
	    --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@

# Edits, placement, hookup, routing and repair on the released database
eco1-route: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_RESULTS)/6_1_fill.odb: $(FINAL_RESULTS)/6_final.odb $(ECO1_TAPS) eco/edits.tcl eco/hookup.tcl tools/eco1.tcl \
	flow/config.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(FINAL_RESULTS)/6_final.odb $(@D)/6_0_released.odb
	cp $(FINAL_RESULTS)/6_final.sdc $(@D)/6_0_released.sdc
	cp $(FINAL_RESULTS)/6_final.sdc $(@D)/5_route.sdc
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/tools/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS_ECO1) do-6_final.sdc do-6_report do-gds

# The released layout first, then the ECO on it
eco1:
	$(MAKE) --no-print-directory final ECO=
	$(MAKE) --no-print-directory eco1-layout

eco1-layout: $(ECO1_RESULTS)/6_final.gds
	$(call copy_changed,$(ECO1_RESULTS),$(ECO1_WORK)/results)
