// ====================================================================
// lmac_ba_scoreboard.sv
// Block-ack receive windows and bitmaps
// ====================================================================

module lmac_ba_scoreboard (
  // Clock and reset
  input  logic        clk_mac,
  input  logic        scan_en,
  input  logic        mac_rst_n,

  // RX parser and TX builder
  input  logic        sb_load,
  input  logic [7:0]  sb_load_index,
  output logic        sb_held,
  output logic [7:0]  sb_held_index,
  output logic        sb_agreement,
  input  logic [11:0] sb_seq,
  input  logic        sb_seq_bar,
  input  logic        sb_mark,
  input  logic        sb_bar,
  input  logic        sb_check,
  input  logic        sb_release,
  output logic [11:0] sb_win_start,
  output logic [63:0] sb_bitmap,
  output logic        sb_clear_done,

  // Table access
  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [63:0] tbl_wdata,
  input  logic        tbl_sel,
  input  logic        tbl_req_sb,
  output logic        tbl_ack_sb,
  output logic [63:0] tbl_rdata_sb,

  // Window and bitmap macros
  output logic        window_mem_enable,
  output logic        window_mem_write,
  output logic [7:0]  window_mem_address,
  output logic [31:0] window_mem_write_data,
  input  logic [31:0] window_mem_read_data,
  output logic        bitmap_mem_enable,
  output logic        bitmap_mem_write,
  output logic [7:0]  bitmap_mem_address,
  output logic [63:0] bitmap_mem_write_data,
  input  logic [63:0] bitmap_mem_read_data
);

  // ==================================================================
  // Held copy
  // ==================================================================

  logic [31:0] held_window;
  logic [11:0] held_end;
  logic [5:0]  held_size_minus1;
  logic        held_loading;
  logic        held_valid;

  assign sb_win_start = held_window[11:0];
  assign sb_agreement = held_window[19];

  // Window size of 0 or above 64 is taken as 64
  function automatic logic [5:0] size_minus1_of(input logic [6:0] size);
    if (size == 7'd0 || size > 7'd64) begin
      return 6'd63;
    end
    return size[5:0] - 1'b1;
  endfunction

  // ==================================================================
  // Table command
  // ==================================================================

  // The register file's command is registered on entry because its nets
  // cross the block. It is held for the whole request, and a host access
  // starts one cycle later from the registered copy.
  logic        host_request;
  logic        host_write;
  logic [7:0]  host_index;
  logic        host_select;
  logic [63:0] host_data;
  logic [5:0]  host_size_minus1;
  logic [11:0] host_end;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      host_request     <= 1'b0;
      host_write       <= 1'b0;
      host_index       <= '0;
      host_select      <= 1'b0;
      host_data        <= '0;
      host_size_minus1 <= '0;
      host_end         <= '0;
    end else begin
      host_request     <= tbl_req_sb;
      host_write       <= tbl_write;
      host_index       <= tbl_index;
      host_select      <= tbl_sel;
      host_data        <= tbl_wdata;
      host_size_minus1 <= size_minus1_of(tbl_wdata[18:12]);
      host_end         <= tbl_wdata[11:0] + {6'd0, size_minus1_of(tbl_wdata[18:12])};
    end
  end

  // ==================================================================
  // Memory port schedule
  // ==================================================================

  logic [7:0] clear_index;
  logic       clear_active;
  logic       load_pending;
  logic [7:0] load_index;
  logic [1:0] load_stage;
  logic       writeback;
  logic       load_read;
  logic       load_request;
  logic [7:0] load_request_index;
  logic       host_pending;
  logic       host_served;
  logic       host_start;
  logic       host_held;
  logic       host_write_held;
  logic       window_write_ready;
  logic       mark_take;
  logic [1:0] host_read_stage;
  logic       host_read_sel;

  assign clear_active       = !sb_clear_done;
  assign load_request       = (sb_load && !(held_valid && sb_held_index == sb_load_index)) || load_pending;
  assign load_request_index = load_pending ? load_index : sb_load_index;
  assign host_pending       = host_request && !host_served && host_read_stage == 2'd0;

  // Priority: clear, write-back, load, host access
  always_comb begin
    writeback  = 1'b0;
    load_read  = 1'b0;
    host_start = 1'b0;
    if (!clear_active) begin
      if (sb_release && held_valid) begin
        writeback = 1'b1;
      end else if (load_request && held_valid) begin
        writeback = 1'b1;
      end else if (load_request && !held_loading) begin
        load_read = 1'b1;
      end else if (host_pending && !held_loading && !(host_write && host_held && (sb_check || mark_take))) begin
        host_start = 1'b1;
      end
    end
  end

  // A host write to the held entry waits in the cycle of a check and in
  // the cycle that takes its mark or slide, to keep the two apart
  assign host_write_held  = host_start && host_write && host_held;

  always_comb begin
    window_mem_enable     = 1'b0;
    window_mem_write      = 1'b0;
    window_mem_address    = '0;
    window_mem_write_data = '0;
    bitmap_mem_enable     = 1'b0;
    bitmap_mem_write      = 1'b0;
    bitmap_mem_address    = '0;
    bitmap_mem_write_data = '0;
    if (clear_active) begin
      window_mem_enable  = 1'b1;
      window_mem_write   = 1'b1;
      window_mem_address = clear_index;
      bitmap_mem_enable  = 1'b1;
      bitmap_mem_write   = 1'b1;
      bitmap_mem_address = clear_index;
    end else if (writeback) begin
      window_mem_enable     = 1'b1;
      window_mem_write      = 1'b1;
      window_mem_address    = sb_held_index;
      window_mem_write_data = held_window;
      bitmap_mem_enable     = 1'b1;
      bitmap_mem_write      = 1'b1;
      bitmap_mem_address    = sb_held_index;
      bitmap_mem_write_data = sb_bitmap;
    end else if (load_read) begin
      window_mem_enable  = 1'b1;
      window_mem_address = load_request_index;
      bitmap_mem_enable  = 1'b1;
      bitmap_mem_address = load_request_index;
    end else if (host_start) begin
      window_mem_enable     = !host_select;
      window_mem_write      = host_write;
      window_mem_address    = host_index;
      window_mem_write_data = host_data[31:0];
      bitmap_mem_enable     = host_select;
      bitmap_mem_write      = host_write;
      bitmap_mem_address    = host_index;
      bitmap_mem_write_data = host_data;
    end
  end

  // ==================================================================
  // Table clear, loads and host accesses
  // ==================================================================

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      clear_index     <= '0;
      sb_clear_done   <= 1'b0;
      load_pending    <= 1'b0;
      load_index      <= '0;
      load_stage      <= '0;
      held_loading    <= 1'b0;
      host_served     <= 1'b0;
      host_read_stage <= '0;
      host_read_sel   <= 1'b0;
      tbl_ack_sb      <= 1'b0;
    end else begin
      if (clear_active) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 8'd255) begin
          sb_clear_done <= 1'b1;
        end
      end

      if (load_read) begin
        load_pending <= 1'b0;
        load_index   <= load_request_index;
      end else if (load_request && !clear_active) begin
        load_pending <= 1'b1;
        load_index   <= load_request_index;
      end

      load_stage <= {load_stage[0], load_read};
      if (load_read) begin
        held_loading <= 1'b1;
      end else if (load_stage[1]) begin
        held_loading <= 1'b0;
      end

      // Host access: write acknowledged next cycle, read two cycles later
      tbl_ack_sb <= 1'b0;
      if (!host_request) begin
        host_served <= 1'b0;
      end
      host_read_stage <= {host_read_stage[0], 1'b0};
      if (host_start) begin
        host_served <= 1'b1;
        if (host_write || host_held) begin
          tbl_ack_sb <= 1'b1;
        end else begin
          host_read_stage <= 2'b01;
          host_read_sel   <= host_select;
        end
      end
      if (host_read_stage[1]) begin
        tbl_ack_sb <= 1'b1;
      end
    end
  end

  // Table read data
  //
  // The gate opens for every waiting host access rather than for the
  // started one, which keeps the port priority off its enable
  logic read_data_clk;

  lmac_clock_gate u_read_data_gate (
    .clk         (clk_mac),
    .enable      (host_pending || host_read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      tbl_rdata_sb <= '0;
    end else begin
      if (host_start) begin
        if (host_write) begin
          tbl_rdata_sb <= host_select ? host_data : {32'd0, host_data[31:0]};
        end else if (host_held) begin
          tbl_rdata_sb <= host_select ? sb_bitmap : {32'd0, held_window};
        end
      end
      if (host_read_stage[1]) begin
        tbl_rdata_sb <= host_read_sel ? bitmap_mem_read_data : {32'd0, window_mem_read_data};
      end
    end
  end

  // ==================================================================
  // Window update
  // ==================================================================

  // The outcome of a mark or a BlockAckReq slide is prepared over two
  // register stages, so that the late FCS result only selects it. The
  // request stage registers the sequence number's distances from the
  // window in every cycle but a check. The merge stage compares, shifts
  // and merges in the check cycle from the request kept there, so the
  // take in the next cycle sees the outcome of the cycle before the
  // check.
  //
  // The window operands are the held copy with this cycle's host write
  // applied. The copy is announced to the parser a cycle after it loads,
  // so the request is never stale when it is taken. The host write is
  // applied when it is ready, before the port priority decides whether it
  // starts, to keep the parser's load request off this path. A ready
  // write that does not start is held back by a write-back, a load or a
  // mark, and in each of these cases the next cycle takes no mark or
  // slide.
  //
  // The merge reads the held bitmap in the check cycle rather than a
  // registered copy. Checks lie at least a delimiter and a header apart,
  // and a host write to the held entry waits in the check cycle, so the
  // bitmap then equals that of the cycle before the check, host write
  // included, whenever the next cycle takes the outcome.
  logic [31:0] base_window;
  logic [11:0] base_end;
  logic [5:0]  base_size_minus1;
  logic [11:0] offset;
  logic [11:0] shift_amount;

  assign base_window      = window_write_ready ? host_data[31:0] : held_window;
  assign base_end         = window_write_ready ? host_end : held_end;
  assign base_size_minus1 = window_write_ready ? host_size_minus1 : held_size_minus1;
  assign offset           = sb_seq - base_window[11:0];
  assign shift_amount     = sb_seq_bar ? offset : sb_seq - base_end;

  // Request stage
  //
  // A window that moves starts at the sequence number for a slide, and
  // ends there for a mark ahead of it
  logic [11:0] request_offset;
  logic [5:0]  request_shift;
  logic        request_shift_out;
  logic [5:0]  request_size_minus1;
  logic        request_agreement;
  logic        request_bar;
  logic [11:0] candidate_start;
  logic [11:0] candidate_end;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      request_offset      <= '0;
      request_shift       <= '0;
      request_shift_out   <= 1'b0;
      request_size_minus1 <= '0;
      request_agreement   <= 1'b0;
      request_bar         <= 1'b0;
      candidate_start     <= '0;
      candidate_end       <= '0;
    end else if (!sb_check) begin
      request_offset      <= offset;
      request_shift       <= shift_amount[5:0];
      request_shift_out   <= shift_amount[11:6] != 6'd0;
      request_size_minus1 <= base_size_minus1;
      request_agreement   <= base_window[19];
      request_bar         <= sb_seq_bar;
      candidate_start     <= sb_seq_bar ? sb_seq : sb_seq - {6'd0, base_size_minus1};
      candidate_end       <= sb_seq_bar ? sb_seq + {6'd0, base_size_minus1} : sb_seq;
    end
  end

  // Merge stage
  //
  // A mark in the window sets its bit in place. A mark ahead of the
  // window shifts the bitmap and sets the window's last bit, and a slide
  // only shifts it.
  logic        in_window;
  logic        later;
  logic [63:0] shifted;
  logic [63:0] candidate_bitmap;
  logic        candidate_move;
  logic        candidate_change;

  assign in_window = request_offset[11:6] == 6'd0 && request_offset[5:0] <= request_size_minus1;
  assign later     = request_offset != 12'd0 && !request_offset[11];
  assign shifted   = request_shift_out ? 64'd0 : sb_bitmap >> request_shift;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      candidate_bitmap <= '0;
      candidate_move   <= 1'b0;
      candidate_change <= 1'b0;
    end else begin
      if (request_bar) begin
        candidate_bitmap <= shifted;
      end else if (in_window) begin
        candidate_bitmap <= sb_bitmap | (64'd1 << request_offset[5:0]);
      end else begin
        candidate_bitmap <= shifted | (64'd1 << request_size_minus1);
      end
      candidate_move   <= request_bar || !in_window;
      candidate_change <= request_agreement && (request_bar ? later : (in_window || !request_offset[11]));
    end
  end

  // The request is kept through the check, because the mark or slide
  // arrives a cycle later
  assign mark_take = (sb_mark || sb_bar) && sb_held && candidate_change;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      held_valid <= 1'b0;
      sb_held    <= 1'b0;
    end else begin
      sb_held <= held_valid && !writeback;
      if (writeback) begin
        held_valid <= 1'b0;
      end
      if (load_stage[1]) begin
        held_valid <= 1'b1;
      end
    end
  end

  // The command's index is compared with the held index a cycle early,
  // from the values that both registers take, to keep the compare off
  // the choice of the request's operands
  logic       held_valid_next;
  logic [7:0] held_index_next;

  assign held_valid_next = load_stage[1] || (held_valid && !writeback);
  assign held_index_next = load_stage[1] ? load_index : sb_held_index;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      host_held <= 1'b0;
    end else begin
      host_held <= held_valid_next && tbl_index == held_index_next;
    end
  end

  // A waiting host window write to the held entry, registered from the
  // next state of the command and the port, so that it selects the
  // request's operands straight from a register
  logic host_served_next;
  logic host_reading_next;

  assign host_served_next  = host_start || (host_request && host_served);
  assign host_reading_next = host_read_stage[0] || (host_start && !host_write && !host_held);

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      window_write_ready <= 1'b0;
    end else begin
      window_write_ready <= tbl_req_sb && tbl_write && !tbl_sel && !host_served_next && !host_reading_next
                         && held_valid_next && tbl_index == held_index_next;
    end
  end

  // Held window and bitmap
  //
  // The gate opens for any waiting host write and any mark or slide
  // request, so that the port priority, the index compare and the window
  // check stay off its enable
  logic held_clk;

  lmac_clock_gate u_held_gate (
    .clk         (clk_mac),
    .enable      (load_stage[1] || (host_pending && host_write) || sb_mark || sb_bar),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      sb_held_index    <= '0;
      held_window      <= '0;
      held_end         <= '0;
      held_size_minus1 <= '0;
      sb_bitmap        <= '0;
    end else begin
      if (load_stage[1]) begin
        sb_held_index    <= load_index;
        held_window      <= window_mem_read_data;
        held_end         <= window_mem_read_data[11:0] + {6'd0, size_minus1_of(window_mem_read_data[18:12])};
        held_size_minus1 <= size_minus1_of(window_mem_read_data[18:12]);
        sb_bitmap        <= bitmap_mem_read_data;
      end else if (host_write_held && host_select) begin
        sb_bitmap        <= host_data;
      end else if (host_write_held) begin
        held_window      <= host_data[31:0];
        held_end         <= host_end;
        held_size_minus1 <= host_size_minus1;
      end else if (mark_take) begin
        sb_bitmap <= candidate_bitmap;
        if (candidate_move) begin
          held_window[11:0] <= candidate_start;
          held_end          <= candidate_end;
        end
      end
    end
  end

endmodule
