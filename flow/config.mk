# ====================================================================
# config.mk
# Layout settings of lmac by flow stage
# ====================================================================

# --------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------

export DESIGN          = lmac
export RESULTS        ?= build/lmac
export SYNTH_NETLIST  ?= build/lmac/synth/lmac.v
export SDC_FILE       ?= constraints/lmac_func.sdc
export SHIFT_SDC_FILE ?= constraints/lmac_shift.sdc
export SDC_INPUTS     ?= $(SDC_FILE) $(SHIFT_SDC_FILE) constraints/lmac_common.sdc

export KIT_DIR         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_MASTERS    = RM_IHPSG13_2P_512x32_c2_bm_bist \
                         RM_IHPSG13_1P_256x64_c2_bm_bist \
                         RM_IHPSG13_1P_256x32_c2_bm_bist

# A view is taken from the platform where it has one, else from the kit,
# as the sign-off command does. The two differ in via rule names, so a
# DEF written with one technology file does not read with the other.
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_DIR)/$(3)/$(1)/$(2))

export TECH_LEF        = $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export CELL_LEF        = $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export SRAM_LEF        = $(foreach master,$(SRAM_MASTERS),$(call view,lef,$(master).lef,sg13g2_sram))
export CELL_GDS        = $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
                         $(foreach master,$(SRAM_MASTERS),$(call view,gds,$(master).gds,sg13g2_sram))
export SLOW_LIB        = $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
                         $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_slow_1p08V_125C.lib,sg13g2_sram))
export TYPICAL_LIB     = $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
                         $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_typ_1p20V_25C.lib,sg13g2_sram))
export FAST_LIB        = $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
                         $(foreach master,$(SRAM_MASTERS),$(call view,lib,$(master)_fast_1p32V_m55C.lib,sg13g2_sram))
export RC_SETTINGS     = $(PLATFORM_DIR)/setRC.tcl
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export THREADS        ?= 7

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# The outline and pins are frozen in the footprint, and the starting
# utilization follows from them
export FOOTPRINT_DEF         ?= signoff/footprint_1_1.def
export CORE_UTILIZATION       = 52
export CORE_MARGIN            = 20
export MACRO_GAP              = 10
export MACRO_KEEPOUT          = 20

# Least channel widths. The floorplan adds each row's spare width to its
# channel.
export HOST_CHANNEL           = 350
export PHY_CHANNEL            = 300
export NORTH_WEST_MACROS      = u_rxs0 u_rxs1
export NORTH_EAST_MACROS      = u_txs0 u_txs1
export SOUTH_WEST_MACROS      = u_window u_bitmap
export SOUTH_EAST_MACROS      = u_peer u_desc
export NORTH_PIN_PREFIXES     = m_axis_rx_ s_axis_tx_ s_axil_ irq scan_ test_mode \
                                clk_mac clk_cfg clk_sys rst_mac_n rst_cfg_n rst_sys_n
export SOUTH_PIN_PREFIXES     = phy_ clk_bb rst_bb_n
export PIN_LAYERS             = Metal2 Metal4
export PIN_ORDER              = flow/pin_order.txt

export MIN_ROUTING_LAYER      = Metal1
export MAX_ROUTING_LAYER      = Metal5

# The registers of these SRAM wrappers are placed in a region of this
# many rows beside their macro's pins
export SRAM_REGION_WRAPPERS   = u_txs0 u_txs1
export SRAM_REGION_ROWS       = 5

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

export SCAN_FLOP              = sg13g2_sdfrbpq_1
export SCAN_INVERTER          = sg13g2_inv_1
export SCAN_CHAINS            = 8
export SCAN_CHAIN_LIMIT       = 1100
export LOCKUP_LATCH           = sg13g2_dllrq_1
export TIE_HIGH_CELL          = sg13g2_tiehi
export SCAN_OUT_BUFFER        = sg13g2_buf_2
export SYNC_FIRST_STAGES      = *.stage1* *.sync_n?0?*
export SCAN_CLUSTER_SIZE      = 100
export SCAN_BLOCK_STRIPE      = 200

# --------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------

export RAIL_WIDTH             = 0.44
export STRAP_METAL5_WIDTH     = 2.0
export STRAP_METAL5_PITCH     = 30.24
export STRAP_TOP_WIDTH        = 4.0
export STRAP_TOP_PITCH        = 100.0
export SRAM_STRAP_WIDTH       = 2.0
export SRAM_STRAP_PITCH       = 20.0

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Repair of slew in every stage, against the limit of the constraints.
# The flow extracts one nominal RC model, and sign-off's slow corner
# reads a larger one.
export SLEW_MARGIN            = 20
export TIE_CELLS              = sg13g2_tielo/L_LO sg13g2_tiehi/L_HI
export PORT_BUFFER            = sg13g2_buf_2
export CLOCK_PORTS            = clk_mac clk_cfg clk_bb clk_sys
export CHANNEL_MAX_DENSITY    = 30
# A gate is cloned where its bank spreads wider than 400 um, into
# clusters of at least four registers. A smaller clone costs a gate and a
# leaf on the free tree for less than one leaf of registers.
export GATE_CLONE_SPREAD      = 400
export GATE_CLONE_LEAST       = 4

# Spare cells, by master and count in each group. The pitch of 200 um
# keeps every site within 141 um of its group, under the reach of
# 150 um. A grid cell that the dense units fill to the share below, in
# percent of a whole grid cell, gets a second group.
export SPARE_MIX              = sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 \
                                sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 \
                                sg13g2_xor2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1
export SPARE_TIE_LOW          = sg13g2_tielo/L_LO
export SPARE_TIE_HIGH         = sg13g2_tiehi/L_HI
export SPARE_HIGH_PINS        = RESET_B
export SPARE_TIE_FANOUT       = 8
export SPARE_PITCH            = 200
export SPARE_REACH            = 150
export SPARE_DENSE_UNITS      = u_rx_parser u_tx_builder u_queue_mgr
export SPARE_DENSE_SHARE      = 20

# --------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------

# The free tree clocks every cycle and takes a third of the workload
# power. Its clock-pin slew at the typical corner stays near 65 ps
# against 150 ps, so the leaves are single-size buffers over clusters of
# up to 150 um and the trunks do without the 16-drive cell. Every level
# above the leaves gets the wider spacing, which lowers its coupling.
export CLOCK_TRUNK_LAYERS     = Metal4-Metal5
export CLOCK_BUFFERS          = sg13g2_buf_4 sg13g2_buf_8
export CLOCK_CLUSTER_SIZE     = 8
export CLOCK_LEAF_BUFFER      = sg13g2_buf_4
export CLOCK_CLUSTER_DIAMETER = 150
export CLOCK_MAX_SKEW         = 0.5
export CLOCK_NDR              = full
export CLOCK_DELAY_CELL       = sg13g2_buf_4
export CLOCK_DELAY_LIMIT      = 16
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export GATED_BUFFER           = sg13g2_buf_4
export GATED_ALLOWANCE        = 0.1
# The SRAM clocks arrive up to the allowance before the latest register
# of their domain. The TX staging reads of the 512x32 macros need about
# 0.4 ns at 135 MHz (0.524 ns by the estimate from release 1.2), so their
# clock pins come no later than the least offset. The skew limit of 0.7 ns counts the offset. The routed
# tree led the latest register by up to 0.19 ns more than the estimate
# without correction did (layout runs 97 to 99), so the estimate's latest
# register is raised by 0.12 ns, which keeps a routed pin within
# 0.62 - 0.12 + 0.19 = 0.69 ns. The smallest buffer,
# driving the pin alone, can delay it by more than the width of that
# window, so a delay cell that would take a TX read pin under the least
# offset is taken out again and the pin stays ahead of the allowance.
export SRAM_CLOCK_ALLOWANCE   = 0.62
export SRAM_CLOCK_LEAST       = 0.55
export SRAM_CLOCK_EARLY       = u_txs0.u_mem/A_CLK u_txs1.u_mem/A_CLK
export SRAM_DELAY_CELL        = sg13g2_buf_1
export SRAM_CLOCK_CORRECTION  = 0.12
export CLOCK_GROUPS           = {clk_mac clk_cfg} {clk_bb} {clk_sys}
export CAP_MARGIN             = 30
export HOLD_MARGIN            = 0.1

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

export ROUTE_ADJUSTMENTS      = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_MARGIN         = 10
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# --------------------------------------------------------------------
# Metal-only ECO
# --------------------------------------------------------------------

export ECO_RESULTS      ?= build/eco_trial
export ECO_BASE         ?= $(RESULTS)/final/$(DESIGN).odb
export ECO_PATCH        ?= tests/cases/eco_trial/inverter_pair.patch
export ECO_SPARE_PREFIX  = spare_
export ECO_TOP_LAYER     = Metal4
export ECO_HELD_MASKS    = Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2
