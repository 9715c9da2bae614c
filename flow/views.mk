# ====================================================================
# views.mk
# Hand-off views of lmac for chip integration
# ====================================================================

# This file is included ahead of the layout settings, so target and
# prerequisite names use only the variables set here

# --------------------------------------------------------------------
# Folders and corners
# --------------------------------------------------------------------

VIEWS_DIR    ?= build/lmac/views
VIEWS_WORK   ?= build/views
VIEWS_LAYOUT ?= build/lmac/final
VIEWS_STA    ?= sta -no_init -no_splash -exit

VIEW_DESIGN  := lmac
VIEW_MODES   := func shift
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_LEF     := $(VIEWS_DIR)/$(VIEW_DESIGN).lef
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(corner).spef)
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(mode).sdc)
VIEW_MODELS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_DESIGN)_$(mode)_$(corner).lib))
VIEW_COPIES  := $(VIEWS_DIR)/$(VIEW_DESIGN).v $(VIEWS_DIR)/$(VIEW_DESIGN).gds

# Liberty of a corner, cells first and SRAMs last, chosen as the flow
# chooses its views. The SRAMs have no fast view at -40 C, so their
# -55 C view stands in.
view_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
view_liberty     = $(call view,lib,sg13g2_stdcell_$(1).lib,sg13g2_stdcell) \
                   $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_$(call view_sram_corner,$(1)).lib,sg13g2_sram))

view_spef  = $(VIEWS_DIR)/$(VIEW_DESIGN)_$(1).spef
view_model = $(VIEWS_DIR)/$(VIEW_DESIGN)_$(1)_$(2).lib
view_arcs  = $(VIEWS_WORK)/arcs/$(VIEW_DESIGN)_$(1)_$(2).txt

.PHONY: views views-build views-check views-check-fault view-check-abstract view-check-parasitics \
        view-fault-abstract view-fault-models view-fault-model_timing view-fault-parasitics view-fault-constraints

# --------------------------------------------------------------------
# Recipes
# --------------------------------------------------------------------

# A session keeps its whole output in a log and shows the end of the
# log when it fails
define view_session
@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/logs $(VIEWS_WORK)/arcs
@echo "View $(1)"
@$(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 || { tail -n 30 $(VIEWS_WORK)/logs/$(1).log; exit 1; }
endef

# A check passes only with exit status 0 and a passing result line in
# its report, which lists every fault. A check that wrote no report
# failed before it judged.
define view_check
mkdir -p $(VIEWS_WORK)/checks; rm -f $(VIEWS_WORK)/checks/$(1).rpt; \
VIEW_REPORT=$(VIEWS_WORK)/checks/$(1).rpt $(2) > $(VIEWS_WORK)/checks/$(1).log 2>&1; status=$$?; \
if [ -s $(VIEWS_WORK)/checks/$(1).rpt ]; then grep '^  ' $(VIEWS_WORK)/checks/$(1).rpt | head -n 50; grep -v '^  ' $(VIEWS_WORK)/checks/$(1).rpt; \
else tail -n 20 $(VIEWS_WORK)/checks/$(1).log; status=1; fi; \
grep -q ': PASS, ' $(VIEWS_WORK)/checks/$(1).rpt 2> /dev/null || status=1; \
exit $$status
endef

# A fault case passes only when the check fails with a result line and
# names the planted fault, so a crash or a missing file is no catch
define view_fault
mkdir -p $(VIEWS_WORK)/faults; \
VIEW_REPORT=$(VIEWS_WORK)/faults/$(1).rpt; rm -f $$VIEW_REPORT; \
! env VIEW_REPORT=$$VIEW_REPORT $(2) > $(VIEWS_WORK)/faults/$(1).log 2>&1 && \
grep -q ': FAIL, [0-9]* faults' $$VIEW_REPORT && grep -q -e '$(3)' $$VIEW_REPORT && \
echo "$(1): the check failed on its fault case as expected"
endef

# --------------------------------------------------------------------
# Abstract and parasitics
# --------------------------------------------------------------------

$(VIEW_LEF) $(VIEW_SPEFS) &: $(VIEWS_LAYOUT)/$(VIEW_DESIGN).gds flow/views.tcl
	$(call view_session,abstract,VIEW_TASK=abstract VIEW_LAYOUT=$(VIEWS_LAYOUT)/$(VIEW_DESIGN).odb \
	  VIEW_LEF=$(VIEW_LEF) VIEW_SPEF_FILES="$(VIEW_SPEFS)" \
	  VIEW_EXTRACTION_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules $(PNR_TOOL) flow/views.tcl)

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# The model writer adds the driving cell of the clock port into every
# arc, so the models read a copy of the constraints without it. The
# copy keeps the common file beside it, since it is sourced from there.
$(VIEWS_WORK)/sdc/$(VIEW_DESIGN)_%.sdc: constraints/$(VIEW_DESIGN)_%.sdc constraints/$(VIEW_DESIGN)_common.sdc
	@mkdir -p $(@D)
	@! grep -n 'set_driving_cell.*\\$$' $< || { echo "$<: set_driving_cell runs over several lines"; exit 1; }
	cp constraints/$(VIEW_DESIGN)_common.sdc $(@D)/
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@! grep -q set_driving_cell $@ || { echo "$@ still sets a driving cell"; exit 1; }

# The flat constraints of a mode, written on the final layout at the
# slow corner with the driving cells kept
$(VIEWS_DIR)/$(VIEW_DESIGN)_%.sdc: constraints/$(VIEW_DESIGN)_%.sdc constraints/$(VIEW_DESIGN)_common.sdc $(call view_spef,slow_1p08V_125C) flow/views.tcl
	$(call view_session,constraints_$*,VIEW_TASK=constraints VIEW_LAYOUT=$(VIEWS_LAYOUT)/$(VIEW_DESIGN).odb \
	  VIEW_CELL_LIBERTY="$(call view_liberty,slow_1p08V_125C)" VIEW_SPEF=$(call view_spef,slow_1p08V_125C) \
	  VIEW_SDC=$< VIEW_OUTPUT=$@ $(PNR_TOOL) flow/views.tcl)

# --------------------------------------------------------------------
# Timing models
# --------------------------------------------------------------------

# One session for each model, holding its own corner alone
define view_model_rule
$(call view_model,$(1),$(2)): $(VIEWS_WORK)/sdc/$(VIEW_DESIGN)_$(1).sdc $(call view_spef,$(2)) flow/views.tcl
	$$(call view_session,model_$(1)_$(2),VIEW_TASK=model VIEW_LAYOUT=$(VIEWS_LAYOUT)/$(VIEW_DESIGN).odb \
	  VIEW_CELL_LIBERTY="$$(call view_liberty,$(2))" VIEW_SPEF=$(call view_spef,$(2)) \
	  VIEW_SDC=$(VIEWS_WORK)/sdc/$(VIEW_DESIGN)_$(1).sdc VIEW_OUTPUT=$$@ VIEW_ARCS=$(call view_arcs,$(1),$(2)) \
	  $$(PNR_TOOL) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(mode),$(corner)))))

# --------------------------------------------------------------------
# Copies
# --------------------------------------------------------------------

$(VIEWS_DIR)/$(VIEW_DESIGN).%: $(VIEWS_LAYOUT)/$(VIEW_DESIGN).gds
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT)/$(VIEW_DESIGN).$* $@

# --------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------

views-build: $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_COPIES)

# The abstract keeps the outline and pins of the frozen footprint
views: views-build
	@$(MAKE) --no-print-directory views-check
	scripts/lef_footprint $(VIEW_LEF) signoff/footprint_1_1.def

# An abstract with one pin moved by a track must fail the comparison
LEF_FOOTPRINT_CASE := tests/cases/lef_footprint

.PHONY: views-footprint-fault
views-footprint-fault:
	@test -f $(VIEW_LEF) || { echo "views-footprint-fault: no $(VIEW_LEF), run make views"; exit 1; }
	@mkdir -p $(VIEWS_WORK)/faults
	@sed -f $(LEF_FOOTPRINT_CASE)/moved_pin.sed $(VIEW_LEF) > $(VIEWS_WORK)/faults/moved_pin.lef
	@! cmp -s $(VIEW_LEF) $(VIEWS_WORK)/faults/moved_pin.lef || { echo "views-footprint-fault: the case changed nothing"; exit 1; }
	@! scripts/lef_footprint $(VIEWS_WORK)/faults/moved_pin.lef signoff/footprint_1_1.def \
	  > $(VIEWS_WORK)/faults/lef_footprint.log 2>&1
	@grep "phy_cca" $(VIEWS_WORK)/faults/lef_footprint.log
	@echo "The footprint comparison failed on a moved pin as expected"

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

view_models_of  = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call view_model,$(1),$(corner)))
view_arcs_of    = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call view_arcs,$(1),$(corner)))
view_spef_table = $(foreach corner,$(VIEW_CORNERS),$(corner) $(call view_spef,$(corner)))

view_check_abstract = VIEW_TASK=check-abstract VIEW_LAYOUT=$(VIEWS_LAYOUT)/$(VIEW_DESIGN).odb \
  VIEW_LEF=$(1) VIEW_RTL=rtl/$(VIEW_DESIGN).sv $(PNR_TOOL) flow/views.tcl

view_check_models = VIEW_TASK=check-models VIEW_MODE=$(1) VIEW_MODELS="$(2)" VIEW_ARCS="$(call view_arcs_of,$(1))" \
  VIEW_RTL=rtl/$(VIEW_DESIGN).sv VIEW_SDC=constraints/$(VIEW_DESIGN)_$(1).sdc $(VIEWS_STA) flow/views.tcl

view_check_parasitics = VIEW_TASK=check-parasitics VIEW_SPEF_BY_CORNER="$(1)" VIEW_CELL_LIBERTY="$(call view_liberty,slow_1p08V_125C)" \
  VIEW_NETLIST=$(VIEWS_DIR)/$(VIEW_DESIGN).v $(VIEWS_STA) flow/views.tcl

view_check_constraints = VIEW_TASK=check-constraints VIEW_MODE=$(1) VIEW_OUTPUT=$(2) \
  VIEW_SDC=constraints/$(VIEW_DESIGN)_$(1).sdc VIEW_CELL_LIBERTY="$(call view_liberty,slow_1p08V_125C)" \
  VIEW_SPEF=$(call view_spef,slow_1p08V_125C) VIEW_NETLIST=$(VIEWS_DIR)/$(VIEW_DESIGN).v $(VIEWS_STA) flow/views.tcl

view_check_model_timing = VIEW_TASK=check-model-timing VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_MODEL=$(3) \
  VIEW_SDC=$(VIEWS_WORK)/sdc/$(VIEW_DESIGN)_$(1).sdc VIEW_CELL_LIBERTY="$(call view_liberty,$(2))" \
  VIEW_SPEF=$(call view_spef,$(2)) VIEW_NETLIST=$(VIEWS_DIR)/$(VIEW_DESIGN).v $(VIEWS_STA) -threads $(THREADS) flow/views.tcl

VIEW_CHECKS := abstract models_func models_shift model_timing_func model_timing_shift parasitics \
               constraints_func constraints_shift

views-check:
	@passed=0; failed=0; failures=""; \
	for check in $(VIEW_CHECKS); do \
	  if $(MAKE) --no-print-directory view-check-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	test -z "$$failures" || echo "View checks failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

view-check-abstract:
	@$(call view_check,abstract,$(call view_check_abstract,$(VIEW_LEF)))

view-check-models_%:
	@$(call view_check,models_$*,$(call view_check_models,$*,$(call view_models_of,$*)))

# Each corner of a mode in a session of its own, since loaded corners
# mix their delays
define view_model_timing_rule
.PHONY: view-model_timing_$(1)_$(2)
view-model_timing_$(1)_$(2):
	@$$(call view_check,model_timing_$(1)_$(2),$$(call view_check_model_timing,$(1),$(2),$(call view_model,$(1),$(2))))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_timing_rule,$(mode),$(corner)))))

view-check-model_timing_%:
	@status=0; \
	for corner in $(VIEW_CORNERS); do $(MAKE) --no-print-directory view-model_timing_$*_$$corner || status=1; done; \
	exit $$status

view-check-parasitics:
	@$(call view_check,parasitics,$(call view_check_parasitics,$(view_spef_table)))

view-check-constraints_%:
	@$(call view_check,constraints_$*,$(call view_check_constraints,$*,$(VIEWS_DIR)/$(VIEW_DESIGN)_$*.sdc))

# --------------------------------------------------------------------
# Fault cases
# --------------------------------------------------------------------

VIEW_FAULTS := $(VIEWS_WORK)/faults

# The abstract loses the pin irq and its obstruction on Metal3, and
# phy_cca turns into an output
view-fault-abstract:
	@mkdir -p $(VIEW_FAULTS)
	sed -e '/^  PIN irq$$/,/^  END irq$$/d' \
	    -e '/^  PIN phy_cca$$/,/^  END phy_cca$$/s/DIRECTION INPUT/DIRECTION OUTPUT/' \
	    -e '/^  OBS$$/,/^  END$$/{/LAYER Metal3 ;/{N;d}}' $(VIEW_LEF) > $(VIEW_FAULTS)/$(VIEW_DESIGN).lef
	@$(call view_fault,abstract,$(call view_check_abstract,$(VIEW_FAULTS)/$(VIEW_DESIGN).lef),missing pin irq) && \
	  grep -q 'direction of phy_cca is OUTPUT' $(VIEW_FAULTS)/abstract.rpt && \
	  grep -q 'Metal3 is not blocked over the whole outline' $(VIEW_FAULTS)/abstract.rpt

# The slow model stands in for the fast one, as when both corners are
# loaded in one session
view-fault-models:
	@mkdir -p $(VIEW_FAULTS)
	sed 's/library ($(VIEW_DESIGN)_func_slow_1p08V_125C)/library ($(VIEW_DESIGN)_fast_copy)/' \
	  $(call view_model,func,slow_1p08V_125C) > $(VIEW_FAULTS)/$(VIEW_DESIGN)_fast_copy.lib
	@$(call view_fault,models,$(call view_check_models,func,$(subst $(call view_model,func,fast_1p32V_m40C),$(VIEW_FAULTS)/$(VIEW_DESIGN)_fast_copy.lib,$(call view_models_of,func))),clock-to-output .* at fast_1p32V_m40C is not below)

# The first net of the fast corner's file loses its parasitics
view-fault-parasitics:
	@mkdir -p $(VIEW_FAULTS)
	awk '/^\*D_NET/ && !cut {cut = 1; skip = 1} skip && /^\*END/ {skip = 0; next} !skip' \
	  $(call view_spef,fast_1p32V_m40C) > $(VIEW_FAULTS)/$(VIEW_DESIGN)_fast.spef
	@$(call view_fault,parasitics,$(call view_check_parasitics,$(subst $(call view_spef,fast_1p32V_m40C),$(VIEW_FAULTS)/$(VIEW_DESIGN)_fast.spef,$(view_spef_table))),fast_1p32V_m40C: net .* has no parasitics)

# The flat constraints of func lose the case analysis of scan_en, so
# the scan paths are timed as well
view-fault-constraints:
	@mkdir -p $(VIEW_FAULTS)
	sed '/^set_case_analysis 0 \[get_ports {scan_en}\]$$/d' $(VIEWS_DIR)/$(VIEW_DESIGN)_func.sdc > $(VIEW_FAULTS)/$(VIEW_DESIGN)_func.sdc
	@! cmp -s $(VIEWS_DIR)/$(VIEW_DESIGN)_func.sdc $(VIEW_FAULTS)/$(VIEW_DESIGN)_func.sdc || { echo "the fault edit changed nothing"; exit 1; }
	@$(call view_fault,constraints,$(call view_check_constraints,func,$(VIEW_FAULTS)/$(VIEW_DESIGN)_func.sdc),more timed than by the source constraints)

# The typical model of func moves the late clock-to-output of irq by
# 100 ps and loses the hold arc of s_axil_awaddr[3]. The program keeps
# each timing group until its end and then drops or edits it.
define VIEW_TIMING_FAULT
function moved(line,    text, result) {
  text = line
  while (match(text, /-?[0-9]+(\.[0-9]+)?/)) {
    result = result substr(text, 1, RSTART - 1) sprintf("%.5f", substr(text, RSTART, RLENGTH) + 0.1)
    text = substr(text, RSTART + RLENGTH)
  }
  return result text
}
/^ *pin\("/ { pin = $$0; sub(/^ *pin\("/, "", pin); sub(/"\).*$$/, "", pin) }
/^      timing\(\) \{$$/ { count = 0; held = 1 }
held { lines[++count] = $$0 }
held && /^      \}$$/ {
  held = 0
  group = ""
  for (i = 1; i <= count; i++) group = group lines[i] "\n"
  if (pin == dropped && group ~ /hold_rising/) next
  table = 0
  for (i = 1; i <= count; i++) {
    if (lines[i] ~ /cell_(rise|fall)\(/) table = 1
    else if (lines[i] ~ /^        \}$$/) table = 0
    else if (table && pin == shifted && group ~ /rising_edge/ && group !~ /sdf_cond/) lines[i] = moved(lines[i])
    print lines[i]
  }
  next
}
held { next }
{ print }
endef
export VIEW_TIMING_FAULT

view_fault_timing_model = $(VIEW_FAULTS)/$(VIEW_DESIGN)_func_typ_1p20V_25C.lib

view-fault-model_timing:
	@mkdir -p $(VIEW_FAULTS)
	awk -v shifted=irq -v dropped='s_axil_awaddr[3]' "$$VIEW_TIMING_FAULT" $(call view_model,func,typ_1p20V_25C) > $(view_fault_timing_model)
	@test $$(grep -c hold_rising $(view_fault_timing_model)) -eq $$(($$(grep -c hold_rising $(call view_model,func,typ_1p20V_25C)) - 1)) || \
	  { echo "the fault edit did not drop exactly one hold arc"; exit 1; }
	@test $$(diff $(call view_model,func,typ_1p20V_25C) $(view_fault_timing_model) | grep -c '^>') -gt 0 || \
	  { echo "the fault edit moved no clock-to-output"; exit 1; }
	@$(call view_fault,model_timing,$(call view_check_model_timing,func,typ_1p20V_25C,$(view_fault_timing_model)),clock-to-output late of irq .*: model) && \
	  grep -q 'hold of s_axil_awaddr\[3\] .*: timed in the block, missing in the model' $(VIEW_FAULTS)/model_timing.rpt

views-check-fault: view-fault-abstract view-fault-models view-fault-model_timing view-fault-parasitics view-fault-constraints
