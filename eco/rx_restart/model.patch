diff --git a/model/lmac_ref_pkg.sv b/model/lmac_ref_pkg.sv
--- a/model/lmac_ref_pkg.sv
+++ b/model/lmac_ref_pkg.sv
@@ -556,6 +556,24 @@ package lmac_ref_pkg;
     return offset < 64 && bitmap[offset];
   endfunction
 
+  // ==================================================================
+  // Quick restart
+  // ==================================================================
+
+  typedef enum int {
+    LAST_MPDU_KEPT,
+    LAST_MPDU_LOST
+  } restart_outcome_t;
+
+  // Outcome of the last MPDU of a PPDU by the clk_bb cycles from its
+  // phy_rx_end to the next phy_rx_start. A start in the cycle of the end
+  // takes the place of the end entry, which carries the FCS, so the PPDU
+  // closes as if with an error. From one cycle on the MPDU is checked,
+  // delivered, marked and answered as if no PPDU followed.
+  function automatic restart_outcome_t restart_outcome(int gap_cycles);
+    return gap_cycles >= 1 ? LAST_MPDU_KEPT : LAST_MPDU_LOST;
+  endfunction
+
   // ==================================================================
   // Recipient scoreboard
   // ==================================================================
