// ====================================================================
// lmac_async_fifo.sv
// Gray-pointer asynchronous FIFO with flip-flop storage
// ====================================================================

module lmac_async_fifo #(
  // Entries are WIDTH bits, and there are 2**ADDRESS_BITS of them (at least 4)
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 3
) (
  // Write side: an entry is taken when write_valid and write_ready are
  // high. write_hold clears the pointers and refuses entries while the
  // read domain is in reset or about to be.
  input  logic             write_clk,
  input  logic             scan_en,
  input  logic             write_rst_n,
  input  logic             write_hold,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  // Read side: read_data is the oldest entry while read_valid is high and
  // is removed when read_ready is high too. read_data_second is the entry
  // after it while read_valid_second is high, and read_ready_second with
  // read_ready removes both. read_hold clears the pointers and hides every
  // entry while the write domain is in reset or about to be.
  // read_request_n, the read domain's own early reset request, hides every
  // entry from the fall of that domain's reset input. The pointers are left
  // to the domain's reset, since the write side can clear its pointer first.
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_hold,
  input  logic             read_request_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid_second,
  input  logic             read_ready_second,
  output logic [WIDTH-1:0] read_data_second
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_in_read;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_binary_after;
  logic [ADDRESS_BITS:0] read_binary_third;
  logic [ADDRESS_BITS:0] read_target;
  logic [ADDRESS_BITS:0] read_head_gray;
  logic [ADDRESS_BITS:0] read_second_gray;
  logic [ADDRESS_BITS:0] published_binary;
  logic [ADDRESS_BITS:0] published_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_in_write;
  logic [DEPTH-1:0]      read_select;
  logic [DEPTH-1:0]      second_select;
  logic                  full;
  logic                  push;
  logic                  pop;
  logic                  pop_second;

  // ==================================================================
  // Write side
  // ==================================================================

  assign full = write_gray == {~read_gray_in_write[ADDRESS_BITS:ADDRESS_BITS-1],
                               read_gray_in_write[ADDRESS_BITS-2:0]};

  assign write_ready       = !full && !write_hold;
  assign push              = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_hold) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage, one gate an entry
  logic [DEPTH-1:0] storage_load;
  logic [DEPTH-1:0] storage_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign storage_load[entry] = push && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));

    lmac_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (storage_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (storage_clk[entry])
    );

    always_ff @(posedge storage_clk[entry] or negedge write_rst_n) begin
      if (!write_rst_n) begin
        storage[entry] <= '0;
      end else begin
        storage[entry] <= write_data;
      end
    end
  end

  lmac_gray_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_in_write)
  );

  // ==================================================================
  // Read side
  // ==================================================================

  // Entries are read straight from the write-side storage: the pointer
  // crossing guarantees they have been stable for two read cycles. One-hot
  // copies of the read pointer keep the read muxes to an AND-OR level.
  assign read_valid        = (read_head_gray != write_gray_in_read) && !read_hold && read_request_n;
  assign read_valid_second = read_valid && (read_second_gray != write_gray_in_read);
  assign pop               = read_valid && read_ready;
  assign pop_second        = pop && read_valid_second && read_ready_second;
  assign read_binary_next  = read_binary + 1'b1;
  assign read_binary_after = read_binary + (ADDRESS_BITS + 1)'(2);
  assign read_binary_third = read_binary + (ADDRESS_BITS + 1)'(3);
  assign second_select     = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    read_data        = '0;
    read_data_second = '0;
    for (int index = 0; index < DEPTH; index++) begin
      read_data        = read_data | ({WIDTH{read_select[index]}} & storage[index]);
      read_data_second = read_data_second | ({WIDTH{second_select[index]}} & storage[index]);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary      <= '0;
      read_head_gray   <= '0;
      read_second_gray <= (ADDRESS_BITS + 1)'(1);
      read_select      <= DEPTH'(1);
    end else if (read_hold) begin
      read_binary      <= '0;
      read_head_gray   <= '0;
      read_second_gray <= (ADDRESS_BITS + 1)'(1);
      read_select      <= DEPTH'(1);
    end else if (pop_second) begin
      read_binary      <= read_binary_after;
      read_head_gray   <= read_binary_after ^ (read_binary_after >> 1);
      read_second_gray <= read_binary_third ^ (read_binary_third >> 1);
      read_select      <= {second_select[DEPTH-2:0], second_select[DEPTH-1]};
    end else if (pop) begin
      read_binary      <= read_binary_next;
      read_head_gray   <= read_binary_next ^ (read_binary_next >> 1);
      read_second_gray <= read_binary_after ^ (read_binary_after >> 1);
      read_select      <= second_select;
    end
  end

  // The pointer sent to the write side steps once per read cycle, so that
  // a double pop never changes two Gray bits at once. It trails the read
  // pointer by a cycle after a double pop, which only delays freed space.
  always_comb begin
    read_target = read_binary;
    if (pop_second) begin
      read_target = read_binary_after;
    end else if (pop) begin
      read_target = read_binary_next;
    end
  end

  assign published_binary_next = published_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      published_binary <= '0;
      read_gray        <= '0;
    end else if (read_hold) begin
      published_binary <= '0;
      read_gray        <= '0;
    end else if (published_binary != read_target) begin
      published_binary <= published_binary_next;
      read_gray        <= published_binary_next ^ (published_binary_next >> 1);
    end
  end

  lmac_gray_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_in_read)
  );

endmodule
