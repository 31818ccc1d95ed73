// ============================================================================
// link_crc32.sv — CRC-32 byte step for the link framers
// ============================================================================

module link_crc32 (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // reflected polynomial 0xEDB88320, one bit per step, LSB first
  function automatic logic [31:0] step(input logic [31:0] shift_reg, input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      shift_reg = (shift_reg >> 1) ^ ((shift_reg[0] ^ value[i]) ? 32'hEDB8_8320 : 32'h0);
    return shift_reg;
  endfunction

  // The step is linear in {data, crc_in}, so each output bit is the parity
  // of a fixed subset of the 40 inputs. The subsets are found at elaboration
  // and every bit becomes a balanced XOR tree instead of an eight-deep chain.
  function automatic logic [32*40-1:0] masks();
    logic [32*40-1:0] result;
    logic [39:0]      unit;
    logic [31:0]      response;
    result = '0;
    for (int k = 0; k < 40; k++) begin
      unit     = 40'd1 << k;
      response = step(unit[31:0], unit[39:32]);
      for (int i = 0; i < 32; i++) result[40 * i + k] = response[i];
    end
    return result;
  endfunction

  localparam logic [32*40-1:0] MASK = masks();

  always_comb
    for (int i = 0; i < 32; i++) crc_out[i] = ^({data, crc_in} & MASK[40 * i +: 40]);

endmodule
