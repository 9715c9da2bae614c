# ====================================================================
# Makefile
# Synthesis, layout and checks of lmac
# ====================================================================

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
-include model/model.mk
-include scripts/checks.mk
-include scripts/bench_cases.mk
-include flow/views.mk
include flow/config.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

STAMP          := scripts/content_stamp
SIGNOFF_CONFIG ?= signoff/lmac135.toml
CI_SIGNOFF     ?= lock,design,bench,mutants,coverage
FAULT_CASE     := tests/cases/floorplan_faults

# A trial on another netlist may take an earlier layout's floorplan
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=

.PHONY: floorplan scan grid place clock route eco final eco-trial eco-trial-faults eco-masks mask-changes-fault \
        picture picture-routed \
        picture-spares picture-eco picture-eco-fault \
        check-floorplan check-floorplan-fault check-chains-fault clock-balance-fault signoff-bench early signoff \
        ci-flow ci ci-spare-cells ci-spare-cells-fault FORCE

# --------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------

# A stage reruns only when the content of its inputs changes. Its stamp
# is rewritten only then, and the stage's database depends on the stamp.
# The arguments are the stage, its script, the target it follows, its
# input files and the settings sections that it reads.
define stage
$(RESULTS)/$(1)/inputs.sha: FORCE $(3)
	@$(STAMP) $$@ $(foreach section,Kit $(5),--settings flow/config.mk $(section)) $(4) flow/setup.tcl $(2)

$(RESULTS)/$(1)/$(DESIGN).odb: $(RESULTS)/$(1)/inputs.sha
	@echo "Layout stage $(1)"
	@$(PNR_TOOL) $(2) > $(RESULTS)/$(1)/$(1).log 2>&1 || { tail -n 40 $(RESULTS)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(FLOORPLAN_SCRIPT),synth,$(SYNTH_NETLIST) $(SDC_INPUTS) $(FOOTPRINT_DEF) $(FLOORPLAN_INPUTS),Floorplan))
$(eval $(call stage,scan,flow/scan_swap.tcl,$(RESULTS)/floorplan/$(DESIGN).odb,$(RESULTS)/floorplan/$(DESIGN).def $(SDC_INPUTS),Scan))
$(eval $(call stage,grid,flow/power_grid.tcl,$(RESULTS)/scan/$(DESIGN).odb,$(RESULTS)/scan/$(DESIGN).def $(SDC_INPUTS),Grid))
$(eval $(call stage,place,flow/place.tcl,$(RESULTS)/grid/$(DESIGN).odb,$(RESULTS)/grid/$(DESIGN).def $(SDC_INPUTS) flow/scan_stitch.tcl flow/gated_clocks.tcl flow/spare_cells.tcl flow/sram_regions.tcl,Floorplan Scan Placement))
$(eval $(call stage,clock,flow/clock.tcl,$(RESULTS)/place/$(DESIGN).odb,$(RESULTS)/place/$(DESIGN).def $(SDC_INPUTS) flow/gated_clocks.tcl flow/spare_cells.tcl,Floorplan Placement Clock))
$(eval $(call stage,route,flow/route.tcl,$(RESULTS)/clock/$(DESIGN).odb,$(RESULTS)/clock/$(DESIGN).def $(SDC_INPUTS) flow/gated_clocks.tcl flow/spare_cells.tcl,Floorplan Placement Clock Routing))
$(eval $(call stage,eco,flow/eco.tcl,$(RESULTS)/route/$(DESIGN).odb,$(RESULTS)/route/$(DESIGN).def $(SDC_INPUTS) flow/gated_clocks.tcl flow/spare_cells.tcl,Floorplan Placement Clock Routing))

floorplan: $(RESULTS)/floorplan/$(DESIGN).odb
scan:      $(RESULTS)/scan/$(DESIGN).odb
grid:      $(RESULTS)/grid/$(DESIGN).odb
place:     $(RESULTS)/place/$(DESIGN).odb
clock:     $(RESULTS)/clock/$(DESIGN).odb
route:     $(RESULTS)/route/$(DESIGN).odb
eco:       $(RESULTS)/eco/$(DESIGN).odb
final:     $(RESULTS)/final/$(DESIGN).gds

FORCE:

# --------------------------------------------------------------------
# Final layout
# --------------------------------------------------------------------

# The repair round on the routes closes the hold misses that only the
# extracted wires show
$(RESULTS)/final/$(DESIGN).gds: $(RESULTS)/eco/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(RESULTS)/eco/$(DESIGN).odb $(RESULTS)/eco/$(DESIGN).def $(RESULTS)/eco/$(DESIGN).v $(@D)
	scripts/gds_merge $(@D)/$(DESIGN).def $@ > $(@D)/gds_merge.log 2>&1 || { tail -n 20 $(@D)/gds_merge.log; exit 1; }

# Metal-only ECO of a patch on the final layout, into a results folder
# of its own with the base's synthesized netlist beside it. The base is
# not rebuilt here, so that the trial never moves it.
eco-trial:
	@test -f $(ECO_BASE) || { echo "eco-trial: no base layout $(ECO_BASE)"; exit 1; }
	@mkdir -p $(ECO_RESULTS)/synth $(ECO_RESULTS)/final
	cp $(SYNTH_NETLIST) $(ECO_RESULTS)/synth/$(DESIGN).v
	@echo "Metal-only ECO of $(ECO_PATCH) on $(ECO_BASE)"
	@RESULTS=$(ECO_RESULTS) $(PNR_TOOL) flow/eco_metal.tcl > $(ECO_RESULTS)/final/eco.log 2>&1 || \
	  { grep "^ECO " $(ECO_RESULTS)/final/eco.log; tail -n 30 $(ECO_RESULTS)/final/eco.log; exit 1; }
	@grep "^ECO " $(ECO_RESULTS)/final/eco.log
	@$(MAKE) --no-print-directory eco-masks

# Masks whose shapes differ between the base GDS and the variant's. A
# held mask that changed fails the target.
ECO_BASE_GDS ?= $(basename $(ECO_BASE)).gds
ECO_HELD_LIST = $(shell echo $(ECO_HELD_MASKS) | tr ' ' ,)

eco-masks:
	@scripts/mask_changes $(ECO_BASE_GDS) $(ECO_RESULTS)/final/$(DESIGN).gds --held $(ECO_HELD_LIST) \
	  > $(ECO_RESULTS)/final/mask_changes.rpt; status=$$?; cat $(ECO_RESULTS)/final/mask_changes.rpt; exit $$status

# A copy of the base GDS with one Metal5 box added must fail the mask
# comparison, with Metal5 named
MASK_CASE := tests/cases/mask_changes

mask-changes-fault:
	@test -f $(ECO_BASE_GDS) || { echo "mask-changes-fault: no base GDS $(ECO_BASE_GDS)"; exit 1; }
	@mkdir -p build/mask_fault
	$(MASK_CASE)/metal5_box.py $(ECO_BASE_GDS) build/mask_fault/metal5_box.gds
	@scripts/mask_changes $(ECO_BASE_GDS) build/mask_fault/metal5_box.gds --held $(ECO_HELD_LIST) \
	  > build/mask_fault/mask_changes.log 2>&1; test $$? -eq 1 || { cat build/mask_fault/mask_changes.log; exit 1; }
	@cat build/mask_fault/mask_changes.log
	@grep -q "^Held mask changed: Metal5$$" build/mask_fault/mask_changes.log
	@echo "The mask comparison failed on an added Metal5 box as expected"

# Every check of the stage must stop it on a fault case of its own. A
# case counts only when the stage fails with each line expected of it,
# so that a crash does not pass for the fault.
ECO_CASES := tests/cases/eco_trial

eco-trial-faults:
	@test -f $(ECO_BASE) || { echo "eco-trial-faults: no base layout $(ECO_BASE)"; exit 1; }
	@passed=0; failed=0; \
	for name in $$(awk '/^[a-z]/ { print $$1 }' $(ECO_CASES)/faults.txt | uniq); do \
	  read patch edit <<< "$$(awk -v name=$$name '$$1 == name { print $$2, $$3; exit }' $(ECO_CASES)/faults.txt)"; \
	  folder=build/eco_faults/$$name; mkdir -p $$folder/final; \
	  edit_setting=$$(test "$$edit" = - || echo ECO_EDIT=$(ECO_CASES)/$$edit); \
	  if env RESULTS=$$folder ECO_PATCH=$(ECO_CASES)/$$patch $$edit_setting $(PNR_TOOL) flow/eco_metal.tcl \
	     > $$folder/final/eco.log 2>&1; then \
	    echo "$$name: the stage passed"; failed=$$((failed + 1)); continue; \
	  fi; \
	  missing=0; \
	  while read -r pattern; do \
	    grep -Eq "$$pattern" $$folder/final/eco.log || { echo "$$name: no line matches $$pattern"; missing=1; }; \
	  done < <(awk -v name=$$name '$$1 == name { sub(/^[^ ]+ +[^ ]+ +[^ ]+ +/, ""); print }' $(ECO_CASES)/faults.txt); \
	  if [ $$missing -eq 0 ]; then echo "$$name: the stage failed as expected"; passed=$$((passed + 1)); \
	  else tail -n 5 $$folder/final/eco.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# A rebuild of release 2.3 must give the netlist, DEF and GDS whose
# checksums its record holds, and a changed sum must fail the compare
RELEASE_CHECKSUMS := runs/release_2_3/checksums.txt
CHECKSUM_CASE     := tests/cases/base_checksums

.PHONY: release-checksums release-checksums-fault
release-checksums: final
	scripts/base_checksums $(RESULTS)/final --compare $(RELEASE_CHECKSUMS)

release-checksums-fault: final
	@mkdir -p build/fault
	@sed -f $(CHECKSUM_CASE)/changed.sed $(RELEASE_CHECKSUMS) > build/fault/release_checksums.txt
	@! scripts/base_checksums $(RESULTS)/final --compare build/fault/release_checksums.txt > build/fault/release_checksums.log
	@grep -q "lmac.def differs" build/fault/release_checksums.log
	@echo "The release comparison failed on a changed DEF checksum as expected"

# --------------------------------------------------------------------
# Bench at other clk_mac periods
# --------------------------------------------------------------------

# The locked bench on a copy of the sources at the 115 MHz period of
# releases 1.x, with clk_cfg at half the rate
VARIANT_DIR    := build/variants
BENCH_CONFIG   := signoff/lmac135_copy.toml
CLOCKS_115     := clk_mac=8.695 clk_cfg=17.39
GRADE_CASES    := tests/cases/speed_grade

.PHONY: bench-115 grade-timeout-cases grade-timeout-sweep grade-mutants grade-mutants-fault

bench-115:
	@scripts/source_copy $(VARIANT_DIR)/src_115 $(CLOCKS_115)
	signoff run $(BENCH_CONFIG) -D source=$(VARIANT_DIR)/src_115 --only design,bench --out build/signoff/bench-115

# Case 6.3 (variant 1) and its late companion (variant 2) one run each,
# on a copy of the sources (CASES_SOURCE), so that each outcome is seen.
# The target reports the outcomes, and fails only when none is printed.
CASES_SOURCE ?= $(VARIANT_DIR)/src
CASES_OUT    ?= build/signoff/timeout-cases

grade-timeout-cases:
	@test -f $(CASES_SOURCE)/design.json || scripts/source_copy $(CASES_SOURCE)
	@mkdir -p $(CASES_SOURCE)/cases
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = ["+test=response_timeout +variant=%d" % v for v in (1, 2)]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(CASES_SOURCE)/design.json $(CASES_SOURCE)/cases/design.json
	-@signoff run $(BENCH_CONFIG) -D source=$(CASES_SOURCE)/cases --only bench -v --out $(CASES_OUT) \
	  > $(CASES_OUT).log 2>&1
	@grep -E "^(PASS|FAIL) | run/" $(CASES_OUT).log | sed 's/; see .*//'

# Both cases across the clk_mac range of the speed grades, one copy of
# the sources per period with clk_cfg at half the rate
SWEEP_PERIODS ?= 7.4 7.7 8.0 8.3 8.7

grade-timeout-sweep:
	@failed=""; for period in $(SWEEP_PERIODS); do \
	  cfg=$$(python3 -c "import sys; print(2 * float(sys.argv[1]))" $$period); \
	  scripts/source_copy $(VARIANT_DIR)/sweep/$$period clk_mac=$$period clk_cfg=$$cfg > /dev/null || exit 1; \
	  echo "clk_mac $$period ns"; \
	  $(MAKE) --no-print-directory grade-timeout-cases CASES_SOURCE=$(VARIANT_DIR)/sweep/$$period \
	    CASES_OUT=build/signoff/sweep-$$period; \
	  grep -q "^PASS  *bench" build/signoff/sweep-$$period.log || failed="$$failed $$period"; \
	done; \
	test -z "$$failed" || { echo "grade-timeout-sweep: failed at$$failed ns"; exit 1; }

# Mutants of the response time-out, each an RTL patch on two copies of
# the sources, at 7.407 and 8.695 ns. A mutant's target passes only
# when, at both periods, the run named in mutants.txt fails with the
# line given there. It prints the outcome of both cases.
GRADE_MUTANT_LIST := $(GRADE_CASES)/mutants.txt
GRADE_MUTANTS     ?= $(shell awk '!/^#/ && NF { print $$1 }' $(GRADE_MUTANT_LIST))
MUTANT_DIR        := $(VARIANT_DIR)/mutants

grade-mutants: $(addprefix grade-mutant-,$(GRADE_MUTANTS))

grade-mutant-%:
	@test -f $(GRADE_CASES)/$*.patch || { echo "grade-mutant-$*: no $(GRADE_CASES)/$*.patch"; exit 1; }
	@mkdir -p $(MUTANT_DIR)
	@awk -v name=$* '$$1 == name { run = $$2; $$1 = $$2 = ""; sub(/^ +/, ""); print "fail run/" run ": " $$0 }' \
	  $(GRADE_MUTANT_LIST) > $(MUTANT_DIR)/$*.expected
	@test -s $(MUTANT_DIR)/$*.expected || { echo "grade-mutant-$*: not in $(GRADE_MUTANT_LIST)"; exit 1; }
	@scripts/source_copy $(MUTANT_DIR)/$*/src $(GRADE_CASES)/$*.patch
	@scripts/source_copy $(MUTANT_DIR)/$*/src_115 $(GRADE_CASES)/$*.patch $(CLOCKS_115)
	@echo "Mutant $* at 7.407 ns"
	@$(MAKE) --no-print-directory grade-timeout-cases CASES_SOURCE=$(MUTANT_DIR)/$*/src \
	  CASES_OUT=build/signoff/mutant-$*
	@echo "Mutant $* at 8.695 ns"
	@$(MAKE) --no-print-directory grade-timeout-cases CASES_SOURCE=$(MUTANT_DIR)/$*/src_115 \
	  CASES_OUT=build/signoff/mutant-$*-115
	@for log in build/signoff/mutant-$*.log build/signoff/mutant-$*-115.log; do \
	  grep -qF "$$(cat $(MUTANT_DIR)/$*.expected)" $$log || \
	    { echo "grade-mutant-$*: the expected failure is missing from $$log"; exit 1; }; \
	done
	@echo "Mutant $* failed as expected at both periods"

# A list that expects the late mutant to fail case 6.3, which it passes,
# must fail the mutant's target
grade-mutants-fault:
	@mkdir -p build/fault
	@! $(MAKE) --no-print-directory grade-mutant-timeout_late GRADE_MUTANT_LIST=$(GRADE_CASES)/mutants_fault.txt \
	  > build/fault/grade_mutants.log 2>&1
	@grep "the expected failure is missing" build/fault/grade_mutants.log
	@echo "The mutant target failed on a case that the mutant passes as expected"

# The committed constraints are written again from those of release 1.3
# in the history and must come out equal
GRADE_SDC_CASE := tests/cases/grade_constraints
GRADE_SDC_BASE := ab4724c

.PHONY: grade-constraints grade-constraints-fault
grade-constraints:
	@rm -rf build/grade_constraints && mkdir -p build/grade_constraints/base
	@for name in func shift common; do \
	  git show $(GRADE_SDC_BASE):constraints/lmac_$$name.sdc > build/grade_constraints/base/lmac_$$name.sdc || exit 1; \
	done
	@scripts/grade_constraints build/grade_constraints/base build/grade_constraints/out
	@diff -r build/grade_constraints/out constraints
	@echo "The constraints equal their rewrite from commit $(GRADE_SDC_BASE)"

# A base constraint whose figure is written otherwise must stop the
# rewrite rather than pass into the grade unchanged
grade-constraints-fault: grade-constraints
	@rm -rf build/fault/grade && mkdir -p build/fault/grade
	@cp -r build/grade_constraints/base build/fault/grade/base
	@sed -i -f $(GRADE_SDC_CASE)/func.sed build/fault/grade/base/lmac_func.sdc
	@! scripts/grade_constraints build/fault/grade/base build/fault/grade/out > build/fault/grade/rewrite.log 2>&1
	@grep -q "holds '-setup 0.522' 0 times" build/fault/grade/rewrite.log
	@test ! -e build/fault/grade/out/lmac_func.sdc
	@echo "The constraint rewrite failed on a changed base figure as expected"

# --------------------------------------------------------------------
# Timing survey
# --------------------------------------------------------------------

# Failing setup endpoints of the placement at the slow corner by cause,
# the ten worst paths, a picture of the die and the utilization
SURVEY_DIR  ?= $(RESULTS)/survey/place
SURVEY_CASE := tests/cases/survey_picture

.PHONY: survey survey-picture-fault
survey: place
	@mkdir -p $(SURVEY_DIR)
	@$(MAKE) --no-print-directory tcl TCL=scripts/timing_survey SURVEY_STAGE=place SURVEY_DIR=$(SURVEY_DIR) \
	  > $(SURVEY_DIR)/survey.log 2>&1 || { tail -n 20 $(SURVEY_DIR)/survey.log; exit 1; }
	@cat $(SURVEY_DIR)/survey.rpt
	scripts/survey_picture $(SURVEY_DIR) $(SURVEY_DIR)/survey.png \
	  --title "135 MHz trial: failing setup endpoints at placement, slow corner"
	@$(MAKE) --no-print-directory own-utilization OWN_WORK=$(RESULTS)/survey/own_checks

# An endpoint moved outside the die must stop the picture
survey-picture-fault:
	@test -s $(SURVEY_DIR)/endpoints.csv || { echo "survey-picture-fault: run make survey first"; exit 1; }
	@mkdir -p build/fault/survey && cp $(SURVEY_DIR)/layout.csv build/fault/survey
	@sed -f $(SURVEY_CASE)/outside.sed $(SURVEY_DIR)/endpoints.csv > build/fault/survey/endpoints.csv
	@! scripts/survey_picture build/fault/survey build/fault/survey/survey.png 2> build/fault/survey/picture.log
	@grep -q "lies outside the die" build/fault/survey/picture.log
	@test ! -e build/fault/survey/survey.png
	@echo "The survey picture failed on an endpoint outside the die as expected"

# --------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------

check-floorplan: place
	scripts/check_floorplan --start $(RESULTS)/grid/$(DESIGN).def \
	  --placed $(RESULTS)/place/$(DESIGN).def --chains $(RESULTS)/place/scan_chains.txt

# The fault case must fail the floorplan check with each of its faults named
check-floorplan-fault: place
	@mkdir -p $(RESULTS)/fault
	sed -f $(FAULT_CASE)/placed.sed $(RESULTS)/place/$(DESIGN).def > $(RESULTS)/fault/placed.def
	sed -f $(FAULT_CASE)/chains.sed $(RESULTS)/place/scan_chains.txt > $(RESULTS)/fault/scan_chains.txt
	! scripts/check_floorplan --start $(RESULTS)/grid/$(DESIGN).def --placed $(RESULTS)/fault/placed.def \
	  --chains $(RESULTS)/fault/scan_chains.txt > $(RESULTS)/fault/check.log
	test $$(grep -cxFf $(FAULT_CASE)/expected.txt $(RESULTS)/fault/check.log) -eq $$(grep -c . $(FAULT_CASE)/expected.txt)
	@echo "The floorplan check failed on the fault case as expected"

# A listing with one ordinary flip-flop left out must fail the chain
# check, which passes over the spare flip-flops by name only
CHAIN_CASE := tests/cases/chain_left_out

check-chains-fault: place
	@mkdir -p $(RESULTS)/fault
	sed -f $(CHAIN_CASE)/chains.sed $(RESULTS)/place/scan_chains.txt > $(RESULTS)/fault/chain_left_out.txt
	test $$(wc -l < $(RESULTS)/fault/chain_left_out.txt) -eq $$(($$(wc -l < $(RESULTS)/place/scan_chains.txt) - 1))
	! scripts/check_floorplan --start $(RESULTS)/grid/$(DESIGN).def --placed $(RESULTS)/place/$(DESIGN).def \
	  --chains $(RESULTS)/fault/chain_left_out.txt > $(RESULTS)/fault/chain_left_out.log
	grep -q "1 flip-flops in no chain" $(RESULTS)/fault/chain_left_out.log
	@echo "The chain check failed on a flip-flop left out of its chain as expected"

# A gate on the clk_cfg port net must stop the clock stage at the clk_cfg
# balance, with the gate named. The stage runs on the placed layout in a
# results folder of its own.
CLOCK_BALANCE_CASE := tests/cases/clock_cfg_port_load
CLOCK_FAULT_DIR    := build/fault/clock_balance

clock-balance-fault: place
	@rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)
	@ln -s $(abspath $(RESULTS)/place) $(CLOCK_FAULT_DIR)/place
	@! env RESULTS=$(CLOCK_FAULT_DIR) CLOCK_EDIT=$(CLOCK_BALANCE_CASE)/edit.tcl $(PNR_TOOL) flow/clock.tcl \
	  > $(CLOCK_FAULT_DIR)/clock.log 2>&1
	@grep -q "^Case edit: clk_cfg_probe/A on " $(CLOCK_FAULT_DIR)/clock.log || { tail -n 20 $(CLOCK_FAULT_DIR)/clock.log; exit 1; }
	@grep "clk_cfg balance refused: the clk_cfg port drives clk_cfg_probe/A (sg13g2_nand2_1)" $(CLOCK_FAULT_DIR)/clock.log \
	  || { tail -n 20 $(CLOCK_FAULT_DIR)/clock.log; exit 1; }
	@echo "The clk_cfg balance refused a gate on the clk_cfg port net as expected"

picture: place
	scripts/layout_picture $(RESULTS)/place/$(DESIGN).def $(RESULTS)/place/$(DESIGN).png

picture-routed: final
	scripts/layout_picture $(RESULTS)/final/$(DESIGN).def $(RESULTS)/final/$(DESIGN).png

# The spare groups highlighted on the routed layout
picture-spares: final
	scripts/layout_picture $(RESULTS)/final/$(DESIGN).def $(RESULTS)/final/$(DESIGN)_spares.png 1600 'spare_*'

# The ECO trial's used spares and rerouted nets over the base's spare
# groups. The target reads finished layouts and builds none.
ECO_PICTURE_BASE ?= $(RESULTS)/final/$(DESIGN).def
ECO_PICTURE_DIR  ?= $(ECO_RESULTS)/final
ECO_PICTURE      ?= $(ECO_RESULTS)/final/$(DESIGN)_eco.png
eco_picture = scripts/eco_picture $(foreach lef,$(CELL_LEF) $(SRAM_LEF),--lef $(lef)) --title "ECO trial" \
              $(ECO_PICTURE_BASE) $(ECO_PICTURE_DIR)/$(DESIGN).def $(1) $(2) $(3)

picture-eco:
	$(call eco_picture,$(ECO_PICTURE_DIR)/spares_used.txt,$(ECO_PICTURE_DIR)/eco.rpt,$(ECO_PICTURE))

# Each case must stop the picture with its own message: a spare list
# with comments only, and a net that the ECO layout does not hold
PICTURE_CASE := tests/cases/eco_picture

picture-eco-fault:
	@mkdir -p build/picture_fault
	@rm -f build/picture_fault/none.png build/picture_fault/unknown.png
	@! $(call eco_picture,$(PICTURE_CASE)/spares_none.txt,$(ECO_PICTURE_DIR)/eco.rpt,build/picture_fault/none.png) \
	  2> build/picture_fault/spares_none.log
	@cat build/picture_fault/spares_none.log
	@grep -q "no used spare" build/picture_fault/spares_none.log
	@! $(call eco_picture,$(ECO_PICTURE_DIR)/spares_used.txt,$(PICTURE_CASE)/nets_unknown.txt,build/picture_fault/unknown.png) \
	  2> build/picture_fault/nets_unknown.log
	@cat build/picture_fault/nets_unknown.log
	@grep -q "no net rx_restart_missing" build/picture_fault/nets_unknown.log
	@test ! -e build/picture_fault/none.png -a ! -e build/picture_fault/unknown.png
	@echo "The ECO picture failed on an empty spare list and on an unknown net as expected"

# --------------------------------------------------------------------
# Sign-off and CI
# --------------------------------------------------------------------

signoff-bench: benches
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/place/$(DESIGN).def

# The own checks, the metal-only ECO trial on the layout, the
# checksums of the release run and the generated RTL patches of the fault
# cases even when the sign-off command finds
# misses, and the target fails if any run did
signoff: final benches
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-trial || status=1; \
	$(MAKE) release-checksums || status=1; \
	$(MAKE) release-rtl-patch-check || status=1; \
	$(MAKE) release-rtl-21-patch-check || status=1; \
	$(MAKE) release-rtl-22-patch-check || status=1; \
	exit $$status

# Synthesis through placement. Each stage stops on its own checks: a
# constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply pin.
ci-flow: place

# The spare cells are judged on the placed layout, which CI builds
ci-spare-cells: place
	$(MAKE) --no-print-directory own-spare-cells CHECK_LAYOUT=$(RESULTS)/place/$(DESIGN).odb

ci-spare-cells-fault: place
	$(MAKE) --no-print-directory own-spare-cells-fault CHECK_LAYOUT=$(RESULTS)/place/$(DESIGN).odb

ci:
	scripts/run_steps signoff-bench bench-115 bench-cases bench-cases-fault bench-faults-before \
	  bench-faults-before-fault bench-faults-mutant bench-faults-21-before bench-faults-21-before-fault \
	  bench-faults-22-before bench-faults-22-before-fault benches-fault bench-survivors-mutants-fault ci-flow \
	  equiv equiv-clone-fault early check-floorplan check-floorplan-fault check-chains-fault clock-balance-fault \
	  ci-spare-cells ci-spare-cells-fault gating-crossing gating-crossing-fault

# --------------------------------------------------------------------
# Scripts by hand
# --------------------------------------------------------------------

# Runs a layout script with the flow's settings (make tcl TCL=FILE)
.PHONY: tcl
tcl:
	@test -n "$(TCL)" || { echo "tcl: name the script with TCL=FILE"; exit 1; }
	$(PNR_TOOL) $(TCL)
