// ====================================================================
// lmac_queue_mgr.sv
// Descriptor rings, PPDU composition and fetch requests
// ====================================================================

module lmac_queue_mgr #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk_mac,
  input  logic        scan_en,
  input  logic        mac_rst_n,
  input  logic        sys_rst_in_mac,
  input  logic        cfg_rst_in_mac,

  // Configuration and status
  input  logic        cfg_tx_en,
  input  logic [23:0] cfg_ring_tail,
  output logic [23:0] ring_done,
  output logic [3:0]  ev_settled,
  output logic        desc_clear_done,

  // Descriptor memory u_desc
  output logic        desc_mem_enable,
  output logic        desc_mem_write,
  output logic [7:0]  desc_mem_address,
  output logic [63:0] desc_mem_write_data,
  input  logic [63:0] desc_mem_read_data,

  // Table access
  input  logic        tbl_write,
  input  logic [7:0]  tbl_index,
  input  logic [63:0] tbl_wdata,
  input  logic        tbl_req_desc,
  output logic        tbl_ack_desc,
  output logic        tbl_refused_desc,
  output logic [63:0] tbl_rdata_desc,
  input  logic        template_locked,

  // Fetch requests
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [63:0] fetch_data,

  // TX staging pointers and flush state
  input  logic [31:0] stg_write_beats,
  input  logic [31:0] stg_read_beats,
  input  logic        stg_flushing,
  output logic [31:0] stg_request_beats,

  // Composed PPDU of each AC
  output logic [3:0]  ppdu_pending,
  output logic [63:0] ppdu_length,
  output logic [27:0] ppdu_mcs,
  output logic [3:0]  ppdu_ampdu,
  output logic [3:0]  ppdu_expect,
  output logic [23:0] ppdu_count,

  // BlockAckReq due before the composed A-MPDU of each AC
  output logic [3:0]  ppdu_bar,
  output logic [47:0] ppdu_bar_ssn,
  output logic [11:0] ppdu_bar_tid,
  output logic [3:0]  bar_last,
  output logic        bar_ra_load,
  output logic [1:0]  bar_ra_ac,
  input  logic        bar_answered,
  input  logic [1:0]  bar_answered_ac,

  // Builder
  input  logic        tx_start,
  input  logic [1:0]  tx_start_ac,
  input  logic        tx_start_beacon,
  input  logic        tx_start_bar,
  input  logic        tx_cut,
  input  logic        build_request,
  input  logic        build_request_beacon,
  input  logic [1:0]  build_request_ac,
  input  logic [5:0]  build_request_index,
  input  logic        template_hungry,
  input  logic        template_due,
  output logic        build_response,
  output logic [63:0] build_response_data,
  output logic [5:0]  build_response_slot,

  // Peer table reads for BlockAckReq addresses
  output logic        peer_search_read,
  output logic [7:0]  peer_search_index,
  input  logic        peer_search_grant,
  input  logic [63:0] peer_read_data,

  // Settlement from the tracker
  input  logic        settle_valid,
  output logic        settle_ready,
  input  logic [1:0]  settle_ac,
  input  logic [5:0]  settle_slot,
  input  logic [7:0]  settle_status,
  input  logic        settle_last
);

  localparam int ACS          = 4;
  localparam int SLOTS        = 48;
  localparam int REGION_BEATS = 128;
  localparam int CHUNK_BEATS  = 32;

  // BlockAckReqs sent for one failure before it is given up
  localparam int BAR_ATTEMPTS = 7;

  // Descriptor fields
  localparam int DONE_BIT      = 56;
  localparam int AGGREGATE_BIT = 39;
  localparam int NO_ACK_BIT    = 40;

  // AC phases
  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_COMPOSE,
    PHASE_READY
  } phase_t;

  // Memory sequencer states
  typedef enum logic [2:0] {
    MEM_CLEAR,
    MEM_IDLE,
    MEM_WAIT,
    MEM_WAIT_DATA,
    MEM_CAPTURE,
    MEM_EVAL,
    MEM_WRITE
  } mem_state_t;

  // Memory jobs
  typedef enum logic [2:0] {
    JOB_TABLE,
    JOB_BUILD,
    JOB_SETTLE,
    JOB_FETCH,
    JOB_COMPOSE,
    JOB_SEARCH
  } job_t;

  function automatic logic [5:0] next_slot(input logic [5:0] slot);
    if (slot == 6'(SLOTS - 1)) begin
      return 6'd0;
    end
    return slot + 6'd1;
  endfunction

  // Service order VO, VI, BE, BK
  function automatic logic [1:0] ac_by_rank(input int rank);
    case (rank)
      0:       return 2'd3;
      1:       return 2'd2;
      2:       return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic [7:0] slot_address(input logic [1:0] ac, input logic [5:0] slot);
    return ({6'd0, ac} << 5) + ({6'd0, ac} << 4) + {2'd0, slot};
  endfunction

  // ==================================================================
  // Per-AC state
  // ==================================================================

  logic [5:0]  ring_tail [ACS];
  logic [5:0]  done_index [ACS];
  logic [SLOTS-1:0] settled [ACS];
  phase_t      phase [ACS];
  logic        sent [ACS];
  logic [5:0]  first_slot [ACS];
  logic [5:0]  mpdu_count [ACS];
  logic [15:0] psdu_length [ACS];
  logic [6:0]  mcs [ACS];
  logic        ampdu [ACS];
  logic        expect_response [ACS];
  logic [4:0]  ppdu_peer [ACS];
  logic [2:0]  ppdu_tid [ACS];
  logic [11:0] ppdu_sequence [ACS];

  // BlockAckReq state, one peer and TID per AC. A due BlockAckReq goes
  // out before any A-MPDU of its AC, so a second failure on the AC
  // cannot come while it is due.
  logic        bar_due [ACS];
  logic [4:0]  bar_peer [ACS];
  logic [2:0]  bar_tid [ACS];
  logic [2:0]  bar_sent [ACS];
  logic [11:0] bar_ssn [ACS];
  logic        bar_searched [ACS];
  logic        bar_set;
  logic [1:0]  bar_set_ac;
  logic [3:0]  bar_addressed;
  logic        bar_given_up;

  // Fetch progress
  logic [5:0]  fetch_slot [ACS];
  logic [5:0]  fetch_remaining [ACS];
  logic        fetch_loaded [ACS];
  logic [11:0] fetch_length [ACS];
  logic [7:0]  fetch_tag [ACS];
  logic [3:0]  fetch_chunk [ACS];
  logic [7:0]  request_pointer [ACS];
  logic        flush_pending;

  // Send walk for the builder
  logic [5:0]  send_slot [ACS];

  for (genvar ac = 0; ac < ACS; ac++) begin : g_ring
    assign ring_tail[ac]        = cfg_ring_tail[6*ac +: 6];
    assign ring_done[6*ac +: 6] = done_index[ac];
    assign stg_request_beats[8*ac +: 8] = request_pointer[ac];
    assign bar_last[ac]         = (bar_sent[ac] == 3'(BAR_ATTEMPTS - 1));
  end

  // ==================================================================
  // Staging room and PPDU readiness
  // ==================================================================

  logic [7:0]  region_used [ACS];
  logic [11:0] chunk_left [ACS];
  logic [8:0]  chunk_bytes [ACS];
  logic [5:0]  chunk_beats [ACS];
  logic        chunk_last [ACS];
  logic [3:0]  chunk_fits;
  logic [3:0]  room_ready;
  logic [3:0]  fetch_touched;
  logic [3:0]  fetch_complete;
  logic [3:0]  pending_next;
  logic [3:0]  bar_next;
  logic [3:0]  bar_other;
  logic [3:0]  bar_hold;

  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      region_used[ac] = request_pointer[ac] - stg_read_beats[8*ac +: 8];
      chunk_left[ac]  = fetch_length[ac] - {fetch_chunk[ac], 8'd0};
      if (chunk_left[ac] > 12'd256) begin
        chunk_bytes[ac] = 9'd256;
        chunk_last[ac]  = 1'b0;
      end else begin
        chunk_bytes[ac] = chunk_left[ac][8:0];
        chunk_last[ac]  = 1'b1;
      end
      chunk_beats[ac]    = 6'((chunk_bytes[ac] + 9'd7) >> 3);
      chunk_fits[ac]     = ({1'b0, region_used[ac]} + {3'd0, chunk_beats[ac]}) <= 9'(REGION_BEATS);
      fetch_complete[ac] = (fetch_remaining[ac] == 6'd0);
    end
  end

  // A PPDU is offered once all data asked for have arrived and the
  // region is full or holds the whole PPDU, so that the host latency is
  // covered before the first byte leaves.
  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      pending_next[ac] = (phase[ac] == PHASE_READY)
                       & ~sent[ac]
                       & cfg_tx_en
                       & ~sys_rst_in_mac
                       & ~flush_pending
                       & (stg_write_beats[8*ac +: 8] == request_pointer[ac])
                       & (fetch_complete[ac] | (region_used[ac] > 8'(REGION_BEATS - CHUNK_BEATS)));
      ppdu_length[16*ac +: 16] = psdu_length[ac];
      ppdu_mcs[7*ac +: 7]      = mcs[ac];
      ppdu_ampdu[ac]           = ampdu[ac];
      ppdu_expect[ac]          = expect_response[ac];
      ppdu_count[6*ac +: 6]    = mpdu_count[ac];
      ppdu_bar_ssn[12*ac +: 12] = bar_searched[ac] ? bar_ssn[ac] : ppdu_sequence[ac];
      ppdu_bar_tid[3*ac +: 3]   = bar_tid[ac];
    end
  end

  // The BlockAckReq goes out ahead of the next A-MPDU of its AC. Ahead of
  // its own peer and TID it names the first MPDU of that A-MPDU, the
  // oldest unsettled one. Ahead of another peer or TID it names the
  // start found by a search of the ring (bar_ssn).
  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      bar_other[ac] = (ppdu_peer[ac] != bar_peer[ac]) | (ppdu_tid[ac] != bar_tid[ac]);
      bar_hold[ac]  = ampdu[ac] & bar_due[ac];
      bar_next[ac]  = (phase[ac] == PHASE_READY)
                    & ~sent[ac]
                    & cfg_tx_en
                    & bar_hold[ac]
                    & bar_addressed[ac]
                    & (~bar_other[ac] | bar_searched[ac]);
    end
  end

  // Room and readiness are registered, to keep the staging pointers off
  // the issue path. The room of an AC whose fetch state changes is held
  // off for one cycle, since its registered value is then stale.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      room_ready   <= 4'd0;
      ppdu_pending <= 4'd0;
      ppdu_bar     <= 4'd0;
    end else begin
      room_ready   <= chunk_fits & ~fetch_touched;
      ppdu_pending <= (pending_next & ~bar_hold) | bar_next;
      ppdu_bar     <= bar_next;
    end
  end

  // ==================================================================
  // Fetch request issue
  // ==================================================================

  logic       issue_flush;
  logic       issue_chunk;
  logic [1:0] issue_ac;
  logic       fetch_free;

  // A request leaves the register before the next is issued, to keep
  // fetch_ready off the issue path
  assign fetch_free = ~fetch_valid;

  logic       chunk_ready;
  logic       issue_open;

  always_comb begin
    chunk_ready = 1'b0;
    issue_ac    = 2'd0;
    for (int rank = 0; rank < ACS; rank++) begin
      if (!chunk_ready && phase[ac_by_rank(rank)] == PHASE_READY && fetch_loaded[ac_by_rank(rank)]
          && room_ready[ac_by_rank(rank)]) begin
        chunk_ready = 1'b1;
        issue_ac    = ac_by_rank(rank);
      end
    end
  end

  // The clk_sys reset request gates the issue last. The choice of the AC
  // and its pointer sums then never wait for the request's wide fan-out.
  assign issue_open  = fetch_free && !sys_rst_in_mac;
  assign issue_flush = issue_open && flush_pending;
  assign issue_chunk = issue_open && !flush_pending && !stg_flushing && chunk_ready;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      fetch_valid   <= 1'b0;
      flush_pending <= 1'b1;
    end else if (sys_rst_in_mac) begin
      fetch_valid   <= 1'b0;
      flush_pending <= 1'b1;
    end else begin
      if (fetch_valid && fetch_ready) begin
        fetch_valid <= 1'b0;
      end
      if (issue_flush) begin
        fetch_valid   <= 1'b1;
        flush_pending <= 1'b0;
      end else if (issue_chunk) begin
        fetch_valid <= 1'b1;
      end
    end
  end

  // The request beat is formed in every cycle without one waiting and is
  // read only with fetch_valid, which keeps the issue and the clk_sys
  // reset request off the data
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      fetch_data <= 64'd0;
    end else if (fetch_free && flush_pending) begin
      fetch_data <= {1'b1, 63'd0};
    end else if (fetch_free) begin
      fetch_data <= {24'd0,
                     fetch_tag[issue_ac],
                     issue_ac,
                     fetch_slot[issue_ac],
                     3'd0,
                     chunk_bytes[issue_ac],
                     fetch_chunk[issue_ac],
                     8'd0};
    end
  end

  // ==================================================================
  // Memory sequencer
  // ==================================================================

  mem_state_t  mem_state;
  job_t        job;
  logic [1:0]  job_ac;
  logic [7:0]  clear_index;
  logic [63:0] mem_data;
  logic        table_served;

  // Composition in progress
  logic        compose_active;
  logic [1:0]  compose_ac;
  logic [5:0]  compose_slot;
  logic [5:0]  compose_count;
  logic [16:0] compose_sum;
  logic [15:0] compose_length;
  logic [4:0]  compose_peer;
  logic [2:0]  compose_tid;
  logic [11:0] compose_sequence;
  logic        compose_ampdu;

  // Job choice
  logic        want_table;
  logic        table_decoded;
  logic        want_build;
  logic        want_settle;
  logic        want_fetch;
  logic [1:0]  want_fetch_ac;
  logic        start_compose;
  logic [1:0]  start_compose_ac;
  logic        start_search;
  logic [1:0]  start_search_ac;
  logic        compose_search;

  assign want_table  = tbl_req_desc & table_decoded & ~table_served & ~tbl_ack_desc;
  assign want_build  = build_request & ~build_response;
  assign want_settle = settle_valid & ~settle_ready;

  // Host accesses during a beacon
  // While a beacon is short of template entries and its next read is due,
  // a host access waits until two template reads have been served since
  // the beacon became short or since the last host access. With a host
  // access after every read, a read would take 12 cycles, 104 ns at
  // 115 MHz, for eight bytes that the PHY takes in 100 ns.
  logic [1:0] template_reads;
  logic       table_held;
  logic       start_table;

  assign table_held  = template_due & (template_reads != 2'd2);
  assign start_table = (mem_state == MEM_IDLE) & ~want_build & ~(want_settle & ~template_hungry) & want_table
                     & ~table_held;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      template_reads <= 2'd0;
    end else if (!template_hungry || start_table) begin
      template_reads <= 2'd0;
    end else if (build_response && build_request_beacon && template_reads != 2'd2) begin
      template_reads <= template_reads + 2'd1;
    end
  end

  always_comb begin
    want_fetch    = 1'b0;
    want_fetch_ac = 2'd0;
    for (int rank = 0; rank < ACS; rank++) begin
      if (!want_fetch && phase[ac_by_rank(rank)] == PHASE_READY && !fetch_loaded[ac_by_rank(rank)]
          && !fetch_complete[ac_by_rank(rank)]) begin
        want_fetch    = 1'b1;
        want_fetch_ac = ac_by_rank(rank);
      end
    end
  end

  // Composition starts on an idle AC once its done index rests on an
  // unsettled descriptor.
  always_comb begin
    start_compose    = 1'b0;
    start_compose_ac = 2'd0;
    if (!compose_active && cfg_tx_en && !cfg_rst_in_mac && desc_clear_done) begin
      for (int rank = 0; rank < ACS; rank++) begin
        if (!start_compose && phase[ac_by_rank(rank)] == PHASE_IDLE
            && done_index[ac_by_rank(rank)] != ring_tail[ac_by_rank(rank)]
            && !settled[ac_by_rank(rank)][done_index[ac_by_rank(rank)]]) begin
          start_compose    = 1'b1;
          start_compose_ac = ac_by_rank(rank);
        end
      end
    end
  end

  // Search of the ring for the oldest unsettled MPDU of a due
  // BlockAckReq's peer and TID, on the composition walk while it is free
  always_comb begin
    start_search    = 1'b0;
    start_search_ac = 2'd0;
    if (!compose_active && !start_compose && cfg_tx_en && !cfg_rst_in_mac && desc_clear_done) begin
      for (int rank = 0; rank < ACS; rank++) begin
        if (!start_search && phase[ac_by_rank(rank)] == PHASE_READY && !sent[ac_by_rank(rank)]
            && bar_hold[ac_by_rank(rank)] && bar_other[ac_by_rank(rank)] && !bar_searched[ac_by_rank(rank)]) begin
          start_search    = 1'b1;
          start_search_ac = ac_by_rank(rank);
        end
      end
    end
  end

  // Composition checks. Peer, TID, window and length are compared as the
  // descriptor is captured, one cycle ahead of their use.
  logic [11:0] capture_distance;
  logic        capture_long;
  logic        capture_match;
  logic [11:0] eval_length;
  logic [15:0] eval_end;
  logic [16:0] eval_sum;
  logic [15:0] eval_single;
  logic        eval_aggregate;
  logic        eval_fits;

  assign capture_distance = desc_mem_read_data[31:20] - compose_sequence;
  assign capture_long     = (compose_sum + {5'd0, desc_mem_read_data[11:0]} + 17'd8) > 17'd65535;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      capture_match <= 1'b0;
    end else if (mem_state == MEM_CAPTURE) begin
      capture_match <= (desc_mem_read_data[16:12] == compose_peer)
                     & (desc_mem_read_data[19:17] == compose_tid)
                     & (capture_distance < 12'd64)
                     & ~capture_long;
    end
  end

  always_comb begin
    eval_length    = mem_data[11:0];
    eval_end       = 16'(compose_sum + {5'd0, eval_length} + 17'd8);
    eval_sum       = compose_sum + (({5'd0, eval_length} + 17'd11) & ~17'd3);
    eval_single    = {4'd0, eval_length} + 16'd4;
    eval_aggregate = mem_data[AGGREGATE_BIT] & ~mem_data[NO_ACK_BIT];
    eval_fits      = eval_aggregate
                   & compose_ampdu
                   & capture_match
                   & (compose_count < 6'(TRACKER_ENTRIES));
  end

  always_comb begin
    for (int ac = 0; ac < ACS; ac++) begin
      fetch_touched[ac] = (issue_chunk && issue_ac == 2'(ac))
                        | (mem_state == MEM_EVAL && job == JOB_FETCH && job_ac == 2'(ac));
    end
  end

  // ==================================================================
  // Host write refusal
  // ==================================================================

  logic [1:0] index_ac;
  logic [5:0] index_slot;
  logic [1:0] table_ac;
  logic [5:0] table_slot;
  logic       table_template;
  logic [5:0] table_done;
  logic [5:0] table_tail;
  logic       table_pending;
  logic       table_refused;

  // Ring and slot of a descriptor entry
  always_comb begin
    index_ac   = 2'd0;
    index_slot = tbl_index[5:0];
    for (int ac = 1; ac < ACS; ac++) begin
      if (tbl_index >= slot_address(2'(ac), 6'd0)) begin
        index_ac   = 2'(ac);
        index_slot = 6'(tbl_index - slot_address(2'(ac), 6'd0));
      end
    end
  end

  // The decode is registered to keep it off the memory enable. The index
  // is loaded with the request and held until its acknowledge, so the
  // decode is current from the request's second cycle, and the request is
  // served from then on.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      table_ac       <= 2'd0;
      table_slot     <= 6'd0;
      table_template <= 1'b0;
      table_decoded  <= 1'b0;
    end else begin
      table_ac       <= index_ac;
      table_slot     <= index_slot;
      table_template <= tbl_index[7:6] == 2'b11;
      table_decoded  <= tbl_req_desc;
    end
  end

  // Pending slots run from the done index up to the slot before the tail,
  // in ring order. These are all that composition, fetch, the send walk
  // and settlement can still read or write, and equal indices mean an
  // empty ring.
  assign table_done = done_index[table_ac];
  assign table_tail = ring_tail[table_ac];

  always_comb begin
    if (table_done <= table_tail) begin
      table_pending = (table_slot >= table_done) & (table_slot < table_tail);
    end else begin
      table_pending = (table_slot >= table_done) | (table_slot < table_tail);
    end
  end

  // Template entries are written only under the granted lock
  assign table_refused = tbl_write & (table_template ? ~template_locked : table_pending);

  // Read data stay in mem_data until the next read, past the acknowledge.
  assign tbl_rdata_desc      = mem_data;
  assign build_response_data = mem_data;

  // Sequencer
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      mem_state           <= MEM_CLEAR;
      job                 <= JOB_TABLE;
      job_ac              <= 2'd0;
      clear_index         <= 8'd0;
      desc_clear_done     <= 1'b0;
      desc_mem_enable     <= 1'b0;
      desc_mem_write      <= 1'b0;
      desc_mem_address    <= 8'd0;
      tbl_ack_desc        <= 1'b0;
      tbl_refused_desc    <= 1'b0;
      table_served        <= 1'b0;
      build_response      <= 1'b0;
      build_response_slot <= 6'd0;
      settle_ready        <= 1'b0;
      ev_settled          <= 4'd0;
      bar_set             <= 1'b0;
      bar_set_ac          <= 2'd0;
      compose_active      <= 1'b0;
      compose_ac          <= 2'd0;
      compose_slot        <= 6'd0;
      compose_count       <= 6'd0;
      compose_sum         <= 17'd0;
      compose_search      <= 1'b0;
      for (int ac = 0; ac < ACS; ac++) begin
        done_index[ac]      <= 6'd0;
        phase[ac]           <= PHASE_IDLE;
        sent[ac]            <= 1'b0;
        bar_due[ac]         <= 1'b0;
        bar_peer[ac]        <= 5'd0;
        bar_tid[ac]         <= 3'd0;
        bar_sent[ac]        <= 3'd0;
        bar_ssn[ac]         <= 12'd0;
        bar_searched[ac]    <= 1'b0;
        fetch_slot[ac]      <= 6'd0;
        fetch_remaining[ac] <= 6'd0;
        fetch_loaded[ac]    <= 1'b0;
        fetch_chunk[ac]     <= 4'd0;
        request_pointer[ac] <= 8'd0;
        send_slot[ac]       <= 6'd0;
      end
    end else begin
      desc_mem_enable  <= 1'b0;
      desc_mem_write   <= 1'b0;
      tbl_ack_desc     <= 1'b0;
      tbl_refused_desc <= 1'b0;
      build_response   <= 1'b0;
      settle_ready     <= 1'b0;
      ev_settled       <= 4'd0;
      bar_set          <= 1'b0;

      if (!tbl_req_desc) begin
        table_served <= 1'b0;
      end

      // Done index advance over settled slots, frozen while composing
      for (int ac = 0; ac < ACS; ac++) begin
        if (phase[ac] != PHASE_COMPOSE && done_index[ac] != ring_tail[ac] && settled[ac][done_index[ac]]) begin
          done_index[ac] <= next_slot(done_index[ac]);
        end
      end

      // PPDU taken by the builder
      if (tx_start && !tx_start_beacon && !tx_start_bar) begin
        sent[tx_start_ac] <= 1'b1;
      end

      if (bar_answered) begin
        bar_due[bar_answered_ac] <= 1'b0;
      end
      if (bar_given_up) begin
        bar_due[bar_ra_ac] <= 1'b0;
      end

      // The last BlockAckReq allowed clears its due flag as it starts. The
      // PPDU behind it then waits only for its answer or time-out, and an
      // AC whose peer has left goes on after BAR_ATTEMPTS time-outs.
      if (tx_start && tx_start_bar) begin
        if (bar_last[tx_start_ac]) begin
          bar_due[tx_start_ac] <= 1'b0;
        end
        bar_sent[tx_start_ac]     <= bar_sent[tx_start_ac] + 3'd1;
        bar_searched[tx_start_ac] <= 1'b0;
      end

      // Chunk issue progress
      if (issue_chunk) begin
        request_pointer[issue_ac] <= request_pointer[issue_ac] + 8'(chunk_beats[issue_ac]);
        if (chunk_last[issue_ac]) begin
          fetch_loaded[issue_ac]    <= 1'b0;
          fetch_slot[issue_ac]      <= next_slot(fetch_slot[issue_ac]);
          fetch_remaining[issue_ac] <= fetch_remaining[issue_ac] - 6'd1;
        end else begin
          fetch_chunk[issue_ac] <= fetch_chunk[issue_ac] + 4'd1;
        end
      end

      // Composition or search start
      if (start_compose) begin
        compose_active          <= 1'b1;
        compose_search          <= 1'b0;
        compose_ac              <= start_compose_ac;
        compose_slot            <= done_index[start_compose_ac];
        compose_count           <= 6'd0;
        compose_sum             <= 17'd0;
        phase[start_compose_ac] <= PHASE_COMPOSE;
      end else if (start_search) begin
        compose_active <= 1'b1;
        compose_search <= 1'b1;
        compose_ac     <= start_search_ac;
        compose_slot   <= done_index[start_search_ac];
        compose_count  <= 6'd0;
      end

      case (mem_state)
        // Clear every entry after reset
        MEM_CLEAR: begin
          desc_mem_enable  <= 1'b1;
          desc_mem_write   <= 1'b1;
          desc_mem_address <= clear_index;
          clear_index      <= clear_index + 8'd1;
          if (clear_index == 8'd255) begin
            mem_state <= MEM_IDLE;
          end
        end

        MEM_IDLE: begin
          desc_clear_done <= 1'b1;
          if (want_build) begin
            job    <= JOB_BUILD;
            job_ac <= build_request_ac;
            if (build_request_beacon) begin
              desc_mem_enable  <= 1'b1;
              desc_mem_address <= {2'b11, build_request_index};
              mem_state        <= MEM_WAIT;
            end else if (settled[build_request_ac][send_slot[build_request_ac]]) begin
              send_slot[build_request_ac] <= next_slot(send_slot[build_request_ac]);
            end else begin
              desc_mem_enable  <= 1'b1;
              desc_mem_address <= slot_address(build_request_ac, send_slot[build_request_ac]);
              mem_state        <= MEM_WAIT;
            end
          end else if (want_settle && !template_hungry) begin
            job              <= JOB_SETTLE;
            desc_mem_enable  <= 1'b1;
            desc_mem_address <= slot_address(settle_ac, settle_slot);
            mem_state        <= MEM_WAIT;
          end else if (want_table && !table_held) begin
            job              <= JOB_TABLE;
            desc_mem_enable  <= ~table_refused;
            desc_mem_address <= tbl_index;
            if (tbl_write) begin
              desc_mem_write   <= ~table_refused;
              tbl_ack_desc     <= 1'b1;
              tbl_refused_desc <= table_refused;
              table_served     <= 1'b1;
            end else begin
              mem_state <= MEM_WAIT;
            end
          end else if (template_hungry) begin
            // Template reads and host accesses only, until the beacon
            // holds its next two entries
          end else if (want_fetch) begin
            // Settled slots are skipped by their done bit, which keeps the
            // settled flags off this path
            job              <= JOB_FETCH;
            job_ac           <= want_fetch_ac;
            desc_mem_enable  <= 1'b1;
            desc_mem_address <= slot_address(want_fetch_ac, fetch_slot[want_fetch_ac]);
            mem_state        <= MEM_WAIT;
          end else if (compose_active) begin
            job    <= compose_search ? JOB_SEARCH : JOB_COMPOSE;
            job_ac <= compose_ac;
            if (compose_slot == ring_tail[compose_ac]) begin
              compose_active <= 1'b0;
              if (compose_search) begin
                bar_searched[compose_ac] <= 1'b1;
              end else if (compose_count == 6'd0) begin
                phase[compose_ac] <= PHASE_IDLE;
              end else begin
                phase[compose_ac]           <= PHASE_READY;
                sent[compose_ac]            <= 1'b0;
                fetch_slot[compose_ac]      <= first_slot[compose_ac];
                send_slot[compose_ac]       <= first_slot[compose_ac];
                fetch_remaining[compose_ac] <= compose_count;
                fetch_loaded[compose_ac]    <= 1'b0;
              end
            end else if (settled[compose_ac][compose_slot]) begin
              compose_slot <= next_slot(compose_slot);
            end else begin
              desc_mem_enable  <= 1'b1;
              desc_mem_address <= slot_address(compose_ac, compose_slot);
              mem_state        <= MEM_WAIT;
            end
          end
        end

        // Read data reach the wrapper register two cycles after the request
        MEM_WAIT: begin
          mem_state <= MEM_WAIT_DATA;
        end

        MEM_WAIT_DATA: begin
          mem_state <= MEM_CAPTURE;
        end

        MEM_CAPTURE: begin
          mem_state <= MEM_EVAL;
        end

        MEM_EVAL: begin
          mem_state <= MEM_IDLE;
          case (job)
            JOB_TABLE: begin
              tbl_ack_desc <= 1'b1;
              table_served <= 1'b1;
            end

            JOB_BUILD: begin
              if (build_request_beacon) begin
                build_response <= 1'b1;
              end else if (mem_data[DONE_BIT]) begin
                send_slot[job_ac] <= next_slot(send_slot[job_ac]);
              end else begin
                build_response      <= 1'b1;
                build_response_slot <= send_slot[job_ac];
                send_slot[job_ac]   <= next_slot(send_slot[job_ac]);
              end
            end

            JOB_SETTLE: begin
              desc_mem_enable <= 1'b1;
              desc_mem_write  <= 1'b1;
              mem_state       <= MEM_WRITE;
            end

            JOB_FETCH: begin
              if (mem_data[DONE_BIT]) begin
                fetch_slot[job_ac] <= next_slot(fetch_slot[job_ac]);
              end else if (!fetch_complete[job_ac]) begin
                fetch_loaded[job_ac] <= 1'b1;
                fetch_chunk[job_ac]  <= 4'd0;
              end
            end

            JOB_SEARCH: begin
              if (!mem_data[DONE_BIT] && mem_data[16:12] == bar_peer[job_ac]
                  && mem_data[19:17] == bar_tid[job_ac]) begin
                compose_active       <= 1'b0;
                bar_ssn[job_ac]      <= mem_data[31:20];
                bar_searched[job_ac] <= 1'b1;
              end else begin
                compose_slot <= next_slot(compose_slot);
              end
            end

            default: begin
              if (mem_data[DONE_BIT]) begin
                compose_slot <= next_slot(compose_slot);
              end else if (compose_count == 6'd0) begin
                compose_count <= 6'd1;
                compose_sum   <= eval_sum;
                compose_slot  <= next_slot(compose_slot);
                if (!eval_aggregate) begin
                  compose_active              <= 1'b0;
                  phase[compose_ac]           <= PHASE_READY;
                  sent[compose_ac]            <= 1'b0;
                  fetch_slot[compose_ac]      <= compose_slot;
                  send_slot[compose_ac]       <= compose_slot;
                  fetch_remaining[compose_ac] <= 6'd1;
                  fetch_loaded[compose_ac]    <= 1'b0;
                end
              end else if (eval_fits) begin
                compose_count <= compose_count + 6'd1;
                compose_sum   <= eval_sum;
                compose_slot  <= next_slot(compose_slot);
              end else begin
                compose_active              <= 1'b0;
                phase[compose_ac]           <= PHASE_READY;
                sent[compose_ac]            <= 1'b0;
                fetch_slot[compose_ac]      <= first_slot[compose_ac];
                send_slot[compose_ac]       <= first_slot[compose_ac];
                fetch_remaining[compose_ac] <= compose_count;
                fetch_loaded[compose_ac]    <= 1'b0;
              end
            end
          endcase
        end

        // Status write of a settlement
        MEM_WRITE: begin
          settle_ready <= 1'b1;
          mem_state    <= MEM_IDLE;
          if (settle_status[0]) begin
            ev_settled[settle_ac] <= 1'b1;
          end
          if (settle_status[2] && ampdu[settle_ac]) begin
            bar_due[settle_ac]      <= 1'b1;
            bar_peer[settle_ac]     <= ppdu_peer[settle_ac];
            bar_tid[settle_ac]      <= ppdu_tid[settle_ac];
            bar_sent[settle_ac]     <= 3'd0;
            bar_ssn[settle_ac]      <= mem_data[31:20] + 12'd1;
            bar_searched[settle_ac] <= 1'b0;
            bar_set                 <= 1'b1;
            bar_set_ac              <= settle_ac;
          end
          if (settle_last) begin
            phase[settle_ac] <= PHASE_IDLE;
            sent[settle_ac]  <= 1'b0;
          end
        end

        default: begin
          mem_state <= MEM_IDLE;
        end
      endcase

      // The rest of a PPDU cut by a clk_bb reset is not fetched. A
      // descriptor read already under way is dropped at its evaluation.
      if (tx_cut) begin
        fetch_remaining[tx_start_ac] <= 6'd0;
        fetch_loaded[tx_start_ac]    <= 1'b0;
      end

      // A clk_sys reset empties TX staging. The fetch of a PPDU not yet
      // taken starts again, and that of the PPDU being sent stops, since
      // the builder replaces its remaining bytes.
      if (sys_rst_in_mac) begin
        for (int ac = 0; ac < ACS; ac++) begin
          request_pointer[ac] <= 8'd0;
          fetch_loaded[ac]    <= 1'b0;
          fetch_chunk[ac]     <= 4'd0;
          if (phase[ac] == PHASE_READY && sent[ac]) begin
            fetch_remaining[ac] <= 6'd0;
          end else if (phase[ac] == PHASE_READY) begin
            fetch_slot[ac]      <= first_slot[ac];
            fetch_remaining[ac] <= mpdu_count[ac];
          end
        end
      end
    end
  end

  // ==================================================================
  // BlockAckReq receiver address
  // ==================================================================

  // A descriptor names its receiver by peer index, so the address of a
  // due BlockAckReq is found by a walk of the peer table, in the cycles
  // that lookups and host accesses leave free. Data return two cycles
  // after the read. A peer index that no valid entry holds gives the
  // BlockAckReq up.
  logic [3:0] address_known;
  logic       walk_active;
  logic [1:0] walk_ac;
  logic [8:0] walk_index;
  logic [1:0] walk_flight;
  logic [1:0] walk_flight_last;
  logic       walk_match;
  logic       walk_restart;
  logic       walk_start;
  logic [1:0] walk_start_ac;

  assign peer_search_read  = walk_active & ~walk_index[8];
  assign peer_search_index = walk_index[7:0];

  assign walk_match   = walk_flight[1] & peer_read_data[63] & (peer_read_data[52:48] == bar_peer[walk_ac]);
  assign walk_restart = bar_set & (bar_set_ac == walk_ac);
  assign bar_given_up = walk_active & walk_flight[1] & walk_flight_last[1] & ~walk_match & ~walk_restart;
  assign bar_ra_load  = walk_active & walk_match;
  assign bar_ra_ac    = walk_ac;

  always_comb begin
    walk_start    = 1'b0;
    walk_start_ac = 2'd0;
    for (int ac = ACS - 1; ac >= 0; ac--) begin
      if (bar_due[ac] && !address_known[ac] && !(bar_set && bar_set_ac == 2'(ac))) begin
        walk_start    = ~walk_active;
        walk_start_ac = 2'(ac);
      end
    end
  end

  for (genvar ac = 0; ac < ACS; ac++) begin : g_addressed
    assign bar_addressed[ac] = address_known[ac] & ~(bar_set & (bar_set_ac == 2'(ac)));
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      address_known    <= 4'd0;
      walk_active      <= 1'b0;
      walk_ac          <= 2'd0;
      walk_index       <= 9'd0;
      walk_flight      <= 2'd0;
      walk_flight_last <= 2'd0;
    end else begin
      walk_flight      <= {walk_flight[0], peer_search_read & peer_search_grant};
      walk_flight_last <= {walk_flight_last[0], walk_index == 9'd255};
      if (peer_search_read && peer_search_grant) begin
        walk_index <= walk_index + 9'd1;
      end

      if (walk_start) begin
        walk_active <= 1'b1;
        walk_ac     <= walk_start_ac;
        walk_index  <= 9'd0;
        walk_flight <= 2'd0;
      end else if (walk_restart || bar_given_up) begin
        walk_active <= 1'b0;
        walk_flight <= 2'd0;
      end else if (bar_ra_load) begin
        walk_active            <= 1'b0;
        walk_flight            <= 2'd0;
        address_known[walk_ac] <= 1'b1;
      end

      if (bar_set) begin
        address_known[bar_set_ac] <= 1'b0;
      end
    end
  end

  // ==================================================================
  // Gated register banks
  // ==================================================================

  // These banks are taken out of the sequencer onto gated clocks. Each
  // keeps the sequencer's next state for the cycles in which its gate
  // is open.
  logic table_write_taken;
  logic compose_eval;
  logic compose_first;
  logic compose_next;

  assign table_write_taken = start_table & tbl_write;

  assign compose_eval  = (mem_state == MEM_EVAL) & (job != JOB_TABLE) & (job != JOB_BUILD)
                       & (job != JOB_SETTLE) & (job != JOB_FETCH) & (job != JOB_SEARCH);
  assign compose_first = compose_eval & ~mem_data[DONE_BIT] & (compose_count == 6'd0);
  assign compose_next  = compose_eval & ~mem_data[DONE_BIT] & (compose_count != 6'd0) & eval_fits;

  // Read and table write data
  logic mem_data_load;
  logic mem_data_clk;

  assign mem_data_load = (mem_state == MEM_CAPTURE) | table_write_taken;

  lmac_clock_gate u_mem_data_gate (
    .clk         (clk_mac),
    .enable      (mem_data_load),
    .test_enable (scan_en),
    .gated_clk   (mem_data_clk)
  );

  always_ff @(posedge mem_data_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      mem_data <= 64'd0;
    end else if (mem_state == MEM_CAPTURE) begin
      mem_data <= desc_mem_read_data;
    end else begin
      mem_data <= tbl_wdata;
    end
  end

  // Descriptor write data
  logic write_data_load;
  logic write_data_clk;

  assign write_data_load = (mem_state == MEM_CLEAR) | table_write_taken
                         | ((mem_state == MEM_EVAL) & (job == JOB_SETTLE));

  lmac_clock_gate u_write_data_gate (
    .clk         (clk_mac),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      desc_mem_write_data <= 64'd0;
    end else if (mem_state == MEM_CLEAR) begin
      desc_mem_write_data <= 64'd0;
    end else if (mem_state == MEM_EVAL) begin
      desc_mem_write_data <= {settle_status, mem_data[55:0]};
    end else begin
      desc_mem_write_data <= tbl_wdata;
    end
  end

  // Settled flags. The enable leaves out the ring tail of the done index
  // advance, which keeps the register file off the gate. The tail check
  // stays in the next state.
  logic [ACS-1:0] settled_load;
  logic [ACS-1:0] settled_clk;

  for (genvar ac = 0; ac < ACS; ac++) begin : g_settled
    assign settled_load[ac] = ((phase[ac] != PHASE_COMPOSE) & settled[ac][done_index[ac]])
                            | ((mem_state == MEM_WRITE) & settle_status[0] & (settle_ac == 2'(ac)));

    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (settled_load[ac]),
      .test_enable (scan_en),
      .gated_clk   (settled_clk[ac])
    );

    always_ff @(posedge settled_clk[ac] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        settled[ac] <= '0;
      end else begin
        if (phase[ac] != PHASE_COMPOSE && done_index[ac] != ring_tail[ac] && settled[ac][done_index[ac]]) begin
          settled[ac][done_index[ac]] <= 1'b0;
        end
        if (mem_state == MEM_WRITE && settle_status[0] && settle_ac == 2'(ac)) begin
          settled[ac][settle_slot] <= 1'b1;
        end
      end
    end
  end

  // First descriptor of a composition
  logic first_clk;

  lmac_clock_gate u_first_gate (
    .clk         (clk_mac),
    .enable      (compose_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      compose_peer     <= 5'd0;
      compose_tid      <= 3'd0;
      compose_sequence <= 12'd0;
      compose_ampdu    <= 1'b0;
    end else begin
      compose_peer     <= mem_data[16:12];
      compose_tid      <= mem_data[19:17];
      compose_sequence <= mem_data[31:20];
      compose_ampdu    <= eval_aggregate;
    end
  end

  // PSDU length of a composition
  logic length_clk;

  lmac_clock_gate u_length_gate (
    .clk         (clk_mac),
    .enable      (compose_first | compose_next),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      compose_length <= 16'd0;
    end else if (compose_first) begin
      compose_length <= eval_aggregate ? eval_end : eval_single;
    end else begin
      compose_length <= eval_end;
    end
  end

  // PPDU of each AC, from its first descriptor
  logic [ACS-1:0] ppdu_clk;

  for (genvar ac = 0; ac < ACS; ac++) begin : g_ppdu
    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (compose_first & (compose_ac == 2'(ac))),
      .test_enable (scan_en),
      .gated_clk   (ppdu_clk[ac])
    );

    always_ff @(posedge ppdu_clk[ac] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        first_slot[ac]      <= 6'd0;
        mcs[ac]             <= 7'd0;
        ampdu[ac]           <= 1'b0;
        expect_response[ac] <= 1'b0;
        ppdu_peer[ac]       <= 5'd0;
        ppdu_tid[ac]        <= 3'd0;
        ppdu_sequence[ac]   <= 12'd0;
      end else begin
        first_slot[ac]      <= compose_slot;
        mcs[ac]             <= mem_data[38:32];
        ampdu[ac]           <= eval_aggregate;
        expect_response[ac] <= ~mem_data[NO_ACK_BIT];
        ppdu_peer[ac]       <= mem_data[16:12];
        ppdu_tid[ac]        <= mem_data[19:17];
        ppdu_sequence[ac]   <= mem_data[31:20];
      end
    end
  end

  // Count and length of each AC's PPDU, set when its composition ends.
  // The enable takes every idle or evaluation cycle of the AC's
  // composition, which keeps the job choice and the ring tail off the
  // gate. The exact end conditions stay in the next state.
  logic [ACS-1:0] close_load;
  logic [ACS-1:0] close_clk;
  logic           close_idle;
  logic           close_single;
  logic           close_full;

  assign close_idle   = (mem_state == MEM_IDLE) & ~want_build & ~want_settle & ~want_table & ~template_hungry
                      & ~want_fetch
                      & compose_active & (compose_slot == ring_tail[compose_ac]) & (compose_count != 6'd0);
  assign close_single = compose_first & ~eval_aggregate;
  assign close_full   = compose_eval & ~mem_data[DONE_BIT] & (compose_count != 6'd0) & ~eval_fits;

  for (genvar ac = 0; ac < ACS; ac++) begin : g_close
    assign close_load[ac] = (((mem_state == MEM_IDLE) & compose_active) | compose_eval) & (compose_ac == 2'(ac));

    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      (close_load[ac]),
      .test_enable (scan_en),
      .gated_clk   (close_clk[ac])
    );

    always_ff @(posedge close_clk[ac] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        mpdu_count[ac]  <= 6'd0;
        psdu_length[ac] <= 16'd0;
      end else if (close_idle || close_full) begin
        mpdu_count[ac]  <= compose_count;
        psdu_length[ac] <= compose_length;
      end else if (close_single) begin
        mpdu_count[ac]  <= 6'd1;
        psdu_length[ac] <= eval_single;
      end
    end
  end

  // Length and host tag of the MPDU being fetched
  logic [ACS-1:0] fetch_clk;

  for (genvar ac = 0; ac < ACS; ac++) begin : g_fetch
    lmac_clock_gate u_gate (
      .clk         (clk_mac),
      .enable      ((mem_state == MEM_EVAL) & (job == JOB_FETCH) & ~mem_data[DONE_BIT] & (job_ac == 2'(ac))),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk[ac])
    );

    always_ff @(posedge fetch_clk[ac] or negedge mac_rst_n) begin
      if (!mac_rst_n) begin
        fetch_length[ac] <= 12'd0;
        fetch_tag[ac]    <= 8'd0;
      end else begin
        fetch_length[ac] <= mem_data[11:0];
        fetch_tag[ac]    <= mem_data[55:48];
      end
    end
  end

endmodule
