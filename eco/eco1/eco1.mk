# ECO 1: symmetric error clamp on the release 1.0 databases
#
# Release 1.0 stays as make builds it. The patched RTL and model are a copy in
# build/eco1/src, and every ECO result lands in the flow variant eco1 beside
# the release results of each kit.

ECO1_SOURCE := build/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-source eco1-cases asap7-eco1-synth ihp-eco1-synth

# patched copy
eco1-source: $(ECO1_SOURCE)/.patched

$(ECO1_SOURCE)/.patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/*/*.sv rtl/FILES.txt model/*.py)
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# The cases are committed; this rebuilds them from the patched model.
eco1-cases: eco1-source
	python3 $(ECO1_SOURCE)/model/make_cases.py --case extremes --kit asap7 --kit ihp --out tests/cases/eco1

# The 1.2 GHz ASAP7 grade has release 1.1's function, so its cases (core
# period 828 ps, ring 10 ns and a quarter of a core clock's) come from the
# patched model too. They are committed; this rebuilds both folders.
.PHONY: asap7-1g2-cases
asap7-1g2-cases: eco1-source
	python3 $(ECO1_SOURCE)/model/make_cases.py --kit asap7_1g2 --kit asap7_1g2_ratio4 --out tests/cases

# synthesis of the patched RTL, the netlist that equivalence takes
ASAP7_ECO1_RESULTS := $(ASAP7_WORK)/results/asap7/vd_asap7/eco1
ASAP7_ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(ASAP7_RTL))

asap7-eco1-synth: eco1-source
	$(call asap7_stage,eco1_synth,,$(ASAP7_ECO1_RTL) $(filter-out $(ASAP7_RTL),$(ASAP7_SYNTH_INPUTS)),do-yosys-canonicalize do-yosys,$(ASAP7_ECO1_RESULTS)/1_2_yosys.v,FLOW_VARIANT=eco1 VERILOG_FILES="$(addprefix $(CURDIR)/,$(ASAP7_ECO1_RTL))" DONT_USE_CELLS="$(ASAP7_SYNTH_DONT_USE)")

IHP_ECO1_RESULTS = $(IHP_WORK)/results/ihp-sg13g2/vd_ihp/eco1
IHP_ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(subst rtl/asap7/,rtl/ihp/,$(shell cat rtl/FILES.txt)))

ihp-eco1-synth: eco1-source
	$(call ihp-stage,eco1_synth,$(IHP_ECO1_RTL) constraints/ihp/func.sdc flow/ihp/config.mk,$(IHP_ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(addprefix $(IHP_ROOT)/,$(IHP_ECO1_RTL))" do-yosys-canonicalize do-yosys,../eco1/1_2_yosys.v,)

# Layout ECO
#
# Each step runs again when the sha256 of its inputs, chained with the stamp
# of the step before it, differs from its own stamp, as the flow's stages do.
# $(1) kit, $(2) step, $(3) stamp of the step before, $(4) inputs, $(5) command,
# $(6) result
ECO1_STAMPS := build/eco1/stamps

define eco1_step
	@mkdir -p $(ECO1_STAMPS) build/eco1/$(1)
	@for file in $(4) $(3); do \
	  [ -f $$file ] || { echo "$(1)-eco1 $(2): $$file is missing"; exit 1; }; \
	done; \
	hash=$$(cat $(4) $(3) | sha256sum | cut -d' ' -f1); \
	if [ -f $(6) ] && [ "$$hash" = "$$(cat $(ECO1_STAMPS)/$(1)_$(2) 2>/dev/null)" ]; then \
	  echo "$(1)-eco1 $(2) is up to date"; \
	else \
	  rm -f $(ECO1_STAMPS)/$(1)_$(2) && \
	  { $(5); } && \
	  echo $$hash > $(ECO1_STAMPS)/$(1)_$(2); \
	fi
endef

# The ACS split reads the release parasitics, so it runs while the netlist is
# still the release one.
ECO1_EDITS := eco/eco1/acs_split.tcl eco/eco1/clamp.tcl
ECO1_LAYOUT_INPUTS := eco/eco1/eco1.mk eco/eco1/layout.tcl $(ECO1_EDITS)

# Sign-off's view of timing at each corner: $(1) kit, $(2) database, $(3) mode,
# $(4) report, $(5) slow Liberty, $(6) fast Liberty, $(7) rules
ECO1_PATHS := acs_loop {.*acs_metric\[[0-9]+\]\$$_DFF_P_/D} error_bit0 {.*out_error[01]\[0\]\$$_SDFF_PN0_/D}
define eco1_timing
	ECO_ODB=$(2) ECO_KIT=$(1) ECO_MODE=$(3) ECO_REPORT=$(CURDIR)/$(4) ECO_SLOW_LIBERTY="$(5)" \
	  ECO_FAST_LIBERTY="$(6)" ECO_RULES=$(7) ECO_SDC=constraints/$(1)/$(3).sdc ECO_PATHS='$(ECO1_PATHS)' ECO_KEEP_SPEF=1 \
	  openroad -no_init -threads 4 -exit eco/eco1/timing.tcl > $(basename $(4)).log 2>&1
endef

# Setup repair of the routed ECO database (repair.tcl): every function-mode
# endpoint at the slow corner reaches the kit's target by threshold-voltage
# swaps that keep each cell's footprint, or the step fails. The target is the
# release 1.0 figure of the ACS loop, which the ECO keeps (ASAP7 +23.3 ps,
# IHP +0.0196 ns), plus 1.7 ps for what sign-off's own timing may read
# differently. IHP's kit has one flavour, so there the step only checks.
# $(1) kit, $(2) results, $(3) slow Liberty, $(4) fast Liberty, $(5) rules,
# $(6) target, $(7) flavours
ECO1_ROUTED := 5_2_eco1_route
ECO1_TIMING_INPUTS := eco/eco1/timing.tcl eco/eco1/extract.tcl
ECO1_REPAIR_INPUTS := eco/eco1/repair.tcl eco/eco1/extract.tcl
ASAP7_ECO1_SETUP_TARGET := 25.0
ASAP7_ECO1_FLAVOURS := _R _L _SL
IHP_ECO1_SETUP_TARGET := 0.0213
define eco1_repair
	ECO_ODB=$(2)/$(ECO1_ROUTED).odb ECO_OUT=$(2)/5_route.odb ECO_REPORT=$(CURDIR)/build/eco1/$(1)/repair.txt \
	  ECO_KIT=$(1) ECO_SLOW_LIBERTY="$(3)" ECO_FAST_LIBERTY="$(4)" ECO_RULES=$(5) ECO_SDC=constraints/$(1)/func.sdc \
	  ECO_SETUP_TARGET=$(6) ECO_FLAVOURS="$(7)" ECO_MAX_SWAPS=40 \
	  openroad -no_init -threads 4 -exit eco/eco1/repair.tcl > build/eco1/$(1)/repair.log 2>&1 && \
	  cp $(2)/$(ECO1_ROUTED).sdc $(2)/5_route.sdc
endef

.PHONY: eco1 asap7-eco1 ihp-eco1

eco1: asap7-eco1 ihp-eco1

ASAP7_RELEASE := $(ASAP7_RESULTS)

# The incremental route of the ASAP7 database ended with 95 markers that the
# router stopped working on, four of them shorts (run asap7-eco1-2), so ASAP7
# routes every signal net again on its kept guide. Every endpoint is then
# timed in both modes at both corners, and sign-off checks the port skew.
ASAP7_ECO1_ROUTE := all
ASAP7_ECO1_REPORT := build/eco1/asap7

asap7-eco1: asap7-final asap7-eco1-synth
	$(call eco1_step,asap7,nets,$(ASAP7_STAMPS)/final,eco/eco1/find_nets.py,\
	  openroad -python -exit eco/eco1/find_nets.py --kit asap7 --odb $(ASAP7_RELEASE)/6_final.odb \
	    --liberty $(ASAP7_SLOW_LIBERTY) --output $(ASAP7_ECO1_REPORT)/nets.tsv,$(ASAP7_ECO1_REPORT)/nets.tsv)
	$(call eco1_step,asap7,before,$(ECO1_STAMPS)/asap7_nets,$(ECO1_TIMING_INPUTS),\
	  $(call eco1_timing,asap7,$(ASAP7_RELEASE)/6_final.odb,func,$(ASAP7_ECO1_REPORT)/release_func.txt,$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY),$(ASAP7_RULES)) && \
	  $(call eco1_timing,asap7,$(ASAP7_RELEASE)/6_final.odb,shift,$(ASAP7_ECO1_REPORT)/release_shift.txt,$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY),$(ASAP7_RULES)),\
	  $(ASAP7_ECO1_REPORT)/release_func.slow.spef)
	$(call eco1_step,asap7,layout,$(ECO1_STAMPS)/asap7_before,$(ECO1_LAYOUT_INPUTS) eco/eco1/asap7.reroute,\
	  mkdir -p $(ASAP7_WORK)/logs/asap7/vd_asap7/eco1 $(ASAP7_WORK)/reports/asap7/vd_asap7/eco1 && \
	  $(ASAP7_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=5_eco1 \
	    ECO1_START=$(CURDIR)/$(ASAP7_RELEASE)/6_final.odb ECO1_START_SDC=$(CURDIR)/$(ASAP7_RELEASE)/5_route.sdc \
	    ECO1_SDC=$(CURDIR)/constraints/asap7/func.sdc ECO1_NETS=$(CURDIR)/$(ASAP7_ECO1_REPORT)/nets.tsv ECO1_GATES=$(CURDIR)/$(ASAP7_ECO1_REPORT)/nets_gates.tsv ECO1_SPEF=$(CURDIR)/$(ASAP7_ECO1_REPORT)/release_func.slow.spef \
	    ECO1_EDITS="$(addprefix $(CURDIR)/,$(ECO1_EDITS))" ECO1_REPORT=$(CURDIR)/$(ASAP7_ECO1_REPORT)/layout.txt \
	    ECO1_LOG=$(CURDIR)/$(ASAP7_WORK)/logs/asap7/vd_asap7/eco1/5_eco1.log ECO1_REROUTE=$(CURDIR)/eco/eco1/asap7.reroute \
	    ECO1_ROUTE=$(ASAP7_ECO1_ROUTE) ECO1_ROUTED=$(ECO1_ROUTED),\
	  $(ASAP7_ECO1_RESULTS)/$(ECO1_ROUTED).odb)
	$(call eco1_step,asap7,repair,$(ECO1_STAMPS)/asap7_layout,$(ECO1_REPAIR_INPUTS),\
	  $(call eco1_repair,asap7,$(ASAP7_ECO1_RESULTS),$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY),$(ASAP7_RULES),$(ASAP7_ECO1_SETUP_TARGET),$(ASAP7_ECO1_FLAVOURS)),\
	  $(ASAP7_ECO1_RESULTS)/5_route.odb)
	$(call eco1_step,asap7,final,$(ECO1_STAMPS)/asap7_repair,$(ASAP7_FINAL_INPUTS),\
	  $(ASAP7_ORFS) FLOW_VARIANT=eco1 do-final do-gds,$(ASAP7_ECO1_RESULTS)/6_final.gds)
	$(call eco1_step,asap7,after,$(ECO1_STAMPS)/asap7_final,$(ECO1_TIMING_INPUTS) eco/eco1/rerouted.py,\
	  $(call eco1_timing,asap7,$(ASAP7_ECO1_RESULTS)/6_final.odb,func,$(ASAP7_ECO1_REPORT)/eco1_func.txt,$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY),$(ASAP7_RULES)) && \
	  $(call eco1_timing,asap7,$(ASAP7_ECO1_RESULTS)/6_final.odb,shift,$(ASAP7_ECO1_REPORT)/eco1_shift.txt,$(ASAP7_SLOW_LIBERTY),$(ASAP7_FAST_LIBERTY),$(ASAP7_RULES)) && \
	  python3 eco/eco1/rerouted.py --list $(ASAP7_RELEASE)/6_final.def $(ASAP7_ECO1_RESULTS)/6_final.def > $(ASAP7_ECO1_REPORT)/rerouted.txt,\
	  $(ASAP7_ECO1_REPORT)/rerouted.txt)

IHP_RELEASE = $(IHP_RESULTS)
IHP_ECO1_REPORT := build/eco1/ihp

ihp-eco1: ihp-final ihp-eco1-synth
	$(call eco1_step,ihp,nets,$(IHP_STAMPS)/final,eco/eco1/find_nets.py,\
	  openroad -python -exit eco/eco1/find_nets.py --kit ihp --odb $(IHP_RELEASE)/6_final.odb \
	    --liberty $(IHP_SLOW_LIBERTY) --output $(IHP_ECO1_REPORT)/nets.tsv,$(IHP_ECO1_REPORT)/nets.tsv)
	$(call eco1_step,ihp,before,$(ECO1_STAMPS)/ihp_nets,$(ECO1_TIMING_INPUTS),\
	  $(call eco1_timing,ihp,$(IHP_RELEASE)/6_final.odb,func,$(IHP_ECO1_REPORT)/release_func.txt,$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY),$(IHP_RULES)) && \
	  $(call eco1_timing,ihp,$(IHP_RELEASE)/6_final.odb,shift,$(IHP_ECO1_REPORT)/release_shift.txt,$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY),$(IHP_RULES)),\
	  $(IHP_ECO1_REPORT)/release_func.slow.spef)
	$(call eco1_step,ihp,layout,$(ECO1_STAMPS)/ihp_before,$(ECO1_LAYOUT_INPUTS) eco/eco1/ihp.reroute flow/ihp/eco_pre.tcl,\
	  mkdir -p $(IHP_WORK)/logs/ihp-sg13g2/vd_ihp/eco1 $(IHP_WORK)/reports/ihp-sg13g2/vd_ihp/eco1 && \
	  $(IHP_ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(IHP_ROOT)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=5_eco1 \
	    ECO1_START=$(IHP_RELEASE)/6_final.odb ECO1_START_SDC=$(IHP_RELEASE)/5_route.sdc \
	    ECO1_SDC=$(IHP_ROOT)/constraints/ihp/func.sdc ECO1_PRE_TCL=$(IHP_ROOT)/flow/ihp/eco_pre.tcl \
	    ECO1_NETS=$(IHP_ROOT)/$(IHP_ECO1_REPORT)/nets.tsv ECO1_GATES=$(IHP_ROOT)/$(IHP_ECO1_REPORT)/nets_gates.tsv ECO1_SPEF=$(IHP_ROOT)/$(IHP_ECO1_REPORT)/release_func.slow.spef \
	    ECO1_EDITS="$(addprefix $(IHP_ROOT)/,$(ECO1_EDITS))" ECO1_REPORT=$(IHP_ROOT)/$(IHP_ECO1_REPORT)/layout.txt \
	    ECO1_LOG=$(IHP_WORK)/logs/ihp-sg13g2/vd_ihp/eco1/5_eco1.log ECO1_REROUTE=$(IHP_ROOT)/eco/eco1/ihp.reroute ECO1_ROUTE=touched \
	    ECO1_MAX_FANOUT=8 ECO1_FANOUT_BUFFER=sg13g2_buf_2 ECO1_BUFFER_MASTERS='^sg13g2_buf_' ECO1_ROUTED=$(ECO1_ROUTED),\
	  $(IHP_ECO1_RESULTS)/$(ECO1_ROUTED).odb)
	$(call eco1_step,ihp,repair,$(ECO1_STAMPS)/ihp_layout,$(ECO1_REPAIR_INPUTS),\
	  $(call eco1_repair,ihp,$(IHP_ECO1_RESULTS),$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY),$(IHP_RULES),$(IHP_ECO1_SETUP_TARGET),),\
	  $(IHP_ECO1_RESULTS)/5_route.odb)
	$(call eco1_step,ihp,final,$(ECO1_STAMPS)/ihp_repair,$(IHP_FINAL_INPUTS),\
	  $(IHP_ORFS) FLOW_VARIANT=eco1 do-finish do-gds,$(IHP_ECO1_RESULTS)/6_final.gds)
	$(call eco1_step,ihp,after,$(ECO1_STAMPS)/ihp_final,$(ECO1_TIMING_INPUTS) eco/eco1/rerouted.py,\
	  $(call eco1_timing,ihp,$(IHP_ECO1_RESULTS)/6_final.odb,func,$(IHP_ECO1_REPORT)/eco1_func.txt,$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY),$(IHP_RULES)) && \
	  $(call eco1_timing,ihp,$(IHP_ECO1_RESULTS)/6_final.odb,shift,$(IHP_ECO1_REPORT)/eco1_shift.txt,$(IHP_SLOW_LIBERTY),$(IHP_FAST_LIBERTY),$(IHP_RULES)) && \
	  python3 eco/eco1/rerouted.py --list $(IHP_RELEASE)/6_final.def $(IHP_ECO1_RESULTS)/6_final.def > $(IHP_ECO1_REPORT)/rerouted.txt,\
	  $(IHP_ECO1_REPORT)/rerouted.txt)

# Hand-off views of release 1.1, built by views.mk from the ECO databases and
# committed under views/eco1
ECO1_VIEWS = $(MAKE) --no-print-directory -f flow/common/views.mk VIEWS_OUT=build/views/eco1 \
	ASAP7_RESULTS=$(ASAP7_ECO1_RESULTS) IHP_RESULTS=$(IHP_ECO1_RESULTS)

.PHONY: views-eco1 views-asap7-eco1 views-ihp-eco1 views-check-eco1 views-update-eco1

views-eco1: views-asap7-eco1 views-ihp-eco1
views-asap7-eco1: asap7-eco1
	$(ECO1_VIEWS) views-asap7
views-ihp-eco1: ihp-eco1
	$(ECO1_VIEWS) views-ihp
views-check-eco1:
	$(ECO1_VIEWS) views-check
# Only the models: the abstract is release 1.0's (views/KIT), which the ECO
# levels compare against.
views-update-eco1:
	for kit in asap7 ihp; do \
	  mkdir -p views/eco1/$$kit && rm -f views/eco1/$$kit/indigobird_vd_*.lib && \
	  cp build/views/eco1/$$kit/indigobird_vd_*.lib views/eco1/$$kit/ || exit 1; \
	done

# make views, views-check and views-update cover release 1.1 too
views: views-eco1
views-check: views-check-eco1
views-update: views-update-eco1

# The patched copy is made once, ahead of the steps that run side by side.
ci-function-asap7 ci-function-ihp signoff-asap7-eco1 signoff-ihp-eco1: eco1-source

# Unit pictures of the final placement of both releases, with the ECO's cells
# ringed. The pictures in runs/pictures are copies of these.
ECO1_PICTURES := build/eco1/pictures

define eco1_picture
	VD_PICTURE_ODB=$(2) VD_PICTURE_DUMP=$(ECO1_PICTURES)/$(1).dump openroad -no_init -exit flow/common/unit_dump.tcl
	$(PYTHON_EXE) flow/common/unit_picture.py $(ECO1_PICTURES)/$(1).dump $(ECO1_PICTURES)/$(1).png --title "$(3)" $(4)
endef

.PHONY: eco1-pictures
eco1-pictures:
	@mkdir -p $(ECO1_PICTURES)
	$(call eco1_picture,vd_asap7_final,$(ASAP7_RELEASE)/6_final.odb,vd_asap7 release 1.0 final placement,)
	$(call eco1_picture,vd_ihp_final,$(IHP_RELEASE)/6_final.odb,vd_ihp release 1.0 final placement,)
	$(call eco1_picture,vd_asap7_eco1,$(ASAP7_ECO1_RESULTS)/6_final.odb,vd_asap7_eco1 release 1.1 final placement,--highlight eco1_ --highlight acs_clone_)
	$(call eco1_picture,vd_ihp_eco1,$(IHP_ECO1_RESULTS)/6_final.odb,vd_ihp_eco1 release 1.1 final placement,--highlight eco1_ --highlight acs_clone_)
