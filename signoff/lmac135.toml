# ====================================================================
# lmac135.toml
# Sign-off configuration of the 135 MHz grade
# ====================================================================

include = ["signoff/lmac135.limits.toml", "signoff/lmac_design.toml"]
name    = "lmac135"

# The grade's copy of the sources, which make writes with the grade's
# clock periods
design = "$source/design.json"

[vars]
results = "build/lmac135"
source  = "build/lmac135/src"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

# The grade's constraints are written by scripts/grade_constraints from
# the base's, with the periods, uncertainties and bounds of 135 MHz
[[mode]]
name = "func"
sdc  = ["$results/constraints/lmac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$results/constraints/lmac_shift.sdc"]

# --------------------------------------------------------------------
# Release goals
# --------------------------------------------------------------------

# Power on the workload at the typical corner: release 1.3's 25.49 mW
# scaled by 135/115 is 29.9 mW, and the rest is left for added
# registers and larger drives
[[goal]]
figure = "power_mw"
max    = 31.0

# --------------------------------------------------------------------
# Footprint
# --------------------------------------------------------------------

# The grade keeps the outline, pins and pin order of release 1.1 in the
# chip's floorplan
[frozen]
start  = "signoff/footprint_1_1.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 135 MHz grade keeps the footprint of release 1.1 in the chip's floorplan"
