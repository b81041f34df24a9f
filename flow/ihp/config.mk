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
export POST_GLOBAL_PLACE_TCL = $(IHP_FLOW)/place_post.tcl

# Clock tree
# Liberty's fanout limit of 8 applies to the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(IHP_FLOW)/global_route_pre.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 1
