# ====================================================================
# placed.sed
# Flipped RX SRAM and irq on the PHY edge
# ====================================================================

s/^\(    - u_rxs0\.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
/^    - irq + NET irq /,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* ) N ;/PLACED ( \1 360 ) S ;/
