// ============================================================================
// link_crc32.sv — CRC-32 byte step for the link framers
// ============================================================================

module link_crc32 (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // reflected polynomial 0xEDB88320, one bit per step, LSB first
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++)
      crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
  end

endmodule
