# ====================================================================
# chains.sed
# One ordinary flip-flop left out of its chain
# ====================================================================

# The tenth cell of chain 3, a clk_mac flip-flop far from any domain
# change, is dropped from the listing
/^3 \+9 \+sg13g2_sdfrbpq_1 /d
