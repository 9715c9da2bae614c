# phy_cca moved one track east in the abstract
/^  PIN phy_cca$/,/^  END phy_cca$/s/RECT  1430.78 0 1430.98 0.72 ;/RECT  1431.26 0 1431.46 0.72 ;/
