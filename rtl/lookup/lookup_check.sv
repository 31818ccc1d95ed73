// ============================================================================
// lookup_check.sv — shared SECDED decoder with optional register stages
// ============================================================================

module lookup_check #(
  parameter int K            = 32,
  parameter bit SYNDROME_REG = 0,
  parameter bit DATA_REG     = 1,
  parameter bit KEPT_TREE    = 0,
  parameter bit LATE_PARITY  = 0,
  parameter int C            = router_pkg::secded_checks(K)
) (
  input  logic           clk,
  input  logic [K+C-1:0] code,
  output logic [K-1:0]   data,
  output logic [K-1:0]   fast_data,
  output logic [C-1:0]   checks,
  output logic           corrected,
  output logic           uncorrectable
);

  localparam int R = C - 1;

  logic [K+C-1:0] recoded;
  logic [K-1:0]   stored_data;
  logic [C-1:0]   stored_checks;
  logic [R-1:0]   syndrome;
  logic           overall;
  logic [K-1:0]   error_pattern;
  logic           corrected_out;
  logic           uncorrectable_out;

  // syndrome
  secded_enc #(.K(K), .C(C)) u_enc (
    .data (code[K-1:0]),
    .code (recoded)
  );

  // members of each tree, syndrome bits first and the overall parity last
  localparam int W = K + C;

  typedef logic [R:0][W-1:0] member_t;

  function automatic member_t tree_members();
    member_t members;
    int      position;
    members  = '0;
    position = 0;
    for (int i = 0; i < K; i++) begin
      position++;
      while ((position & (position - 1)) == 0) position++;
      for (int j = 0; j < R; j++) members[j][i] = ((position >> j) & 1) != 0;
    end
    for (int j = 0; j < R; j++) members[j][K + j] = 1'b1;
    for (int b = 0; b < W; b++) members[R][b] = 1'b1;
    return members;
  endfunction

  localparam member_t MEMBERS = tree_members();

  if (SYNDROME_REG && KEPT_TREE) begin : g_kept
    // Every syndrome bit and the overall parity are built as separate
    // trees of LUT cells. Synthesis otherwise shares terms between the
    // trees and chains them, six LUT levels where four suffice at 128 bits.
    logic [R:0] tree_out;

    for (genvar r = 0; r <= R; r++) begin : g_tree
      lookup_parity #(.W(W), .MASK(MEMBERS[r])) u_tree (
        .bits   (code),
        .parity (tree_out[r])
      );
    end

    always_ff @(posedge clk) begin
      stored_data   <= code[K-1:0];
      stored_checks <= code[K+C-1:K];
      syndrome      <= tree_out[R-1:0];
    end

    // With LATE_PARITY the overall parity is taken from the stored word in
    // the next cycle, where only the flags wait for it. The fast data below
    // does not need it.
    if (LATE_PARITY) begin : g_late
      assign overall = ^{stored_checks, stored_data};

      logic unused_tree;
      assign unused_tree = tree_out[R];
    end else begin : g_early
      always_ff @(posedge clk) overall <= tree_out[R];
    end

    logic unused_recoded;
    assign unused_recoded = ^recoded[K+R-1:K];
  end else if (SYNDROME_REG) begin : g_split
    // The syndrome and overall parity are registered with the stored word.
    always_ff @(posedge clk) begin
      stored_data   <= code[K-1:0];
      stored_checks <= code[K+C-1:K];
      syndrome      <= code[K+R-1:K] ^ recoded[K+R-1:K];
      overall       <= ^code;
    end
  end else begin : g_joined
    assign stored_data   = code[K-1:0];
    assign stored_checks = code[K+C-1:K];
    assign syndrome      = code[K+R-1:K] ^ recoded[K+R-1:K];
    assign overall       = ^code;
  end

  // Correction comes from the syndrome and parity, which may be registered
  // above, so the shared correction cell is used rather than secded_dec.
  logic cell_corrected;
  logic cell_uncorrectable;

  secded_correct #(.K(K), .C(C)) u_correct (
    .syndrome      (syndrome),
    .overall       (overall),
    .error_pattern (error_pattern),
    .corrected     (cell_corrected),
    .uncorrectable (cell_uncorrectable)
  );

  // Behind a syndrome register the range check of the flags is a compare.
  // Synthesis turns the cell's table into a ROM, which absorbs the register
  // and puts two more LUT levels behind the syndrome trees.
  if (SYNDROME_REG) begin : g_range
    logic in_word;

    assign in_word           = syndrome <= R'(K + R);
    assign corrected_out     = overall && in_word;
    assign uncorrectable_out = (!overall && syndrome != '0) || (overall && !in_word);

    logic unused_cell;
    assign unused_cell = cell_corrected ^ cell_uncorrectable;
  end else begin : g_cell_range
    assign corrected_out     = cell_corrected;
    assign uncorrectable_out = cell_uncorrectable;
  end

  // The fast data flips the bit that the syndrome names without asking the
  // overall parity. It differs from the exact data only when the parity
  // shows a double error, and then the word is flagged uncorrectable and a
  // lookup discards what it compared.
  if (LATE_PARITY) begin : g_fast
    logic [K-1:0] fast_pattern;
    logic         fast_corrected;
    logic         fast_uncorrectable;

    secded_correct #(.K(K), .C(C)) u_fast (
      .syndrome      (syndrome),
      .overall       (1'b1),
      .error_pattern (fast_pattern),
      .corrected     (fast_corrected),
      .uncorrectable (fast_uncorrectable)
    );

    logic unused_fast;
    assign unused_fast = fast_corrected ^ fast_uncorrectable;

    if (DATA_REG) begin : g_reg
      always_ff @(posedge clk) fast_data <= stored_data ^ fast_pattern;
    end else begin : g_comb
      assign fast_data = stored_data ^ fast_pattern;
    end
  end else begin : g_exact
    assign fast_data = data;
  end

  // A single error in a check bit has a power of two as its syndrome, and
  // one in the parity bit a zero syndrome. The corrected check bits let a
  // scrub write back the word without encoding it again.
  logic [C-1:0] check_fix;

  for (genvar j = 0; j < R; j++) begin : g_check_fix
    assign check_fix[j] = overall && syndrome == R'(1 << j);
  end
  assign check_fix[R] = overall && syndrome == '0;

  // output stage
  if (DATA_REG) begin : g_reg
    always_ff @(posedge clk) begin
      data          <= stored_data ^ error_pattern;
      checks        <= stored_checks ^ check_fix;
      corrected     <= corrected_out;
      uncorrectable <= uncorrectable_out;
    end
  end else begin : g_comb
    assign data          = stored_data ^ error_pattern;
    assign checks        = stored_checks ^ check_fix;
    assign corrected     = corrected_out;
    assign uncorrectable = uncorrectable_out;
  end

  // only the check bits of the re-encoded word are used
  logic unused;
  assign unused = ^{recoded[K+C-1], recoded[K-1:0]};

endmodule
