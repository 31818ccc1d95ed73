// ============================================================================
// lookup_parity.sv — parity of the masked bits of a word
// ============================================================================

module lookup_parity #(
  parameter int         W    = 16,
  parameter logic [W-1:0] MASK = '1
) (
  input  logic [W-1:0] bits,
  output logic         parity
);

  function automatic int member_count();
    int count;
    count = 0;
    for (int b = 0; b < W; b++) count += int'(MASK[b]);
    return count;
  endfunction

  // bit of the i-th member
  function automatic int member_bit(input int i);
    int seen;
    seen = 0;
    for (int b = 0; b < W; b++) begin
      if (MASK[b]) begin
        if (seen == i) return b;
        seen++;
      end
    end
    return 0;
  endfunction

  localparam int COUNT = member_count();

  logic [COUNT-1:0] picked;

  for (genvar i = 0; i < COUNT; i++) begin : g_pick
    localparam int SOURCE = member_bit(i);
    assign picked[i] = bits[SOURCE];
  end

  lookup_xor #(.N(COUNT)) u_tree (
    .bits   (picked),
    .parity (parity)
  );

  logic unused;
  assign unused = ^(bits & ~MASK);

endmodule
