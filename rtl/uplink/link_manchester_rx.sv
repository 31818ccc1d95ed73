// ============================================================================
// link_manchester_rx.sv — credit-line receiver with silence detection
// ============================================================================

module link_manchester_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        line,
  output logic        msg_valid,
  output logic [3:0]  msg_type,
  output logic [3:0]  msg_index,
  output logic [15:0] msg_value,
  output logic        active
);

  localparam int SILENCE = 64;

  logic       level, level_prev;
  logic       edge_seen;
  logic [3:0] since;
  logic [6:0] quiet;
  logic [39:0] window;
  logic [7:0]  crc;
  logic        match;

  sync_bit u_line_sync (
    .clk (clk), .rst (rst), .d (line), .q (level)
  );

  assign edge_seen = level != level_prev;

  link_crc8 u_crc (
    .data (window[31:8]),
    .crc  (crc)
  );

  // A mid-bit edge comes eight samples after the previous one, a boundary
  // edge four. Edges closer than six samples to the last mid-bit edge are
  // boundaries, so the decoder falls into bit phase within a few bits.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level_prev <= 1'b0;
      since      <= '0;
      quiet      <= 7'(SILENCE);
      window     <= '0;
      match      <= 1'b0;
      msg_valid  <= 1'b0;
      msg_type   <= '0;
      msg_index  <= '0;
      msg_value  <= '0;
    end else begin
      level_prev <= level;
      msg_valid  <= 1'b0;

      if (edge_seen)                 quiet <= '0;
      else if (quiet != 7'(SILENCE)) quiet <= quiet + 7'd1;

      if (edge_seen && since >= 4'd6) begin
        since  <= '0;
        window <= {window[38:0], level};
      end else if (since != 4'hF) begin
        since <= since + 4'd1;
      end

      // A window holds still for six samples after a bit, so the check is
      // registered and acted on a clock later.
      match <= !match && window[39:32] == router_pkg::CREDIT_SYNC_BYTE && crc == window[7:0];
      if (match) begin
        msg_valid <= 1'b1;
        msg_type  <= window[31:28];
        msg_index <= window[27:24];
        msg_value <= window[23:8];
        window    <= '0;
      end
    end

  assign active = quiet != 7'(SILENCE);

endmodule
