# ====================================================================
# lmac_rx_restart.toml
# Sign-off configuration of the rx_restart metal-only ECO
# ====================================================================

include = ["signoff/lmac.limits.toml", "signoff/lmac_design.toml", "signoff/lmac_release1.toml"]
name    = "lmac-rx-restart"

# The patched copy of the sources, which make writes from eco/rx_restart
design = "$source/design.json"

[vars]
results = "build/rx_restart"
source  = "build/rx_restart/src"
base    = "build/lmac"

# --------------------------------------------------------------------
# Footprint and masks
# --------------------------------------------------------------------

# The ECO is carried into the release 1.2 layout by spare cells and the
# wiring below Metal5, so that only the masks from Metal1 to Metal4 and
# Via1 to Via3 are made again
[frozen]
start  = "$base/final/lmac.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change of the release 1.2 layout keeps every cell, fill, pin and the wiring from Metal5 up"
