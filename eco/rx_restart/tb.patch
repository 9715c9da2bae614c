diff --git a/tb/lmac_tb.sv b/tb/lmac_tb.sv
--- a/tb/lmac_tb.sv
+++ b/tb/lmac_tb.sv
@@ -3179,6 +3179,9 @@ module lmac_tb;
       feed(AC_VI, 2, 5, 32, 8, 200, 8);
       wait_tx_idle(400000.0);
       check_ring(AC_VI, 50000.0);
+
+      // Quick restarts after short MPDUs under an agreement
+      quick_restart_cases(0);
       check_counters(0);
     endtask
 
@@ -3210,6 +3213,11 @@ module lmac_tb;
                      "peer table");
       end
 
+      // Data words written straight after a read of each table
+      for (int table_id = TABLE_DESC; table_id <= TABLE_BITMAP; table_id++) begin
+        table_data_after_read(table_id, 0);
+      end
+
       // Every peer found, a colliding stranger not
       foreach (addresses[i]) begin
         send_ppdu(append_fcs(data_mpdu(OWN_ADDRESS, addresses[i], OWN_ADDRESS, i, 1'b0, 0, 0, 1'b0,
@@ -3864,6 +3872,183 @@ module lmac_tb;
       end
     endtask
 
+    // ==================================================================
+    // Quick restart
+    // ==================================================================
+
+    // The first clk_bb edge in a phase window, as phy_receive finds it
+    task automatic wait_rx_phase(real phase_ns);
+      int waited;
+      waited = 0;
+      @(posedge clk_bb);
+      while (!($realtime - rise_time[DOMAIN_MAC] >= phase_ns &&
+               $realtime - rise_time[DOMAIN_MAC] < phase_ns + mac_period / RX_PHASES)) begin
+        @(posedge clk_bb);
+        if (++waited > 32) begin
+          fail($sformatf("bench: no clk_bb edge at clk_mac phase %0.3f ns", phase_ns));
+        end
+      end
+    endtask
+
+    // The last byte and phy_rx_end of the first PPDU share their cycle
+    // with phy_rx_start of the next. The model takes only the next PPDU,
+    // because nothing of the first may be delivered, marked or answered.
+    // A response to the first would reach the next one's check_response
+    // and fail there.
+    task automatic receive_cut_by_start(octets_t psdu, real phase_ns, octets_t next_psdu);
+      bit responded;
+      wait_rx_phase(phase_ns);
+      bb_drive.rx_start  = 1'b1;
+      bb_drive.rx_vector = {1'b0, 7'd5, 8'd180};
+      @(posedge clk_bb);
+      bb_drive.rx_start = 1'b0;
+      foreach (psdu[i]) begin
+        bb_drive.rx_valid = 1'b1;
+        bb_drive.rx_data  = psdu[i];
+        if (i < psdu.size() - 1) begin
+          @(posedge clk_bb);
+        end
+      end
+      bb_drive.rx_end = 1'b1;
+      phy_immediate   = 1'b1;
+      receive_ppdu(next_psdu, 1'b0, -1, 1'b0, -1, responded);
+    endtask
+
+    // A PPDU started in a clk_mac phase window, then next_psdu with its
+    // phy_rx_start gap clk_bb cycles after the first phy_rx_end. The
+    // first response is timed here from its own last byte, because
+    // check_response measures from the latest byte, which is then one
+    // of the second PPDU.
+    task automatic receive_restart(octets_t psdu, bit aggregate, int gap, real phase_ns,
+                                   octets_t next_psdu);
+      medium_acquire();
+      if (restart_outcome(gap) == LAST_MPDU_LOST) begin
+        receive_cut_by_start(psdu, phase_ns, next_psdu);
+      end else begin
+        rx_phase_ns = phase_ns;
+        fork
+          begin
+            bit responded;
+            receive_ppdu(psdu, aggregate, -1, 1'b0, -1, responded);
+          end
+          begin
+            bit responded;
+            while (!phy_rx_start) @(posedge clk_bb);
+            rx_phase_ns = -1.0;
+            do begin
+              @(posedge clk_bb);
+            end while (!phy_rx_end);
+            repeat (gap - 1) @(posedge clk_bb);
+            phy_immediate = 1'b1;
+            receive_ppdu(next_psdu, 1'b0, -1, 1'b0, -1, responded);
+          end
+          begin
+            real end_time;
+            while (!phy_rx_start) @(posedge clk_bb);
+            do begin
+              @(posedge clk_bb);
+            end while (!phy_rx_end);
+            end_time = $realtime;
+            while (!phy_tx_start && $realtime < end_time + latency_limit()) @(posedge clk_bb);
+            if (!phy_tx_start || $realtime - end_time > latency_limit() + 0.001) begin
+              fail($sformatf("no response within %0.3f ns of a PPDU restarted after %0d clk_bb cycles",
+                             latency_limit(), gap));
+            end
+          end
+        join
+      end
+      medium_release();
+    endtask
+
+    // One quick restart on the agreement of peer 3 and TID 1, with the
+    // mark read back by a BlockAckReq and from the tables
+    task automatic restart_case(int variant, int gap, real phase_ns, int sequence_number);
+      frames_t frames;
+      octets_t short_mpdu;
+      octets_t psdu;
+      int      index;
+      string   what;
+      index      = 3 * 8 + 1;
+      short_mpdu = append_fcs(data_mpdu(OWN_ADDRESS, peer_address(3), OWN_ADDRESS, sequence_number, 1'b1,
+                                        1, 0, 1'b0, 300, 26, 9200 + sequence_number));
+      if (variant == 2) begin
+        frames.push_back(append_fcs(data_mpdu(OWN_ADDRESS, peer_address(3), OWN_ADDRESS, sequence_number,
+                                              1'b1, 2, 0, 1'b0, 300, 96, 9600 + sequence_number)));
+      end
+      frames.push_back(short_mpdu);
+      psdu = short_mpdu;
+
+      // The last subframe goes without padding, as IEEE 802.11n allows,
+      // so that its FCS ends two bytes after its QoS control word as in a
+      // lone MPDU. With padding the held copy is loaded before its end.
+      if (variant == 2 || variant == 4) begin
+        psdu = build_ampdu(frames);
+        void'(psdu.pop_back());
+        void'(psdu.pop_back());
+      end
+      what = $sformatf("quick restart variant %0d, %0d clk_bb cycles, clk_mac phase %0.3f ns, SN %0d",
+                       variant, gap, phase_ns, sequence_number);
+      if (trace) begin
+        $display("TRACE %0.1f %s", $realtime, what);
+      end
+      receive_restart(psdu, variant == 2 || variant == 4, gap, phase_ns,
+                      plain_frame(OWN_ADDRESS, 0, sequence_number, 100, 80));
+      wait_rx_drained(50000.0);
+      if (in_bitmap(sequence_number, recipient.start[index], recipient.bitmap[index]) !=
+          (restart_outcome(gap) == LAST_MPDU_KEPT)) begin
+        fail({"bench: model mark does not follow the restart rule, ", what});
+      end
+      send_ppdu(append_fcs(bar_mpdu(OWN_ADDRESS, peer_address(3), 1, recipient.start[index], 300)), 1'b0);
+      check_entry(index, what);
+    endtask
+
+    // Quick restarts after a short MPDU whose check waits for the held
+    // copy of its entry. Variant 0 runs all of them.
+    //   1  lone QoS MPDU of 30 bytes, gaps 1 to 4, eight clk_mac phases
+    //   2  A-MPDU whose last MPDU, of 30 bytes, follows one of TID 2
+    //      without agreement, gaps 1 to 4, four phases
+    //   3  lone MPDU of 30 bytes cut by phy_rx_start in its end cycle
+    //   4  A-MPDU of one MPDU of 30 bytes, whose BlockAck is still to
+    //      be sent when the next PPDU starts, gaps 1 to 8, four phases
+    task automatic quick_restart_cases(int only_variant);
+      int sequence_number;
+      sequence_number = 300;
+      set_agreement(3, 1, sequence_number, 64);
+      for (int variant = 1; variant <= 4; variant++) begin
+        int first_gap;
+        int last_gap;
+        int phase_step;
+        if (only_variant != 0 && variant != only_variant) begin
+          continue;
+        end
+        first_gap  = variant == 3 ? 0 : 1;
+        last_gap   = variant == 3 ? 0 : (variant == 4 ? 8 : 4);
+        phase_step = variant == 1 ? 1 : (variant == 3 ? 4 : 2);
+        for (int gap = first_gap; gap <= last_gap; gap++) begin
+          for (int step = 0; step < RX_PHASES; step += phase_step) begin
+            restart_case(variant, gap, step * mac_period / RX_PHASES, sequence_number);
+            sequence_number++;
+          end
+        end
+      end
+    endtask
+
+    // TABLE_DATA0 and TABLE_DATA1 written as soon as a table read has
+    // answered read back as written, and the entry keeps its value
+    task automatic table_data_after_read(int table_id, int index);
+      logic [63:0] value;
+      table_read(table_id, index, value);
+      while (table_busy) @(posedge clk_cfg);
+      table_busy = 1'b1;
+      reg_write(REG_TABLE_CMD, {15'd0, 1'b0, 6'd0, 2'(table_id), 8'(index)});
+      reg_write(REG_TABLE_DATA0, ~value[31:0]);
+      reg_write(REG_TABLE_DATA1, ~value[63:32]);
+      reg_expect(REG_TABLE_DATA0, ~value[31:0], "TABLE_DATA0 written straight after a table read");
+      reg_expect(REG_TABLE_DATA1, ~value[63:32], "TABLE_DATA1 written straight after a table read");
+      table_busy = 1'b0;
+      table_expect(table_id, index, value, "entry after its data words were written without a command");
+    endtask
+
     // ==================================================================
     // Template lock
     // ==================================================================
@@ -4231,6 +4416,7 @@ module lmac_tb;
       "template":        run.test_template();
       "lone_mpdu":       begin run.add_peers(4); run.lone_mpdu_case(case_variant); run.check_counters(0); end
       "mixed_entries":   begin run.add_peers(4); run.mixed_entry_case(case_variant); run.check_counters(0); end
+      "quick_restart":   begin run.add_peers(4); run.quick_restart_cases(case_variant); run.check_counters(0); end
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
     if (response_queue.size() != 0) begin
