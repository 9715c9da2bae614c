# ====================================================================
# lmac_design.toml
# Macros, files and exceptions of lmac
# ====================================================================

# --------------------------------------------------------------------
# Block share of the drop limit
# --------------------------------------------------------------------

# The chip's own grid drops from the bumps to the block's TopMetal1 pins,
# and the two drops add: the block takes 1% of the 3% per rail
[[goal]]
figure = "ir_drop_pct"
max    = 1

# --------------------------------------------------------------------
# Data slew
# --------------------------------------------------------------------

# Data nets are held to 0.85 ns of slew, which the SDC sets
[timing]
max_slew_ns = 0.85

# --------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this
# die; a release run leaves them out at this size as well
[decks]
extra_rules = false

# --------------------------------------------------------------------
# Files
# --------------------------------------------------------------------

# A trial layout elsewhere is judged with -D results=FOLDER
[files]
synth = "$results/synth/lmac.v"
def   = "$results/final/lmac.def"
gds   = "$results/final/lmac.gds"

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped and chains stitched after the first global placement"

# --------------------------------------------------------------------
# Registers whose next state synthesis rewrote
# --------------------------------------------------------------------

# Their next-state logic in the netlist differs from the RTL's only for
# register values that the register-by-register comparison leaves free,
# and the equivalence check of the tool layer proves the final netlist
# equal to the RTL from reset (make equiv)
[[retimed]]
registers = ["u_queue_mgr.expect_response*", "u_tx_builder.track_expect"]
reason    = "synthesis rewrote the response-expected flags of the PPDU with states that the comparison leaves free"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# --------------------------------------------------------------------
# Ports that the interface leaves unused
# --------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are word addresses and bits 1:0 are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tx_tkeep", "s_axis_tx_tlast"]
reason = "each answer carries exactly the bytes of its request, which the block counts itself"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp"]
reason = "every read is answered OKAY; SLVERR goes out on bresp only, for a refused or reset-cut table write"

# --------------------------------------------------------------------
# Asynchronous crossings
# --------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["phy_cca"]
to     = ["u_phy_if.u_cca_sync.stage1"]
reason = "clear channel assessment from the baseband, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_if.u_rx_fifo.write_gray", "u_phy_if.u_rx_fifo.read_gray",
          "u_phy_if.u_tx_fifo.write_gray", "u_phy_if.u_tx_fifo.read_gray",
          "u_phy_if.done_gray",
          "u_staging_rx.issue_gray", "u_staging_rx.sent_gray",
          "u_staging_rx.u_fetch_fifo.write_gray", "u_staging_rx.u_fetch_fifo.read_gray",
          "u_staging_tx.write_gray", "u_staging_tx.read_gray"]
reason = "Gray pointers that move by at most one step per source cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_staging_rx.commit_request", "u_staging_rx.commit_acknowledge"]
reason = "level request and acknowledge of the RX frame commit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_staging_tx.flushing"]
to     = ["u_staging_tx.u_flush_sync.stage1"]
reason = "TX staging flush state, a level that stays until the flush marker arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_staging_rx.commit_held"]
to     = ["u_staging_rx.committed_sys"]
reason = "frame commit value, held stable from its request until the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_phy_if.u_rx_fifo.storage", "u_phy_if.u_tx_fifo.storage",
          "u_staging_rx.u_fetch_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_mac.request_q_n", "u_reset_bb.request_q_n", "u_reset_sys.request_q_n"]
reason = "early reset requests, synchronized into each neighbour before the domain is cleared"

[[crossing]]
scheme = "reset"
from   = ["rst_mac_n", "rst_cfg_n", "rst_bb_n", "rst_sys_n"]
modes  = ["func"]
reason = "reset inputs, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_mac_n", "rst_cfg_n", "rst_bb_n", "rst_sys_n"]
modes  = ["shift"]
reason = "in shift mode the reset synchronizers are bypassed and the tester drives the resets with the clocks"
