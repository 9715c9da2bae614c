# ====================================================================
# placed.sed
# Flipped RX SRAM, irq on the PHY edge, wide die
# ====================================================================

s/^\(    - u_rxs0\.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
/^    - irq + NET irq /,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* ) N ;/PLACED ( \1 360 ) S ;/

# The die is widened by 800 um to the west, so its north and south
# edges stay where the pin check looks for them
s/^DIEAREA ( 0 0 )/DIEAREA ( -800000 0 )/
