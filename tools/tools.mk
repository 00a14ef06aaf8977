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

.PHONY: synth synth-flavors synth-units eqcheck-synth eqcheck-place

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
eqcheck-synth: $(SYNTH_DIR)/lmf.v
	@echo "eqcheck-synth: RTL against $< in $(SYNTH_DIR)/eqcheck"
	@work=$$(readlink -f $(SYNTH_DIR))/eqcheck && rm -rf $$work && mkdir -p $$work/in && \
	$(GATESYN) ref --top lmf $(addprefix --lib ,$(SYNTH_LIBS)) -G FETCH_ENTRIES=$(FETCH_ENTRIES) \
	    --findings $$work/in/ref.findings -o $$work/in/ref.v $(RTL_FILES) > $$work/ref.log 2>&1 && \
	cp $< $$work/in/lmf.v && cp -r $(SYNTH_DIR)/stages $$work/in/stages && \
	sed "s|@LIBERTY@|$(LIBERTY_LIST)|" tools/eqcheck_synth.yaml > $$work/job.yaml && \
	cd $$work && timeout 1500 $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" $$work/eqcheck.out || tail -5 $$work/*.log; exit $$status

# Placed netlist, scan inserted, against the RTL
eqcheck-place: $(SYNTH_DIR)/lmf.v
	@echo "eqcheck-place: RTL against $(PLACED_DEF) with scan_en held at 0, in $(SYNTH_DIR)/eqcheck-place"
	@test -s $(PLACED_DEF) || { echo "eqcheck-place: no placed DEF at $(PLACED_DEF)"; exit 1; }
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
