# Hand-off constraints check and port timing

HANDOFF_CHECK_DIR := $(BUILD)/checks/handoff_sdc
PORT_TIMING_DIR ?= $(FLOW_WORK)/reports/port_timing
PORT_TIMING_CORNERS := SS TT FF
PORT_TIMING_SDC ?= constraints/lmf_func.sdc

.PHONY: check-handoff-sdc port-timing

# The hand-off SDCs against the project's own, read back in plain sessions at SS
check-handoff-sdc: $(addprefix $(VIEWS_DIR)/,lmf.v lmf_slow.spef lmf_func.sdc lmf_shift.sdc)
	$(PYTHON) scripts/check_handoff_sdc.py --views $(VIEWS_DIR) --work $(HANDOFF_CHECK_DIR) \
	    --liberty $(call kit_liberty,SS)

check-views: check-handoff-sdc

# Clock insertion delay and port slack in mode func, one corner a session,
# under the project's own constraints unless PORT_TIMING_SDC names others.
# Give such a run its own PORT_TIMING_DIR, because make doesn't see which
# constraints made the reports already there. ASAP7 has one set of RC
# rules, so the SS parasitics serve every corner.
port-timing: $(foreach corner,$(PORT_TIMING_CORNERS),$(PORT_TIMING_DIR)/func_$(corner).txt)
	@for corner in $(PORT_TIMING_CORNERS); do sed "s/^/$$corner /" $(PORT_TIMING_DIR)/func_$$corner.txt; done

$(PORT_TIMING_DIR)/func_%.txt: $(addprefix $(VIEWS_DIR)/,lmf.v lmf_slow.spef lmf_func.sdc) $(PORT_TIMING_SDC) \
		scripts/port_timing.tcl
	@mkdir -p $(@D)
	@echo "port-timing: $* in $(@D)/func_$*.log"
	@LMF_CORNER=$* LMF_LIBERTY="$(call kit_liberty,$*)" LMF_NETLIST=$(VIEWS_DIR)/lmf.v \
	LMF_SPEF=$(VIEWS_DIR)/lmf_slow.spef LMF_SDC=$(PORT_TIMING_SDC) LMF_HANDOFF_SDC=$(VIEWS_DIR)/lmf_func.sdc LMF_OUT=$@.part \
	    sta -no_init -no_splash -threads 1 -exit scripts/port_timing.tcl > $(@D)/func_$*.log 2>&1; status=$$?; \
	    grep '^port-timing:' $(@D)/func_$*.log; \
	    test $$status -eq 0 && grep -q '^port-timing: $* done' $(@D)/func_$*.log || { rm -f $@.part; exit 1; }
	@mv $@.part $@
