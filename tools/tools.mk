# ====================================================================
# tools.mk
# Tool commands, synthesis and equivalence targets
# ====================================================================

# --------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr -no_init -no_splash -exit
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# One simulation of a file list and a top, four-state, without timing
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS)

# The metal-only ECO routes its nets in a second session of the router
export PNR_TOOL

# The router cures antenna violations as it routes, and its default cure
# may add repeaters or diodes. The metal-only ECO allows bridges alone.
# Its routing session reads no timing views, so it routes without timing.
export ECO_ROUTE_OPTIONS := -bridge_antennas -no_timing

# --------------------------------------------------------------------
# Kit views for synthesis and equivalence
# --------------------------------------------------------------------

TOOL_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOOL_CORNER := slow_1p08V_125C
TOOL_SRAMS  := RM_IHPSG13_2P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

# Cells first: the first library sets the units
export TOOL_LIBERTY := $(TOOL_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(TOOL_CORNER).lib \
                       $(foreach sram,$(TOOL_SRAMS),$(TOOL_KIT)/sg13g2_sram/lib/$(sram)_$(TOOL_CORNER).lib)
export TOOL_LEF     := $(TOOL_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                       $(TOOL_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                       $(foreach sram,$(TOOL_SRAMS),$(TOOL_KIT)/sg13g2_sram/lef/$(sram).lef)

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

SYNTH_DIR   := build/lmac/synth
SYNTH_SDC   := constraints/lmac_func.sdc
DESIGN_JSON := design.json
RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDE  = $(shell python3 -c 'import json, sys; print(" ".join("+incdir+" + d for d in json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON) 2>/dev/null)

.PHONY: synth synth-units equiv

synth: $(SYNTH_DIR)/lmac.v $(SYNTH_DIR)/reference/lmac_ref.v

$(SYNTH_DIR)/lmac.v: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	@echo "Synthesis of lmac"
	@$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) flat $(RTL_INCLUDE) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/clocks.txt

# The scan outputs are stitched by the layout and compared only there
$(SYNTH_DIR)/reference/lmac_ref.v: $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)/reference
	@$(SYNTH_TOOL) ref --top lmac $(addprefix --lib ,$(TOOL_LIBERTY)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/reference/findings.txt -o $@ $(RTL_INCLUDE) $(RTL_FILES) \
	  > $(SYNTH_DIR)/reference/ref.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/reference/ref.log; exit 1; }

# Cell count by unit, from a second run that keeps the units apart
synth-units: $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)/units
	@$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR)/units $(SYNTH_SDC) units $(RTL_INCLUDE) $(RTL_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/units/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units/units_summary.txt

# --------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# --------------------------------------------------------------------

EQUIV_NETLIST ?= build/lmac/place/lmac.v
EQUIV_DIR     ?= build/lmac/equiv

equiv: $(SYNTH_DIR)/reference/lmac_ref.v
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: $(EQUIV_NETLIST) is missing"; exit 1; }
	@tclsh tools/equiv.tcl $(EQUIV_NETLIST) $(SYNTH_DIR) $(EQUIV_DIR)

# A clone with the enable of another bank must stop the job before the
# proof, at the fold of the clones into their gates
EQUIV_CLONE_CASE := tests/cases/equiv_clone_enable

.PHONY: equiv-clone-fault
equiv-clone-fault: $(SYNTH_DIR)/reference/lmac_ref.v
	@test -f $(EQUIV_NETLIST) || { echo "equivalence: $(EQUIV_NETLIST) is missing"; exit 1; }
	@mkdir -p build/equiv_fault
	@sed -f $(EQUIV_CLONE_CASE)/netlist.sed $(EQUIV_NETLIST) > build/equiv_fault/lmac.v
	@! cmp -s $(EQUIV_NETLIST) build/equiv_fault/lmac.v || { echo "equivalence fault: the case changed nothing"; exit 1; }
	@! tclsh tools/equiv.tcl build/equiv_fault/lmac.v $(SYNTH_DIR) build/equiv_fault/work > build/equiv_fault/equiv.log 2>&1
	@grep "takes GATE from net6097" build/equiv_fault/equiv.log
	@echo "The equivalence job stopped on a clone with another enable as expected"

# --------------------------------------------------------------------
# Equivalence with the RTL of release 1.0
# --------------------------------------------------------------------

# The final netlist against the release 1.0 RTL, at every output and
# macro pin. The host register gates are open during the clk_cfg reset,
# so their registers see an edge as the reset ends; race: hold takes
# that edge as settled, which the removal checks of the timing ensure.
RELEASE_REF     ?= 93f1163
RELEASE_DIR     ?= build/release_1_0
RELEASE_NETLIST ?= $(RESULTS)/final/lmac.v

.PHONY: equiv-release
equiv-release: $(SYNTH_DIR)/lmac.v
	@rm -rf $(RELEASE_DIR)/source && mkdir -p $(RELEASE_DIR)/source $(RELEASE_DIR)/reference
	@git archive $(RELEASE_REF) rtl design.json | tar -x -C $(RELEASE_DIR)/source
	@cd $(RELEASE_DIR)/source && $(SYNTH_TOOL) ref --top lmac $(addprefix --lib ,$(TOOL_LIBERTY)) --remove-port scan_out \
	  --findings ../reference/findings.txt -o ../reference/lmac_ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > ../reference/ref.log 2>&1 || { tail -n 30 ../reference/ref.log; exit 1; }
	@rm -rf $(RELEASE_DIR)/stages && cp -r $(SYNTH_DIR)/stages $(RELEASE_DIR)/stages
	@EQUIV_RACE=hold tclsh tools/equiv.tcl $(RELEASE_NETLIST) $(RELEASE_DIR) $(RELEASE_DIR)/equiv
