// ====================================================================
// lmac_crc32.sv
// Frame check sequence update, one word
// ====================================================================

module lmac_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [2:0]  bytes,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Reflected update of one to four bytes, byte 0 first
  function automatic logic [31:0] serial_update(input logic [31:0] state_in,
                                                input logic [31:0] word,
                                                input int          count);
    logic [31:0] state;

    state = state_in;
    for (int index = 0; index < 8 * count; index++) begin
      if (state[0] ^ word[index]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // Each output bit is the parity of a fixed set of register and data
  // bits. The sets are built here so that synthesis sees wide parity
  // trees instead of the 32-step serial chain.
  function automatic logic [8191:0] build_masks();
    logic [8191:0] masks;
    logic [31:0]   column;

    for (int count = 1; count <= 4; count++) begin
      for (int input_bit = 0; input_bit < 64; input_bit++) begin
        if (input_bit < 32) begin
          column = serial_update(32'd1 << input_bit, 32'd0, count);
        end else begin
          column = serial_update(32'd0, 32'd1 << (input_bit - 32), count);
        end
        for (int output_bit = 0; output_bit < 32; output_bit++) begin
          masks[((count - 1) * 32 + output_bit) * 64 + input_bit] = column[output_bit];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [8191:0] MASKS = build_masks();

  logic [3:0][31:0] after_bytes;

  for (genvar count = 0; count < 4; count++) begin : g_count
    for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_bit
      assign after_bytes[count][output_bit] = ^(MASKS[(count * 32 + output_bit) * 64 +: 64] & {data, crc_in});
    end
  end

  // Last-word length select
  always_comb begin
    case (bytes)
      3'd0:    crc_out = crc_in;
      3'd1:    crc_out = after_bytes[0];
      3'd2:    crc_out = after_bytes[1];
      3'd3:    crc_out = after_bytes[2];
      default: crc_out = after_bytes[3];
    endcase
  end

endmodule
