# ====================================================================
# lmac_benches.toml
# Added bench cases counted for coverage and mutants
# ====================================================================

# The bench takes at most twelve runs, which the locked runs fill, so
# the cases added to copies of it run as benches of their own.
# 'make benches' writes them into build/benches from the patches of
# tests/cases, and checks that every listed case is named here.

# --------------------------------------------------------------------
# Cases of the grade and the function faults of release 2.0
# --------------------------------------------------------------------

[[extra_bench]]
top       = "lmac_faults_tb"
files     = ["model/lmac_ref_pkg.sv", "build/benches/lmac_faults_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=cw_reset", "+test=reset_sys_ppdu", "+test=reset_bb_response", "+test=reset_bb_tx_fifo",
             "+test=reset_sys_fetch_fifo", "+test=reset_mac_bus_response", "+test=subframe_error",
             "+test=blockackreq_limit", "+test=blockackreq_per_peer", "+test=tbtt_grid", "+test=ack_policy",
             "+test=cw_retry_limit"]

# --------------------------------------------------------------------
# Cases of the function faults of release 2.1
# --------------------------------------------------------------------

[[extra_bench]]
top       = "lmac_faults21_tb"
files     = ["model/lmac_ref_pkg.sv", "build/benches/lmac_faults21_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=rx_stall_reset", "+test=bar_peer_address", "+test=reset_sys_rx_stream",
             "+test=reset_bb_tx_outputs", "+test=cut_ppdu_counts", "+test=cut_beacon_counts", "+test=cut_bar_counts",
             "+test=cut_response_counts", "+test=cut_damaged_counts", "+test=beacon_supply"]

# --------------------------------------------------------------------
# Case of the function fault of release 2.2
# --------------------------------------------------------------------

[[extra_bench]]
top       = "lmac_faults22_tb"
files     = ["model/lmac_ref_pkg.sv", "build/benches/lmac_faults22_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=beacon_host_access"]

# --------------------------------------------------------------------
# Cases of the surviving mutants
# --------------------------------------------------------------------

[[extra_bench]]
top       = "lmac_survivors_tb"
files     = ["model/lmac_ref_pkg.sv", "build/benches/lmac_survivors_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=blockackreq_limit_acs", "+test=damaged_ppdu_counts"]
