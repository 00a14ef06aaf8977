# Clock ECO on the routed database
.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_1_fill.odb tools/eco.tcl flow/vt_recovery.tcl flow/scan_enable.tcl flow/config.mk
	mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(@D)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(@D)/6_0_routed.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
