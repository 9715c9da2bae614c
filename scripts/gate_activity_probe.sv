// ====================================================================
// gate_activity_probe.sv
// Counts the clock cycles in which each clock gate's enable is true
// ====================================================================

// Bound into every instance of the clock-gate wrapper for the workload
// run. Cycles are counted at the gate's own clock from the first edge
// at which the enable is known, so the reset phase with the enable
// unknown is left out and counted apart.
module gate_activity_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles;
  longint unsigned enabled;
  longint unsigned unknown;
  longint unsigned tested;

  initial begin
    cycles  = 0;
    enabled = 0;
    unknown = 0;
    tested  = 0;
  end

  always @(posedge clk) begin
    if ($isunknown(enable)) begin
      unknown++;
    end else begin
      cycles++;
      if (enable) enabled++;
      if (test_enable === 1'b1) tested++;
    end
  end

  final begin
    $display("GATE_ACTIVITY %m enabled %0d cycles %0d unknown %0d test %0d", enabled, cycles, unknown, tested);
  end

endmodule

bind lmac_clock_gate gate_activity_probe u_gate_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
