// ====================================================================
// lmac_phy_if.sv
// PHY pins, RX and TX word FIFOs, CCA synchronizer
// ====================================================================

module lmac_phy_if (
  // Clocks and resets
  input  logic        clk_bb,
  input  logic        scan_en,
  input  logic        bb_rst_n,
  input  logic        bb_rst_request_n,
  input  logic        mac_rst_in_bb,
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        mac_rst_request_n,
  input  logic        bb_rst_in_mac,
  input  logic        bb_rst_in_tx,

  // PHY pins
  input  logic        phy_rx_start,
  input  logic [15:0] phy_rx_vector,
  input  logic        phy_rx_valid,
  input  logic [7:0]  phy_rx_data,
  input  logic        phy_rx_end,
  input  logic        phy_rx_error,
  output logic        phy_tx_start,
  output logic [24:0] phy_tx_vector,
  output logic        phy_tx_valid,
  input  logic        phy_tx_ready,
  output logic [7:0]  phy_tx_data,
  output logic        phy_tx_abort,
  input  logic        phy_cca,

  // RX words to the parser
  output logic        rxw_valid,
  output logic [31:0] rxw_data,
  output logic        rxw_start,
  output logic        rxw_last,
  output logic [2:0]  rxw_bytes,
  output logic        rxw_error,
  input  logic        rxw_hold,
  output logic        cca_busy,
  output logic        rx_busy,
  output logic        ev_rx_lost,

  // TX words from the builder
  input  logic        txw_valid,
  output logic        txw_ready,
  input  logic [31:0] txw_data,
  input  logic        txw_first,
  input  logic        txw_last,
  input  logic [2:0]  txw_bytes,
  output logic        tx_ppdu_done,
  output logic        tx_ppdu_aborted,
  output logic        tx_busy
);

  // RX entries are {start, last, error, bytes, data} and TX entries
  // {first, last, bytes, data}
  localparam int RX_WIDTH  = 38;
  localparam int TX_WIDTH  = 37;
  localparam int DONE_BITS = 3;

  // ==================================================================
  // RX input registers (clk_bb)
  // ==================================================================

  logic        rx_start_q;
  logic [15:0] rx_vector_q;
  logic        rx_valid_q;
  logic [7:0]  rx_data_q;
  logic        rx_end_q;
  logic        rx_error_q;

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      rx_start_q  <= 1'b0;
      rx_vector_q <= '0;
      rx_valid_q  <= 1'b0;
      rx_data_q   <= '0;
      rx_end_q    <= 1'b0;
      rx_error_q  <= 1'b0;
    end else begin
      rx_start_q  <= phy_rx_start;
      rx_vector_q <= phy_rx_vector;
      rx_valid_q  <= phy_rx_valid;
      rx_data_q   <= phy_rx_data;
      rx_end_q    <= phy_rx_end;
      rx_error_q  <= phy_rx_error;
    end
  end

  // ==================================================================
  // RX word packing (clk_bb)
  // ==================================================================

  logic                receiving;
  logic                overrun;
  logic [1:0]          pack_count;
  logic [31:0]         pack_data;
  logic [31:0]         pack_merged;
  logic [2:0]          pack_bytes;
  logic                rx_push;
  logic [RX_WIDTH-1:0] rx_push_entry;
  logic                rx_push_ready;

  // New byte merged into its lane
  always_comb begin
    pack_merged = pack_data;
    for (int lane = 0; lane < 4; lane++) begin
      if (pack_count == lane[1:0]) begin
        pack_merged[8*lane +: 8] = rx_data_q;
      end
    end
  end

  assign pack_bytes = {1'b0, pack_count} + {2'b00, rx_valid_q};

  // Word to write: start word, end word or full word
  always_comb begin
    rx_push       = 1'b0;
    rx_push_entry = '0;
    if (!mac_rst_in_bb) begin
      if (rx_start_q) begin
        rx_push       = 1'b1;
        rx_push_entry = {1'b1, 1'b0, 1'b0, 3'd0, 16'd0, rx_vector_q};
      end else if (receiving && rx_end_q) begin
        rx_push       = 1'b1;
        rx_push_entry = {1'b0, 1'b1, rx_error_q || overrun, pack_bytes, pack_merged};
      end else if (receiving && rx_valid_q && pack_count == 2'd3) begin
        rx_push       = 1'b1;
        rx_push_entry = {1'b0, 1'b0, 1'b0, 3'd4, pack_merged};
      end
    end
  end

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      receiving  <= 1'b0;
      overrun    <= 1'b0;
      pack_count <= '0;
      pack_data  <= '0;
    end else if (mac_rst_in_bb) begin
      receiving  <= 1'b0;
      overrun    <= 1'b0;
      pack_count <= '0;
    end else if (rx_start_q) begin
      receiving  <= 1'b1;
      overrun    <= 1'b0;
      pack_count <= '0;
    end else if (receiving) begin
      if (rx_push && !rx_push_ready) begin
        overrun <= 1'b1;
      end
      if (rx_end_q) begin
        receiving  <= 1'b0;
        pack_count <= '0;
      end else if (rx_valid_q) begin
        pack_data  <= pack_merged;
        pack_count <= pack_count + 1'b1;
      end
    end
  end

  // ==================================================================
  // RX FIFO
  // ==================================================================

  logic                rx_pop_valid;
  logic [RX_WIDTH-1:0] rx_pop_entry;

  lmac_async_fifo #(
    .WIDTH        (RX_WIDTH),
    .ADDRESS_BITS (3)
  ) u_rx_fifo (
    .write_clk         (clk_bb),
    .scan_en           (scan_en),
    .write_rst_n       (bb_rst_n),
    .write_hold        (mac_rst_in_bb),
    .write_valid       (rx_push),
    .write_ready       (rx_push_ready),
    .write_data        (rx_push_entry),
    .read_clk          (clk_mac),
    .read_rst_n        (mac_rst_n),
    .read_hold         (bb_rst_in_mac),
    .read_request_n    (mac_rst_request_n),
    .read_valid        (rx_pop_valid),
    .read_ready        (!rxw_hold),
    .read_data         (rx_pop_entry),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_valid_second (),
    .read_ready_second (1'b0),
    .read_data_second  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==================================================================
  // RX words (clk_mac)
  // ==================================================================

  logic        rx_lost;
  logic        rx_pop;
  logic        rx_open;
  logic        rx_word_valid;
  logic        rx_word_start;
  logic        rx_word_last;
  logic        rx_word_error;
  logic [2:0]  rx_word_bytes;

  // A clk_bb reset in mid-PPDU closes it here with an error word
  assign rx_lost = bb_rst_in_mac && rx_open;

  // A word stays in the FIFO while the parser holds the words
  assign rx_pop = rx_pop_valid && !rxw_hold;

  assign rx_word_valid = rx_pop || rx_lost;
  assign rx_word_start = rx_pop && rx_pop_entry[37];
  assign rx_word_last  = (rx_pop && rx_pop_entry[36]) || rx_lost;
  assign rx_word_error = (rx_pop && rx_pop_entry[35]) || rx_lost;
  assign rx_word_bytes = rx_pop ? rx_pop_entry[34:32] : 3'd0;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      rx_open    <= 1'b0;
      ev_rx_lost <= 1'b0;
    end else begin
      ev_rx_lost <= rx_lost;
      if (rx_lost) begin
        rx_open <= 1'b0;
      end else if (rx_word_start) begin
        rx_open <= 1'b1;
      end else if (rx_word_last) begin
        rx_open <= 1'b0;
      end
    end
  end

  // The words leave through a register, which keeps the FIFO read and
  // the parser's CRC in separate cycles. rx_busy is delayed with them.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      rxw_valid <= 1'b0;
      rxw_start <= 1'b0;
      rxw_last  <= 1'b0;
      rxw_error <= 1'b0;
      rxw_bytes <= '0;
      rxw_data  <= '0;
      rx_busy   <= 1'b0;
    end else begin
      rxw_valid <= rx_word_valid;
      rxw_start <= rx_word_start;
      rxw_last  <= rx_word_last;
      rxw_error <= rx_word_error;
      rxw_bytes <= rx_word_bytes;
      rxw_data  <= rx_pop_entry[31:0];
      rx_busy   <= rx_open;
    end
  end

  lmac_sync u_cca_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (phy_cca),
    .q     (cca_busy)
  );

  // ==================================================================
  // TX FIFO
  // ==================================================================

  logic                tx_push;
  logic                tx_pop_valid;
  logic                tx_pop;
  logic [TX_WIDTH-1:0] tx_pop_entry;
  logic                tx_second_valid;
  logic                tx_pop_second;
  logic [TX_WIDTH-1:0] tx_second_entry;

  assign tx_push = txw_valid && txw_ready;

  lmac_async_fifo #(
    .WIDTH        (TX_WIDTH),
    .ADDRESS_BITS (3)
  ) u_tx_fifo (
    .write_clk         (clk_mac),
    .scan_en           (scan_en),
    .write_rst_n       (mac_rst_n),
    .write_hold        (bb_rst_in_tx),
    .write_valid       (txw_valid),
    .write_ready       (txw_ready),
    .write_data        ({txw_first, txw_last, txw_bytes, txw_data}),
    .read_clk          (clk_bb),
    .read_rst_n        (bb_rst_n),
    .read_hold         (mac_rst_in_bb),
    .read_request_n    (bb_rst_request_n),
    .read_valid        (tx_pop_valid),
    .read_ready        (tx_pop),
    .read_data         (tx_pop_entry),
    .read_valid_second (tx_second_valid),
    .read_ready_second (tx_pop_second),
    .read_data_second  (tx_second_entry)
  );

  // ==================================================================
  // TX byte output (clk_bb)
  // ==================================================================

  logic                 tx_start_q;
  logic [24:0]          tx_vector_q;
  logic                 tx_valid_q;
  logic [7:0]           tx_data_q;
  logic                 tx_abort_q;
  logic                 head_first;
  logic                 in_ppdu;
  logic                 first_pending;
  logic                 on_pins;
  logic [23:0]          shift_data;
  logic [1:0]           shift_count;
  logic                 shift_last;
  logic                 output_last;
  logic                 output_free;
  logic                 take;
  logic                 take_last;
  logic                 word_load;
  logic [TX_WIDTH-2:0]  word_entry;
  logic                 word_last;
  logic [2:0]           word_bytes;
  logic [DONE_BITS-1:0] done_binary;
  logic [DONE_BITS-1:0] done_binary_next;
  logic [DONE_BITS-1:0] done_gray;

  // The outputs fall at once on the local reset request, and nothing
  // more is taken until the registers are cleared
  assign phy_tx_start  = tx_start_q && bb_rst_request_n;
  assign phy_tx_vector = tx_vector_q & {25{bb_rst_request_n}};
  assign phy_tx_valid  = tx_valid_q && bb_rst_request_n;
  assign phy_tx_data   = tx_data_q & {8{bb_rst_request_n}};
  assign phy_tx_abort  = tx_abort_q && bb_rst_request_n;

  assign head_first  = tx_pop_entry[36];
  assign take        = tx_valid_q && phy_tx_ready && bb_rst_request_n;
  assign take_last   = take && output_last;
  assign output_free = !tx_valid_q || take;

  // A vector word is taken once the previous PPDU has left the pins, and
  // a data word when the output register is free. Data words outside a
  // PPDU are left from one cut by a reset and are dropped at once. When
  // the first data word is visible with its vector word, both are read in
  // one cycle, which saves the clk_bb cycle that the response path lacks.
  always_comb begin
    tx_pop        = 1'b0;
    tx_pop_second = 1'b0;
    if (tx_pop_valid) begin
      if (head_first) begin
        tx_pop        = !in_ppdu && shift_count == 2'd0 && output_free;
        tx_pop_second = tx_pop && tx_second_valid && !tx_second_entry[36];
      end else if (!in_ppdu) begin
        tx_pop = 1'b1;
      end else begin
        tx_pop = shift_count == 2'd0 && output_free;
      end
    end
  end

  assign word_load  = tx_pop_second || (tx_pop && in_ppdu);
  assign word_entry = tx_pop_second ? tx_second_entry[TX_WIDTH-2:0] : tx_pop_entry[TX_WIDTH-2:0];
  assign word_last  = word_entry[35];
  assign word_bytes = word_entry[34:32];

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      tx_start_q    <= 1'b0;
      tx_vector_q   <= '0;
      tx_valid_q    <= 1'b0;
      tx_data_q     <= '0;
      tx_abort_q    <= 1'b0;
      in_ppdu       <= 1'b0;
      first_pending <= 1'b0;
      on_pins       <= 1'b0;
      shift_data    <= '0;
      shift_count   <= '0;
      shift_last    <= 1'b0;
      output_last   <= 1'b0;
    end else if (mac_rst_in_bb) begin
      // The vector stays valid through the abort strobe
      tx_start_q    <= 1'b0;
      tx_vector_q   <= on_pins ? tx_vector_q : '0;
      tx_valid_q    <= 1'b0;
      tx_abort_q    <= on_pins;
      in_ppdu       <= 1'b0;
      first_pending <= 1'b0;
      on_pins       <= 1'b0;
      shift_count   <= '0;
      shift_last    <= 1'b0;
      output_last   <= 1'b0;
    end else begin
      tx_abort_q   <= 1'b0;

      if (take_last) begin
        on_pins <= 1'b0;
      end

      if (output_free) begin
        if (shift_count != 2'd0) begin
          tx_valid_q   <= 1'b1;
          tx_start_q   <= 1'b0;
          tx_data_q    <= shift_data[7:0];
          output_last  <= shift_last && shift_count == 2'd1;
          shift_data   <= {8'd0, shift_data[23:8]};
          shift_count  <= shift_count - 1'b1;
        end else if (word_load) begin
          tx_valid_q    <= 1'b1;
          tx_start_q    <= first_pending || tx_pop_second;
          tx_data_q     <= word_entry[7:0];
          output_last   <= word_last && word_bytes == 3'd1;
          shift_data    <= word_entry[31:8];
          shift_count   <= word_bytes[1:0] - 1'b1;
          shift_last    <= word_last;
          first_pending <= 1'b0;
          on_pins       <= 1'b1;
        end else begin
          tx_valid_q   <= 1'b0;
          tx_start_q   <= 1'b0;
          output_last  <= 1'b0;
        end
      end

      if (tx_pop && head_first) begin
        tx_vector_q   <= tx_pop_entry[24:0];
        in_ppdu       <= !(tx_pop_second && word_last);
        first_pending <= !tx_pop_second;
      end else if (word_load && word_last) begin
        in_ppdu <= 1'b0;
      end
    end
  end

  // ==================================================================
  // PPDU completion count (clk_bb to clk_mac)
  // ==================================================================

  assign done_binary_next = done_binary + 1'b1;

  always_ff @(posedge clk_bb or negedge bb_rst_n) begin
    if (!bb_rst_n) begin
      done_binary <= '0;
      done_gray   <= '0;
    end else if (mac_rst_in_bb) begin
      done_binary <= '0;
      done_gray   <= '0;
    end else if (take_last) begin
      done_binary <= done_binary_next;
      done_gray   <= done_binary_next ^ (done_binary_next >> 1);
    end
  end

  logic [DONE_BITS-1:0] done_gray_in_mac;
  logic [DONE_BITS-1:0] seen_binary;
  logic [DONE_BITS-1:0] seen_binary_next;
  logic [DONE_BITS-1:0] seen_gray;
  logic [3:0]           written_count;
  logic [3:0]           completed_count;
  logic                 done_now;
  logic                 abort_now;

  lmac_gray_sync #(
    .WIDTH (DONE_BITS)
  ) u_done_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (done_gray),
    .q     (done_gray_in_mac)
  );

  assign seen_binary_next = seen_binary + 1'b1;
  assign seen_gray   = seen_binary ^ (seen_binary >> 1);
  assign tx_busy          = written_count != completed_count;

  // A clk_bb reset ends every PPDU still outstanding, one a cycle. The
  // count is not read once a clk_mac reset is requested, since clk_bb
  // clears it before this side is cleared.
  assign abort_now = bb_rst_in_tx && tx_busy;
  assign done_now  = !bb_rst_in_tx && mac_rst_request_n && done_gray_in_mac != seen_gray;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      seen_binary     <= '0;
      written_count   <= '0;
      completed_count <= '0;
      tx_ppdu_done    <= 1'b0;
      tx_ppdu_aborted <= 1'b0;
    end else begin
      tx_ppdu_done    <= done_now || abort_now;
      tx_ppdu_aborted <= abort_now;

      if (tx_push && txw_first) begin
        written_count <= written_count + 1'b1;
      end

      if (done_now || abort_now) begin
        completed_count <= completed_count + 1'b1;
      end

      if (bb_rst_in_tx) begin
        seen_binary <= '0;
      end else if (done_now) begin
        seen_binary <= seen_binary_next;
      end
    end
  end

endmodule
