# ====================================================================
# Makefile
# Synthesis, layout and checks of lmac
# ====================================================================

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
-include model/model.mk
-include scripts/checks.mk
-include flow/views.mk
include flow/config.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

STAMP          := scripts/content_stamp
SIGNOFF_CONFIG ?= signoff/lmac.toml
CI_SIGNOFF     ?= lock,design,bench,mutants,coverage
FAULT_CASE     := tests/cases/floorplan_faults

# A trial on another netlist may take an earlier layout's floorplan
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS ?=

.PHONY: floorplan scan grid place clock route eco final eco-trial eco-trial-faults eco-masks mask-changes-fault \
        picture picture-routed \
        picture-spares picture-eco picture-eco-fault \
        check-floorplan check-floorplan-fault check-chains-fault clock-balance-fault signoff-bench early signoff ci-eco-bench \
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

# --------------------------------------------------------------------
# Functional ECOs
# --------------------------------------------------------------------

# An ECO's RTL, model and bench changes are patches in eco/NAME, which
# are applied to a copy of the sources in its build folder. The copy is
# synthesized with the base's script and settings.
ECO_NAME   ?= rx_restart
ECO_DIR    := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/src

.PHONY: eco-source eco-synth eco-cones

eco-source:
	@scripts/eco_source eco/$(ECO_NAME) $(ECO_SOURCE)

eco-synth: eco-source
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_SOURCE)/design.json SYNTH_DIR=$(ECO_DIR)/synth

# The registers whose next state the change moves, and the gate patch
# checked against the patched synthesis by simulation
ECO_LIBERTY  = $(firstword $(TYPICAL_LIB))

# The ECO's layout: the patch on the rebuilt base, in its own folder
ECO_GATES := eco/$(ECO_NAME)/gates.eco

.PHONY: eco-layout
eco-layout: eco-synth final
	@mkdir -p $(ECO_DIR)/final
	@echo "Metal-only ECO $(ECO_NAME) on $(RESULTS)/final/$(DESIGN).odb"
	@RESULTS=$(ECO_DIR) ECO_BASE=$(RESULTS)/final/$(DESIGN).odb ECO_PATCH=$(ECO_GATES) \
	  $(PNR_TOOL) flow/eco_metal.tcl > $(ECO_DIR)/final/eco.log 2>&1 || \
	  { grep "^ECO " $(ECO_DIR)/final/eco.log; tail -n 30 $(ECO_DIR)/final/eco.log; exit 1; }
	@grep "^ECO " $(ECO_DIR)/final/eco.log
	@$(MAKE) --no-print-directory eco-masks ECO_RESULTS=$(ECO_DIR) ECO_BASE=$(RESULTS)/final/$(DESIGN).odb

# The ECO's netlist against the patched RTL, in the tool layer's job
.PHONY: eco-equiv
eco-equiv: eco-synth
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/final/$(DESIGN).v SYNTH_DIR=$(ECO_DIR)/synth \
	  EQUIV_DIR=$(ECO_DIR)/equiv

# The base's equivalence check on the patched netlist must fail at the
# registers that the change names, and at nothing else
ECO_BASE_PROOF := $(ECO_DIR)/base_proof
ECO_REGISTERS  ?= eco/$(ECO_NAME)/changed_registers.txt

.PHONY: eco-base-proof eco-base-proof-compare eco-base-proof-fault
eco-base-proof:
	@test -f $(ECO_DIR)/final/$(DESIGN).def || { echo "eco-base-proof: no ECO layout, run make eco-layout"; exit 1; }
	@rm -rf $(ECO_BASE_PROOF) && mkdir -p $(ECO_BASE_PROOF)/synth $(ECO_BASE_PROOF)/final
	@cp $(SYNTH_NETLIST) $(ECO_BASE_PROOF)/synth/$(DESIGN).v
	@cp $(ECO_DIR)/final/$(DESIGN).def $(ECO_DIR)/final/$(DESIGN).gds $(ECO_DIR)/final/$(DESIGN).v $(ECO_BASE_PROOF)/final
	@if signoff run $(SIGNOFF_CONFIG) -D results=$(ECO_BASE_PROOF) --only equiv --out build/signoff/lmac-base-proof \
	    > $(ECO_BASE_PROOF)/equiv.log 2>&1; then echo "eco-base-proof: the base's proof passed on the patched netlist"; exit 1; fi
	@grep -E "^(FAIL|PASS) +equiv|fail registers" $(ECO_BASE_PROOF)/equiv.log
	@$(MAKE) --no-print-directory eco-base-proof-compare

eco-base-proof-compare:
	@test -s build/signoff/lmac-base-proof/equiv/points.txt || { echo "eco-base-proof: no points.txt"; exit 1; }
	@awk '!($$1 == "differs" && $$2 == "registers") { print "eco-base-proof: unexpected point: " $$0; bad = 1 } \
	  END { exit bad }' build/signoff/lmac-base-proof/equiv/points.txt
	@awk '$$1 == "differs" { print $$3 }' build/signoff/lmac-base-proof/equiv/points.txt | sort > $(ECO_BASE_PROOF)/differs.txt
	@grep -v '^#' $(ECO_REGISTERS) | sort | diff - $(ECO_BASE_PROOF)/differs.txt
	@echo "The base's proof fails at exactly the $$(grep -vc '^#' $(ECO_REGISTERS)) registers of $(ECO_REGISTERS)"

# A list with one register left out must fail the comparison
eco-base-proof-fault:
	@mkdir -p build/fault && sed '$$d' $(ECO_REGISTERS) > build/fault/changed_registers.txt
	@! $(MAKE) --no-print-directory eco-base-proof-compare ECO_REGISTERS=build/fault/changed_registers.txt \
	  > build/fault/base_proof.log 2>&1
	@grep -q "^> " build/fault/base_proof.log
	@echo "The register comparison failed on a list with one register left out as expected"

eco-cones: eco-synth final
	scripts/eco_cones $(RESULTS)/final/$(DESIGN).v $(ECO_DIR)/synth/$(DESIGN).v $(ECO_LIBERTY) \
	  --hold scan_en=0 --hold test_mode=0 --skip spare_ > $(ECO_DIR)/cones.txt || true
	@grep -A 200 "^Next states" $(ECO_DIR)/cones.txt | grep -B 200 -m 1 "^$$" | head -n 60
	scripts/eco_cones $(RESULTS)/final/$(DESIGN).v $(ECO_DIR)/synth/$(DESIGN).v $(ECO_LIBERTY) \
	  --hold scan_en=0 --hold test_mode=0 --skip spare_ --try eco/$(ECO_NAME)/gates.eco

# The rebuilt base must equal release 1.2, whose checksums are recorded
BASE_CHECKSUMS := runs/release_1_3/base_checksums.txt
BASE_CASE      := tests/cases/base_checksums

.PHONY: base-checksums base-checksums-fault
base-checksums: final
	scripts/base_checksums $(RESULTS)/final --compare $(BASE_CHECKSUMS)

base-checksums-fault: final
	@mkdir -p build/fault
	@sed -f $(BASE_CASE)/changed.sed $(BASE_CHECKSUMS) > build/fault/base_checksums.txt
	@! scripts/base_checksums $(RESULTS)/final --compare build/fault/base_checksums.txt > build/fault/base_checksums.log
	@grep -q "lmac.def differs" build/fault/base_checksums.log
	@echo "The base comparison failed on a changed DEF checksum as expected"

# Own checks of the ECO layout, with its own sign-off parasitics. The
# placement, chains and utilization are the base's, which the ECO keeps.
ECO_SIGNOFF_CONFIG := signoff/lmac_rx_restart.toml
ECO_OWN := RESULTS=$(ECO_DIR) SIGNOFF_DIR=build/signoff/lmac-rx-restart OWN_WORK=$(ECO_DIR)/own_checks \
           CHECK_LAYOUT=$(ECO_DIR)/final/$(DESIGN).odb CHECK_DEF=$(ECO_DIR)/final/$(DESIGN).def \
           CHECK_PARASITICS=build/signoff/lmac-rx-restart/parasitics CHECK_NETLIST=$(ECO_DIR)/final/$(DESIGN).v \
           CHECK_SYNTH_NETLIST=$(ECO_DIR)/synth/$(DESIGN).v CHECK_DESIGN=$(ECO_SOURCE)/design.json \
           CHECK_CHAINS=$(RESULTS)/place/scan_chains.txt CHECK_START=$(RESULTS)/grid/$(DESIGN).odb \
           CHECK_PLACED=$(RESULTS)/place/$(DESIGN).odb CHECK_WORK=$(ECO_DIR)/own_checks \
           CHECK_SPARES_USED=$(ECO_DIR)/final/spares_used.txt CHECK_SPARES_DELAY=$(ECO_DIR)/final/spares_delay.txt

.PHONY: eco-own-checks eco-spare-paths
eco-own-checks:
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN)
	@$(MAKE) --no-print-directory eco-spare-paths

# Setup and hold of the paths through each spare that the ECO uses
eco-spare-paths:
	@for mode in func shift; do \
	  $(MAKE) --no-print-directory eco-spare-paths-mode CHECK_MODE=$$mode $(ECO_OWN) || exit 1; \
	done

eco-spare-paths-mode:
	@$(call own_run,spare_paths_$(CHECK_MODE),$(PNR_TOOL) scripts/spare_paths)

# A list that names a free spare must fail the report, since no timed
# path passes through it
.PHONY: eco-spare-paths-fault
eco-spare-paths-fault:
	@mkdir -p $(ECO_DIR)/own_checks/faults
	@! $(MAKE) --no-print-directory eco-spare-paths-mode CHECK_MODE=func $(ECO_OWN) \
	  CHECK_SPARES_USED=tests/cases/spare_paths/free_spare.txt OWN_WORK=$(ECO_DIR)/own_checks/faults \
	  > $(ECO_DIR)/own_checks/faults/spare_paths.log 2>&1
	@grep -q "no timed path passes through spare_001_inv_0" $(ECO_DIR)/own_checks/faults/spare_paths.log
	@echo "The spare path report failed on a free spare as expected"

# --------------------------------------------------------------------
# 135 MHz speed grade
# --------------------------------------------------------------------

# The release 1.3 function at 135 MHz: a copy of the sources with the
# rx_restart patches, the bench's speed-grade fix and the grade's clock
# periods, and a copy with the fix at the base's periods. The grade's
# constraints are derived from the base's.
GRADE_DIR        := build/lmac135
GRADE_SOURCE     := $(GRADE_DIR)/src
GRADE_SOURCE_115 := $(GRADE_DIR)/src_115
GRADE_SDC_DIR    := $(GRADE_DIR)/constraints
GRADE_CONFIG     := signoff/lmac135.toml
GRADE_CASES      := tests/cases/speed_grade
GRADE_PATCHES    := rtl.patch model.patch tb.patch $(GRADE_CASES)/tb.patch
GRADE_CLOCKS     := clk_mac=7.407 clk_cfg=14.814

.PHONY: grade-source grade-constraints grade-synth grade-place grade-clock grade-bench

grade-source:
	@scripts/eco_source eco/rx_restart $(GRADE_SOURCE) $(GRADE_PATCHES) $(GRADE_CLOCKS)
	@scripts/eco_source eco/rx_restart $(GRADE_SOURCE_115) $(GRADE_PATCHES)

grade-constraints:
	@scripts/grade_constraints $(GRADE_SDC_DIR)

# A base constraint whose figure is written otherwise must stop the
# rewrite rather than pass into the grade unchanged
GRADE_SDC_CASE := tests/cases/grade_constraints

.PHONY: grade-constraints-fault
grade-constraints-fault:
	@rm -rf build/fault/grade && mkdir -p build/fault/grade/constraints
	@cp constraints/*.sdc build/fault/grade/constraints
	@sed -i -f $(GRADE_SDC_CASE)/func.sed build/fault/grade/constraints/lmac_func.sdc
	@! (cd build/fault/grade && $(CURDIR)/scripts/grade_constraints out) > build/fault/grade/rewrite.log 2>&1
	@grep -q "holds '-setup 0.522' 0 times" build/fault/grade/rewrite.log
	@test ! -e build/fault/grade/out/lmac_func.sdc
	@echo "The constraint rewrite failed on a changed base figure as expected"

# The fixed bench on the grade's copy at both clk_mac periods. Both runs
# are made even when the first fails.
grade-bench: grade-source
	@status=0; \
	signoff run $(GRADE_CONFIG) --only design,bench --out build/signoff/lmac135-bench || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -D source=$(GRADE_SOURCE_115) --only design,bench \
	  --out build/signoff/lmac135-bench-115 || status=1; \
	exit $$status

# The release 1.3 bench without its speed-grade fix at 135 MHz: case 6.3
# must fail on the retry of the slot that the bench had settled, and no
# other run may fail. UNFIXED_CLOCKS= with the ECO's configuration runs
# it at the base's periods, where it passes and the target fails.
GRADE_UNFIXED  := $(GRADE_DIR)/unfixed
UNFIXED_CLOCKS ?= $(GRADE_CLOCKS)
UNFIXED_CONFIG ?= $(GRADE_CONFIG)

.PHONY: grade-bench-unfixed grade-timeout-trace grade-timeout-cases grade-timeout-sweep grade-mutants \
        grade-mutants-fault
grade-bench-unfixed:
	@scripts/eco_source eco/rx_restart $(GRADE_UNFIXED)/src rtl.patch model.patch tb.patch $(UNFIXED_CLOCKS)
	@if signoff run $(UNFIXED_CONFIG) -D source=$(GRADE_UNFIXED)/src --only design,bench \
	    --out build/signoff/lmac135-bench-unfixed > $(GRADE_UNFIXED)/bench.log 2>&1; then \
	  echo "grade-bench-unfixed: the bench passed without its fix"; exit 1; fi
	@grep -E "^(PASS|FAIL) |fail " $(GRADE_UNFIXED)/bench.log
	@test "$$(grep -c 'fail run/' $(GRADE_UNFIXED)/bench.log)" = 1 && \
	  grep -qF "fail run/test=protocol_cases: BENCH FAIL protocol_cases: PPDU MPDU 0 is slot 29, the oldest unsettled is slot -1" \
	    $(GRADE_UNFIXED)/bench.log || { echo "grade-bench-unfixed: not the expected failure"; exit 1; }
	@echo "The bench without its fix failed case 6.3 alone as expected"

# The response time-out against reception in the protocol cases, from a
# probe bound into the design beside the bench of TRACE_SOURCE. The
# episodes whose time-out differs from the reset value are printed.
TRACE_SOURCE ?= $(GRADE_UNFIXED)/src
TRACE_CONFIG ?= $(GRADE_CONFIG)
TRACE_DIR    ?= $(GRADE_DIR)/trace
TRACE_OUT    ?= build/signoff/lmac135-trace

grade-timeout-trace:
	@test -f $(TRACE_SOURCE)/design.json || { echo "grade-timeout-trace: no copy in $(TRACE_SOURCE)"; exit 1; }
	@mkdir -p $(TRACE_DIR)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].append(sys.argv[3]); \
	  d["bench"]["plusargs"] = ["+test=protocol_cases"]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $(TRACE_SOURCE)/design.json $(TRACE_DIR)/design.json $(GRADE_CASES)/timeout_probe.sv
	-@signoff run $(TRACE_CONFIG) -D source=$(TRACE_DIR) --only bench --out $(TRACE_OUT) > $(TRACE_DIR)/bench.log 2>&1
	@grep -h "^PROBE " $(TRACE_OUT)/bench/run.test=protocol_cases.log > $(TRACE_DIR)/probe.txt || \
	  { echo "grade-timeout-trace: no probe lines"; tail -n 5 $(TRACE_DIR)/bench.log; exit 1; }
	@awk '$$3 == "track_wait" && $$4 == 1 { was = shown; shown = $$6 != 60; if (shown && !was) print last } \
	  shown; { last = $$0 }' $(TRACE_DIR)/probe.txt
	@grep -E "^BENCH (PASS|FAIL)" $(TRACE_OUT)/bench/run.test=protocol_cases.log

# Case 6.3 (variant 1) and its late companion (variant 2) one run each,
# on a copy with the fix (CASES_SOURCE), so that each outcome is seen.
# The target reports the outcomes, and fails only when none is printed.
CASES_SOURCE ?= $(GRADE_SOURCE)
CASES_CONFIG ?= $(GRADE_CONFIG)
CASES_OUT    ?= build/signoff/lmac135-timeout-cases

grade-timeout-cases:
	@test -f $(CASES_SOURCE)/design.json || { echo "grade-timeout-cases: no copy in $(CASES_SOURCE)"; exit 1; }
	@mkdir -p $(CASES_SOURCE)/cases
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = ["+test=response_timeout +variant=%d" % v for v in (1, 2)]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(CASES_SOURCE)/design.json $(CASES_SOURCE)/cases/design.json
	-@signoff run $(CASES_CONFIG) -D source=$(CASES_SOURCE)/cases --only bench -v --out $(CASES_OUT) \
	  > $(CASES_OUT).log 2>&1
	@grep -E "^(PASS|FAIL) | run/" $(CASES_OUT).log | sed 's/; see .*//'

# Both cases across the clk_mac range of the speed grades, one copy of
# the sources per period with clk_cfg at half the rate
SWEEP_PERIODS ?= 7.4 7.7 8.0 8.3 8.7

grade-timeout-sweep:
	@failed=""; for period in $(SWEEP_PERIODS); do \
	  cfg=$$(python3 -c "import sys; print(2 * float(sys.argv[1]))" $$period); \
	  scripts/eco_source eco/rx_restart $(GRADE_DIR)/sweep/$$period $(GRADE_PATCHES) clk_mac=$$period \
	    clk_cfg=$$cfg > /dev/null || exit 1; \
	  echo "clk_mac $$period ns"; \
	  $(MAKE) --no-print-directory grade-timeout-cases CASES_SOURCE=$(GRADE_DIR)/sweep/$$period \
	    CASES_OUT=build/signoff/lmac135-sweep-$$period; \
	  grep -q "^PASS  *bench" build/signoff/lmac135-sweep-$$period.log || failed="$$failed $$period"; \
	done; \
	test -z "$$failed" || { echo "grade-timeout-sweep: failed at$$failed ns"; exit 1; }

# Mutants of the response time-out, each an RTL patch on two copies of
# the grade's sources, at 7.407 and 8.695 ns. A mutant's target passes
# only when, at both periods, the run named in mutants.txt fails with the
# line given there. It prints the outcome of both cases.
GRADE_MUTANT_LIST := $(GRADE_CASES)/mutants.txt
GRADE_MUTANTS     ?= $(shell awk '!/^#/ && NF { print $$1 }' $(GRADE_MUTANT_LIST))
MUTANT_DIR        := $(GRADE_DIR)/mutants

grade-mutants: $(addprefix grade-mutant-,$(GRADE_MUTANTS))

grade-mutant-%:
	@test -f $(GRADE_CASES)/$*.patch || { echo "grade-mutant-$*: no $(GRADE_CASES)/$*.patch"; exit 1; }
	@mkdir -p $(MUTANT_DIR)
	@awk -v name=$* '$$1 == name { run = $$2; $$1 = $$2 = ""; sub(/^ +/, ""); print "fail run/" run ": " $$0 }' \
	  $(GRADE_MUTANT_LIST) > $(MUTANT_DIR)/$*.expected
	@test -s $(MUTANT_DIR)/$*.expected || { echo "grade-mutant-$*: not in $(GRADE_MUTANT_LIST)"; exit 1; }
	@scripts/eco_source eco/rx_restart $(MUTANT_DIR)/$*/src $(GRADE_PATCHES) $(GRADE_CASES)/$*.patch $(GRADE_CLOCKS)
	@scripts/eco_source eco/rx_restart $(MUTANT_DIR)/$*/src_115 $(GRADE_PATCHES) $(GRADE_CASES)/$*.patch
	@echo "Mutant $* at 7.407 ns"
	@$(MAKE) --no-print-directory grade-timeout-cases CASES_SOURCE=$(MUTANT_DIR)/$*/src \
	  CASES_OUT=build/signoff/lmac135-mutant-$*
	@echo "Mutant $* at 8.695 ns"
	@$(MAKE) --no-print-directory grade-timeout-cases CASES_SOURCE=$(MUTANT_DIR)/$*/src_115 \
	  CASES_CONFIG=$(ECO_SIGNOFF_CONFIG) CASES_OUT=build/signoff/lmac135-mutant-$*-115
	@for log in build/signoff/lmac135-mutant-$*.log build/signoff/lmac135-mutant-$*-115.log; do \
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

# The trial layout of the grade is synthesized with the base's script
# and takes the release 1.2 floorplan, which keeps the footprint, in a
# results folder of its own
GRADE_LAYOUT := RESULTS=$(GRADE_DIR) SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_NETLIST=$(GRADE_DIR)/synth/$(DESIGN).v \
                DESIGN_JSON=$(GRADE_SOURCE)/design.json SYNTH_SDC=$(GRADE_SDC_DIR)/lmac_func.sdc \
                SDC_FILE=$(GRADE_SDC_DIR)/lmac_func.sdc SHIFT_SDC_FILE=$(GRADE_SDC_DIR)/lmac_shift.sdc \
                SDC_INPUTS="$(addprefix $(GRADE_SDC_DIR)/,lmac_func.sdc lmac_shift.sdc lmac_common.sdc)" \
                FLOORPLAN_SCRIPT=flow/floorplan_reuse.tcl FLOORPLAN_DEF=$(RESULTS)/floorplan/$(DESIGN).def \
                FOOTPRINT_DEF=signoff/footprint_1_1.def \
                FLOORPLAN_INPUTS="$(RESULTS)/floorplan/$(DESIGN).def signoff/footprint_1_1.def"

grade-synth: grade-source grade-constraints
	@$(MAKE) --no-print-directory synth $(GRADE_LAYOUT)

grade-place: grade-synth floorplan
	@$(MAKE) --no-print-directory place $(GRADE_LAYOUT)

grade-clock: grade-place
	@$(MAKE) --no-print-directory clock $(GRADE_LAYOUT)

# Failing setup endpoints of the grade's placement at the slow corner by
# cause, the ten worst paths and a picture of the die
GRADE_SURVEY := $(GRADE_DIR)/survey/place
SURVEY_CASE  := tests/cases/survey_picture

.PHONY: survey survey-picture-fault
survey: grade-place
	@mkdir -p $(GRADE_SURVEY)
	@$(MAKE) --no-print-directory tcl TCL=scripts/timing_survey $(GRADE_LAYOUT) SURVEY_STAGE=place \
	  SURVEY_DIR=$(GRADE_SURVEY) > $(GRADE_SURVEY)/survey.log 2>&1 || { tail -n 20 $(GRADE_SURVEY)/survey.log; exit 1; }
	@cat $(GRADE_SURVEY)/survey.rpt
	scripts/survey_picture $(GRADE_SURVEY) $(GRADE_SURVEY)/survey.png \
	  --title "135 MHz survey: failing setup endpoints at placement, slow corner"
	@$(MAKE) --no-print-directory own-utilization RESULTS=$(GRADE_DIR) OWN_WORK=$(GRADE_DIR)/own_checks \
	  CHECK_START=$(GRADE_DIR)/grid/$(DESIGN).odb CHECK_PLACED=$(GRADE_DIR)/place/$(DESIGN).odb

# An endpoint moved outside the die must stop the picture
survey-picture-fault:
	@test -s $(GRADE_SURVEY)/endpoints.csv || { echo "survey-picture-fault: run make survey first"; exit 1; }
	@mkdir -p build/fault/survey && cp $(GRADE_SURVEY)/layout.csv build/fault/survey
	@sed -f $(SURVEY_CASE)/outside.sed $(GRADE_SURVEY)/endpoints.csv > build/fault/survey/endpoints.csv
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

# The ECO's used spares and rerouted nets over the base's spare groups.
# The target reads finished layouts and builds none, because eco-layout
# reruns the whole ECO on every call.
ECO_PICTURE_BASE ?= $(RESULTS)/final/$(DESIGN).def
ECO_PICTURE_DIR  ?= $(ECO_DIR)/final
ECO_PICTURE      ?= runs/$(DESIGN)_eco.png
eco_picture = scripts/eco_picture $(foreach lef,$(CELL_LEF) $(SRAM_LEF),--lef $(lef)) --title "ECO $(ECO_NAME)" \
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

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/place/$(DESIGN).def

# The base and every ECO on it are signed off. The own checks run even
# when the sign-off command finds misses, and the target fails if any
# run did.
signoff: final eco-layout
	signoff run $(SIGNOFF_CONFIG); status=$$?; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) base-checksums || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-base-proof || status=1; \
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

# The ECO's bench on the release 1.2 RTL: the copy takes the bench and
# model patches alone, and its new cases must fail there
ECO_BENCH_BASE := $(ECO_DIR)/bench_on_base

.PHONY: eco-bench-on-base eco-bench-variants
eco-bench-on-base:
	@scripts/eco_source eco/$(ECO_NAME) $(ECO_BENCH_BASE)/src tb.patch model.patch
	@if signoff run $(ECO_SIGNOFF_CONFIG) -D source=$(ECO_BENCH_BASE)/src --only design,bench \
	    --out build/signoff/lmac-rx-restart-bench-on-base > $(ECO_BENCH_BASE)/bench.log 2>&1; then \
	  echo "eco-bench-on-base: the new cases passed on the release 1.2 RTL"; exit 1; fi
	@grep -E "^(PASS|FAIL) |BENCH FAIL|fail " $(ECO_BENCH_BASE)/bench.log | head -n 12

# The quick-restart variants one run each, on a copy of the sources
# (ECO_VARIANT_SOURCE), so that every variant's result is seen
ECO_VARIANT_SOURCE ?= $(ECO_SOURCE)
ECO_VARIANT_OUT    ?= build/signoff/lmac-rx-restart-variants

eco-bench-variants:
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["bench"]["plusargs"] = ["+test=quick_restart +variant=%d" % v for v in (1, 2, 3, 4)]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_VARIANT_SOURCE)/design.json $(ECO_VARIANT_SOURCE)/variants.json
	@mkdir -p $(ECO_VARIANT_SOURCE)/variants && cp $(ECO_VARIANT_SOURCE)/variants.json $(ECO_VARIANT_SOURCE)/variants/design.json
	-@signoff run $(ECO_SIGNOFF_CONFIG) -D source=$(ECO_VARIANT_SOURCE)/variants --only bench --out $(ECO_VARIANT_OUT) \
	  > $(ECO_VARIANT_OUT).log 2>&1
	@grep -E "^(PASS|FAIL) |BENCH FAIL|fail " $(ECO_VARIANT_OUT).log | head -n 12

# Hand-off views of the ECO layout. Its abstract must keep the outline
# and pins of release 1.2, which are those of the footprint of 1.1.
.PHONY: eco-views
eco-views:
	@test -f $(ECO_DIR)/final/$(DESIGN).gds || { echo "eco-views: no ECO layout, run make eco-layout"; exit 1; }
	@$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(ECO_DIR)/final VIEWS_DIR=$(ECO_DIR)/views \
	  VIEWS_WORK=$(ECO_DIR)/views_work
	scripts/lef_footprint $(ECO_DIR)/views/$(DESIGN).lef signoff/footprint_1_1.def

# The ECO's bench runs on its patched copy of the sources
ci-eco-bench: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench --out build/signoff/lmac-rx-restart-bench

ci:
	scripts/run_steps signoff-bench ci-eco-bench grade-bench grade-constraints grade-constraints-fault ci-flow equiv \
	  equiv-clone-fault early check-floorplan check-floorplan-fault check-chains-fault clock-balance-fault \
	  ci-spare-cells ci-spare-cells-fault gating-crossing gating-crossing-fault

# --------------------------------------------------------------------
# Scripts by hand
# --------------------------------------------------------------------

# Runs a layout script with the flow's settings (make tcl TCL=FILE)
.PHONY: tcl
tcl:
	@test -n "$(TCL)" || { echo "tcl: name the script with TCL=FILE"; exit 1; }
	$(PNR_TOOL) $(TCL)
