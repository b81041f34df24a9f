# OpenROAD flow settings for Indigobird-VD on IHP SG13G2

export VD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IHP_FLOW := $(VD_ROOT)/flow/ihp
COMMON_FLOW := $(VD_ROOT)/flow/common

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = indigobird_vd
export DESIGN_NICKNAME = vd_ihp
export NUM_CORES ?= 5

# Corners
# Synthesis maps against the slow library. Every OpenROAD step loads both corners so that
# repair sees setup at slow and hold at fast.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
RTL_FILES := $(subst rtl/asap7/,rtl/ihp/,$(shell cat $(VD_ROOT)/rtl/FILES.txt))
export VERILOG_FILES = $(addprefix $(VD_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(VD_ROOT)/constraints/ihp/func.sdc
# func.sdc leaves scan_en free for the flow, so that repair sees the shift paths
export SCAN_ENABLE_FREE = 1
# The default ABC script gives slow logic on this kit. The area script maps for delay, and
# the buffers that ABC adds are removed at the floorplan and left to repair_design.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
-include $(IHP_FLOW)/outline.mk
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(IHP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(IHP_FLOW)/fastroute.tcl
export PDN_TCL = $(IHP_FLOW)/pdn.tcl
export FOOTPRINT_TCL = $(COMMON_FLOW)/pins.tcl
export VD_PORT_TABLE = $(COMMON_FLOW)/ports.tsv
export VD_PIN_LAYERS = Metal3 Metal2
# FOOTPRINT_TCL would also pull in the pad ring's LEF and Liberty; this block has no pads.
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(IHP_FLOW)/floorplan_post.tcl

# Placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(IHP_FLOW)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(IHP_FLOW)/place_post.tcl

# Clock tree
# Liberty's fanout limit of 8 applies to the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05
# Repair waits for the hook, which first sets the port budgets against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IHP_FLOW)/cts_post.tcl
export VD_SDC_FILE = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(IHP_FLOW)/global_route_pre.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 1

# Fill
# Decap cells break Metal1 spacing (M1.b) in the kit's deck, so only plain fill goes in.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report
export PRE_FINAL_REPORT_TCL = $(IHP_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(IHP_FLOW)/final_post.tcl

# The flow connects supplies only in its final report, so the cells that
# placement and repair add are connected here for the placed database.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW)/supply_connect.tcl
