// ============================================================================
// link_lane_rx.sv — lane bit alignment and 9-bit symbol extraction
// ============================================================================

module link_lane_rx (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,        // bits[0] first on the wire
  input  logic       retrain,
  output logic       sym_valid,
  output logic [8:0] sym,
  output logic       locked
);

  import router_pkg::*;

  localparam int LOCK_RUN   = 32;
  localparam int ERR_WINDOW = 256;
  localparam int ERR_LIMIT  = 8;

  logic [7:0]  history;
  logic [11:0] history_next;
  logic [8:0]  window [4];
  logic [4:0]  run;
  logic [7:0]  seen;
  logic [3:0]  errors;

  assign history_next = {history, bits[0], bits[1], bits[2], bits[3]};

  // window ending at new bit j
  always_comb
    for (int j = 0; j < 4; j++) window[j] = history_next[11-j -: 9];

  // The trial phase is kept relative to the bit count, one-hot over the nine
  // positions of a symbol. A symbol ends at new bit j when bit j is set, the
  // count moves four bits per clock and a slip moves the phase one bit on,
  // so the phase test is a single bit and no modulo arithmetic is built.
  logic [8:0] relative;
  logic       slip;

  // The part of each window that lies in the history is compared with
  // K_TRAIN a clock ahead, from the history's next value, so only the new
  // bits are compared behind the input registers.
  function automatic logic [3:0] train_heads(input logic [7:0] h);
    logic [3:0] match;
    for (int j = 0; j < 4; j++) begin
      match[j] = 1'b1;
      for (int i = 0; i < 8 - j; i++)
        if (h[i] != K_TRAIN[i + j + 1]) match[j] = 1'b0;
    end
    return match;
  endfunction

  logic [3:0] train_head, train_tail;
  always_comb
    for (int j = 0; j < 4; j++) begin
      train_tail[j] = 1'b1;
      for (int m = 0; m <= j; m++)
        if (window[j][m] != K_TRAIN[m]) train_tail[j] = 1'b0;
    end

  // symbol at the trial phase, at most one per clock
  logic       hit_now, hit_train_now;
  logic [8:0] hit_sym_now;
  always_comb begin
    hit_now       = |relative[3:0];
    hit_sym_now   = '0;
    hit_train_now = |(relative[3:0] & train_head & train_tail);
    for (int j = 0; j < 4; j++)
      if (relative[j]) hit_sym_now = window[j];
  end

  // The symbol is registered before it is judged, so a phase slip lands a
  // clock late. That is safe because two symbols are always at least two
  // clocks apart, and a slip moves the next one a further bit away.
  // The K_TRAIN match is registered beside the symbol, and the end of the
  // lock run is kept in a flag, so the search decisions read flops only.
  logic       hit, hit_train;
  logic [8:0] hit_sym;
  logic       run_done;
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit       <= 1'b0;
      hit_sym   <= '0;
      hit_train <= 1'b0;
    end else begin
      hit       <= hit_now;
      hit_sym   <= hit_sym_now;
      hit_train <= hit_train_now;
    end

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
  always @(posedge clk) begin
    if (hit_train != (hit_sym == K_TRAIN))
      $error("link_lane_rx: K_TRAIN flag %0b against symbol %h", hit_train, hit_sym);
    if (run_done != (run == 5'(LOCK_RUN - 1)))
      $error("link_lane_rx: run flag %0b against a run of %0d", run_done, run);
  end
`endif
`endif

  function automatic logic code_ok(input logic [8:0] s);
    return !s[8] || s == K_IDLE || s[8:4] == K_SOF[8:4] || s == K_EOF || s == K_ABORT
        || s[8:2] == K_SYNC[8:2] || s == K_ALIGN || s == K_TRAIN;
  endfunction

  assign slip = !locked && hit && !hit_train;

  // The code check of a symbol is registered and counted a clock later, so
  // the error limit takes the lane out of lock one clock after the symbol
  // that reached it.
  logic judge, judge_bad, judge_wrap;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      history    <= '0;
      train_head <= train_heads(8'd0);
      relative   <= 9'b0_0000_0001;
      locked     <= 1'b0;
      seen       <= '0;
      errors     <= '0;
      judge      <= 1'b0;
      judge_bad  <= 1'b0;
      judge_wrap <= 1'b0;
      sym_valid  <= 1'b0;
      sym        <= '0;
      run        <= '0;
      run_done   <= 1'b0;
    end else begin
      history    <= history_next[7:0];
      train_head <= train_heads(history_next[7:0]);
      relative   <= slip ? {relative[2:0], relative[8:3]} : {relative[3:0], relative[8:4]};
      sym_valid  <= 1'b0;

      // code check of the symbol now at hand, counted in the next clock
      judge      <= 1'b0;
      judge_bad  <= !code_ok(hit_sym);
      judge_wrap <= seen == 8'(ERR_WINDOW - 1);

      // Training search, one bit phase at a time. A symbol other than
      // K_TRAIN slips the phase by one bit, and no rotation of K_TRAIN
      // equals K_TRAIN, so the search settles within nine symbols.
      if (!locked) begin
        if (hit) begin
          if (!hit_train) begin
            run      <= '0;
            run_done <= 1'b0;
          end else if (run_done) begin
            locked <= 1'b1;
          end else begin
            run      <= run + 5'd1;
            run_done <= run == 5'(LOCK_RUN - 2);
          end
        end
        seen   <= '0;
        errors <= '0;
      end else if (retrain || errors == 4'(ERR_LIMIT)) begin
        locked   <= 1'b0;
        run      <= '0;
        run_done <= 1'b0;
      end else begin
        if (hit) begin
          sym_valid <= 1'b1;
          sym       <= hit_sym;
          seen      <= seen + 8'd1;
          judge     <= 1'b1;
        end

        // code error rate over a fixed window
        if (judge) begin
          if (judge_wrap)     errors <= judge_bad ? 4'd1 : 4'd0;
          else if (judge_bad) errors <= errors + 4'd1;
        end
      end
    end

endmodule
