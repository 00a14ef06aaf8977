# Hand-off views

FINAL_RESULTS ?= $(FLOW_WORK)/results/asap7/lmf/eco
VIEWS_DIR := $(FLOW_WORK)/views
VIEWS_WORK := $(FLOW_WORK)/objects/views
VIEW_CORNERS := slow fast

# The GDS is the final stage's last result, so the views wait for it too
FINAL_DATABASE = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds

VIEW_FILES := $(addprefix $(VIEWS_DIR)/,lmf.lef lmf.v lmf.gds lmf_func.sdc lmf_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),lmf_$(corner).lib lmf_$(corner).spef))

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

# Netlist and layout as they are
$(VIEWS_DIR)/lmf.v: $(FINAL_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lmf.gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The kit's Liberty at corner $(1): every cell flavour, then the SRAMs' typical views
KIT_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach flavor,RVT LVT SLVT, \
	$(KIT_LIBERTY_DIR)/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIBERTY_DIR)/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
	$(KIT_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz) \
	$(addprefix $(KIT_LIBERTY_DIR)/,fakeram_256x64.lib fakeram7_64x256.lib fakeregfile_128x64.lib)

# Constraints that source nothing. The reference register of each port budget
# is found by sta on the netlist and SS parasitics, the timer that a card team
# has. The router's timer chose a register behind a clock gate, which sta
# leaves unclocked in mode shift.
$(VIEWS_DIR)/lmf_%.sdc: constraints/lmf_%.sdc $(VIEWS_DIR)/lmf.v $(VIEWS_DIR)/lmf_slow.spef flow/handoff_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	LMF_LIBERTY="$(call kit_liberty,SS)" LMF_NETLIST=$(VIEWS_DIR)/lmf.v LMF_SPEF=$(VIEWS_DIR)/lmf_slow.spef \
	LMF_SOURCE_SDC=$< LMF_HANDOFF_SDC=$@ LMF_WRITTEN_SDC=$(VIEWS_WORK)/lmf_$*.written.sdc \
	    sta -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl \
	    > $(VIEWS_WORK)/handoff_$*.log 2>&1; status=$$?; grep '^handoff:' $(VIEWS_WORK)/handoff_$*.log; \
	    test $$status -eq 0 -a -s $@ || { rm -f $@; exit 1; }

check-views: $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py --floorplan $(FLOORPLAN_WORK)/floorplan.json $(VIEWS_DIR)
