// ============================================================================
// tb_secded.sv — SECDED encoder and decoder unit test
// ============================================================================

`timescale 1ns / 1ps

module secded_check #(
  parameter int K = 11
) (
  output logic done,
  output int   errors
);

  localparam int C = router_pkg::secded_checks(K);
  localparam int R = C - 1;
  localparam int N = K + C;

  logic [K-1:0] data;
  logic [N-1:0] code;
  logic [N-1:0] flip;
  logic [K-1:0] decoded;
  logic         corrected;
  logic         uncorrectable;

  secded_enc #(.K(K)) u_enc (.data (data), .code (code));

  secded_dec #(.K(K)) u_dec (
    .code          (code ^ flip),
    .data          (decoded),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // Reference code built position by position: check bit j sits at 2^j and
  // data bits fill the remaining positions in ascending order.
  function automatic logic [N-1:0] reference(input logic [K-1:0] value);
    logic [R-1:0] checks;
    logic         parity;
    int           next_data;
    checks    = '0;
    next_data = 0;
    for (int position = 1; position <= K + R; position++) begin
      /*verilator unroll_disable*/
      if ((position & (position - 1)) == 0) continue;
      for (int j = 0; j < R; j++) begin
        /*verilator unroll_disable*/
        if (position[j]) checks[j] ^= value[next_data];
      end
      next_data++;
    end
    parity = ^value ^ ^checks;
    return {parity, checks, value};
  endfunction

  function automatic logic [K-1:0] random_data();
    logic [K-1:0] value;
    for (int i = 0; i < K; i += 32) begin
      /*verilator unroll_disable*/
      value = (value << 32) | K'($urandom);
    end
    return value;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("ERROR K=%0d %s data=%h flip=%h code=%h dec=%h corr=%b unc=%b",
               K, what, data, flip, code, decoded, corrected, uncorrectable);
  endtask

  // Clean word, every single flip, then double flips: every pair when
  // all_pairs is set, else random_pairs drawn at random.
  task automatic check_word(input logic [K-1:0] value, input bit all_pairs,
                            input int random_pairs);
    int  first, second, trials;
    bit  expect_clean, expect_corrected;
    trials = 1 + N + (all_pairs ? N * N : random_pairs);
    data   = value;
    for (int trial = 0; trial < trials; trial++) begin
      /*verilator unroll_disable*/
      flip = '0;
      first  = -1;
      second = -1;
      if (trial == 0) begin
        first = -1;
      end else if (trial <= N) begin
        first = trial - 1;
      end else if (all_pairs) begin
        first  = (trial - 1 - N) / N;
        second = (trial - 1 - N) % N;
        if (second <= first) continue;
      end else begin
        first = $urandom_range(N - 1);
        do second = $urandom_range(N - 1); while (second == first);
      end
      if (first >= 0)  flip[first]  = 1'b1;
      if (second >= 0) flip[second] = 1'b1;
      expect_clean     = (first < 0);
      expect_corrected = (first >= 0 && second < 0);
      #1;
      if (expect_clean && code !== reference(value))
        fail("encoding differs from reference");
      if (!expect_clean && !expect_corrected) begin
        if (uncorrectable !== 1'b1 || corrected !== 1'b0) fail("double error not flagged");
      end else if (decoded !== value || corrected !== expect_corrected || uncorrectable !== 1'b0)
        fail(expect_clean ? "clean word not clean" : "single error not corrected");
    end
  endtask

  initial begin
    logic [K-1:0] value;
    done   = 1'b0;
    errors = 0;

    // zero, ones, walking one, random
    for (int pattern = 0; pattern < K + 66; pattern++) begin
      /*verilator unroll_disable*/
      if (pattern == 0)      value = '0;
      else if (pattern == 1) value = '1;
      else if (pattern < K + 2) value = K'(1) << (pattern - 2);
      else                   value = random_data();
      check_word(value, pattern == 0 || pattern == K + 2, (pattern < K + 2) ? 16 : 32);
    end

    $display("K=%0d N=%0d checked, %0d errors", K, N, errors);
    done = 1'b1;
  end

endmodule

module tb_secded;

  localparam int SIZES = 6;

  logic [SIZES-1:0] done;
  int               errors [SIZES];

  secded_check #(.K(11))  u_k11  (.done (done[0]), .errors (errors[0]));
  secded_check #(.K(13))  u_k13  (.done (done[1]), .errors (errors[1]));
  secded_check #(.K(26))  u_k26  (.done (done[2]), .errors (errors[2]));
  secded_check #(.K(32))  u_k32  (.done (done[3]), .errors (errors[3]));
  secded_check #(.K(39))  u_k39  (.done (done[4]), .errors (errors[4]));
  secded_check #(.K(141)) u_k141 (.done (done[5]), .errors (errors[5]));

  // Hand-encoded words for K = 11: d[0] sets c[0] and c[1], d[1] sets c[0]
  // and c[2], and the parity covers all three ones.
  logic [10:0] hand_data;
  logic [15:0] hand_code;
  secded_enc #(.K(11)) u_hand (.data (hand_data), .code (hand_code));

  int hand_errors;

  initial begin
    hand_errors = 0;
    hand_data = 11'h001;
    #1 if (hand_code !== 16'h9801) begin
      hand_errors++;
      $display("ERROR K=11 data 001 encoded %h, expected 9801", hand_code);
    end
    hand_data = 11'h002;
    #1 if (hand_code !== 16'hA802) begin
      hand_errors++;
      $display("ERROR K=11 data 002 encoded %h, expected a802", hand_code);
    end
  end

  initial begin
    int total;
    #2;
    wait (&done);
    total = hand_errors;
    foreach (errors[i]) total += errors[i];
    if (total == 0) $display("TEST PASSED");
    else            $display("TEST FAILED with %0d errors", total);
    $finish;
  end

endmodule
