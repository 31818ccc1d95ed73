// ============================================================================
// link_crc8.sv — CRC-8 over the three bytes of a link message
// ============================================================================

module link_crc8 (
  input  logic [23:0] data,
  output logic [7:0]  crc
);

  // polynomial 0x07, MSB first, no reflection
  function automatic logic [7:0] serial(input logic [23:0] value);
    logic [7:0] result;
    result = 8'h00;
    for (int i = 23; i >= 0; i--)
      result = {result[6:0], 1'b0} ^ ((result[7] ^ value[i]) ? 8'h07 : 8'h00);
    return result;
  endfunction

  // linear in the data, so each bit is the parity of a fixed input subset
  function automatic logic [8*24-1:0] masks();
    logic [8*24-1:0] result;
    logic [7:0]      response;
    result = '0;
    for (int k = 0; k < 24; k++) begin
      response = serial(24'd1 << k);
      for (int i = 0; i < 8; i++) result[24 * i + k] = response[i];
    end
    return result;
  endfunction

  localparam logic [8*24-1:0] MASK = masks();

  always_comb
    for (int i = 0; i < 8; i++) crc[i] = ^(data & MASK[24 * i +: 24]);

endmodule
