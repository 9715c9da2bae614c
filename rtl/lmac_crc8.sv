// ====================================================================
// lmac_crc8.sv
// A-MPDU delimiter check value
// ====================================================================

module lmac_crc8 (
  input  logic [15:0] data,
  output logic [7:0]  crc
);

  localparam logic [7:0] POLYNOMIAL = 8'hE0;

  // Reflected form of x^8 + x^2 + x + 1, bit 0 first, sent inverted.
  // The inverted value is the byte found in delimiter bits 23:16, so
  // the padding delimiter reads 0x4E140000.
  always_comb begin
    logic [7:0] state;

    state = 8'hFF;
    for (int index = 0; index < 16; index++) begin
      if (state[0] ^ data[index]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    crc = ~state;
  end

endmodule
