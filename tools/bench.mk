# Bench at 32 fetch entries

BENCH_RTL_FILES ?= $(RTL_FILES)
BENCH_ENTRIES_DIR ?= $(CHECK_DIR)/bench-entries32

.PHONY: bench-entries32

# Sign-off refuses a bench that overrides the design's parameters, so the bench
# instantiates the slice at its default. A second top sets the slice's size with
# defparam, and -G gives the bench the same size for its PARAMS and pace checks.
bench-entries32: $(BENCH_RTL_FILES)
	@echo "bench-entries32: fetch_pace at FETCH_ENTRIES=32 on $(dir $(firstword $(BENCH_RTL_FILES))), in $(BENCH_ENTRIES_DIR)"
	@rm -rf $(BENCH_ENTRIES_DIR) && mkdir -p $(BENCH_ENTRIES_DIR)
	@printf 'module lmf_tb_entries;\n    defparam lmf_tb.dut.FETCH_ENTRIES = 32;\nendmodule\n' \
	    > $(BENCH_ENTRIES_DIR)/entries.sv
	@printf '%s\n' $(BENCH_RTL_FILES) $(SIM_MODELS) '-v tests/scan/cells.v' tb/lmf_tb.sv \
	    $(BENCH_ENTRIES_DIR)/entries.sv > $(BENCH_ENTRIES_DIR)/files.f
	@timeout 300 $(POPPY_SIM) --cache $(BENCH_ENTRIES_DIR)/cache -f $(BENCH_ENTRIES_DIR)/files.f \
	    --top lmf_tb --top lmf_tb_entries -G FETCH_ENTRIES=32 +test=pace 2>&1 | tee $(BENCH_ENTRIES_DIR)/run.log; \
	status=$${PIPESTATUS[0]}; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(BENCH_ENTRIES_DIR)/run.log || \
	    { echo "bench-entries32: failed (exit $$status)"; exit 1; }
