# IHP SG13G2 build targets for the top Makefile
#
# A stage reruns only when the content of its inputs changes. Each stage's stamp holds the
# sha256 of its input files and of the stage before it, so a fresh checkout with new file
# dates keeps a build folder whose inputs are unchanged.

IHP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IHP_WORK ?= $(IHP_ROOT)/build/ihp
IHP_RESULTS = $(IHP_WORK)/results/ihp-sg13g2/vd_ihp/base
IHP_STAMPS = $(IHP_WORK)/stamps
IHP_ORFS = $(MAKE) --no-print-directory -C $(IHP_ROOT) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(IHP_ROOT)/flow/ihp/config.mk WORK_HOME=$(IHP_WORK) $(IHP_FLOW_ARGS)

# Stage inputs, relative to the project root
IHP_SYNTH_INPUTS = rtl/FILES.txt $(subst rtl/asap7/,rtl/ihp/,$(shell cat $(IHP_ROOT)/rtl/FILES.txt)) \
	constraints/ihp/func.sdc flow/ihp/config.mk
IHP_FLOORPLAN_INPUTS = flow/ihp/outline.mk flow/ihp/tracks.tcl flow/ihp/fastroute.tcl \
	flow/ihp/pdn.tcl flow/ihp/floorplan_post.tcl flow/common/pins.tcl flow/common/ports.tsv \
	flow/common/scan.tcl
IHP_PLACE_INPUTS = flow/ihp/place_pre.tcl flow/ihp/place_post.tcl flow/common/guides.tcl \
	flow/common/scan.tcl flow/common/supply_connect.tcl
IHP_CTS_INPUTS = flow/ihp/cts_post.tcl flow/ihp/clock_report.tcl flow/ihp/stage_targets.tcl
IHP_ROUTE_INPUTS = flow/ihp/global_route_pre.tcl flow/common/port_buffers.tcl
IHP_ECO_INPUTS = flow/ihp/eco.mk flow/common/eco.tcl flow/ihp/eco_pre.tcl flow/ihp/stage_targets.tcl
IHP_FINAL_INPUTS = flow/ihp/final_pre.tcl flow/ihp/final_post.tcl flow/ihp/clock_report.tcl flow/ihp/stage_targets.tcl

# Run command $(3) for stage $(1) unless its inputs $(2) and the stamp of stage $(5) hash to
# its own stamp and its result $(4) exists
define ihp-stage
	@mkdir -p $(IHP_STAMPS)
	@cd $(IHP_ROOT) && \
	hash=$$( { cat $(IHP_STAMPS)/$(5) 2>/dev/null; sha256sum $(2); } | sha256sum | cut -c1-64 ) && \
	if [ "$$hash" = "$$(cat $(IHP_STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(IHP_RESULTS)/$(4) ]; then \
		echo "ihp-$(1): inputs unchanged, keeping $(4)"; \
	else \
		rm -f $(IHP_STAMPS)/$(1) && \
		$(3) && \
		echo $$hash > $(IHP_STAMPS)/$(1); \
	fi
endef

.PHONY: ihp-synth ihp-floorplan ihp-place ihp-cts ihp-route ihp-eco ihp-final

ihp-synth:
	$(call ihp-stage,synth,$(IHP_SYNTH_INPUTS),$(IHP_ORFS) do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb,)

ihp-floorplan: ihp-synth
	$(call ihp-stage,floorplan,$(IHP_FLOORPLAN_INPUTS),$(IHP_ORFS) do-floorplan,2_floorplan.odb,synth)

# Placement ends with the flow's timing repair, whose result becomes 3_place.odb
ihp-place: ihp-floorplan
	$(call ihp-stage,place,$(IHP_PLACE_INPUTS),$(IHP_ORFS) do-place do-3_6_place_repair_timing && cp $(IHP_RESULTS)/3_6_place_repair_timing.odb $(IHP_RESULTS)/3_place.odb,3_place.odb,floorplan)

ihp-cts: ihp-place
	$(call ihp-stage,cts,$(IHP_CTS_INPUTS),$(IHP_ORFS) do-cts,4_cts.odb,place)

# Global and detailed routing, antenna repair and fill cells
ihp-route: ihp-cts
	$(call ihp-stage,route,$(IHP_ROUTE_INPUTS),$(IHP_ORFS) do-route,5_route.odb,cts)

# The ECO round repairs what routing left on the filled database and writes 5_route.odb,
# which the final stage reads (flow/common/eco.tcl).
include $(IHP_ROOT)/flow/ihp/eco.mk
IHP_REPORTS = $(IHP_WORK)/reports/ihp-sg13g2/vd_ihp/base
IHP_ECO = $(IHP_ORFS) run RUN_SCRIPT=$(IHP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	VD_ECO_IN=$(IHP_RESULTS)/5_3_fillcell.odb VD_ECO_SDC=$(IHP_RESULTS)/5_route.sdc \
	VD_ECO_OUT=$(IHP_RESULTS)/5_route.odb VD_ECO_REPORT=$(IHP_REPORTS)/5_4_eco.txt \
	VD_ECO_PRE_TCL=$(IHP_ROOT)/flow/ihp/eco_pre.tcl \
	VD_ECO_SETUP_MARGIN=$(IHP_ECO_SETUP_MARGIN) VD_ECO_HOLD_MARGIN=$(IHP_ECO_HOLD_MARGIN)

ihp-eco: ihp-route
	$(call ihp-stage,eco,$(IHP_ECO_INPUTS),$(IHP_ECO) && test -s $(IHP_REPORTS)/5_4_eco.txt,5_route.odb,route)

ihp-final: ihp-eco
	$(call ihp-stage,final,$(IHP_FINAL_INPUTS),$(IHP_ORFS) do-finish do-gds,6_final.gds,eco)

# Outline of the L from the synthesis of the frozen RTL, counted without ABC's buffers as the
# floorplan step removes them. It is committed, so it is only rebuilt on request (make ihp-outline). The core needs a margin,
# because the outer Metal1 rails would stick out of a die drawn on the core edge, and the margin
# must sit on both the 0.48 um site and the 3.78 um row grid, so 30.24 um is the smallest.
IHP_LIBERTY_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: ihp-outline
ihp-outline: ihp-synth
	cd $(IHP_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 RESULTS_DIR=$(IHP_RESULTS) \
		OUTLINE_NETLIST=$(IHP_WORK)/outline_netlist.v \
		openroad -no_init -exit flow/ihp/outline_netlist.tcl
	cd $(IHP_ROOT) && python3 flow/common/outline.py --kit ihp-sg13g2 \
		--netlist $(IHP_WORK)/outline_netlist.v --liberty $(IHP_LIBERTY_SLOW) \
		--scan-twin 'sg13g2_dfrbpq_(\d)=sg13g2_sdfrbpq_\1' --scan-twin 'sg13g2_dfrbp_(\d)=sg13g2_sdfrbp_\1' \
		--site 0.48 3.78 --margin 30.24 --utilization 0.58 \
		--note "made by make ihp-outline, RTL $$(git log -1 --format=%h -- rtl)" --output flow/ihp/outline.mk

# Units of the placed design in colour, with the guide boxes and the slack after placement
.PHONY: ihp-picture
IHP_PICTURES = $(IHP_WORK)/pictures

ihp-picture: ihp-place
	@mkdir -p $(IHP_PICTURES)
	cd $(IHP_ROOT) && VD_PICTURE_ODB=$(IHP_RESULTS)/3_place.odb VD_PICTURE_DUMP=$(IHP_PICTURES)/place.dump \
	  openroad -no_init -exit flow/common/unit_dump.tcl
	cd $(IHP_ROOT) && $(PYTHON_EXE) flow/common/unit_picture.py $(IHP_PICTURES)/place.dump $(IHP_PICTURES)/place.png \
	  --title "RTL $$(git log -1 --format=%h -- rtl), placed" --unit ns \
	  --metrics $(IHP_WORK)/logs/ihp-sg13g2/vd_ihp/base/3_6_place_repair_timing.json
