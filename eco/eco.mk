# ECO 1 on the released layouts

# Patched copy of the RTL, model, testbench and cases
ECO_PATCHES := $(FIXES) $(wildcard eco/*.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py tests/cases/*.hex tests/cases/*.py eco/cases/*)

.PHONY: eco-copy
eco-copy: $(ECO_COPY)/patched

$(ECO_COPY)/patched: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@echo "eco-copy: sources with $(notdir $(ECO_PATCHES)) into $(ECO_COPY)"
	@rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY)/tests
	@cp -r rtl tb model $(ECO_COPY)/
	@cp -r tests/cases $(ECO_COPY)/tests/
	@for patch in $(ECO_PATCHES); do \
	    patch --quiet --batch -p1 -d $(ECO_COPY) < $$patch || { echo "eco-copy: $$patch does not apply"; exit 1; }; \
	done
	@if [ -d eco/cases ]; then cp eco/cases/* $(ECO_COPY)/tests/cases/; fi
	@touch $@

$(ECO_COPY)/%: $(ECO_COPY)/patched ;
