// ====================================================================
// lmac_reset_sync.sv
// Domain reset with early request to neighbours
// ====================================================================

module lmac_reset_sync #(
  parameter int DELAY = 8
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic request_n
);

  logic [1:0]       sync_n;
  logic [DELAY-1:0] delay_n;
  logic             request_q_n;

  // Input synchronizer, asserted at once by the raw reset
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // The domain's own flip-flops are cleared DELAY cycles after the request
  // goes out, so that every neighbour has blocked its crossings first.
  // The release also comes DELAY cycles late and ahead of the request's.
  always_ff @(posedge clk) begin
    delay_n <= {delay_n[DELAY-2:0], sync_n[1]};
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      request_q_n <= 1'b0;
    end else begin
      request_q_n <= sync_n[1] & delay_n[DELAY-1];
    end
  end

  // Scan bypass
  assign rst_n     = test_mode ? rst_in_n : delay_n[DELAY-1];
  assign request_n = test_mode ? rst_in_n : request_q_n;

endmodule
