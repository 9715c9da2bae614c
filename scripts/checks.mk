# ====================================================================
# checks.mk
# Own sign-off checks of lmac and their fault cases
# ====================================================================

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

OWN_WORK     ?= build/own_checks
OWN_CASES    := tests/cases
SIGNOFF_DIR  ?= build/signoff/lmac135

export CHECK_LAYOUT     ?= $(RESULTS)/final/$(DESIGN).odb
export CHECK_DEF        ?= $(RESULTS)/final/$(DESIGN).def
export CHECK_PARASITICS ?= $(SIGNOFF_DIR)/parasitics
export CHECK_WORK       ?= $(OWN_WORK)
CHECK_SYNTH_NETLIST     ?= $(SYNTH_NETLIST)
CHECK_DESIGN            ?= design.json
CHECK_CHAINS            ?= $(RESULTS)/place/scan_chains.txt

# The simulations take the placed netlist until a final one exists
CHECK_NETLIST           ?= $(firstword $(wildcard $(RESULTS)/final/$(DESIGN).v) $(RESULTS)/place/$(DESIGN).v)
CHECK_START             ?= $(RESULTS)/grid/$(DESIGN).odb
CHECK_PLACED            ?= $(RESULTS)/place/$(DESIGN).odb

OWN_CHECKS := scan-shift-sim reset-xcheck clock-skew utilization hold-buffers typical-hold gray-skew gating-checks \
              spare-cells

.PHONY: own-checks own-faults $(addprefix own-,$(OWN_CHECKS)) $(addsuffix -fault,$(addprefix own-,$(OWN_CHECKS)))

# --------------------------------------------------------------------
# Recipe functions
# --------------------------------------------------------------------

# A run keeps the session's whole output in a log and prints the table
# and result line from its report. It passes only with exit status 0
# and a passing result line. A run that wrote no report failed before
# it measured anything, so the end of its log is shown.
define own_run
mkdir -p $(OWN_WORK); rm -f $(OWN_WORK)/$(1).rpt; \
CHECK_REPORT=$(OWN_WORK)/$(1).rpt $(2) > $(OWN_WORK)/$(1).log 2>&1; status=$$?; \
if [ -s $(OWN_WORK)/$(1).rpt ]; then cat $(OWN_WORK)/$(1).rpt; else tail -n 20 $(OWN_WORK)/$(1).log; status=1; fi; \
grep -q ': PASS, ' $(OWN_WORK)/$(1).rpt 2> /dev/null || status=1; \
exit $$status
endef

# A fault case passes only when the check fails on its figure, so a
# missing input or a crash does not count as the expected failure
define own_fault
set -o pipefail; mkdir -p $(OWN_WORK)/faults; \
! $(3) > $(OWN_WORK)/faults/$(1).log 2>&1 && \
grep -E '^$(2)( \([^)]*\))?: FAIL, ' $(OWN_WORK)/faults/$(1).log | grep -v 'not measured' && \
echo "$(1): failed on its fault case as expected"
endef

# The simulator is called through sim_run from the tool layer, with the
# file list and the top module as its arguments
SIM_CALL = $(if $(value sim_run),$(call sim_run,$(1),$(2)),$(error the tool layer defines no sim_run for the simulator))

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

own-checks:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	test -z "$$failures" || echo "Own checks failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-scan-shift-sim:
	@$(call own_run,scan_shift_sim,scripts/scan_shift_sim --chains $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) \
	  --work $(OWN_WORK)/scan -- $(call SIM_CALL,$(OWN_WORK)/scan/files.f,lmac_scan_tb))

own-reset-xcheck:
	@$(call own_run,reset_xcheck_rtl,scripts/reset_xcheck --design $(CHECK_DESIGN) --work $(OWN_WORK)/xcheck/rtl \
	  -- $(call SIM_CALL,$(OWN_WORK)/xcheck/rtl/files.f,lmac_xcheck_tb))
	@$(call own_run,reset_xcheck_synth,scripts/reset_xcheck --netlist $(CHECK_SYNTH_NETLIST) --work $(OWN_WORK)/xcheck/synth \
	  -- $(call SIM_CALL,$(OWN_WORK)/xcheck/synth/files.f,lmac_xcheck_tb))
	@$(call own_run,reset_xcheck_netlist,scripts/reset_xcheck --netlist $(CHECK_NETLIST) --work $(OWN_WORK)/xcheck/netlist \
	  -- $(call SIM_CALL,$(OWN_WORK)/xcheck/netlist/files.f,lmac_xcheck_tb))

own-clock-skew:
	@$(call own_run,clock_skew,$(PNR_TOOL) scripts/clock_skew)

own-utilization:
	@$(call own_run,utilization_start,CHECK_STAGE=start CHECK_LAYOUT=$(CHECK_START) $(PNR_TOOL) scripts/utilization)
	@$(call own_run,utilization_end,CHECK_STAGE=end CHECK_LAYOUT=$(CHECK_PLACED) $(PNR_TOOL) scripts/utilization)

own-hold-buffers:
	@$(call own_run,hold_buffers,$(PNR_TOOL) scripts/hold_buffers)

# Both modes run even when the first fails
own-typical-hold:
	@status=0; \
	for mode in func shift; do \
	  ( $(call own_run,typical_hold_$$mode,CHECK_MODE=$$mode $(PNR_TOOL) scripts/typical_hold) ) || status=1; \
	done; \
	exit $$status

own-gray-skew:
	@$(call own_run,gray_skew,$(PNR_TOOL) scripts/gray_skew)

# Both modes run even when the first fails
own-gating-checks:
	@status=0; \
	for mode in func shift; do \
	  ( $(call own_run,gating_checks_$$mode,CHECK_MODE=$$mode $(PNR_TOOL) scripts/gating_checks) ) || status=1; \
	done; \
	exit $$status

own-spare-cells:
	@$(call own_run,spare_cells,$(PNR_TOOL) scripts/spare_cells)

# Enable activity of every clock gate in the workload test, on the RTL
GATE_ACTIVITY_WORK ?= build/gate_activity

.PHONY: gate-activity
gate-activity:
	@$(call own_run,gate_activity,scripts/gate_activity --work $(GATE_ACTIVITY_WORK) \
	  --table $(GATE_ACTIVITY_WORK)/table.txt -- $(call SIM_CALL,$(GATE_ACTIVITY_WORK)/files.f,lmac_tb))

# Workload power of the final layout by group and clock domain, from the
# sign-off run's parasitics, activity, port loads and SRAM views. It
# runs in OpenROAD on the DEF, because the router weighs the flip-flops'
# clock-pin power differently and came 29% below sign-off's total on
# the release layout.
POWER_WORK       ?= build/power
POWER_TIMER      ?= openroad -no_init -no_splash -exit
POWER_LAYOUT     ?= $(RESULTS)/final/$(DESIGN).def
POWER_SPEF       ?= $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
POWER_ACTIVITY   ?= $(SIGNOFF_DIR)/activity/activity.tcl
POWER_PORTS      ?= $(SIGNOFF_DIR)/power/ports.sdc
POWER_SRAM_VIEWS ?= $(wildcard $(SIGNOFF_DIR)/power/macro*.lib)
POWER_REFERENCE  ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_CASE       := $(OWN_CASES)/power_breakdown_sparse_activity

power_inputs = POWER_WORK=$(2) POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) \
  POWER_PORTS=$(POWER_PORTS) POWER_SRAM_VIEWS="$(POWER_SRAM_VIEWS)" POWER_REFERENCE=$(POWER_REFERENCE)

.PHONY: power-breakdown power-breakdown-fault
power-breakdown:
	@$(call own_run,power_breakdown,$(call power_inputs,$(POWER_ACTIVITY),$(POWER_WORK)) $(POWER_TIMER) scripts/power_breakdown)

# The case keeps one pin entry in ten of the activity file
power-breakdown-fault:
	@mkdir -p $(OWN_WORK)/faults
	@awk -f $(POWER_CASE)/thin.awk $(POWER_ACTIVITY) > $(OWN_WORK)/faults/activity.tcl
	@$(call own_fault,power_breakdown,power_breakdown,$(call power_inputs,$(OWN_WORK)/faults/activity.tcl,$(OWN_WORK)/faults/power) \
	  $(POWER_TIMER) scripts/power_breakdown)

# Skew and insertion at the three corners on the clock stage, before
# routing, with the wires estimated from the placement
.PHONY: clock-skew-early
clock-skew-early: clock
	@$(MAKE) --no-print-directory own-clock-skew CHECK_LAYOUT=$(RESULTS)/clock/$(DESIGN).odb \
	  CHECK_DEF=$(RESULTS)/clock/$(DESIGN).def CHECK_PARASITICS=placement OWN_WORK=$(OWN_WORK)/early

# A clock gate whose enable reads a clk_mac FIFO word, added to the
# placed layout, must have its enable under the crossing bound. The fault
# case reads the constraints without the rule that captures enables.
GATING_CASE := $(OWN_CASES)/gated_crossing

.PHONY: gating-crossing gating-crossing-fault
gating-crossing: place
	@$(call own_run,gating_crossing,CHECK_LAYOUT=$(CHECK_PLACED) CHECK_EDIT=$(GATING_CASE)/edit.tcl \
	  CHECK_SDC_DIR=constraints $(PNR_TOOL) scripts/gating_crossing)

gating-crossing-fault: place
	@mkdir -p $(OWN_WORK)/faults/sdc
	@cp constraints/*.sdc $(OWN_WORK)/faults/sdc
	@sed -f $(GATING_CASE)/no_enable_capture.sed constraints/lmac_common.sdc > $(OWN_WORK)/faults/sdc/lmac_common.sdc
	@! cmp -s constraints/lmac_common.sdc $(OWN_WORK)/faults/sdc/lmac_common.sdc || { echo "the fault case changed nothing"; exit 1; }
	@$(call own_fault,gating_crossing,gating_crossing,CHECK_LAYOUT=$(CHECK_PLACED) CHECK_EDIT=$(GATING_CASE)/edit.tcl \
	  CHECK_SDC_DIR=$(OWN_WORK)/faults/sdc CHECK_WORK=$(OWN_WORK)/faults $(PNR_TOOL) scripts/gating_crossing)

# --------------------------------------------------------------------
# Fault cases
# --------------------------------------------------------------------

# The timing cases extract their own parasitics, so that they do not
# wait for a sign-off run
OWN_FAULT_ENV := CHECK_PARASITICS=extract

own-faults:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check-fault; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	test -z "$$failures" || echo "Fault cases not caught:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

own-scan-shift-sim-fault:
	@mkdir -p $(OWN_WORK)/faults
	@awk -f $(OWN_CASES)/scan_short_chain/drop_last_cell.awk $(CHECK_CHAINS) > $(OWN_WORK)/faults/scan_chains.txt
	@$(call own_fault,scan_shift_sim,scan_shift_sim,scripts/scan_shift_sim --chains $(OWN_WORK)/faults/scan_chains.txt \
	  --netlist $(CHECK_NETLIST) --work $(OWN_WORK)/faults/scan -- $(call SIM_CALL,$(OWN_WORK)/faults/scan/files.f,lmac_scan_tb))

own-reset-xcheck-fault:
	@$(call own_fault,reset_xcheck,reset_xcheck,scripts/reset_xcheck --extra $(OWN_CASES)/xcheck_unknown_output/lmac_xcheck_fault.sv \
	  --work $(OWN_WORK)/faults/xcheck -- $(call SIM_CALL,$(OWN_WORK)/faults/xcheck/files.f,lmac_xcheck_tb))

own-clock-skew-fault:
	@$(call own_fault,clock_skew,clock_skew,$(OWN_FAULT_ENV) CHECK_EDIT=$(OWN_CASES)/late_clock_leaf/edit.tcl \
	  $(PNR_TOOL) scripts/clock_skew)

own-utilization-fault:
	@$(call own_fault,utilization,utilization,$(OWN_FAULT_ENV) CHECK_EDIT=$(OWN_CASES)/utilization_large_cells/edit.tcl \
	  CHECK_STAGE=start CHECK_LAYOUT=$(CHECK_START) $(PNR_TOOL) scripts/utilization)

own-hold-buffers-fault:
	@$(call own_fault,hold_buffers,hold_buffers,$(OWN_FAULT_ENV) CHECK_EDIT=$(OWN_CASES)/hold_delay_cells/edit.tcl \
	  $(PNR_TOOL) scripts/hold_buffers)

own-typical-hold-fault:
	@$(call own_fault,typical_hold,typical_hold,$(OWN_FAULT_ENV) CHECK_EDIT=$(OWN_CASES)/late_clock_leaf/edit.tcl \
	  CHECK_MODE=func $(PNR_TOOL) scripts/typical_hold)

own-gating-checks-fault:
	@$(call own_fault,gating_checks,gating_checks,$(OWN_FAULT_ENV) CHECK_EDIT=$(OWN_CASES)/gating_late_enable/edit.tcl \
	  CHECK_MODE=func $(PNR_TOOL) scripts/gating_checks)

# The case removes the group farthest from its neighbours, so the reach
# fails where it stood
own-spare-cells-fault:
	@$(call own_fault,spare_cells,spare_cells,CHECK_EDIT=$(OWN_CASES)/spare_faults/edit.tcl $(PNR_TOOL) scripts/spare_cells)

own-gray-skew-fault:
	@$(call own_fault,gray_skew,gray_skew,$(OWN_FAULT_ENV) CHECK_EDIT=$(OWN_CASES)/gray_bit_detour/edit.tcl \
	  $(PNR_TOOL) scripts/gray_skew)
