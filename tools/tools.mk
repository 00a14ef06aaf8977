# Synthesis, layout and equivalence tools

GATESYN := gatesyn
EQCHECK := eqcheck
export OPENROAD_EXE := $(shell command -v laypnr)

# Slow-corner Liberty, SRAM views last
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_FLAVORS := RVT LVT SLVT
CELL_LIBS := $(foreach flavor,$(CELL_FLAVORS),\
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(addprefix $(ASAP7_LIB)/,fakeram_256x64.lib fakeram7_64x256.lib fakeregfile_128x64.lib)
SYNTH_LIBS := $(CELL_LIBS) $(SRAM_LIBS)

# Design inputs
FETCH_ENTRIES ?= 16
SYNTH_DIR ?= build/synth
SYNTH_SDC := constraints/lmf_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SLVT_PERCENT_MAX := 35

# Layout input of the placed equivalence check
PLACED_DEF ?= build/flow/results/asap7/lmf/base/3_place.def

empty :=
space := $(empty) $(empty)
comma := ,
LIBERTY_LIST := [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]

.PHONY: synth synth-flavors synth-units equiv-synth equiv-place

synth: $(SYNTH_DIR)/lmf.v

$(SYNTH_DIR)/lmf.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json
	@echo "synth: lmf with FETCH_ENTRIES=$(FETCH_ENTRIES) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages $@
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(FETCH_ENTRIES) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log
	$(call count_units,$@)
	$(call check_flavors,$@)

# Share of SLVT cells in netlist $(1)
define check_flavors
	@test -s $(1) || { echo "synth-flavors: no netlist at $(1)"; exit 1; }
	@awk -v limit=$(SLVT_PERCENT_MAX) ' \
	    $$1 ~ /_ASAP7_75t_/ { cells++; flavor[substr($$1, index($$1, "_75t_") + 5)]++ } \
	    END { \
	        if (!cells) { print "synth-flavors: no standard cells found"; exit 1 } \
	        share = 100 * flavor["SL"] / cells; \
	        printf "synth-flavors: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, at most %d%%)\n", \
	            cells, flavor["R"], flavor["L"], flavor["SL"], share, limit; \
	        exit share > limit }' $(1)
endef

# Cells of netlist $(1) by top-level unit
define count_units
	@test -s $(1) || { echo "synth-units: no netlist at $(1)"; exit 1; }
	@awk ' \
	    $$1 ~ /_ASAP7_75t_|^fake/ { \
	        name = $$2; sub(/^\\/, "", name); \
	        unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "(top)"; \
	        if ($$1 ~ /^fake/) macros[unit]++; else cells[unit]++; total++; units[unit] = 1 } \
	    END { \
	        for (unit in units) printf "%-16s %8d cells %4d macros\n", unit, cells[unit], macros[unit]; \
	        printf "%-16s %8d instances\n", "all", total }' $(1) | sort | tee $(dir $(1))units.txt
endef

NETLIST ?= $(SYNTH_DIR)/lmf.v

synth-flavors:
	$(call check_flavors,$(NETLIST))

synth-units:
	$(call count_units,$(NETLIST))

# Synthesized netlist against the RTL
equiv-synth: $(SYNTH_DIR)/lmf.v
	@echo "equiv-synth: RTL against $< in $(SYNTH_DIR)/eqcheck"
	@work=$$(readlink -f $(SYNTH_DIR))/eqcheck && rm -rf $$work && mkdir -p $$work/in && \
	$(GATESYN) ref --top lmf $(addprefix --lib ,$(SYNTH_LIBS)) -G FETCH_ENTRIES=$(FETCH_ENTRIES) \
	    --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 && \
	cp $< $$work/in/lmf.v && cp -r $(SYNTH_DIR)/stages $$work/in/stages && \
	sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck_synth.yaml > $$work/job.yaml && \
	cd $$work && timeout 1500 $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" $$work/eqcheck.out || tail -5 $$work/*.log; exit $$status

# Placed netlist, scan inserted, against the RTL
equiv-place: $(SYNTH_DIR)/lmf.v
	@echo "equiv-place: RTL against $(PLACED_DEF) with scan_en held at 0, in $(SYNTH_DIR)/eqcheck-place"
	@test -s $(PLACED_DEF) || { echo "equiv-place: no placed DEF at $(PLACED_DEF)"; exit 1; }
	@work=$$(readlink -f $(SYNTH_DIR))/eqcheck-place && rm -rf $$work && mkdir -p $$work/in && \
	LMF_PLACED_DEF=$(abspath $(PLACED_DEF)) LMF_PLACED_VERILOG=$$work/placed.v \
	    $(OPENROAD_EXE) -no_init -exit tools/def_to_verilog.tcl > $$work/netlist.log 2>&1 && \
	python3 tools/drop_outputs.py $$work/placed.v $$work/in/lmf.v scan_out && \
	$(GATESYN) ref --top lmf $(addprefix --lib ,$(SYNTH_LIBS)) -G FETCH_ENTRIES=$(FETCH_ENTRIES) --remove-port scan_out \
	    --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 && \
	cp -r $(SYNTH_DIR)/stages $$work/in/stages && \
	sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck_place.yaml > $$work/job.yaml && \
	cd $$work && timeout 2100 $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" $$work/eqcheck.out || tail -5 $$work/*.log; exit $$status

# Short checks in the simulator
POPPY := poppy
POPPY_SIM := $(POPPY) sim --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4
CHECK_DIR ?= build/checks
SIM_MODELS := $(wildcard tb/models/*.v)

.PHONY: xcheck scan-shift slvt-share

# Control outputs known from both resets on, RTL in four states
XCHECK_RTL ?= $(RTL_FILES)

xcheck:
	@echo "xcheck: RTL with FETCH_ENTRIES=$(FETCH_ENTRIES) in four states, in $(CHECK_DIR)/xcheck"
	@rm -rf $(CHECK_DIR)/xcheck && mkdir -p $(CHECK_DIR)/xcheck
	@printf '%s\n' $(XCHECK_RTL) $(SIM_MODELS) '-v tests/scan/cells.v' tests/xcheck_tb.sv > $(CHECK_DIR)/xcheck/files.f
	@timeout 300 $(POPPY_SIM) --cache $(CHECK_DIR)/xcheck/cache -f $(CHECK_DIR)/xcheck/files.f \
	    --top lmf_xcheck_tb -G FETCH_ENTRIES=$(FETCH_ENTRIES) 2>&1 | tee $(CHECK_DIR)/xcheck/run.log; \
	status=$${PIPESTATUS[0]}; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck/run.log || { echo "xcheck: failed (exit $$status)"; exit 1; }

# Scan shift through all 17 chains of the final netlist, else of the placed DEF.
# The chain description of the views is checked against the final netlist only.
# The chains first unload the state after both resets, which the description's
# marks turn into RTL values for comparison with a run of the RTL through the
# same reset. Its probe reads the registers as scan_en rises, so one shift cycle
# is enough there. The RTL keeps its default FETCH_ENTRIES, that of the layout,
# because poppy sets parameters of a top only.
FINAL_NETLIST := build/flow/results/6_final.v
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(SCAN_DIR)/placed.v)
SCAN_DESCRIPTION ?= $(if $(wildcard $(FINAL_NETLIST)),$(abspath build/flow/views/lmf_scan.txt))

$(SCAN_DIR)/placed.v: $(PLACED_DEF)
	@echo "scan-shift: netlist of $<"
	@mkdir -p $(@D)
	@LMF_PLACED_DEF=$(abspath $<) LMF_PLACED_VERILOG=$(abspath $@) \
	    $(OPENROAD_EXE) -threads 4 -no_init -exit tools/def_to_verilog.tcl > $(@D)/netlist.log 2>&1 || \
	    { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }

scan-shift: $(SCAN_NETLIST) $(SCAN_DESCRIPTION)
	@echo "scan-shift: chains of $(SCAN_NETLIST), in $(SCAN_DIR)"
	@mkdir -p $(SCAN_DIR) && rm -rf $(SCAN_DIR)/cache $(SCAN_DIR)/run.log $(SCAN_DIR)/rtl_cache $(SCAN_DIR)/reset.log
	@python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) '-v tests/scan/cells.v' tests/scan/scan_shift_tb.sv \
	    $(SCAN_DIR)/reset_probe.sv > $(SCAN_DIR)/reset_files.f
	@echo "scan-shift: RTL through the same reset, in $(SCAN_DIR)/reset.log"
	@timeout 300 $(POPPY_SIM) --cache $(SCAN_DIR)/rtl_cache -f $(SCAN_DIR)/reset_files.f \
	    --top lmf_scan_shift_tb --top lmf_reset_probe +cycles=1 2>&1 | tee $(SCAN_DIR)/reset.log | \
	    grep --line-buffered -v -E '^(dimensions|range|element|shift|unload) '; \
	status=$${PIPESTATUS[0]}; test $$status -eq 0 || { echo "scan-shift: RTL run failed (exit $$status)"; exit 1; }
	@printf '%s\n' $(SCAN_DIR)/cells.v tests/scan/cells.v $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
	    $(SCAN_DIR)/probe.sv > $(SCAN_DIR)/files.f
	@cycles=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' $(SCAN_DIR)/chains.json); \
	timeout 1200 $(POPPY_SIM) -nospecify --cache $(SCAN_DIR)/cache -f $(SCAN_DIR)/files.f \
	    --top lmf_scan_shift_tb --top lmf_scan_probe +cycles=$$cycles 2>&1 | tee $(SCAN_DIR)/run.log | \
	    grep --line-buffered -v -E '^(shift|probe|unload) '; \
	status=$${PIPESTATUS[0]}; test $$status -eq 0 || { echo "scan-shift: simulation failed (exit $$status)"; exit 1; }
	@python3 scripts/scan_shift.py judge --chains $(SCAN_DIR)/chains.json --log $(SCAN_DIR)/run.log \
	    --reset-log $(SCAN_DIR)/reset.log \
	    $(addprefix --description ,$(SCAN_DESCRIPTION) $(SCAN_DESCRIPTION:.txt=.json))

# SLVT share of a layout netlist, without tap, fill and decap cells
SLVT_NETLIST ?= $(SCAN_NETLIST)

slvt-share: $(SLVT_NETLIST)
	@mkdir -p $(CHECK_DIR)/slvt
	@grep -Ev '^ *(TAPCELL|FILLER|DECAP)' $(SLVT_NETLIST) > $(CHECK_DIR)/slvt/cells.v
	@echo "slvt-share: $(SLVT_NETLIST)"
	$(call check_flavors,$(CHECK_DIR)/slvt/cells.v)
