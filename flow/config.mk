# LMF flow settings

LMF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LMF_FLOW := $(LMF_ROOT)/flow
LMF_BUILD ?= $(LMF_ROOT)/build

# Speed grade, set by the project's Makefile
ifeq ($(filter 800 900,$(LMF_GRADE)),)
$(error LMF_GRADE is 800 or 900, not '$(LMF_GRADE)')
endif

export DESIGN_NAME = lmf
export PLATFORM = asap7
export PLATFORM_DIR = $(LMF_ROOT)/build/platform/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(LMF_BUILD)/synth/lmf.v
export SDC_FILE = $(LMF_ROOT)/constraints/lmf_func.sdc
export CORNER = WC

# Cells
# The first Vt gives the flops, taps and ties. SLVT stays in the libraries for
# the cells that synthesis chose. The setup repair after detailed placement,
# which runs without this bar, takes more, and the later repairs, which bar
# it, swap most of them back. Without it the scorer's worst path missed by
# 30 ps at the end.
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL \
	DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL* ICG*

# The xp pattern also bars the delay cells HB1xp67 to HB4xp67, which setup
# repair and repair_design take as small buffers where they may. The hold
# repair after the clock tree, which runs alone, takes them back by name,
# because they pad far more per area than a buffer (HB4xp67 gives
# 36 ps at FF against 15 ps of a BUFx2, for 1.4 times the area). The SLVT
# ones stay barred with the rest of SLVT. The list is not kept in the
# database, so a stage that repairs hold must take them back itself.
export LMF_HOLD_CELLS = $(foreach size,1 2 3 4,$(foreach vt,R L,HB$(size)xp67_ASAP7_75t_$(vt)))

# SRAMs
LMF_MACROS = fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(LMF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LMF_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is derived by floorplan.py until RTL freeze, then taken from outline.mk.
export FLOORPLAN_DIR ?= $(LMF_BUILD)/floorplan
ifneq ($(wildcard $(LMF_FLOW)/outline.mk),)
include $(LMF_FLOW)/outline.mk
else
-include $(FLOORPLAN_DIR)/outline.mk
endif
export LMF_FLOORPLAN = $(FLOORPLAN_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(LMF_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(LMF_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LMF_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LMF_FLOW)/macros.tcl
export TAPCELL_TCL = $(LMF_FLOW)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export TAP_ROW_MIN_WIDTH = 2

# Power grid
export PDN_TCL = $(LMF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LMF_FLOW)/post_pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LMF_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LMF_FLOW)/post_detail_place.tcl
export SCAN_CHAINS = 16

# Clock tree
# Timing repair runs in the post hook, after the SRAMs are hung on the tree
# and the constraints have been read again. Repair before routing aims 80 ps
# past the period, because global routes read about 60 ps slower than the
# placement estimate and the release 1.1 goal keeps 1.0's setup slack at SS.
# With 60 ps the first 1.1 layouts ended at +52 and +55 ps. The 900 MHz
# grade aims at +20 ps after the ECO, so its repair aims 30 ps past that.
export PRE_CTS_TCL = $(LMF_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LMF_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LMF_SDC = $(LMF_ROOT)/constraints/lmf_func.sdc
ifeq ($(LMF_GRADE),800)
export LMF_SETUP_MARGIN = 80
else
export LMF_SETUP_MARGIN = 50
endif
export SETUP_SLACK_MARGIN = $(LMF_SETUP_MARGIN)
export HOLD_SLACK_MARGIN = 10

# The tree builder lends time to late paths by slowing their branches, and a
# port register on such a branch breaks the port budgets. The tree stage
# strengthens the slow buffers ahead of port registers more than 35 ps after
# the mean before it repairs timing, 10 ps inside the ECO's aim, because the
# placement estimate of the clock reads a little early.
export LMF_TREE_PORT_SKEW_AIM = 35

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LMF_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LMF_FLOW)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LMF_FLOW)/post_detail_route.tcl

# Clock ECO
# Port registers must lie within 62.5 ps of the mean clock arrival at the slow
# corner. The ECO strengthens every tree buffer with an output slew over 60 ps
# ahead of a port register more than 45 ps late. It then pads only the ends
# under the flow's hold margin, because sign-off read hold 2 ps below the
# router's figure after the first ECO.
export LMF_PORT_SKEW_AIM = 45
export LMF_CLOCK_SLEW_AIM = 60

# The card's input cells allow 320 ps at the slow corner. The ECO holds every
# switching output to 250 ps with the 10 fF load of the constraints, so that
# the slice's timing views stay within that limit with margin.
export LMF_OUTPUT_SLEW_AIM = 250

# The scan enable leaves are built over a 10.8 um grid, and 99% of their pins
# lie within 10 um of the buffer. The ECO moves a pin more than 40 um away to
# the nearest leaf.
export LMF_SCAN_ENABLE_REACH = 40

# Sign-off times the register port's inputs from the clock at their
# reference register, which read their hold 2.3 ps under the stage's own
# reading on the 800 MHz ECO layout of release 1.4 (7.9 against 10.2 ps;
# run eco1-03). The ECO 1 stage and the clock ECO of the released layouts
# (make eco) pad hold 3 ps past the flow's margin of 10.
export LMF_ECO_HOLD_MARGIN = 13

# SLVT and LVT cells drew 0.54 of the 0.66 mW of logic leakage at SS in the
# first 1.1 layout, and an LVT SDFHx1 draws four times the power of an RVT
# one. The ECO turns flops to x1 and cells to a slower threshold wherever the
# setup slack at SS stays at 88 ps or more: the release goal of 84 ps, and
# the router's slack over sign-off's on a recovered layout, which was 3.6 ps
# at a margin of 92 ps (run power-03).
# The 900 MHz grade recovers down to its aim of 20 ps plus the router's
# slack over sign-off's on its own layout. That gap was 1.1 ps after a
# recovery to 24 ps and 3.7 ps after one to 22 ps (run grade900-02), so the
# margin takes the larger, rounded up.
# Routing the resized flops again moved the wires of an adder path in the
# fetch table that held no resized flop, from +94.7 ps to +80.2 ps (run
# layout-14), so the flops within this many um of a path under the margin
# go back after routing.
export LMF_FLOP_REACH = 10
ifeq ($(LMF_GRADE),800)
export LMF_POWER_SETUP_MARGIN = 88
else
export LMF_POWER_SETUP_MARGIN = 24
endif

# ECO 1
# The ECO's repair aims at its setup goal at SS (84 ps at 800 MHz, 20 ps at
# 900 MHz) plus 2 ps. On the released layouts the router read the worst
# register path 0.2 ps (800 MHz) and 1.1 ps (900 MHz) from sign-off's slack.
ifeq ($(LMF_GRADE),800)
export LMF_ECO1_SETUP_MARGIN = 86
else
export LMF_ECO1_SETUP_MARGIN = 22
endif

# Runs
export NUM_CORES = 4

# Reports
export PRE_FINAL_REPORT_TCL = $(LMF_FLOW)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
