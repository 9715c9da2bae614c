# ====================================================================
# lmac_release2.toml
# Modes and power goal of the 135 MHz releases
# ====================================================================

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

# The committed constraints carry the grade's figures, so the SDC that
# is handed off is the one that sign-off reads
[[mode]]
name = "func"
sdc  = ["constraints/lmac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmac_shift.sdc"]

# --------------------------------------------------------------------
# Release goals
# --------------------------------------------------------------------

# Power on the workload at the typical corner: release 1.3's 25.49 mW
# scaled by 135/115 is 29.9 mW, and the rest is left for added
# registers and larger drives
[[goal]]
figure = "power_mw"
max    = 31.0
