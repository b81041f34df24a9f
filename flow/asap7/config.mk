# OpenROAD-flow-scripts configuration for Indigobird-VD on ASAP7

export VD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VD_FLOW := $(VD_ROOT)/flow

export DESIGN_NAME = indigobird_vd
export DESIGN_NICKNAME = vd_asap7
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(addprefix $(VD_ROOT)/,$(shell sed 's|^rtl/ihp/|rtl/asap7/|' $(VD_ROOT)/rtl/FILES.txt))
export SDC_FILE = $(VD_FLOW)/asap7/flow.sdc

# corners
# RVT comes first, so flops, clock buffers, ties and fill are RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
-include $(VD_FLOW)/asap7/outline.mk
export FOOTPRINT_TCL = $(VD_FLOW)/common/pins.tcl
export VD_PORT_TABLE = $(VD_FLOW)/common/ports.tsv
export VD_PIN_LAYERS = M4 M5
export POST_FLOORPLAN_TCL = $(VD_FLOW)/asap7/scan_replace.tcl
export PDN_TCL = $(VD_FLOW)/asap7/pdn.tcl

# placement
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = $(VD_FLOW)/asap7/guides.tcl
export POST_GLOBAL_PLACE_TCL = $(VD_FLOW)/asap7/global_place_post.tcl

# clock tree and repair
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7

# Settings read only from the clock tree on are kept apart, so that a change
# there reruns the flow from the tree and not from synthesis.
-include $(VD_FLOW)/asap7/backend.mk

# The flow connects supplies only in its final report, so the cells that
# placement and repair add are connected here for the placed database.
export POST_DETAIL_PLACE_TCL = $(VD_FLOW)/common/supply_connect.tcl
