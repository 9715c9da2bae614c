# ====================================================================
# placed.sed
# Flipped RX SRAM, irq on the PHY edge, wide die
# ====================================================================

s/^\(    - u_rxs0\.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) N ;/\1 FS ;/
# Pins are fixed where the floorplan places them in order, else placed
/^    - irq + NET irq /,/\(PLACED\|FIXED\) (/ s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* ) N ;/\1 ( \2 360 ) S ;/

# The die is widened by 800 um to the west, so its north and south
# edges stay where the pin check looks for them
s/^DIEAREA ( 0 0 )/DIEAREA ( -800000 0 )/
