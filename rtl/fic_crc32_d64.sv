module fic_crc32_d64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // byte 0 sits in data[63:56] and every byte enters least significant bit first
  always_comb begin
    logic feedback;
    crc_out = crc_in;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = crc_out[0] ^ data[56 - 8 * byte_index + bit_index];
        crc_out = {1'b0, crc_out[31:1]} ^ (feedback ? POLY_REFLECTED : 32'h0);
      end
    end
  end

endmodule
