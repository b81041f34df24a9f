# Indigobird-VD: benches, flows and sign-off for both kits

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= /opt/eda/bin/python3
export TMPDIR := /tmp

KITS := asap7 ihp
# The levels that CI doesn't place, named as their flow stages are
EARLY_LEVELS := asap7-eco1 asap7-1g2 ihp-eco1 ihp-lp
SIGNOFF_JOBS ?= 4
CI_LOG := build/ci
# A variable, because commas inside $(call) would split its arguments
CI_CHECKS := lock,design,bench,mutants,coverage
comma := ,

include flow/asap7/flow.mk
include flow/ihp/flow.mk
include eco/eco1/eco1.mk
include flow/asap7/grade_1g2.mk
include flow/ihp/lp.mk

ASAP7_PLACED = $(ASAP7_RESULTS)/3_place.odb
IHP_PLACED = $(IHP_RESULTS)/3_place.odb

.PHONY: test ci model-test cases bench mutants coverage place early check balance reset-xsim \
	$(addprefix bench-,$(KITS)) $(addprefix mutants-,$(KITS)) $(addprefix coverage-,$(KITS)) \
	$(addprefix early-,$(KITS)) $(addprefix check-,$(KITS)) $(addprefix balance-,$(KITS)) \
	$(addprefix ci-flow-,$(KITS)) $(addprefix ci-function-,$(KITS)) $(addprefix ci-levels-,$(KITS)) \
	early-levels $(addprefix early-,$(EARLY_LEVELS))

# CI

# The README's test command. Each step leaves a status line in build/ci, and the
# summary fails the run if any step failed or left no status.
test:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@$(MAKE) --no-print-directory eco1-source
	-@$(MAKE) --no-print-directory -j 6 -k SIGNOFF_JOBS=2 ci-flow-asap7 ci-flow-ihp ci-function-asap7 ci-function-ihp \
		ci-levels-asap7 ci-levels-ihp
	@python3 scripts/ci_summary.py $(CI_LOG) model bench-asap7 bench-ihp place-asap7 place-ihp \
		early-asap7 early-ihp check-asap7 check-ihp reset-xsim model-eco1 bench-asap7-eco1 bench-ihp-eco1 bench-asap7-1g2 \
		bench-ihp-lp $(addprefix early-,$(EARLY_LEVELS))

# One step: $(1) name, $(2) command; the log goes to build/ci/NAME.log
define ci_step
	@start=$$(date +%s); \
	if { $(2); } > $(CI_LOG)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$result $(1) $$(( $$(date +%s) - start )) s" > $(CI_LOG)/$(1).status; \
	echo "ci: $(1) $$result"; tail -n 4 $(CI_LOG)/$(1).log
endef

# The ECO levels' bench, on the patched copy of the RTL; $$@ names the kit.
CI_ECO1_CHECKS := lock,design,bench
CI_ECO1_BENCH = $(MAKE) --no-print-directory eco1-source && \
	signoff run signoff/vd_$(subst ci-function-,,$@)_eco1.toml --only $(CI_ECO1_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci_$(subst ci-function-,,$@)_eco1 && \
	python3 scripts/require_checks.py build/signoff/ci_$(subst ci-function-,,$@)_eco1/report.json $(subst $(comma), ,$(CI_ECO1_CHECKS))

ci-function-asap7:
	$(call ci_step,model,python3 model/test_model.py)
	$(call ci_step,bench-asap7,signoff run signoff/vd_asap7.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_asap7 && python3 scripts/require_checks.py build/signoff/ci_asap7/report.json $(subst $(comma), ,$(CI_CHECKS)))
	$(call ci_step,reset-xsim,python3 scripts/reset_xsim.py)
	$(call ci_step,model-eco1,python3 $(ECO1_SOURCE)/model/test_model.py)
	$(call ci_step,bench-asap7-eco1,$(CI_ECO1_BENCH))
	$(call ci_step,bench-asap7-1g2,signoff run signoff/vd_asap7_1g2.toml --only $(CI_ECO1_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_asap7_1g2 && python3 scripts/require_checks.py build/signoff/ci_asap7_1g2/report.json $(subst $(comma), ,$(CI_ECO1_CHECKS)))

ci-function-ihp:
	$(call ci_step,bench-ihp,signoff run signoff/vd_ihp.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_ihp && python3 scripts/require_checks.py build/signoff/ci_ihp/report.json $(subst $(comma), ,$(CI_CHECKS)))
	$(call ci_step,bench-ihp-eco1,$(CI_ECO1_BENCH))
	$(call ci_step,bench-ihp-lp,$(MAKE) --no-print-directory eco1-source && \
	  signoff run signoff/vd_ihp_lp.toml --only $(CI_ECO1_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_ihp_lp && \
	  python3 scripts/require_checks.py build/signoff/ci_ihp_lp/report.json $(subst $(comma), ,$(CI_ECO1_CHECKS)))

ci-flow-asap7:
	$(call ci_step,place-asap7,$(MAKE) --no-print-directory -j1 asap7-place)
	$(call ci_step,early-asap7,signoff run signoff/vd_asap7.toml --early $(ASAP7_PLACED) --out build/signoff/early_asap7)
	$(call ci_step,check-asap7,openroad -python -exit scripts/check_floorplan.py --kit asap7 --odb $(ASAP7_PLACED))

ci-flow-ihp:
	$(call ci_step,place-ihp,$(MAKE) --no-print-directory -j1 ihp-place)
	$(call ci_step,early-ihp,signoff run signoff/vd_ihp.toml --early $(IHP_PLACED) --out build/signoff/early_ihp)
	$(call ci_step,check-ihp,openroad -python -exit scripts/check_floorplan.py --kit ihp --odb $(IHP_PLACED))

# The levels that CI doesn't place, held to signoff --early on their synthesized netlists
ci-levels-asap7:
	$(call ci_step,early-asap7-eco1,$(call early_level,asap7-eco1))
	$(call ci_step,early-asap7-1g2,$(call early_level,asap7-1g2))

ci-levels-ihp:
	$(call ci_step,early-ihp-eco1,$(call early_level,ihp-eco1))
	$(call ci_step,early-ihp-lp,$(call early_level,ihp-lp))

# Function

model-test:
	python3 model/test_model.py

# The cases are committed; this rebuilds them from the model.
cases:
	python3 model/make_cases.py

bench: $(addprefix bench-,$(KITS))
$(addprefix bench-,$(KITS)): bench-%:
	signoff run signoff/vd_$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_$*

mutants: $(addprefix mutants-,$(KITS))
$(addprefix mutants-,$(KITS)): mutants-%:
	signoff run signoff/vd_$*.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_$*

coverage: $(addprefix coverage-,$(KITS))
$(addprefix coverage-,$(KITS)): coverage-%:
	signoff run signoff/vd_$*.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage_$*

reset-xsim:
	python3 scripts/reset_xsim.py

# Flow through placement

place: asap7-place ihp-place

early: $(addprefix early-,$(KITS)) early-levels
early-asap7: asap7-place
	signoff run signoff/vd_asap7.toml --early $(ASAP7_PLACED) --out build/signoff/early_asap7
early-ihp: ihp-place
	signoff run signoff/vd_ihp.toml --early $(IHP_PLACED) --out build/signoff/early_ihp

# The other levels on their synthesized netlists, the file that each level's
# configuration names as synth; $(1) is one of EARLY_LEVELS.
early_level_toml = signoff/vd_$(subst -,_,$(1)).toml
early_level_netlist = $(shell sed -n 's/^synth *= *"\(.*\)"$$/\1/p' $(call early_level_toml,$(1)))
early_level = $(MAKE) --no-print-directory -j1 $(1)-synth && \
	test -n "$(call early_level_netlist,$(1))" && \
	signoff run $(call early_level_toml,$(1)) --early $(call early_level_netlist,$(1)) --out build/signoff/early_$(subst -,_,$(1))

early-levels: $(addprefix early-,$(EARLY_LEVELS))
$(addprefix early-,$(EARLY_LEVELS)): early-%:
	$(call early_level,$*)

check: $(addprefix check-,$(KITS))
check-asap7: asap7-place
	openroad -python -exit scripts/check_floorplan.py --kit asap7 --odb $(ASAP7_PLACED)
check-ihp: ihp-place
	openroad -python -exit scripts/check_floorplan.py --kit ihp --odb $(IHP_PLACED)

balance: $(addprefix balance-,$(KITS))
balance-asap7: asap7-place
	openroad -python -exit scripts/stage_balance.py --kit asap7 --odb $(ASAP7_PLACED)
balance-ihp: ihp-place
	openroad -python -exit scripts/stage_balance.py --kit ihp --odb $(IHP_PLACED)

# Sign-off

# Both kits to GDS, then the signoff command and the project's own checks on
# each routed database. Every step runs, and the summary fails on any miss.
# The whole runs renew runs/signoff.csv; SIGNOFF_RECORD= compares with it instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_LOG := build/signoff-project
ASAP7_FINAL = $(ASAP7_RESULTS)/6_final.odb
IHP_FINAL = $(IHP_RESULTS)/6_final.odb
ASAP7_ECO1_FINAL = $(ASAP7_ECO1_RESULTS)/6_final.odb
IHP_ECO1_FINAL = $(IHP_ECO1_RESULTS)/6_final.odb

.PHONY: signoff signoff-asap7 signoff-ihp signoff-asap7-eco1 signoff-ihp-eco1 signoff-final-asap7 signoff-final-ihp

signoff:
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	-@$(MAKE) --no-print-directory -k CI_LOG=$(SIGNOFF_LOG) signoff-asap7 signoff-ihp signoff-asap7-eco1 signoff-ihp-eco1 \
		signoff-asap7-1g2 signoff-ihp-lp
	@python3 scripts/ci_summary.py $(SIGNOFF_LOG) final-asap7 final-ihp views-asap7 views-ihp signoff-asap7 signoff-ihp \
		floorplan-asap7 floorplan-ihp balance-asap7 balance-ihp scan-asap7 scan-ihp vt-asap7 reset-xsim \
		eco1-asap7 eco1-ihp views-asap7-eco1 views-ihp-eco1 signoff-asap7-eco1 signoff-ihp-eco1 \
		floorplan-asap7-eco1 floorplan-ihp-eco1 balance-asap7-eco1 balance-ihp-eco1 scan-asap7-eco1 scan-ihp-eco1 \
		vt-asap7-eco1 reset-xsim-eco1 \
		final-asap7-1g2 views-asap7-1g2 signoff-asap7-1g2 floorplan-asap7-1g2 balance-asap7-1g2 scan-asap7-1g2 vt-asap7-1g2 \
		reset-xsim-1g2 \
		final-ihp-lp views-ihp-lp signoff-ihp-lp floorplan-ihp-lp balance-ihp-lp scan-ihp-lp reset-xsim-lp

# Release 1.0 of each kit is built once, and its sign-off and its ECO then run
# side by side.
signoff-final-asap7:
	$(call ci_step,final-asap7,$(MAKE) --no-print-directory -j1 asap7-final)

signoff-asap7: signoff-final-asap7
	$(call ci_step,views-asap7,$(MAKE) --no-print-directory -j1 views-asap7)
	$(call ci_step,signoff-asap7,signoff run signoff/vd_asap7.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/vd_asap7)
	$(call ci_step,floorplan-asap7,openroad -python -exit scripts/check_floorplan.py --kit asap7 --odb $(ASAP7_FINAL))
	$(call ci_step,balance-asap7,openroad -python -exit scripts/stage_balance.py --kit asap7 --odb $(ASAP7_FINAL) --spef $(ASAP7_RESULTS)/6_final.spef --clock-tree)
	$(call ci_step,scan-asap7,python3 scripts/scan_shift.py --kit asap7 --odb $(ASAP7_FINAL))
	$(call ci_step,vt-asap7,openroad -python -exit scripts/vt_share.py --odb $(ASAP7_FINAL))
	$(call ci_step,reset-xsim,python3 scripts/reset_xsim.py)

signoff-asap7-eco1: signoff-final-asap7
	$(call ci_step,eco1-asap7,$(MAKE) --no-print-directory -j1 asap7-eco1)
	$(call ci_step,views-asap7-eco1,$(MAKE) --no-print-directory -j1 views-asap7-eco1)
	$(call ci_step,signoff-asap7-eco1,signoff run signoff/vd_asap7_eco1.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/vd_asap7_eco1)
	$(call ci_step,floorplan-asap7-eco1,openroad -python -exit scripts/check_floorplan.py --kit asap7 --odb $(ASAP7_ECO1_FINAL))
	$(call ci_step,balance-asap7-eco1,openroad -python -exit scripts/stage_balance.py --kit asap7 --odb $(ASAP7_ECO1_FINAL) --spef $(ASAP7_ECO1_RESULTS)/6_final.spef --clock-tree)
	$(call ci_step,scan-asap7-eco1,python3 scripts/scan_shift.py --kit asap7 --odb $(ASAP7_ECO1_FINAL) --build build/ver3/scan_asap7_eco1)
	$(call ci_step,vt-asap7-eco1,openroad -python -exit scripts/vt_share.py --odb $(ASAP7_ECO1_FINAL))
	$(call ci_step,reset-xsim-eco1,python3 scripts/reset_xsim.py --override $(ECO1_SOURCE)/rtl/vd_tap.sv --build build/reset_xsim_eco1)

# The 1.2 GHz grade is built beside the releases. Its sign-off compares its
# outline and pins with release 1.1's routed database, so it waits for ECO 1.
ASAP7_1G2_FINAL = $(ASAP7_1G2_RESULTS)/6_final.odb
ASAP7_1G2_CHECK_START = --start-odb $(ASAP7_1G2_RESULTS)/2_floorplan.odb --start-range 0.55 0.65

.PHONY: signoff-final-asap7-1g2 signoff-asap7-1g2
signoff-final-asap7-1g2: eco1-source
	$(call ci_step,final-asap7-1g2,$(MAKE) --no-print-directory -j1 asap7-1g2)

signoff-asap7-1g2: signoff-final-asap7-1g2 signoff-asap7-eco1
	$(call ci_step,views-asap7-1g2,$(MAKE) --no-print-directory -j1 views-asap7-1g2)
	$(call ci_step,signoff-asap7-1g2,signoff run signoff/vd_asap7_1g2.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/vd_asap7_1g2)
	$(call ci_step,floorplan-asap7-1g2,openroad -python -exit scripts/check_floorplan.py --kit asap7 --odb $(ASAP7_1G2_FINAL) $(ASAP7_1G2_CHECK_START))
	$(call ci_step,balance-asap7-1g2,VD_CORE_PERIOD_PS=$(ASAP7_1G2_PERIOD_PS) openroad -python -exit scripts/stage_balance.py --kit asap7 --odb $(ASAP7_1G2_FINAL) --spef $(ASAP7_1G2_RESULTS)/6_final.spef --clock-tree)
	$(call ci_step,scan-asap7-1g2,python3 scripts/scan_shift.py --kit asap7 --odb $(ASAP7_1G2_FINAL) --report $(ASAP7_1G2_REPORTS)/scan_chains.txt --build build/ver3/scan_asap7_1g2)
	$(call ci_step,vt-asap7-1g2,openroad -python -exit scripts/vt_share.py --odb $(ASAP7_1G2_FINAL))
	$(call ci_step,reset-xsim-1g2,python3 scripts/reset_xsim.py --kit asap7_1g2 --build build/reset_xsim_1g2)

# Pictures of the grade: routed layers M2 to M7 from the GDS, and the final
# placement by unit
ASAP7_1G2_PICTURES := build/asap7/pictures/1g2
.PHONY: asap7-1g2-pictures
asap7-1g2-pictures:
	@mkdir -p $(ASAP7_1G2_PICTURES)
	$(PYTHON_EXE) scripts/layout_picture.py $(ASAP7_1G2_RESULTS)/6_final.gds $(ASAP7_1G2_PICTURES)/vd_asap7_1g2_routed.png 900 20,30,40,50,60,70
	VD_PICTURE_ODB=$(ASAP7_1G2_FINAL) VD_PICTURE_DUMP=$(ASAP7_1G2_PICTURES)/final.dump openroad -no_init -exit flow/common/unit_dump.tcl
	$(PYTHON_EXE) flow/common/unit_picture.py $(ASAP7_1G2_PICTURES)/final.dump $(ASAP7_1G2_PICTURES)/vd_asap7_1g2_final.png \
	  --title "vd_asap7_1g2 release 1.2 final placement"

# The IHP power-recovery level is built beside the releases. Its sign-off
# compares its outline and pins with release 1.1's routed database, so it
# waits for ECO 1.
IHP_LP_FINAL = $(IHP_LP_RESULTS)/6_final.odb

.PHONY: signoff-final-ihp-lp signoff-ihp-lp
signoff-final-ihp-lp: eco1-source
	$(call ci_step,final-ihp-lp,$(MAKE) --no-print-directory -j1 ihp-lp)

signoff-ihp-lp: signoff-final-ihp-lp signoff-ihp-eco1
	$(call ci_step,views-ihp-lp,$(MAKE) --no-print-directory -j1 views-ihp-lp)
	$(call ci_step,signoff-ihp-lp,signoff run signoff/vd_ihp_lp.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/vd_ihp_lp)
	$(call ci_step,floorplan-ihp-lp,openroad -python -exit scripts/check_floorplan.py --kit ihp --odb $(IHP_LP_FINAL))
	$(call ci_step,balance-ihp-lp,openroad -python -exit scripts/stage_balance.py --kit ihp --odb $(IHP_LP_FINAL) --spef $(IHP_LP_RESULTS)/6_final.spef --clock-tree)
	$(call ci_step,scan-ihp-lp,python3 scripts/scan_shift.py --kit ihp --odb $(IHP_LP_FINAL) --report $(IHP_LP_REPORTS)/scan_chains.txt --build build/ver3/scan_ihp_lp)
	$(call ci_step,reset-xsim-lp,python3 scripts/reset_xsim.py --kit ihp --override $(ECO1_SOURCE)/rtl/vd_tap.sv --build build/reset_xsim_lp)

signoff-final-ihp:
	$(call ci_step,final-ihp,$(MAKE) --no-print-directory -j1 ihp-final)

signoff-ihp: signoff-final-ihp
	$(call ci_step,views-ihp,$(MAKE) --no-print-directory -j1 views-ihp)
	$(call ci_step,signoff-ihp,signoff run signoff/vd_ihp.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/vd_ihp)
	$(call ci_step,floorplan-ihp,openroad -python -exit scripts/check_floorplan.py --kit ihp --odb $(IHP_FINAL))
	$(call ci_step,balance-ihp,openroad -python -exit scripts/stage_balance.py --kit ihp --odb $(IHP_FINAL) --spef $(IHP_RESULTS)/6_final.spef --clock-tree)
	$(call ci_step,scan-ihp,python3 scripts/scan_shift.py --kit ihp --odb $(IHP_FINAL))

signoff-ihp-eco1: signoff-final-ihp
	$(call ci_step,eco1-ihp,$(MAKE) --no-print-directory -j1 ihp-eco1)
	$(call ci_step,views-ihp-eco1,$(MAKE) --no-print-directory -j1 views-ihp-eco1)
	$(call ci_step,signoff-ihp-eco1,signoff run signoff/vd_ihp_eco1.toml -j 6 $(SIGNOFF_RECORD) --out build/signoff/vd_ihp_eco1)
	$(call ci_step,floorplan-ihp-eco1,openroad -python -exit scripts/check_floorplan.py --kit ihp --odb $(IHP_ECO1_FINAL))
	$(call ci_step,balance-ihp-eco1,openroad -python -exit scripts/stage_balance.py --kit ihp --odb $(IHP_ECO1_FINAL) --spef $(IHP_ECO1_RESULTS)/6_final.spef --clock-tree)
	$(call ci_step,scan-ihp-eco1,python3 scripts/scan_shift.py --kit ihp --odb $(IHP_ECO1_FINAL) --build build/ver3/scan_ihp_eco1)

# Release: the release bars of each level, after make signoff and make views
# on a clean clone. Each run has its own output folder.
.PHONY: release release-asap7 release-ihp release-asap7-eco1 release-ihp-eco1 release-asap7-1g2 release-ihp-lp
release: release-asap7 release-ihp release-asap7-eco1 release-ihp-eco1 release-asap7-1g2 release-ihp-lp
release-asap7:
	signoff run signoff/vd_asap7.toml --release -j 8 --out build/signoff/release_asap7
release-ihp:
	signoff run signoff/vd_ihp.toml --release -j 6 --out build/signoff/release_ihp
release-asap7-eco1:
	signoff run signoff/vd_asap7_eco1.toml --release -j 8 --out build/signoff/release_asap7_eco1
release-ihp-eco1:
	signoff run signoff/vd_ihp_eco1.toml --release -j 6 --out build/signoff/release_ihp_eco1
release-asap7-1g2:
	signoff run signoff/vd_asap7_1g2.toml --release -j 8 --out build/signoff/release_asap7_1g2
release-ihp-lp:
	signoff run signoff/vd_ihp_lp.toml --release -j 6 --out build/signoff/release_ihp_lp

# Hand-off views
include flow/common/views.mk
views-asap7: asap7-final
views-ihp: ihp-final
