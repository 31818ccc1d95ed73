// ============================================================================
// link_manchester_tx.sv — credit-line message sender, Manchester coded
// ============================================================================

module link_manchester_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  msg_type,
  input  logic [3:0]  msg_index,
  input  logic [15:0] msg_value,
  output logic        msg_take,
  output logic        line
);

  logic [39:0] shift;
  logic [5:0]  bit_count;
  logic [2:0]  phase;
  logic [7:0]  crc;

  link_crc8 u_crc (
    .data ({msg_type, msg_index, msg_value}),
    .crc  (crc)
  );

  // eight clocks per bit, message fields sampled at the first bit
  assign msg_take = (phase == 3'd7) && (bit_count == 6'd39);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      shift     <= '0;
      bit_count <= 6'd39;
      phase     <= 3'd6;
      line      <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        if (bit_count == 6'd39) begin
          shift     <= {router_pkg::CREDIT_SYNC_BYTE, msg_type, msg_index, msg_value, crc};
          bit_count <= '0;
        end else begin
          shift     <= {shift[38:0], 1'b0};
          bit_count <= bit_count + 6'd1;
        end
      end

      // first half carries the complement, mid-bit edge gives the value
      if (phase == 3'd7)
        line <= (bit_count == 6'd39) ? ~router_pkg::CREDIT_SYNC_BYTE[7] : ~shift[38];
      else if (phase == 3'd3)
        line <= shift[39];
    end

endmodule
