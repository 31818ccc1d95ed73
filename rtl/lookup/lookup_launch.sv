// ============================================================================
// lookup_launch.sv — four-phase request launch and response realignment
// ============================================================================

module lookup_launch #(
  parameter int REQUEST_W  = 8,
  parameter int RESPONSE_W = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  request_valid,
  input  logic [REQUEST_W-1:0]  request,
  output logic [1:0]            phase,
  output logic                  frame_start,
  output logic                  entry_valid,
  output logic [REQUEST_W-1:0]  entry,
  output logic [1:0]            entry_wait,

  input  logic                  result_valid,
  input  logic [1:0]            result_wait,
  input  logic [RESPONSE_W-1:0] result,
  output logic                  response_valid,
  output logic [RESPONSE_W-1:0] response
);

  // ---------------------------------------------------------------------------
  // Request entry
  // ---------------------------------------------------------------------------
  // A request waits in the entry register for the next phase-0 cycle and
  // counts the cycles it waited, which the response stage gives back.
  assign frame_start = phase == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= '0;
      entry_valid <= 1'b0;
      entry_wait  <= '0;
    end else begin
      phase <= phase + 1'b1;
      if (request_valid) begin
        entry_valid <= 1'b1;
        entry_wait  <= '0;
      end else if (frame_start) begin
        entry_valid <= 1'b0;
      end else if (entry_valid) begin
        entry_wait <= entry_wait + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) entry <= request;
  end

  // ---------------------------------------------------------------------------
  // Response realignment
  // ---------------------------------------------------------------------------
  // A result enters the shift line 3 - wait places from its end, so every
  // response leaves the same number of cycles after its request.
  logic                  out_valid  [4];
  logic [RESPONSE_W-1:0] out_result [4];
  logic [1:0]            out_slot;

  assign out_slot = 2'd3 - result_wait;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      out_valid[i]  <= (i < 3) ? out_valid[i + 1]  : 1'b0;
      out_result[i] <= (i < 3) ? out_result[i + 1] : '0;
      if (result_valid && out_slot == 2'(i)) begin
        out_valid[i]  <= 1'b1;
        out_result[i] <= result;
      end
    end
    if (rst)
      for (int i = 0; i < 4; i++) out_valid[i] <= 1'b0;
  end

  assign response_valid = out_valid[0];
  assign response       = out_result[0];

endmodule
