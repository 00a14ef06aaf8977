# ECO 1 RTL against the 1.2 RTL from reset, with register index 9 never accessed
#
# The golden is the 1.2 RTL of rtl/ (design.json), the candidate the ECO RTL
# that make eco-copy writes to build/eco1/copy/rtl. Both are read under the
# wrapper eco/proof/lmf_no_index9.sv, which holds the environment "register
# index 9 is never accessed": it passes reg_addr to the slice unchanged, but
# for 9, which it presents as 41. That encoding is sound and loses nothing:
# - On every input sequence in which reg_addr is never 9 the wrapper is the
#   identity, so each such run of a wrapped design is a run of the bare design.
#   Equality of the wrapped designs on all inputs thus gives equality of the
#   bare designs on every run that never presents index 9, which is the
#   environment.
# - No run is lost: sequences that present 9 are only turned into ones that
#   present 41, and 41 is no register of either release (CTRL to PARAMS are
#   0 to 8, MIN_LENGTH is 9, the counters are 16 to 27), so both decode it in
#   their default arm: a read gives 0 with an error, a write changes nothing.
#   In 1.2, 9 falls in that same arm, so the wrapped 1.2 equals the bare 1.2.
# The ECO's 14 new registers (MIN_LENGTH and the scorer's copy) have no
# partner in 1.2, so the job compares free registers from both resets
# (mode: reset), at every output port, with scan_en held at 0.
#
# eqcheck takes word-level cells in the golden only, so the candidate is the
# ECO RTL with the wrapper written as Yosys's one-bit gates at gatesyn's first
# bit stage, every register kept under its name (tools/eco1_gates.tcl).
#
# ECO1_TOP=lmf runs the same job without the environment. ECO1_FAULT names a
# patch that is applied on top of a copy of build/eco1/copy (patch -p1), for
# the fault runs; build/eco1/copy itself is never changed.

ECO1_COPY := build/eco1/copy
ECO1_ENV := eco/proof/lmf_no_index9.sv
ECO1_TOP ?= lmf_no_index9
ECO1_FAULT ?=
ECO1_RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design_eco1.json"))["files"])')
ECO1_BASE_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

.PHONY: equiv-eco1

equiv-eco1: $(ECO1_COPY)/patched $(FIXED_COPY)/patched $(ECO1_ENV) $(ECO1_FAULT) tools/eco1_gates.tcl tools/eqcheck_eco1.yaml
	@echo "equiv-eco1: ECO 1 RTL of $(ECO1_COPY)$(if $(ECO1_FAULT), with $(ECO1_FAULT) on top,) against the 1.2 RTL from reset, top $(ECO1_TOP), in build/eco1/equiv"
	@test -n "$(ECO1_RTL_FILES)" || { echo "equiv-eco1: design_eco1.json lists no files"; exit 1; }
	@work=$$(readlink -f build)/eco1/equiv && rm -rf $$work && mkdir -p $$work/in $$work/eco && \
	cp -r $(ECO1_COPY)/rtl $$work/eco/ && \
	$(if $(ECO1_FAULT),{ patch --quiet --batch -p1 -d $$work/eco < $(ECO1_FAULT) || \
	    { echo "equiv-eco1: $(ECO1_FAULT) does not apply to $(ECO1_COPY)"; exit 1; }; } &&) \
	$(GATESYN) ref --top $(ECO1_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -G FETCH_ENTRIES=$(FETCH_ENTRIES) \
	    --findings $$work/in/ref.findings -o $$work/in/ref.v $(ECO1_BASE_RTL) $(ECO1_ENV) > $$work/ref.log 2>&1 && \
	SYNTH_LIBS="$(SYNTH_LIBS)" $(GATESYN) tools/eco1_gates.tcl $$work/in/eco.gates.v $(ECO1_TOP) $(FETCH_ENTRIES) \
	    $(patsubst $(ECO1_COPY)/%,$$work/eco/%,$(ECO1_RTL_FILES)) $(ECO1_ENV) > $$work/gates.log 2>&1 && \
	sed -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@TOP@|$(ECO1_TOP)|" tools/eqcheck_eco1.yaml > $$work/job.yaml && \
	cd $$work && timeout 2700 $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" $$work/eqcheck.out || tail -n 5 $$work/*.log; exit $$status
