# ====================================================================
# lmac.toml
# Sign-off configuration of lmac
# ====================================================================

include = ["signoff/lmac.limits.toml", "signoff/lmac_design.toml", "signoff/lmac_release1.toml"]
name    = "lmac"
design  = "design.json"

[vars]
results = "build/lmac"

# --------------------------------------------------------------------
# Footprint
# --------------------------------------------------------------------

# The chip's floorplan holds the outline, pins and pin order of release
# 1.1, which footprint_1_1.def records
[frozen]
start  = "signoff/footprint_1_1.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the block keeps the footprint of release 1.1 in the chip's floorplan"
