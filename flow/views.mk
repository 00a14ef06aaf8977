# Hand-off views

FINAL_RESULTS ?= $(FLOW_WORK)/results/asap7/lmf/eco
VIEWS_DIR := $(FLOW_WORK)/views
VIEWS_WORK := $(FLOW_WORK)/objects/views
VIEW_CORNERS := slow fast

# The GDS is the final stage's last result, so the views wait for it too
FINAL_DATABASE = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,lmf.lef lmf.v lmf.gds lmf_func.sdc lmf_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),lmf_$(corner).lib lmf_$(corner).spef))
VIEW_FILES += $(VIEWS_DIR)/lmf_scan.txt $(VIEWS_DIR)/lmf_scan.json

VIEWS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	LMF_FINAL_RESULTS=$(FINAL_RESULTS) LMF_VIEWS=$(VIEWS_DIR)

.PHONY: views check-views

views: $(VIEW_FILES)

# Timing model and parasitics, one corner a session
$(VIEWS_DIR)/lmf_%.lib $(VIEWS_DIR)/lmf_%.spef: $(FINAL_DATABASE) flow/views.tcl constraints/lmf_func.sdc
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) LMF_VIEW=timing CORNERS=$* RUN_LOG_NAME_STEM=views_$* || \
	    { rm -f $(VIEWS_DIR)/lmf_$*.lib $(VIEWS_DIR)/lmf_$*.spef; exit 1; }

# Abstract, then the keep-out and corridor cut out of M1 to M7
$(VIEWS_WORK)/lmf_blocked.lef: $(FINAL_DATABASE) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) LMF_VIEW=abstract LMF_ABSTRACT=$@ RUN_LOG_NAME_STEM=views_abstract || { rm -f $@; exit 1; }

$(VIEWS_DIR)/lmf.lef: $(VIEWS_WORK)/lmf_blocked.lef $(FLOORPLAN_WORK)/floorplan.json scripts/abstract_holes.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/abstract_holes.py --floorplan $(FLOORPLAN_WORK)/floorplan.json $< $@

# Netlist, layout and constraints as they are
$(VIEWS_DIR)/lmf.v: $(FINAL_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lmf.gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lmf_%.sdc: constraints/lmf_%.sdc
	@mkdir -p $(@D)
	cp $< $@

check-views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py --floorplan $(FLOORPLAN_WORK)/floorplan.json $(VIEWS_DIR)

# Scan chains as the hand-off netlist connects them, for the card's test patterns
$(VIEWS_DIR)/lmf_scan.txt $(VIEWS_DIR)/lmf_scan.json &: $(VIEWS_DIR)/lmf.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --netlist $< --text $(VIEWS_DIR)/lmf_scan.txt --json $(VIEWS_DIR)/lmf_scan.json
