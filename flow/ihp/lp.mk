# IHP power recovery (vd_ihp_lp)
#
# Release 1.1's RTL (the patched copy of eco1.mk) through the stages of
# flow.mk, in the flow variant lp beside the release results. The level
# differs from the release only in the settings below, each priced from the
# power breakdown of release 1.1's routed database (runs/ihp_lp.rst).

IHP_LP_RESULTS = $(IHP_WORK)/results/ihp-sg13g2/vd_ihp/lp
IHP_LP_REPORTS = $(IHP_WORK)/reports/ihp-sg13g2/vd_ihp/lp
IHP_LP_LOGS = $(IHP_WORK)/logs/ihp-sg13g2/vd_ihp/lp
IHP_LP_RTL = $(IHP_ECO1_RTL)

# The level's own settings, an input of every stage from the tree on
include $(IHP_ROOT)/flow/ihp/lp_settings.mk

IHP_LP_SETTINGS = FLOW_VARIANT=lp VERILOG_FILES="$(addprefix $(IHP_ROOT)/,$(IHP_LP_RTL))"
IHP_LP_BACKEND = $(IHP_LP_SETTINGS) CTS_ARGS="$(IHP_LP_CTS_ARGS)" \
	PRE_GLOBAL_ROUTE_TCL=$(IHP_ROOT)/flow/ihp/lp_route_pre.tcl

IHP_LP_SYNTH_INPUTS = $(IHP_LP_RTL) constraints/ihp/func.sdc flow/ihp/config.mk
IHP_LP_ROUTE_INPUTS = $(IHP_ROUTE_INPUTS) flow/ihp/lp_route_pre.tcl eco/eco1/acs_split.tcl

.PHONY: ihp-lp-synth ihp-lp-floorplan ihp-lp-place ihp-lp-cts ihp-lp-route ihp-lp-eco ihp-lp-final ihp-lp \
	ihp-lp-breakdown ihp-lp-pictures

ihp-lp-synth: eco1-source
	$(call ihp-stage,lp_synth,$(IHP_LP_SYNTH_INPUTS),$(IHP_ORFS) $(IHP_LP_SETTINGS) do-yosys-canonicalize do-yosys do-1_synth,../lp/1_synth.odb,)

# The outline is release 1.1's (outline.mk, read by config.mk), so the level
# takes the same slot in the parent.
ihp-lp-floorplan: ihp-lp-synth
	$(call ihp-stage,lp_floorplan,$(IHP_FLOORPLAN_INPUTS),$(IHP_ORFS) $(IHP_LP_SETTINGS) do-floorplan,../lp/2_floorplan.odb,lp_synth)

ihp-lp-place: ihp-lp-floorplan
	$(call ihp-stage,lp_place,$(IHP_PLACE_INPUTS),$(IHP_ORFS) $(IHP_LP_SETTINGS) do-place do-3_6_place_repair_timing && cp $(IHP_LP_RESULTS)/3_6_place_repair_timing.odb $(IHP_LP_RESULTS)/3_place.odb,../lp/3_place.odb,lp_floorplan)

ihp-lp-cts: ihp-lp-place
	$(call ihp-stage,lp_cts,$(IHP_CTS_INPUTS) flow/ihp/lp_settings.mk,$(IHP_ORFS) $(IHP_LP_BACKEND) do-cts,../lp/4_cts.odb,lp_place)

# Global and detailed routing, with the ACS-loop split before global routing
ihp-lp-route: ihp-lp-cts
	$(call ihp-stage,lp_route,$(IHP_LP_ROUTE_INPUTS),$(IHP_ORFS) $(IHP_LP_BACKEND) do-route,../lp/5_route.odb,lp_cts)

# The ECO round repairs what routing left, at sign-off's extraction
# (flow/ihp/lp_eco.mk), and routes only the nets whose pins it changed.
include $(IHP_ROOT)/flow/ihp/lp_eco.mk
IHP_LP_ECO_INPUTS = $(IHP_ECO_INPUTS) flow/ihp/lp_eco.mk flow/ihp/lp_eco_pre.tcl
IHP_LP_ECO = $(IHP_ORFS) $(IHP_LP_BACKEND) run RUN_SCRIPT=$(IHP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	VD_ECO_ROUTE=touched VD_ECO_IN=$(IHP_LP_RESULTS)/5_3_fillcell.odb VD_ECO_SDC=$(IHP_LP_RESULTS)/5_route.sdc \
	VD_ECO_OUT=$(IHP_LP_RESULTS)/5_route.odb VD_ECO_REPORT=$(IHP_LP_REPORTS)/5_4_eco.txt $(IHP_LP_ECO_SETTINGS)

ihp-lp-eco: ihp-lp-route
	$(call ihp-stage,lp_eco,$(IHP_LP_ECO_INPUTS),$(IHP_LP_ECO) && test -s $(IHP_LP_REPORTS)/5_4_eco.txt,../lp/5_route.odb,lp_route)

ihp-lp-final: ihp-lp-eco
	$(call ihp-stage,lp_final,$(IHP_FINAL_INPUTS),$(IHP_ORFS) $(IHP_LP_BACKEND) do-finish do-gds,../lp/6_final.gds,lp_eco)

ihp-lp: ihp-lp-final

# Power breakdown of a signed-off IHP level with priced what-ifs
# (scripts/power_whatif.tcl, scripts/power_breakdown.py): release 1.1 by default.
IHP_LP_BREAKDOWN_LEVEL ?= vd_ihp_eco1
ihp-lp-breakdown:
	@mkdir -p build/breakdown/$(IHP_LP_BREAKDOWN_LEVEL)
	VD_PB_SIGNOFF=build/signoff/$(IHP_LP_BREAKDOWN_LEVEL) VD_PB_OUT=build/breakdown/$(IHP_LP_BREAKDOWN_LEVEL) \
	  openroad -no_init -exit scripts/power_whatif.tcl
	python3 scripts/power_breakdown.py build/signoff/$(IHP_LP_BREAKDOWN_LEVEL) build/breakdown/$(IHP_LP_BREAKDOWN_LEVEL) \
	  --out build/breakdown/$(IHP_LP_BREAKDOWN_LEVEL)/breakdown.txt

# Pictures: routed layers from the GDS, and the final placement by unit
IHP_LP_PICTURES = $(IHP_WORK)/pictures/lp
ihp-lp-pictures:
	@mkdir -p $(IHP_LP_PICTURES)
	$(PYTHON_EXE) scripts/layout_picture.py $(IHP_LP_RESULTS)/6_final.gds $(IHP_LP_PICTURES)/vd_ihp_lp_routed.png 900 8,10,30,50,67
	VD_PICTURE_ODB=$(IHP_LP_RESULTS)/6_final.odb VD_PICTURE_DUMP=$(IHP_LP_PICTURES)/final.dump openroad -no_init -exit flow/common/unit_dump.tcl
	$(PYTHON_EXE) flow/common/unit_picture.py $(IHP_LP_PICTURES)/final.dump $(IHP_LP_PICTURES)/vd_ihp_lp_final.png \
	  --title "vd_ihp_lp final placement" --unit ns

# Hand-off views, committed under views/lp by make views-update
IHP_LP_VIEWS = $(MAKE) --no-print-directory -f flow/common/views.mk VIEWS_OUT=build/views/lp \
	IHP_RESULTS=$(IHP_LP_RESULTS)

.PHONY: views-ihp-lp views-check-ihp-lp views-update-ihp-lp
views-ihp-lp: ihp-lp
	$(IHP_LP_VIEWS) views-ihp
views-check-ihp-lp:
	$(IHP_LP_VIEWS) views-check-ihp
# Only the models: the abstract is release 1.0's (views/ihp), which the level
# compares against.
views-update-ihp-lp:
	mkdir -p views/lp/ihp && rm -f views/lp/ihp/indigobird_vd_*.lib
	cp build/views/lp/ihp/indigobird_vd_*.lib views/lp/ihp/

views: views-ihp-lp
views-check: views-check-ihp-lp
views-update: views-update-ihp-lp
