// ====================================================================
// lmac_staging_rx.sv
// RX frame store, fetch requests and host RX stream
// ====================================================================

module lmac_staging_rx (
  // Clocks and resets
  input  logic        clk_mac,
  input  logic        scan_en,
  input  logic        mac_rst_n,
  input  logic        sys_rst_in_mac,
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        sys_rst_request_n,
  input  logic        mac_rst_in_sys,

  // RX parser
  input  logic        stg_open,
  input  logic        stg_word_valid,
  input  logic [31:0] stg_word_data,
  input  logic        stg_commit,
  input  logic [63:0] stg_status,
  output logic        stg_fits,
  output logic        stg_cut,
  output logic        ev_rx_lost_sys,

  // Fetch requests from the queue manager
  input  logic        fetch_valid,
  output logic        fetch_ready,
  // Fetch request bits 62:40 are 0 by format and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] fetch_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Host RX stream
  output logic [63:0] m_axis_rx_tdata,
  output logic [7:0]  m_axis_rx_tkeep,
  output logic        m_axis_rx_tvalid,
  input  logic        m_axis_rx_tready,
  output logic        m_axis_rx_tlast,
  output logic        m_axis_rx_tdest,
  output logic        m_axis_rx_tuser,

  // Frame store macros, even words in u_rxs0 and odd words in u_rxs1
  output logic        rxs0_mem_a_enable,
  output logic        rxs0_mem_a_write,
  output logic [8:0]  rxs0_mem_a_address,
  output logic [31:0] rxs0_mem_a_write_data,
  output logic        rxs0_mem_b_enable,
  output logic [8:0]  rxs0_mem_b_address,
  input  logic [31:0] rxs0_mem_b_read_data,
  output logic        rxs1_mem_a_enable,
  output logic        rxs1_mem_a_write,
  output logic [8:0]  rxs1_mem_a_address,
  output logic [31:0] rxs1_mem_a_write_data,
  output logic        rxs1_mem_b_enable,
  output logic [8:0]  rxs1_mem_b_address,
  input  logic [31:0] rxs1_mem_b_read_data
);

  localparam int BEAT_BITS  = 10;
  localparam int FRAME_BITS = 9;
  localparam int FETCH_BITS = 41;
  localparam int QUEUE_SIZE = 4;

  logic [BEAT_BITS-1:0]  issue_gray;
  logic [FRAME_BITS-1:0] sent_gray;

  // ==================================================================
  // Frame writer (clk_mac)
  // ==================================================================

  logic [BEAT_BITS-2:0]  frame_start;
  logic [BEAT_BITS-1:0]  frame_next;
  logic [BEAT_BITS-1:0]  written_end;
  logic [BEAT_BITS-1:0]  open_start;
  logic [BEAT_BITS:0]    word_pointer;
  logic [BEAT_BITS:0]    word_pointer_next;
  logic [BEAT_BITS-1:0]  committed;
  logic [BEAT_BITS-1:0]  freed_gray;
  logic [BEAT_BITS-1:0]  freed_binary;
  logic [BEAT_BITS-1:0]  room_difference;
  logic                  room;
  logic                  overflow;
  logic                  cut;
  logic                  word_write;
  logic                  commit_accept;
  logic                  status_write;
  logic [BEAT_BITS-2:0]  status_beat;
  logic [63:0]           status_value;
  logic [FRAME_BITS-1:0] committed_frames;
  logic                  hold_seen;
  logic [FRAME_BITS-1:0] lost_count;
  logic [FRAME_BITS-1:0] sent_frames_gray;
  logic [FRAME_BITS-1:0] sent_frames_binary;

  lmac_gray_sync #(
    .WIDTH (BEAT_BITS)
  ) u_freed_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (issue_gray),
    .q     (freed_gray)
  );

  lmac_gray_sync #(
    .WIDTH (FRAME_BITS)
  ) u_sent_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (sent_gray),
    .q     (sent_frames_gray)
  );

  assign stg_cut       = cut || sys_rst_in_mac;
  assign word_write    = stg_word_valid && room && !overflow && !stg_cut;
  assign stg_fits      = !overflow && !stg_cut && !(stg_word_valid && !room);
  assign commit_accept = stg_commit && stg_fits;

  // A frame runs from its status beat to the beat holding its last word,
  // FCS included, so the next one starts after that beat
  assign open_start = status_write ? written_end : frame_next;

  always_comb begin
    if (stg_open) begin
      word_pointer_next = {open_start + 1'b1, 1'b0};
    end else if (word_write) begin
      word_pointer_next = word_pointer + 1'b1;
    end else begin
      word_pointer_next = word_pointer;
    end
  end

  // The beat of the next word is free when it lies less than a whole
  // store ahead of the freed pointer. That pointer only grows, so the
  // synchronized value, a few cycles old, errs on the safe side.
  assign room_difference = word_pointer_next[BEAT_BITS:1] - freed_binary;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      written_end        <= '0;
      freed_binary       <= '0;
      sent_frames_binary <= '0;
      room               <= 1'b0;
      status_write       <= 1'b0;
      status_beat        <= '0;
      status_value       <= '0;
      committed_frames   <= '0;
      hold_seen          <= 1'b0;
      lost_count         <= '0;
      ev_rx_lost_sys     <= 1'b0;
    end else begin
      for (int index = 0; index < BEAT_BITS; index++) begin
        freed_binary[index] <= ^(freed_gray >> index);
      end
      for (int index = 0; index < FRAME_BITS; index++) begin
        sent_frames_binary[index] <= ^(sent_frames_gray >> index);
      end

      hold_seen      <= sys_rst_in_mac;
      ev_rx_lost_sys <= 1'b0;

      // Frames still in the store when clk_sys resets are counted one a cycle
      if (sys_rst_in_mac && !hold_seen) begin
        lost_count <= committed_frames - sent_frames_binary;
      end else if (lost_count != '0) begin
        lost_count     <= lost_count - 1'b1;
        ev_rx_lost_sys <= 1'b1;
      end else if (stg_commit && stg_cut) begin
        ev_rx_lost_sys <= 1'b1;
      end

      if (sys_rst_in_mac) begin
        written_end      <= '0;
        room             <= 1'b0;
        status_write     <= 1'b0;
        committed_frames <= '0;
      end else begin
        written_end <= word_pointer_next[BEAT_BITS:1] + {{(BEAT_BITS-1){1'b0}}, word_pointer_next[0]};
        room        <= !room_difference[BEAT_BITS-1];

        // The status is taken in every cycle and written only with
        // status_write, which leaves the late commit few registers to enable
        status_write <= commit_accept;
        status_beat  <= frame_start;
        status_value <= stg_status;
        if (commit_accept) begin
          committed_frames <= committed_frames + 1'b1;
        end
      end
    end
  end

  // Word pointer, frame start and flags
  //
  // These change only on a frame open, a staging word or a clk_sys reset.
  // The gate opens on stg_word_valid rather than on word_write, so that
  // room and the cut flags stay off its enable.
  logic writer_clk;

  lmac_clock_gate u_writer_gate (
    .clk         (clk_mac),
    .enable      (sys_rst_in_mac || stg_open || stg_word_valid),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      frame_start  <= '0;
      word_pointer <= '0;
      overflow     <= 1'b0;
      cut          <= 1'b0;
    end else if (sys_rst_in_mac) begin
      frame_start  <= '0;
      word_pointer <= '0;
      cut          <= 1'b1;
    end else begin
      word_pointer <= word_pointer_next;

      if (stg_open) begin
        frame_start <= open_start[BEAT_BITS-2:0];
        overflow    <= 1'b0;
        cut         <= 1'b0;
      end else if (stg_word_valid && !room) begin
        overflow <= 1'b1;
      end
    end
  end

  // End of the committed frames
  logic frame_end_clk;

  lmac_clock_gate u_frame_end_gate (
    .clk         (clk_mac),
    .enable      (sys_rst_in_mac || status_write),
    .test_enable (scan_en),
    .gated_clk   (frame_end_clk)
  );

  always_ff @(posedge frame_end_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      frame_next <= '0;
      committed  <= '0;
    end else if (sys_rst_in_mac) begin
      frame_next <= '0;
      committed  <= '0;
    end else begin
      frame_next <= written_end;
      committed  <= written_end;
    end
  end

  // Word writes alternate between the even and odd store; the status
  // beat goes to both at once, one cycle after the commit
  always_comb begin
    rxs0_mem_a_enable     = 1'b0;
    rxs0_mem_a_write      = 1'b0;
    rxs0_mem_a_address    = word_pointer[BEAT_BITS-1:1];
    rxs0_mem_a_write_data = stg_word_data;
    rxs1_mem_a_enable     = 1'b0;
    rxs1_mem_a_write      = 1'b0;
    rxs1_mem_a_address    = word_pointer[BEAT_BITS-1:1];
    rxs1_mem_a_write_data = stg_word_data;
    if (status_write) begin
      rxs0_mem_a_enable     = 1'b1;
      rxs0_mem_a_write      = 1'b1;
      rxs0_mem_a_address    = status_beat;
      rxs0_mem_a_write_data = status_value[31:0];
      rxs1_mem_a_enable     = 1'b1;
      rxs1_mem_a_write      = 1'b1;
      rxs1_mem_a_address    = status_beat;
      rxs1_mem_a_write_data = status_value[63:32];
    end else if (word_write) begin
      rxs0_mem_a_enable = !word_pointer[0];
      rxs0_mem_a_write  = !word_pointer[0];
      rxs1_mem_a_enable = word_pointer[0];
      rxs1_mem_a_write  = word_pointer[0];
    end
  end

  // ==================================================================
  // Commit crossing (clk_mac to clk_sys)
  // ==================================================================

  // The committed pointer jumps by a whole frame, so it crosses as a held
  // value qualified by a request toggle, never as a Gray pointer
  logic [BEAT_BITS-1:0] commit_held;
  logic                 commit_request;
  logic                 commit_request_in_sys;
  logic                 commit_acknowledge;
  logic                 commit_acknowledge_in_mac;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      commit_held    <= '0;
      commit_request <= 1'b0;
    end else if (sys_rst_in_mac) begin
      commit_held    <= '0;
      commit_request <= 1'b0;
    end else if (commit_request == commit_acknowledge_in_mac && commit_held != committed) begin
      commit_held    <= committed;
      commit_request <= !commit_request;
    end
  end

  lmac_sync u_request_sync (
    .clk   (clk_sys),
    .rst_n (sys_rst_n),
    .d     (commit_request),
    .q     (commit_request_in_sys)
  );

  lmac_sync u_acknowledge_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_in_mac)
  );

  // ==================================================================
  // Fetch request FIFO (clk_mac to clk_sys)
  // ==================================================================

  logic                  fetch_out_valid;
  logic                  fetch_out_ready;
  logic [FETCH_BITS-1:0] fetch_out_data;

  lmac_async_fifo #(
    .WIDTH        (FETCH_BITS),
    .ADDRESS_BITS (2)
  ) u_fetch_fifo (
    .write_clk         (clk_mac),
    .scan_en           (scan_en),
    .write_rst_n       (mac_rst_n),
    .write_hold        (sys_rst_in_mac),
    .write_valid       (fetch_valid),
    .write_ready       (fetch_ready),
    .write_data        ({fetch_data[63], fetch_data[39:0]}),
    .read_clk          (clk_sys),
    .read_rst_n        (sys_rst_n),
    .read_hold         (mac_rst_in_sys),
    .read_request_n    (sys_rst_request_n),
    .read_valid        (fetch_out_valid),
    .read_ready        (fetch_out_ready),
    .read_data         (fetch_out_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .read_valid_second (),
    .read_ready_second (1'b0),
    .read_data_second  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==================================================================
  // Store reader (clk_sys)
  // ==================================================================

  logic [BEAT_BITS-1:0]  committed_sys;
  logic [BEAT_BITS-1:0]  issue_pointer;
  logic [BEAT_BITS-1:0]  issue_pointer_next;
  logic                  issue;
  logic [1:0]            read_stage;
  logic [2:0]            queue_count;
  logic [2:0]            in_flight;
  logic                  expect_status;
  logic                  skip_next;
  logic                  skip_pending;
  logic                  arrival_skip;
  logic [9:0]            beats_left;
  logic [7:0]            last_keep;
  logic [FRAME_BITS-1:0] sent_binary;
  logic [FRAME_BITS-1:0] sent_binary_next;

  logic [63:0] queue_data [QUEUE_SIZE];
  logic [7:0]  queue_keep [QUEUE_SIZE];
  logic        queue_last [QUEUE_SIZE];
  logic [1:0]  queue_write_index;
  logic [1:0]  queue_read_index;
  logic        queue_push;
  logic        queue_pop;
  logic [63:0] arrival_data;
  logic [7:0]  arrival_keep;
  logic        arrival_last;
  logic [11:0] arrival_length;
  logic [9:0]  arrival_beats;

  logic in_packet;

  // No read is issued once a clk_sys reset is requested, because clk_mac
  // clears its commit request first and the reader would take that as a
  // new commit
  assign in_flight          = {2'b00, read_stage[0]} + {2'b00, read_stage[1]};
  assign issue              = !mac_rst_in_sys && sys_rst_request_n && issue_pointer != committed_sys
                           && queue_count + in_flight < 3'(QUEUE_SIZE);
  assign issue_pointer_next = issue_pointer + 1'b1;

  assign rxs0_mem_b_enable  = issue;
  assign rxs0_mem_b_address = issue_pointer[BEAT_BITS-2:0];
  assign rxs1_mem_b_enable  = issue;
  assign rxs1_mem_b_address = issue_pointer[BEAT_BITS-2:0];

  // Beat arriving from the store, tagged by its place in the frame
  assign arrival_data   = {rxs1_mem_b_read_data, rxs0_mem_b_read_data};
  assign arrival_length = arrival_data[11:0];
  assign arrival_beats  = 10'(({1'b0, arrival_length} + 13'd7) >> 3);
  assign queue_push     = read_stage[1] && !mac_rst_in_sys && !skip_next;

  // The beat after the last data beat is dropped when it holds FCS bytes only
  assign arrival_skip = arrival_length[2:0] == 3'd0 || arrival_length[2:0] > 3'd4;

  always_comb begin
    arrival_keep = 8'hFF;
    if (expect_status) begin
      arrival_last = arrival_beats == 10'd0;
    end else begin
      arrival_last = beats_left == 10'd1;
      if (beats_left == 10'd1) begin
        arrival_keep = last_keep;
      end
    end
  end

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      committed_sys      <= '0;
      commit_acknowledge <= 1'b0;
      issue_pointer      <= '0;
      issue_gray         <= '0;
      read_stage         <= '0;
      expect_status      <= 1'b1;
      skip_next          <= 1'b0;
      skip_pending       <= 1'b0;
      beats_left         <= '0;
      last_keep          <= 8'hFF;
    end else if (mac_rst_in_sys) begin
      committed_sys      <= '0;
      commit_acknowledge <= 1'b0;
      issue_pointer      <= '0;
      issue_gray         <= '0;
      read_stage         <= '0;
      expect_status      <= 1'b1;
      skip_next          <= 1'b0;
      skip_pending       <= 1'b0;
      beats_left         <= '0;
    end else begin
      if (commit_request_in_sys != commit_acknowledge) begin
        committed_sys      <= commit_held;
        commit_acknowledge <= commit_request_in_sys;
      end

      read_stage <= {read_stage[0], issue};
      if (issue) begin
        issue_pointer <= issue_pointer_next;
        issue_gray    <= issue_pointer_next ^ (issue_pointer_next >> 1);
      end

      if (read_stage[1] && skip_next) begin
        skip_next     <= 1'b0;
        expect_status <= 1'b1;
      end else if (queue_push) begin
        if (expect_status) begin
          expect_status <= arrival_beats == 10'd0 && !arrival_skip;
          skip_next     <= arrival_beats == 10'd0 && arrival_skip;
          skip_pending  <= arrival_skip;
          beats_left    <= arrival_beats;
          last_keep     <= (arrival_length[2:0] == 3'd0) ? 8'hFF : (8'hFF >> (4'd8 - {1'b0, arrival_length[2:0]}));
        end else begin
          beats_left    <= beats_left - 1'b1;
          expect_status <= beats_left == 10'd1 && !skip_pending;
          skip_next     <= beats_left == 10'd1 && skip_pending;
        end
      end
    end
  end

  // Skid queue covering the two-cycle store latency
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      queue_count       <= '0;
      queue_write_index <= '0;
      queue_read_index  <= '0;
    end else if (mac_rst_in_sys) begin
      queue_count       <= '0;
      queue_write_index <= '0;
      queue_read_index  <= '0;
    end else begin
      if (queue_push) begin
        queue_write_index <= queue_write_index + 1'b1;
      end
      if (queue_pop) begin
        queue_read_index <= queue_read_index + 1'b1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // Each entry takes one push in four, so its clock is gated by its own push
  logic [QUEUE_SIZE-1:0] queue_clk;

  for (genvar entry = 0; entry < QUEUE_SIZE; entry++) begin : g_queue
    lmac_clock_gate u_gate (
      .clk         (clk_sys),
      .enable      (queue_push && queue_write_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry] or negedge sys_rst_n) begin
      if (!sys_rst_n) begin
        queue_data[entry] <= '0;
        queue_keep[entry] <= '0;
        queue_last[entry] <= 1'b0;
      end else begin
        queue_data[entry] <= arrival_data;
        queue_keep[entry] <= arrival_keep;
        queue_last[entry] <= arrival_last;
      end
    end
  end

  // ==================================================================
  // Host RX stream (clk_sys)
  // ==================================================================

  // A spare register behind the output register takes the beat loaded
  // while the host holds tready low, so loads depend on registered state
  // only and m_axis_rx_tready is read inside the clocked blocks alone.
  // This keeps the port off the SRAM read and FIFO pointer paths. It also
  // avoids a Verilator scheduling fault that leaves a net derived from
  // tready stale until the next clk_sys edge when the testbench changes
  // tready between edges.
  logic [63:0] stream_data;
  logic [7:0]  stream_keep;
  logic        stream_valid;
  logic        stream_last;
  logic        stream_dest;
  logic        stream_user;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [7:0]  spare_keep;
  logic        spare_last;
  logic        spare_dest;
  logic        spare_user;
  logic        load;
  logic [63:0] load_data;
  logic [7:0]  load_keep;
  logic        load_last;
  logic        load_dest;

  // The outputs fall at once on the local reset request, and the stream
  // registers take nothing more until they are cleared, so no beat from
  // before the reset reaches the port after its fall
  assign m_axis_rx_tdata  = stream_data & {64{sys_rst_request_n}};
  assign m_axis_rx_tkeep  = stream_keep & {8{sys_rst_request_n}};
  assign m_axis_rx_tvalid = stream_valid & sys_rst_request_n;
  assign m_axis_rx_tlast  = stream_last & sys_rst_request_n;
  assign m_axis_rx_tdest  = stream_dest & sys_rst_request_n;
  assign m_axis_rx_tuser  = stream_user & sys_rst_request_n;

  // Fetch requests go out between frames, ahead of waiting frames
  assign fetch_out_ready = !spare_valid && !in_packet && !mac_rst_in_sys && sys_rst_request_n;
  assign queue_pop       = !spare_valid && !mac_rst_in_sys && sys_rst_request_n && !(fetch_out_valid && !in_packet)
                        && queue_count != 3'd0;
  assign load            = (fetch_out_valid && fetch_out_ready) || queue_pop;

  always_comb begin
    if (fetch_out_valid && !in_packet) begin
      load_data = {fetch_out_data[40], 23'd0, fetch_out_data[39:0]};
      load_keep = 8'hFF;
      load_last = 1'b1;
      load_dest = 1'b1;
    end else begin
      load_data = queue_data[queue_read_index];
      load_keep = queue_keep[queue_read_index];
      load_last = queue_last[queue_read_index];
      load_dest = 1'b0;
    end
  end

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      stream_data  <= '0;
      stream_keep  <= '0;
      stream_valid <= 1'b0;
      stream_last  <= 1'b0;
      stream_dest  <= 1'b0;
      stream_user  <= 1'b0;
      spare_valid  <= 1'b0;
      in_packet    <= 1'b0;
    end else if (!sys_rst_request_n) begin
      stream_valid <= 1'b0;
      spare_valid  <= 1'b0;
      in_packet    <= 1'b0;
    end else begin
      // Output register
      if (!stream_valid || m_axis_rx_tready) begin
        if (spare_valid) begin
          stream_valid <= !(mac_rst_in_sys && spare_dest);
          stream_data  <= spare_data;
          stream_keep  <= mac_rst_in_sys ? 8'hFF : spare_keep;
          stream_last  <= spare_last || mac_rst_in_sys;
          stream_dest  <= spare_dest;
          stream_user  <= spare_user || (mac_rst_in_sys && !spare_dest);
        end else if (mac_rst_in_sys) begin
          // A packet cut by a clk_mac reset ends with an abort beat
          stream_valid <= in_packet;
          stream_keep  <= 8'hFF;
          stream_last  <= 1'b1;
          stream_dest  <= 1'b0;
          stream_user  <= in_packet;
        end else begin
          stream_valid <= load;
          stream_data  <= load_data;
          stream_keep  <= load_keep;
          stream_last  <= load_last;
          stream_dest  <= load_dest;
          stream_user  <= 1'b0;
        end
      end

      // Spare register
      if (!stream_valid || m_axis_rx_tready) begin
        spare_valid <= 1'b0;
      end else if (spare_valid && mac_rst_in_sys) begin
        // A waiting frame beat becomes the abort beat, and a waiting
        // fetch request is dropped, since a flush follows the reset
        spare_valid <= !spare_dest;
      end else if (!spare_valid && mac_rst_in_sys && in_packet) begin
        spare_valid <= 1'b1;
      end else if (load) begin
        spare_valid <= 1'b1;
      end

      if (mac_rst_in_sys) begin
        in_packet <= 1'b0;
      end else if (load && !load_dest) begin
        in_packet <= !load_last;
      end
    end
  end

  // Spare beat
  //
  // The fields load only with load or in a clk_mac reset. The gate opens
  // on those alone and leaves tready to the data select, which keeps the
  // port off the enable.
  logic spare_clk;

  lmac_clock_gate u_spare_gate (
    .clk         (clk_sys),
    .enable      (load || mac_rst_in_sys),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
      spare_dest <= 1'b0;
      spare_user <= 1'b0;
    end else if (stream_valid && !m_axis_rx_tready) begin
      if (spare_valid && mac_rst_in_sys) begin
        spare_keep <= 8'hFF;
        spare_last <= 1'b1;
        spare_user <= 1'b1;
      end else if (!spare_valid && mac_rst_in_sys && in_packet) begin
        spare_keep <= 8'hFF;
        spare_last <= 1'b1;
        spare_dest <= 1'b0;
        spare_user <= 1'b1;
      end else if (load) begin
        spare_data <= load_data;
        spare_keep <= load_keep;
        spare_last <= load_last;
        spare_dest <= load_dest;
        spare_user <= 1'b0;
      end
    end
  end

  // Frames sent, counted back to clk_mac for the loss count
  assign sent_binary_next = sent_binary + 1'b1;

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sent_binary <= '0;
      sent_gray   <= '0;
    end else if (mac_rst_in_sys) begin
      sent_binary <= '0;
      sent_gray   <= '0;
    end else if (m_axis_rx_tvalid && m_axis_rx_tready && stream_last && !stream_dest
                 && !stream_user) begin
      sent_binary <= sent_binary_next;
      sent_gray   <= sent_binary_next ^ (sent_binary_next >> 1);
    end
  end

endmodule
