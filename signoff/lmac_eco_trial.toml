# ====================================================================
# lmac_eco_trial.toml
# Sign-off configuration of the metal-only ECO trial
# ====================================================================

include = ["signoff/lmac135.limits.toml", "signoff/lmac_design.toml", "signoff/lmac_release2.toml",
           "signoff/lmac_benches.toml"]
name    = "lmac135-eco-trial"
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
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change keeps every cell, fill and pin of the base layout, and the wiring of Metal5 and above, so that only the masks of Metal1 to Metal4 and Via1 to Via3 are made again"
