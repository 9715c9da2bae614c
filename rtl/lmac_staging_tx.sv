// ====================================================================
// lmac_staging_tx.sv
// TX staging regions and host stream adapter
// ====================================================================

module lmac_staging_tx (
  // Host clock
  input  logic        clk_sys,
  input  logic        scan_en,
  input  logic        sys_rst_n,
  input  logic        sys_rst_request_n,
  input  logic        mac_rst_in_sys,

  // Main clock
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        mac_rst_request_n,
  input  logic        sys_rst_in_mac,

  // Host transmit stream
  input  logic [63:0] s_axis_tx_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  s_axis_tx_tkeep,
  input  logic        s_axis_tx_tlast,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axis_tx_tvalid,
  output logic        s_axis_tx_tready,
  input  logic [1:0]  s_axis_tx_tdest,
  input  logic        s_axis_tx_tuser,

  // Even-word macro u_txs0
  output logic        txs0_a_enable,
  output logic        txs0_a_write,
  output logic [8:0]  txs0_a_address,
  output logic [31:0] txs0_a_write_data,
  input  logic [31:0] txs0_a_read_data,
  output logic        txs0_b_enable,
  output logic        txs0_b_write,
  output logic [8:0]  txs0_b_address,
  output logic [31:0] txs0_b_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] txs0_b_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // Odd-word macro u_txs1
  output logic        txs1_a_enable,
  output logic        txs1_a_write,
  output logic [8:0]  txs1_a_address,
  output logic [31:0] txs1_a_write_data,
  input  logic [31:0] txs1_a_read_data,
  output logic        txs1_b_enable,
  output logic        txs1_b_write,
  output logic [8:0]  txs1_b_address,
  output logic [31:0] txs1_b_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] txs1_b_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // Builder read port
  input  logic        stg_read,
  input  logic [1:0]  stg_read_region,
  input  logic        stg_read_align,
  output logic [31:0] stg_read_data,
  output logic [3:0]  stg_word_ready,
  input  logic        tx_cut,

  // Region pointers in beats and flush state, for the queue manager
  output logic [31:0] stg_write_beats,
  output logic [31:0] stg_read_beats,
  input  logic [31:0] stg_request_beats,
  output logic        stg_flushing
);

  localparam int REGIONS = 4;

  // ==================================================================
  // Host side (clk_sys)
  // ==================================================================

  logic        sys_hold;
  logic [1:0]  skid_count;
  logic        skid_head;
  logic [63:0] skid_data   [2];
  logic [1:0]  skid_dest   [2];
  logic        skid_marker [2];
  logic        flushing;
  logic [7:0]  write_pointer      [REGIONS];
  logic [7:0]  write_gray         [REGIONS];
  logic [7:0]  read_gray_sync     [REGIONS];
  logic [7:0]  read_pointer_sys   [REGIONS];
  logic        pop_beat;
  logic        store_beat;
  logic [1:0]  head_dest;
  logic [7:0]  head_used;
  logic        head_full;
  logic [0:0]  skid_tail;
  logic        stream_ready;

  assign sys_hold = mac_rst_in_sys;

  // Input skid buffer. Ready comes from a register and each beat is stored
  // before any decode, to keep the stream ports off internal paths.
  assign head_dest = skid_dest[skid_head];
  assign head_used = write_pointer[head_dest] - read_pointer_sys[head_dest];
  assign head_full = (head_used == 8'd128);
  assign skid_tail = skid_head + skid_count[0];

  always_comb begin
    pop_beat   = 1'b0;
    store_beat = 1'b0;
    if (skid_count != 2'd0) begin
      if (flushing || skid_marker[skid_head]) begin
        pop_beat = 1'b1;
      end else if (!head_full) begin
        pop_beat   = 1'b1;
        store_beat = 1'b1;
      end
    end
  end

  // Count and ready are formed for both outcomes of the port handshake,
  // which then only selects between them, since tvalid arrives late
  logic [1:0] skid_count_taken;
  logic [1:0] skid_count_idle;
  logic       ready_taken;
  logic       ready_idle;

  assign skid_count_taken = pop_beat ? skid_count : skid_count + 2'd1;
  assign skid_count_idle  = pop_beat ? skid_count - 2'd1 : skid_count;
  assign ready_taken      = pop_beat ? (skid_count != 2'd2) : (skid_count != 2'd1);
  assign ready_idle       = pop_beat || (skid_count != 2'd2);

  // Ready falls with rst_sys_n through the early reset request, since the
  // domain runs on for 8 cycles and a beat taken then would be lost
  assign s_axis_tx_tready = stream_ready & sys_rst_request_n;

  // The stream ports are read only inside these flip-flops. The simulator
  // can leave a continuous assignment of a port stale for a cycle when the
  // testbench drives it from a class task, and the beat would then be taken
  // with the next cycle's tuser and tdata.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      skid_count   <= 2'd0;
      skid_head    <= 1'b0;
      stream_ready <= 1'b0;
    end else if (sys_hold) begin
      skid_count   <= 2'd0;
      skid_head    <= 1'b0;
      stream_ready <= 1'b0;
    end else begin
      if (s_axis_tx_tvalid && s_axis_tx_tready) begin
        skid_count   <= skid_count_taken;
        stream_ready <= ready_taken;
      end else begin
        skid_count   <= skid_count_idle;
        stream_ready <= ready_idle;
      end
      if (pop_beat) begin
        skid_head <= ~skid_head;
      end
    end
  end

  // The tail entry is free whenever ready is high, so it takes the ports
  // in every such cycle and tvalid only counts the beat. This keeps
  // tvalid and the reset request off the 67 data enables.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        skid_data[entry]   <= 64'd0;
        skid_dest[entry]   <= 2'd0;
        skid_marker[entry] <= 1'b0;
      end
    end else if (stream_ready) begin
      skid_data[skid_tail]   <= s_axis_tx_tdata;
      skid_dest[skid_tail]   <= s_axis_tx_tdest;
      skid_marker[skid_tail] <= s_axis_tx_tuser;
    end
  end

  // Every reset of either side opens a flush, because the queue manager
  // then sends a flush request first. The next marker closes it.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      flushing <= 1'b1;
    end else if (sys_hold) begin
      flushing <= 1'b1;
    end else if (pop_beat && skid_marker[skid_head]) begin
      flushing <= 1'b0;
    end
  end

  // Region write pointers
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        write_pointer[region] <= 8'd0;
        write_gray[region]    <= 8'd0;
      end
    end else if (sys_hold) begin
      for (int region = 0; region < REGIONS; region++) begin
        write_pointer[region] <= 8'd0;
        write_gray[region]    <= 8'd0;
      end
    end else if (store_beat) begin
      write_pointer[head_dest] <= write_pointer[head_dest] + 8'd1;
      write_gray[head_dest]    <= (write_pointer[head_dest] + 8'd1) ^ ((write_pointer[head_dest] + 8'd1) >> 1);
    end
  end

  // Both macros at one address
  assign txs0_b_enable     = store_beat;
  assign txs0_b_write      = 1'b1;
  assign txs0_b_address    = {head_dest, write_pointer[head_dest][6:0]};
  assign txs0_b_write_data = skid_data[skid_head][31:0];
  assign txs1_b_enable     = store_beat;
  assign txs1_b_write      = 1'b1;
  assign txs1_b_address    = {head_dest, write_pointer[head_dest][6:0]};
  assign txs1_b_write_data = skid_data[skid_head][63:32];

  // ==================================================================
  // Builder side (clk_mac)
  // ==================================================================

  logic        mac_hold;
  logic [8:0]  word_pointer [REGIONS];
  logic [7:0]  read_gray    [REGIONS];
  logic [7:0]  write_gray_sync    [REGIONS];
  logic [7:0]  write_pointer_mac  [REGIONS];
  logic [8:0]  word_next    [REGIONS];
  logic [1:0]  read_odd_delay;
  logic        cut_seen;
  logic [1:0]  cut_region;
  logic [3:0]  discard;
  logic [3:0]  discard_step;
  logic [7:0]  discard_end  [REGIONS];

  assign mac_hold = sys_rst_in_mac;

  // Answers still due for a PPDU cut by a clk_bb reset are dropped. The
  // read pointer of its region steps one word a cycle, as reads would,
  // up to the request pointer that the queue manager held once it had
  // stopped the fetch, a cycle after the cut.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      cut_seen   <= 1'b0;
      cut_region <= 2'd0;
      discard    <= 4'd0;
      for (int region = 0; region < REGIONS; region++) begin
        discard_end[region] <= 8'd0;
      end
    end else if (mac_hold) begin
      cut_seen <= 1'b0;
      discard  <= 4'd0;
    end else begin
      cut_seen <= tx_cut;
      if (tx_cut) begin
        cut_region <= stg_read_region;
      end
      for (int region = 0; region < REGIONS; region++) begin
        if (!discard[region]) begin
          discard_end[region] <= stg_request_beats[8*region +: 8];
        end
        if (cut_seen && cut_region == 2'(region)) begin
          discard[region] <= 1'b1;
        end else if (word_pointer[region] == {discard_end[region], 1'b0}) begin
          discard[region] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      discard_step[region] = discard[region] & (word_pointer[region] != {discard_end[region], 1'b0})
                           & (write_pointer_mac[region] != word_pointer[region][8:1]);
    end
  end

  // Read and align steps
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      word_next[region] = word_pointer[region];
      if (stg_read_region == 2'(region)) begin
        if (stg_read) begin
          word_next[region] = word_pointer[region] + 9'd1;
        end else if (stg_read_align && word_pointer[region][0]) begin
          word_next[region] = word_pointer[region] + 9'd1;
        end
      end
      if (discard_step[region]) begin
        word_next[region] = word_pointer[region] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        word_pointer[region] <= 9'd0;
        read_gray[region]    <= 8'd0;
      end
    end else if (mac_hold) begin
      for (int region = 0; region < REGIONS; region++) begin
        word_pointer[region] <= 9'd0;
        read_gray[region]    <= 8'd0;
      end
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        word_pointer[region] <= word_next[region];
        read_gray[region]    <= word_next[region][8:1] ^ (word_next[region][8:1] >> 1);
      end
    end
  end

  // Macro read, even words in u_txs0
  assign txs0_a_enable     = stg_read & ~word_pointer[stg_read_region][0];
  assign txs0_a_write      = 1'b0;
  assign txs0_a_address    = {stg_read_region, word_pointer[stg_read_region][7:1]};
  assign txs0_a_write_data = 32'd0;
  assign txs1_a_enable     = stg_read & word_pointer[stg_read_region][0];
  assign txs1_a_write      = 1'b0;
  assign txs1_a_address    = {stg_read_region, word_pointer[stg_read_region][7:1]};
  assign txs1_a_write_data = 32'd0;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      read_odd_delay <= 2'd0;
    end else begin
      read_odd_delay <= {read_odd_delay[0], word_pointer[stg_read_region][0]};
    end
  end

  assign stg_read_data = read_odd_delay[1] ? txs1_a_read_data : txs0_a_read_data;

  // ==================================================================
  // Pointer crossings
  // ==================================================================

  // Gray counts step by one per cycle on both sides
  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    for (genvar index = 0; index < 8; index++) begin : g_bit
      lmac_sync u_write_sync (
        .clk   (clk_mac),
        .rst_n (mac_rst_n),
        .d     (write_gray[region][index]),
        .q     (write_gray_sync[region][index])
      );

      lmac_sync u_read_sync (
        .clk   (clk_sys),
        .rst_n (sys_rst_n),
        .d     (read_gray[region][index]),
        .q     (read_gray_sync[region][index])
      );
    end
  end

  // The queue manager asks for no data while a flush is open, so that a
  // second reset before the first marker leaves no stale answer behind it
  lmac_sync #(
    .RESET_VALUE (1'b1)
  ) u_flush_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (flushing),
    .q     (stg_flushing)
  );

  // Gray to binary, registered on each side. Each side keeps the pointer
  // it holds once its own reset is requested, because the other side
  // clears its pointer before this one is cleared, and the jump would be
  // taken as free space or new words.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        read_pointer_sys[region] <= 8'd0;
      end
    end else if (sys_rst_request_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        for (int index = 0; index < 8; index++) begin
          read_pointer_sys[region][index] <= ^(read_gray_sync[region] >> index);
        end
      end
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        write_pointer_mac[region] <= 8'd0;
      end
    end else if (mac_hold) begin
      for (int region = 0; region < REGIONS; region++) begin
        write_pointer_mac[region] <= 8'd0;
      end
    end else if (mac_rst_request_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        for (int index = 0; index < 8; index++) begin
          write_pointer_mac[region][index] <= ^(write_gray_sync[region] >> index);
        end
      end
    end
  end

  // Region status. A region that drops answers shows its read pointer
  // as its write pointer, which holds back the queue manager's offer of
  // the next PPDU of its AC until the drop has ended.
  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      stg_word_ready[region]           = (write_pointer_mac[region] != word_pointer[region][8:1]);
      stg_write_beats[8*region +: 8]   = discard[region] ? word_pointer[region][8:1] : write_pointer_mac[region];
      stg_read_beats[8*region +: 8]    = word_pointer[region][8:1];
    end
  end

endmodule
