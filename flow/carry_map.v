// ============================================================================
// carry_map.v — adders and comparators with the carry-in inside the chain
// ============================================================================
// nextpnr-ecp5 feeds a constant carry-in to a chain through an extra CCU2C
// (two logic cells), and takes a carry-out read by logic through one more.
// Here the chain starts with a half that generates the constant carry, and a
// chain of even width ends with a half that puts its carry on a LUT output,
// so both fit in the chain's own cells. Every other $alu is left to the
// standard map.

(* techmap_celltype = "$alu" *)
module carry_start_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y;
  (* force_downto *) output [Y_WIDTH-1:0] CO;
  input CI, BI;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || _TECHMAP_CONSTMSK_CI_ != 1;

  // Halves: carry generate, one per bit, and the carry exit for even widths
  localparam EXIT   = (Y_WIDTH % 2) == 0;
  localparam HALVES = 1 + Y_WIDTH + EXIT;
  localparam CELLS  = HALVES / 2;

  (* force_downto *) wire [Y_WIDTH-1:0] a_ext, b_ext;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_pos (.A(A), .Y(a_ext));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_pos (.A(B), .Y(b_ext));

  (* force_downto *) wire [Y_WIDTH-1:0] b_used = BI ? ~b_ext : b_ext;
  assign X = a_ext ^ b_used;

  // Inputs and tables of each half
  (* force_downto *) wire [HALVES-1:0] in_a, in_b, in_c, in_d;
  (* force_downto *) wire [HALVES-1:0] sum;
  (* force_downto *) wire [CELLS-1:0]  carry;

  // The sum half: LUT4 (D high) is A ^ B ^ BI, the propagate, and the LUT2
  // gives A as the generate, which is the carry whenever A equals B ^ BI.
  localparam [15:0] SUM_HALF = 16'h96AA;
  // Generate and exit halves read only their D input, tied high, so the
  // LUT4 is 0 and the half passes the LUT2 value or the carry-in.
  localparam [15:0] GEN_HALF  = _TECHMAP_CONSTVAL_CI_ ? 16'h000F : 16'h0000;
  localparam [15:0] EXIT_HALF = 16'h0000;

  genvar half, cell;
  generate
    for (half = 0; half < HALVES; half = half + 1) begin : g_half
      if (half == 0 || half > Y_WIDTH) begin : g_fixed
        assign in_a[half] = 1'b1;
        assign in_b[half] = 1'b1;
        assign in_c[half] = 1'b1;
        assign in_d[half] = 1'b1;
      end else begin : g_bit
        assign in_a[half] = a_ext[half-1];
        assign in_b[half] = b_ext[half-1];
        assign in_c[half] = BI;
        assign in_d[half] = 1'b1;
      end
    end

    for (cell = 0; cell < CELLS; cell = cell + 1) begin : g_cell
      localparam [15:0] LOW  = (cell == 0) ? GEN_HALF : SUM_HALF;
      localparam [15:0] HIGH = (2 * cell + 1 > Y_WIDTH) ? EXIT_HALF : SUM_HALF;
      if (cell == 0) begin : g_first
        CCU2C #(.INIT0(LOW), .INIT1(HIGH), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu2c (
          .A0(in_a[0]), .B0(in_b[0]), .C0(in_c[0]), .D0(in_d[0]),
          .A1(in_a[1]), .B1(in_b[1]), .C1(in_c[1]), .D1(in_d[1]),
          .S0(sum[0]), .S1(sum[1]), .COUT(carry[0])
        );
      end else begin : g_next
        CCU2C #(.INIT0(LOW), .INIT1(HIGH), .INJECT1_0("NO"), .INJECT1_1("NO")) u_ccu2c (
          .CIN(carry[cell-1]),
          .A0(in_a[2*cell]),   .B0(in_b[2*cell]),   .C0(in_c[2*cell]),   .D0(in_d[2*cell]),
          .A1(in_a[2*cell+1]), .B1(in_b[2*cell+1]), .C1(in_c[2*cell+1]), .D1(in_d[2*cell+1]),
          .S0(sum[2*cell]), .S1(sum[2*cell+1]), .COUT(carry[cell])
        );
      end
    end

    // Bit j sits in half j + 1: an upper half gives its carry on COUT, a
    // lower half through logic, or through the exit half for the top bit.
    for (half = 1; half <= Y_WIDTH; half = half + 1) begin : g_out
      assign Y[half-1] = sum[half];
      if (half % 2 == 1) begin : g_upper
        assign CO[half-1] = carry[half/2];
      end else if (half == Y_WIDTH) begin : g_exit
        assign CO[half-1] = sum[half+1];
      end else begin : g_lower
        assign CO[half-1] = (a_ext[half-1] && b_used[half-1]) ||
                            (CO[half-2] && (a_ext[half-1] || b_used[half-1]));
      end
    end
  endgenerate
endmodule
