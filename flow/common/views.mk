# Hand-off views of both kits and their read-back checks
#
# A speed grade passes its period as VD_CORE_PERIOD_PS, which the SDC copies
# for the parent then carry as a number.

FLOW_HOME ?= /opt/orfs/flow
VIEWS_OUT ?= build/views
VIEWS_NAME := indigobird_vd

# The top Makefile sets ASAP7_RESULTS and IHP_RESULTS and makes each kit's
# final stage a prerequisite of its views. Run alone from the project's root,
# this file takes the results folders given on the command line as they are:
#   make -f flow/common/views.mk views-asap7 ASAP7_RESULTS=DIR VIEWS_OUT=DIR

.PHONY: views views-asap7 views-ihp views-check views-check-asap7 views-check-ihp \
	views-update views-update-asap7 views-update-ihp

views: views-asap7 views-ihp

# kit files
ASAP7_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_liberty = $(foreach vt,RVT LVT SLVT,\
	$(ASAP7_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_SLOW_LIBERTY = $(call asap7_liberty,SS)
ASAP7_FAST_LIBERTY = $(call asap7_liberty,FF)
ASAP7_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

IHP_SLOW_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_FAST_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IHP_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Parasitics at each corner, as the sign-off extracts them. ASAP7 has one set
# of rules for every corner. IHP's rules are nominal only, so the slow corner
# takes every capacitance 12% up and the fast corner 12% down.
ASAP7_CAPACITANCE := 1.0 1.0
IHP_CAPACITANCE := 1.12 0.88

# ASAP7's cells carry capacitance ranges, so their early and late delays
# differ at one corner, and a model's output arc has one table, filled from
# the late paths. Each ASAP7 corner therefore gets an early twin,
# indigobird_vd_CORNER_min.lib, which the parent reads with read_liberty -min:
# the late model with its output arcs from a session whose cells have the
# ranges closed to their low end (flow/common/early_model.py). IHP's ranges
# have equal ends, and one model serves early and late paths.
VIEWS_EARLY_asap7 := yes
VIEWS_EARLY_ihp :=

# The early twin of one corner: $(1) kit, $(2) routed results, $(3) corner,
# $(4) the corner's Liberty files.
define write_early
	python3 flow/common/early_model.py collapse --output $(VIEWS_OUT)/$(1)/kit_$(3) $(4) >/dev/null
	VIEW_EARLY=1 VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_CORNER=$(3) \
		VIEW_LIBERTY="$$(ls $(VIEWS_OUT)/$(1)/kit_$(3)/*.lib)" VIEW_SDC=$(VIEWS_OUT)/$(1)/model.sdc \
		VIEW_GENERATOR="make views-$(1)" openroad -no_init -exit flow/common/views.tcl
	python3 flow/common/early_model.py merge --late $(VIEWS_OUT)/$(1)/$(VIEWS_NAME)_$(3).lib \
		--early $(VIEWS_OUT)/$(1)/$(VIEWS_NAME)_$(3)_early.lib \
		--output $(VIEWS_OUT)/$(1)/$(VIEWS_NAME)_$(3)_min.lib --library $(VIEWS_NAME)_$(3)_min
	rm -r $(VIEWS_OUT)/$(1)/kit_$(3) $(VIEWS_OUT)/$(1)/$(VIEWS_NAME)_$(3)_early.lib
endef

# One kit: $(1) kit, $(2) routed results, $(3) slow Liberty, $(4) fast Liberty,
# $(5) extraction rules, $(6) slow and fast capacitance factors.
# The models are written from the func SDC without its drivers and loads,
# because the timing model counts them into every arc: a driver on the clock
# port into each one, and the port load into the output tables, on top of the
# parent's own load.
define write_views
	@test -n "$(2)" || { echo "views-$(1): the routed results folder is not set"; exit 1; }
	@for file in $(2)/6_final.odb $(2)/6_final.gds $(3) $(4) $(5); do \
	  test -f $$file || { echo "views-$(1): $$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEWS_OUT)/$(1) && mkdir -p $(VIEWS_OUT)/$(1)
	grep -v -e set_driving_cell -e set_load constraints/$(1)/func.sdc > $(VIEWS_OUT)/$(1)/model.sdc
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_CORNER= \
		openroad -no_init -exit flow/common/views.tcl
	openroad -python -exit flow/common/abstract.py --odb $(2)/6_final.odb \
		--output $(VIEWS_OUT)/$(1)/$(VIEWS_NAME).lef --generator "make views-$(1)"
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_CORNER=slow VIEW_LIBERTY="$(3)" \
		VIEW_RULES=$(5) VIEW_CAPACITANCE=$(word 1,$(6)) VIEW_SDC=$(VIEWS_OUT)/$(1)/model.sdc \
		VIEW_GENERATOR="make views-$(1)" openroad -no_init -exit flow/common/views.tcl
	VIEW_ODB=$(2)/6_final.odb VIEW_OUT=$(VIEWS_OUT)/$(1) VIEW_CORNER=fast VIEW_LIBERTY="$(4)" \
		VIEW_RULES=$(5) VIEW_CAPACITANCE=$(word 2,$(6)) VIEW_SDC=$(VIEWS_OUT)/$(1)/model.sdc \
		VIEW_GENERATOR="make views-$(1)" openroad -no_init -exit flow/common/views.tcl
	$(if $(VIEWS_EARLY_$(1)),$(call write_early,$(1),$(2),slow,$(3)))
	$(if $(VIEWS_EARLY_$(1)),$(call write_early,$(1),$(2),fast,$(4)))
	cp $(2)/6_final.gds $(VIEWS_OUT)/$(1)/$(VIEWS_NAME).gds
	cp constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $(VIEWS_OUT)/$(1)/
	$(if $(VD_CORE_PERIOD_PS),sed -i 's/^set core_period 1000$$/set core_period $(VD_CORE_PERIOD_PS)/' \
		$(VIEWS_OUT)/$(1)/func.sdc $(VIEWS_OUT)/$(1)/shift.sdc)
	rm $(VIEWS_OUT)/$(1)/model.sdc
endef

views-asap7:
	$(call write_views,asap7,$(ASAP7_RESULTS),$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY),$(ASAP7_RULES),$(ASAP7_CAPACITANCE))

views-ihp:
	$(call write_views,ihp,$(IHP_RESULTS),$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY),$(IHP_RULES),$(IHP_CAPACITANCE))

# Read-back checks
# OpenSTA writes the models without the SDC's 5% derates, as is usual for a
# macro model: the parent derates the block's arcs with its own cells. The flat
# timing that they are compared with leaves the derates out too.
# The resets are bound by set_max_delay in the SDC and only reach
# synchronizers, and a model carries no exception, so their arcs are left
# out. A model may differ from the flat block by 2% of the clock period, the
# spread within which the sign-off's record check takes a slack as unchanged.
VIEWS_UNCOMPARED := rst_n ring_rst_n
VIEWS_LIBERTY_LIMIT := 2

views-check: views-check-asap7 views-check-ihp

define check_views
	@test -n "$(2)" || { echo "views-check-$(1): the routed results folder is not set"; exit 1; }
	@rm -rf $(VIEWS_OUT)/check/$(1) && mkdir -p $(VIEWS_OUT)/check/$(1)
	grep -v -e set_driving_cell -e set_timing_derate constraints/$(1)/func.sdc > $(VIEWS_OUT)/check/$(1)/compare.sdc
	@status=0; \
	openroad -python -exit scripts/check_abstract.py --kit $(1) --lef $(VIEWS_OUT)/$(1)/$(VIEWS_NAME).lef \
		--odb $(2)/6_final.odb || status=1; \
	python3 scripts/check_liberty.py --views $(VIEWS_OUT)/$(1) --sdc $(VIEWS_OUT)/check/$(1)/compare.sdc \
		--slow $(3) --fast $(4) --limit $(VIEWS_LIBERTY_LIMIT) --skip $(VIEWS_UNCOMPARED) \
		$(if $(VIEWS_EARLY_$(1)),--min-models) \
		--log $(VIEWS_OUT)/check/$(1) || status=1; \
	exit $$status
endef

views-check-asap7:
	$(call check_views,asap7,$(ASAP7_RESULTS),$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY))

views-check-ihp:
	$(call check_views,ihp,$(IHP_RESULTS),$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY))

# Committed copies of the abstracts and models, from the last views run
views-update: views-update-asap7 views-update-ihp

views-update-asap7 views-update-ihp: views-update-%:
	mkdir -p views/$*
	rm -f views/$*/$(VIEWS_NAME)*.lib
	cp $(VIEWS_OUT)/$*/$(VIEWS_NAME).lef $(VIEWS_OUT)/$*/$(VIEWS_NAME)_*.lib views/$*/
