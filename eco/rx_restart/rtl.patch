diff --git a/rtl/lmac.sv b/rtl/lmac.sv
index e68c53a..d424b9e 100644
--- a/rtl/lmac.sv
+++ b/rtl/lmac.sv
@@ -261,6 +261,7 @@ module lmac #(
   logic        rxw_last;
   logic [2:0]  rxw_bytes;
   logic        rxw_error;
+  logic        rxw_hold;
   logic        cca_busy;
   logic        rx_busy;
   logic        txw_valid;
@@ -560,6 +561,7 @@ module lmac #(
     .rxw_last        (rxw_last),
     .rxw_bytes       (rxw_bytes),
     .rxw_error       (rxw_error),
+    .rxw_hold        (rxw_hold),
     .cca_busy        (cca_busy),
     .rx_busy         (rx_busy),
     .ev_rx_lost      (ev_rx_lost),
@@ -588,6 +590,7 @@ module lmac #(
     .rxw_last            (rxw_last),
     .rxw_bytes           (rxw_bytes),
     .rxw_error           (rxw_error),
+    .rxw_hold            (rxw_hold),
     .cfg_rx_en           (cfg_rx_en),
     .cfg_promisc         (cfg_promisc),
     .cfg_mac_addr        (cfg_mac_addr),
diff --git a/rtl/lmac_phy_if.sv b/rtl/lmac_phy_if.sv
index 425ac18..b193844 100644
--- a/rtl/lmac_phy_if.sv
+++ b/rtl/lmac_phy_if.sv
@@ -35,6 +35,7 @@ module lmac_phy_if (
   output logic        rxw_last,
   output logic [2:0]  rxw_bytes,
   output logic        rxw_error,
+  input  logic        rxw_hold,
   output logic        cca_busy,
   output logic        rx_busy,
   output logic        ev_rx_lost,
@@ -180,7 +181,7 @@ module lmac_phy_if (
     .read_rst_n        (mac_rst_n),
     .read_hold         (bb_rst_in_mac),
     .read_valid        (rx_pop_valid),
-    .read_ready        (1'b1),
+    .read_ready        (!rxw_hold),
     .read_data         (rx_pop_entry),
     /* verilator lint_off PINCONNECTEMPTY */
     .read_valid_second (),
@@ -194,6 +195,7 @@ module lmac_phy_if (
   // ==================================================================
 
   logic        rx_lost;
+  logic        rx_pop;
   logic        rx_open;
   logic        rx_word_valid;
   logic        rx_word_start;
@@ -204,11 +206,14 @@ module lmac_phy_if (
   // A clk_bb reset in mid-PPDU closes it here with an error word
   assign rx_lost = bb_rst_in_mac && rx_open;
 
-  assign rx_word_valid = rx_pop_valid || rx_lost;
-  assign rx_word_start = rx_pop_valid && rx_pop_entry[37];
-  assign rx_word_last  = (rx_pop_valid && rx_pop_entry[36]) || rx_lost;
-  assign rx_word_error = (rx_pop_valid && rx_pop_entry[35]) || rx_lost;
-  assign rx_word_bytes = rx_pop_valid ? rx_pop_entry[34:32] : 3'd0;
+  // A word stays in the FIFO while the parser holds the words
+  assign rx_pop = rx_pop_valid && !rxw_hold;
+
+  assign rx_word_valid = rx_pop || rx_lost;
+  assign rx_word_start = rx_pop && rx_pop_entry[37];
+  assign rx_word_last  = (rx_pop && rx_pop_entry[36]) || rx_lost;
+  assign rx_word_error = (rx_pop && rx_pop_entry[35]) || rx_lost;
+  assign rx_word_bytes = rx_pop ? rx_pop_entry[34:32] : 3'd0;
 
   always_ff @(posedge clk_mac or negedge mac_rst_n) begin
     if (!mac_rst_n) begin
diff --git a/rtl/lmac_rx_parser.sv b/rtl/lmac_rx_parser.sv
index bf4861d..7ab3743 100644
--- a/rtl/lmac_rx_parser.sv
+++ b/rtl/lmac_rx_parser.sv
@@ -16,6 +16,7 @@ module lmac_rx_parser (
   input  logic        rxw_last,
   input  logic [2:0]  rxw_bytes,
   input  logic        rxw_error,
+  output logic        rxw_hold,
 
   // Configuration and time
   input  logic        cfg_rx_en,
@@ -829,8 +830,13 @@ module lmac_rx_parser (
 
   // A short MPDU can end before its entry is loaded, so a check that asked
   // for a load waits for sb_held on that entry, and the PPDU end waits
-  // behind it. A new word ends the wait, because it clears the flags that
-  // the check reads.
+  // behind it. A new word would clear the flags that the check reads, so
+  // the PHY interface holds the RX words while a check can wait. The hold
+  // starts with every PPDU word that meets a requested load, the end word
+  // included, because the word popped in the end word's cycle would reach
+  // the parser in the first cycle of the wait. It is taken from registers
+  // alone to keep it short, since it crosses to the FIFO's read side. Only
+  // the lost word of a clk_bb reset still ends a wait.
   //
   // The index compare is registered to keep it off the table port path.
   // sb_held is never high in the cycle after the held index changes, so
@@ -838,6 +844,7 @@ module lmac_rx_parser (
   assign check_wait  = check_due && sb_requested && !(sb_held && held_match) && !rxw_valid;
   assign check_valid = check_due && !check_wait;
   assign end_pending = end_due && !check_wait;
+  assign rxw_hold    = (rxw_valid && !rxw_start && (sb_requested || sb_load)) || check_wait;
 
   always_ff @(posedge clk_mac or negedge mac_rst_n) begin
     if (!mac_rst_n) begin
