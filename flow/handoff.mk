# Hand-off constraints check

HANDOFF_CHECK_DIR := build/checks/handoff_sdc

.PHONY: check-handoff-sdc

# The hand-off SDCs against the project's own, read back in plain sessions at SS
check-handoff-sdc: $(addprefix $(VIEWS_DIR)/,lmf.v lmf_slow.spef lmf_func.sdc lmf_shift.sdc)
	$(PYTHON) scripts/check_handoff_sdc.py --views $(VIEWS_DIR) --work $(HANDOFF_CHECK_DIR) \
	    --liberty $(call kit_liberty,SS)

check-views: check-handoff-sdc
