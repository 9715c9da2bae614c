# ====================================================================
# lmac135.toml
# Sign-off configuration of lmac at the 135 MHz grade
# ====================================================================

include = ["signoff/lmac135.limits.toml", "signoff/lmac_design.toml", "signoff/lmac_release2.toml",
           "signoff/lmac_benches.toml"]
name    = "lmac135"
design  = "$source/design.json"

# A patched copy of the sources is judged with -D source=FOLDER
[vars]
results = "build/lmac"
source  = "."

# --------------------------------------------------------------------
# Footprint
# --------------------------------------------------------------------

# The grade keeps the outline, pins, pin order and ports of release 1.1,
# so that its abstract drops into a chip floorplan made for release 1.x
[frozen]
start  = "signoff/footprint_1_1.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 135 MHz grade keeps the footprint of release 1.1 in the chip's floorplan"
