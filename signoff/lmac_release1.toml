# ====================================================================
# lmac_release1.toml
# Modes and power goal of the 115 MHz releases
# ====================================================================

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lmac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lmac_shift.sdc"]

# --------------------------------------------------------------------
# Release goals
# --------------------------------------------------------------------

# Power on the workload at the typical corner. Release 1.1 measured
# 25.36 mW, and the spare cells of release 1.2 add leakage only.
[[goal]]
figure = "power_mw"
max    = 25.6
