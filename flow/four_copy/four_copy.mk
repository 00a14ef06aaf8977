# Four-copy trial of the hand-off views

FOUR_COPY_WORK := $(BUILD)/$(if $(ECO),eco1/)four_copy
FOUR_COPY_ORIENTATIONS := R0 R0 R0 R0
FOUR_COPY_CORNERS := slow typ fast
FOUR_COPY_PLATFORM := $(FLOW_HOME)/platforms/asap7
FOUR_COPY_MONITOR := tests/cases/monitor_stub.lef

# Committed views first, built ones for the rest
# FOUR_COPY_VIEW_DIR takes all four views from one folder instead, such as
# the views of an older commit.
FOUR_COPY_VIEW_DIR ?=
four_copy_view = $(if $(FOUR_COPY_VIEW_DIR),$(FOUR_COPY_VIEW_DIR)/$(1),$(firstword $(wildcard views/$(call committed_view,$(1))) $(LAYOUT_WORK)/views/$(1)))
FOUR_COPY_LEF := $(call four_copy_view,lmf.lef)
FOUR_COPY_VIEWS := $(FOUR_COPY_LEF) $(foreach corner,$(FOUR_COPY_CORNERS),$(call four_copy_view,lmf_$(corner).lib))

# Cell library of each corner, for the card's input drivers
four_copy_cells = $(FOUR_COPY_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(strip \
	$(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF)))_nldm_220122.lib.gz

FOUR_COPY_TOOL = $(OPENROAD_EXE) -threads 4 -no_init -exit

# Run one step, show its check lines as they come, and keep its exit code
define four_copy_step
	$(2) 2>&1 | tee $(FOUR_COPY_WORK)/$(1).log | grep --line-buffered '^four-copy:'; status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && ! grep -q '^four-copy:.* FAIL$$' $(FOUR_COPY_WORK)/$(1).log; then \
	    grep -m 3 -i 'error' $(FOUR_COPY_WORK)/$(1).log; \
	    echo "four-copy: $(1) ended with exit code $$status FAIL"; \
	fi; \
	exit $$status
endef

.PHONY: four-copy four-copy-picture

four-copy:
	@echo "four-copy: four copies of lmf in orientations $(FOUR_COPY_ORIENTATIONS), in $(FOUR_COPY_WORK)"
	@rm -rf $(FOUR_COPY_WORK) && mkdir -p $(FOUR_COPY_WORK) && date +%s > $(FOUR_COPY_WORK)/start
# Check that every view is there, and hash the one file that all copies get
	@missing=0; for view in $(FOUR_COPY_VIEWS); do \
	    if [ -s $$view ]; then \
	        echo "four-copy: view $$view, sha256 $$(sha256sum $$view | cut -c1-16), one file for all copies PASS"; \
	    else echo "four-copy: view $$view is missing FAIL"; missing=1; fi; \
	done; exit $$missing
	@$(PYTHON) flow/four_copy/top.py --slice-lef $(FOUR_COPY_LEF) --monitor-lef $(FOUR_COPY_MONITOR) \
	    --out $(FOUR_COPY_WORK)/top.v
	@$(call four_copy_step,layout,FOUR_ORIENTATIONS="$(FOUR_COPY_ORIENTATIONS)" FOUR_PLATFORM=$(FOUR_COPY_PLATFORM) \
	    FOUR_OUT=$(FOUR_COPY_WORK) FOUR_SLICE_LEF=$(FOUR_COPY_LEF) FOUR_MONITOR_LEF=$(FOUR_COPY_MONITOR) \
	    FOUR_NETLIST=$(FOUR_COPY_WORK)/top.v $(FOUR_COPY_TOOL) flow/four_copy/layout.tcl)
	@$(PYTHON) flow/four_copy/check_spef.py --netlist $(FOUR_COPY_WORK)/lmf_card_trial.v \
	    $(FOUR_COPY_WORK)/lmf_card_trial.spef
# Time every corner, each in a session of its own, before judging
	@failed=0; \
	$(foreach corner,$(FOUR_COPY_CORNERS),( $(call four_copy_step,timing_$(corner),FOUR_CORNER=$(corner) \
	    FOUR_OUT=$(FOUR_COPY_WORK) FOUR_TECH_LEF=$(FOUR_COPY_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    FOUR_SLICE_LEF=$(FOUR_COPY_LEF) FOUR_MONITOR_LEF=$(FOUR_COPY_MONITOR) \
	    FOUR_CELL_LIBS=$(call four_copy_cells,$(corner)) FOUR_SLICE_LIB=$(call four_copy_view,lmf_$(corner).lib) \
	    FOUR_SDC=flow/four_copy/card.sdc $(FOUR_COPY_TOOL) flow/four_copy/timing.tcl) ) || failed=1;) \
	exit $$failed
	@echo "four-copy: every check PASS in $$(( $$(date +%s) - $$(cat $(FOUR_COPY_WORK)/start) )) s"

# Pictures of the routed trial, drawn by OpenROAD because the router's tool draws none
FOUR_COPY_PICTURE ?= runs/four-copy.png
FOUR_COPY_DETAIL ?= runs/four-copy-keepout.png

four-copy-picture: $(FOUR_COPY_WORK)/lmf_card_trial.def
	QT_QPA_PLATFORM=offscreen FOUR_PLATFORM=$(FOUR_COPY_PLATFORM) FOUR_SLICE_LEF=$(FOUR_COPY_LEF) \
	    FOUR_MONITOR_LEF=$(FOUR_COPY_MONITOR) FOUR_DEF=$< FOUR_PICTURE=$(FOUR_COPY_PICTURE) \
	    FOUR_DETAIL=$(FOUR_COPY_DETAIL) openroad -no_init -exit flow/four_copy/picture.tcl
