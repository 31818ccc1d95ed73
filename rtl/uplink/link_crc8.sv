// ============================================================================
// link_crc8.sv — CRC-8 over the three bytes of a link message
// ============================================================================

module link_crc8 (
  input  logic [23:0] data,
  output logic [7:0]  crc
);

  // polynomial 0x07, MSB first, no reflection
  always_comb begin
    crc = 8'h00;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
  end

endmodule
