# Hook scripts by stage

# The flow tracks only its own inputs. These lines make a changed hook, or a
# new floorplan, restart the stage that runs it.
$(RESULTS_DIR)/2_1_floorplan.odb: $(LMF_FLOORPLAN) $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
	$(LMF_FLOW)/keepout.tcl $(LMF_FLOW)/scan_swap.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(LMF_FLOW)/scan_stitch.tcl
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(LMF_FLOW)/sram_clocks.tcl $(LMF_FLOW)/scan_order.tcl \
	$(LMF_FLOW)/port_skew.tcl $(LMF_FLOW)/scan_heads.tcl $(LMF_SDC)
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
$(RESULTS_DIR)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL)
