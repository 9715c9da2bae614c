# ====================================================================
# lmac_eco_trial.toml
# Sign-off configuration of the metal-only ECO trial
# ====================================================================

include = ["signoff/lmac.limits.toml", "signoff/lmac_design.toml"]
name    = "lmac-eco-trial"
design  = "design.json"

# The base is the layout that the trial was patched on, and a trial on
# another base is judged with -D base=FOLDER
[vars]
results = "build/eco_trial"
base    = "build/lmac"

# --------------------------------------------------------------------
# Footprint
# --------------------------------------------------------------------

[frozen]
start  = "$base/final/lmac.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change keeps every cell, fill and pin of the release 1.2 layout, so that only metal and via masks are made again"
