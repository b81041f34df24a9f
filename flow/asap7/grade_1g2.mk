# 1.2 GHz grade of the ASAP7 build (vd_asap7_1g2)
#
# Release 1.1's RTL (the patched copy of eco1.mk) through the stages of
# flow.mk, in the flow variant 1g2 beside the release results. The grade
# differs from the release only in the settings below.

ASAP7_1G2_RESULTS := $(ASAP7_WORK)/results/asap7/vd_asap7/1g2
ASAP7_1G2_REPORTS := $(ASAP7_WORK)/reports/asap7/vd_asap7/1g2
ASAP7_1G2_LOGS := $(ASAP7_WORK)/logs/asap7/vd_asap7/1g2
ASAP7_1G2_RTL = $(addprefix $(ECO1_SOURCE)/,$(ASAP7_RTL))

# grade settings
# The core period is 828 ps and not 833, because the bench and the model need
# a multiple of 4 ps whose edges miss every ring edge and ring input change.
ASAP7_1G2_PERIOD_PS := 828
ASAP7_1G2_SETTINGS = FLOW_VARIANT=1g2 \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ASAP7_1G2_RTL))" \
	VD_CORE_PERIOD_PS=$(ASAP7_1G2_PERIOD_PS) ABC_CLOCK_PERIOD_IN_PS=$(ASAP7_1G2_PERIOD_PS) \
	POST_SYNTH_TCL=$(CURDIR)/flow/asap7/acs_slvt.tcl \
	PDN_TCL=$(CURDIR)/flow/asap7/grid_1g2.tcl

# From the clock tree on, the repairs aim at a setup margin, because the first
# routed grade (asap7-1g2-1) came out 10.8 ps below zero after repairs that
# aimed at zero.
ASAP7_1G2_BACKEND = $(ASAP7_1G2_SETTINGS) SETUP_SLACK_MARGIN=25

ASAP7_1G2_SYNTH_INPUTS = $(ASAP7_1G2_RTL) $(filter-out $(ASAP7_RTL),$(ASAP7_SYNTH_INPUTS)) \
	flow/asap7/grade_1g2.mk flow/asap7/acs_slvt.tcl
ASAP7_1G2_FLOORPLAN_INPUTS = $(ASAP7_FLOORPLAN_INPUTS) flow/asap7/grid_1g2.tcl

.PHONY: asap7-1g2-synth asap7-1g2-floorplan asap7-1g2-place asap7-1g2-cts asap7-1g2-route asap7-1g2-eco \
	asap7-1g2-final asap7-1g2 asap7-1g2-picture

asap7-1g2-synth: eco1-source
	$(call asap7_stage,1g2_synth,,$(ASAP7_1G2_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(ASAP7_1G2_RESULTS)/1_synth.odb,$(ASAP7_1G2_SETTINGS) DONT_USE_CELLS="$(ASAP7_SYNTH_DONT_USE)")

# The outline is release 1.1's (outline.mk, read by config.mk), so the grade
# takes the same slot in the parent.
asap7-1g2-floorplan: asap7-1g2-synth
	$(call asap7_stage,1g2_floorplan,1g2_synth,$(ASAP7_1G2_FLOORPLAN_INPUTS),do-floorplan,$(ASAP7_1G2_RESULTS)/2_floorplan.odb,$(ASAP7_1G2_SETTINGS))

asap7-1g2-place: asap7-1g2-floorplan
	$(call asap7_stage,1g2_place,1g2_floorplan,$(ASAP7_PLACE_INPUTS),do-place,$(ASAP7_1G2_RESULTS)/3_place.odb,$(ASAP7_1G2_SETTINGS))

asap7-1g2-cts: asap7-1g2-place
	$(call asap7_stage,1g2_cts,1g2_place,$(ASAP7_CTS_INPUTS),do-cts,$(ASAP7_1G2_RESULTS)/4_cts.odb,$(ASAP7_1G2_BACKEND))

asap7-1g2-route: asap7-1g2-cts
	$(call asap7_stage,1g2_route,1g2_cts,$(ASAP7_ROUTE_INPUTS),do-route,$(ASAP7_1G2_RESULTS)/5_route.odb,$(ASAP7_1G2_BACKEND))

# The ECO round routes only the nets whose pins it changed.
ASAP7_1G2_ECO = run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco VD_ECO_ROUTE=touched \
	VD_ECO_IN=$(CURDIR)/$(ASAP7_1G2_RESULTS)/5_3_fillcell.odb VD_ECO_SDC=$(CURDIR)/$(ASAP7_1G2_RESULTS)/5_route.sdc \
	VD_ECO_OUT=$(CURDIR)/$(ASAP7_1G2_RESULTS)/5_route.odb VD_ECO_REPORT=$(CURDIR)/$(ASAP7_1G2_REPORTS)/5_4_eco.txt \
	VD_ECO_SETUP_MARGIN=$(ASAP7_ECO_SETUP_MARGIN) VD_ECO_HOLD_MARGIN=$(ASAP7_ECO_HOLD_MARGIN)

asap7-1g2-eco: asap7-1g2-route
	$(call asap7_stage,1g2_eco,1g2_route,$(ASAP7_ECO_INPUTS),$(ASAP7_1G2_ECO) && test -s $(ASAP7_1G2_REPORTS)/5_4_eco.txt,$(ASAP7_1G2_REPORTS)/5_4_eco.txt,$(ASAP7_1G2_BACKEND))

asap7-1g2-final: asap7-1g2-eco
	$(call asap7_stage,1g2_final,1g2_eco,$(ASAP7_FINAL_INPUTS),do-final do-gds,$(ASAP7_1G2_RESULTS)/6_final.gds,$(ASAP7_1G2_BACKEND))

asap7-1g2: asap7-1g2-final

# units of the placed grade in colour
asap7-1g2-picture: asap7-1g2-place
	@mkdir -p $(ASAP7_PICTURES)
	VD_PICTURE_ODB=$(ASAP7_1G2_RESULTS)/3_place.odb VD_PICTURE_DUMP=$(ASAP7_PICTURES)/place_1g2.dump \
	  openroad -no_init -exit flow/common/unit_dump.tcl
	$(PYTHON_EXE) flow/common/unit_picture.py $(ASAP7_PICTURES)/place_1g2.dump $(ASAP7_PICTURES)/place_1g2.png \
	  --title "vd_asap7_1g2, placed" --metrics $(ASAP7_1G2_LOGS)/3_5_place_dp.json

# Hand-off views, committed under views/1g2 by make views-update. The
# parent's copy of func.sdc carries the grade's period.
ASAP7_1G2_VIEWS = $(MAKE) --no-print-directory -f flow/common/views.mk VIEWS_OUT=build/views/1g2 \
	ASAP7_RESULTS=$(ASAP7_1G2_RESULTS) VD_CORE_PERIOD_PS=$(ASAP7_1G2_PERIOD_PS)

.PHONY: views-asap7-1g2 views-check-asap7-1g2 views-update-asap7-1g2

views-asap7-1g2: asap7-1g2
	$(ASAP7_1G2_VIEWS) views-asap7
	sed -i 's/^set core_period 1000$$/set core_period $(ASAP7_1G2_PERIOD_PS)/' build/views/1g2/asap7/func.sdc
	grep -q '^set core_period $(ASAP7_1G2_PERIOD_PS)$$' build/views/1g2/asap7/func.sdc

views-check-asap7-1g2:
	$(ASAP7_1G2_VIEWS) views-check-asap7

views-update-asap7-1g2:
	mkdir -p views/1g2/asap7 && rm -f views/1g2/asap7/indigobird_vd_*.lib
	cp build/views/1g2/asap7/indigobird_vd_*.lib views/1g2/asap7/

views: views-asap7-1g2
views-check: views-check-asap7-1g2
views-update: views-update-asap7-1g2
