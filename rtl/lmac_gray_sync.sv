// ====================================================================
// lmac_gray_sync.sv
// Two-flop synchronizer for a Gray-coded value
// ====================================================================

module lmac_gray_sync #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One synchronizer per bit; at most one bit changes per source cycle
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    lmac_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d[index]),
      .q     (q[index])
    );
  end

endmodule
