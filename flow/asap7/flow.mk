# ASAP7 flow targets, included by the top Makefile

ASAP7_WORK := build/asap7
ASAP7_RESULTS := $(ASAP7_WORK)/results/asap7/vd_asap7/base
ASAP7_STAMPS := $(ASAP7_WORK)/stamps
ASAP7_RTL ?= $(shell sed 's|^rtl/ihp/|rtl/asap7/|' rtl/FILES.txt)

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from its
# own config, so the whole list goes on the command line.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# ABC picks SLVT for a quarter of the cells when it may, which leaves no room
# under the 28% limit for repair. Synthesis therefore maps to RVT and LVT, and
# the repair steps bring SLVT in only on the paths that need it.
ASAP7_SYNTH_DONT_USE := $(ASAP7_DONT_USE) *_ASAP7_75t_SL

ASAP7_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/asap7/config.mk \
	WORK_HOME=$(CURDIR)/$(ASAP7_WORK) \
	NUM_CORES=6 \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ASAP7_RTL))" \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)"

ASAP7_SYNTH_INPUTS = $(ASAP7_RTL) flow/asap7/flow.mk flow/asap7/config.mk \
	flow/asap7/flow.sdc constraints/asap7/func.sdc
ASAP7_FLOORPLAN_INPUTS = flow/asap7/outline.mk flow/asap7/pdn.tcl flow/asap7/scan_replace.tcl \
	flow/common/pins.tcl flow/common/ports.tsv flow/common/scan.tcl
ASAP7_PLACE_INPUTS = flow/asap7/scan_stitch.tcl flow/common/scan.tcl flow/common/supply_connect.tcl flow/asap7/guides.tcl \
	flow/asap7/global_place_post.tcl flow/common/guides.tcl
ASAP7_CTS_INPUTS = flow/asap7/backend.mk flow/asap7/cts_post.tcl
ASAP7_ROUTE_INPUTS = flow/asap7/backend.mk flow/asap7/global_route_pre.tcl flow/common/port_buffers.tcl
ASAP7_ECO_INPUTS = flow/asap7/eco.mk flow/common/eco.tcl
ASAP7_FINAL_INPUTS = flow/asap7/backend.mk flow/asap7/final_report_pre.tcl

# A stage runs again when the sha256 of its inputs, chained with the stamp of
# the stage before it, differs from its own stamp. File dates are not used,
# because a fresh checkout dates every file anew.
# $(1) stage, $(2) stage before, $(3) inputs, $(4) ORFS targets, $(5) result,
# $(6) variables for this stage alone
define asap7_stage
	@mkdir -p $(ASAP7_STAMPS)
	@for file in $(3) $(if $(2),$(ASAP7_STAMPS)/$(2)); do \
	  [ -f $$file ] || { echo "asap7 $(1): $$file is missing"; exit 1; }; \
	done; \
	hash=$$(cat $(3) $(if $(2),$(ASAP7_STAMPS)/$(2)) | sha256sum | cut -d' ' -f1); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(ASAP7_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "asap7 $(1) is up to date"; \
	else \
	  rm -f $(ASAP7_STAMPS)/$(1) && \
	  $(ASAP7_ORFS) $(6) $(4) && \
	  echo $$hash > $(ASAP7_STAMPS)/$(1); \
	fi
endef

.PHONY: asap7-synth asap7-outline asap7-floorplan asap7-place asap7-cts asap7-route asap7-eco asap7-final \
	asap7-picture

asap7-synth:
	$(call asap7_stage,synth,,$(ASAP7_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(ASAP7_RESULTS)/1_synth.odb,DONT_USE_CELLS="$(ASAP7_SYNTH_DONT_USE)")

# The outline is committed, and is only written again on request (make
# asap7-outline). It was last sized from the synthesis of the frozen RTL.
ASAP7_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)

ASAP7_OUTLINE = python3 flow/common/outline.py --kit asap7 \
	--netlist $(ASAP7_RESULTS)/1_2_yosys.v \
	--liberty $(ASAP7_LIBERTY) \
	--scan-twin 'DFFHQNx([123])_ASAP7_75t_(R|L|SL)=SDFHx\1_ASAP7_75t_\2' \
	--site 0.054 0.270 --margin 1.08 --utilization 0.58 \
	--note "made by make asap7-outline, RTL $$(git log -1 --format=%h -- rtl)" \
	--output flow/asap7/outline.mk

asap7-outline: asap7-synth
	$(ASAP7_OUTLINE)

flow/asap7/outline.mk: | asap7-synth
	$(ASAP7_OUTLINE)

asap7-floorplan: asap7-synth flow/asap7/outline.mk
	$(call asap7_stage,floorplan,synth,$(ASAP7_FLOORPLAN_INPUTS),do-floorplan,$(ASAP7_RESULTS)/2_floorplan.odb)

asap7-place: asap7-floorplan
	$(call asap7_stage,place,floorplan,$(ASAP7_PLACE_INPUTS),do-place,$(ASAP7_RESULTS)/3_place.odb)

asap7-cts: asap7-place
	$(call asap7_stage,cts,place,$(ASAP7_CTS_INPUTS),do-cts,$(ASAP7_RESULTS)/4_cts.odb)

asap7-route: asap7-cts
	$(call asap7_stage,route,cts,$(ASAP7_ROUTE_INPUTS),do-route,$(ASAP7_RESULTS)/5_route.odb)

include flow/asap7/eco.mk

# The ECO round repairs what routing left on the filled database and writes
# 5_route.odb, which the final stage reads (flow/common/eco.tcl).
ASAP7_REPORTS := $(ASAP7_WORK)/reports/asap7/vd_asap7/base
ASAP7_ECO = run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	VD_ECO_IN=$(CURDIR)/$(ASAP7_RESULTS)/5_3_fillcell.odb VD_ECO_SDC=$(CURDIR)/$(ASAP7_RESULTS)/5_route.sdc \
	VD_ECO_OUT=$(CURDIR)/$(ASAP7_RESULTS)/5_route.odb VD_ECO_REPORT=$(CURDIR)/$(ASAP7_REPORTS)/5_4_eco.txt \
	VD_ECO_SETUP_MARGIN=$(ASAP7_ECO_SETUP_MARGIN) VD_ECO_HOLD_MARGIN=$(ASAP7_ECO_HOLD_MARGIN)

asap7-eco: asap7-route
	$(call asap7_stage,eco,route,$(ASAP7_ECO_INPUTS),$(ASAP7_ECO) && test -s $(ASAP7_REPORTS)/5_4_eco.txt,$(ASAP7_REPORTS)/5_4_eco.txt)

asap7-final: asap7-eco
	$(call asap7_stage,final,eco,$(ASAP7_FINAL_INPUTS),do-final do-gds,$(ASAP7_RESULTS)/6_final.gds)

# Units of the placed design in colour, with the guide boxes and the slack
# after detailed placement.
ASAP7_PICTURES := $(ASAP7_WORK)/pictures

asap7-picture: asap7-place
	@mkdir -p $(ASAP7_PICTURES)
	VD_PICTURE_ODB=$(ASAP7_RESULTS)/3_place.odb VD_PICTURE_DUMP=$(ASAP7_PICTURES)/place.dump \
	  openroad -no_init -exit flow/common/unit_dump.tcl
	$(PYTHON_EXE) flow/common/unit_picture.py $(ASAP7_PICTURES)/place.dump $(ASAP7_PICTURES)/place.png \
	  --title "RTL $$(git log -1 --format=%h -- rtl), placed" \
	  --metrics $(ASAP7_WORK)/logs/asap7/vd_asap7/base/3_5_place_dp.json
