// ============================================================================
// reg_slice.sv — register-bus pipeline stages toward one unit
// ============================================================================

module reg_slice #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        host_req,
  input  logic        host_we,
  input  logic [3:0]  host_index,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  output logic        unit_req,
  output logic        unit_we,
  output logic [3:0]  unit_index,
  output logic [15:0] unit_addr,
  output logic [31:0] unit_wdata,
  input  logic        unit_ack,
  input  logic [31:0] unit_rdata
);

  // request stages
  logic        req   [STAGES+1];
  logic        we    [STAGES+1];
  logic [3:0]  index [STAGES+1];
  logic [15:0] addr  [STAGES+1];
  logic [31:0] wdata [STAGES+1];

  // response stages
  logic        ack   [STAGES+1];
  logic [31:0] rdata [STAGES+1];

  assign req[0]   = host_req;
  assign we[0]    = host_we;
  assign index[0] = host_index;
  assign addr[0]  = host_addr;
  assign wdata[0] = host_wdata;
  assign ack[0]   = unit_ack;
  assign rdata[0] = unit_rdata;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        req[s+1] <= 1'b0;
        ack[s+1] <= 1'b0;
      end else begin
        req[s+1] <= req[s];
        ack[s+1] <= ack[s];
      end

    // Payloads need no reset, because req and ack qualify them. They are
    // kept, because synthesis would otherwise merge the equal address and
    // write-data stages of every unit's slice into one copy that fans out
    // across the die.
    (* keep *) always_ff @(posedge clk) begin
      we[s+1]    <= we[s];
      index[s+1] <= index[s];
      addr[s+1]  <= addr[s];
      wdata[s+1] <= wdata[s];
      rdata[s+1] <= rdata[s];
    end
  end

  assign unit_req   = req[STAGES];
  assign unit_we    = we[STAGES];
  assign unit_index = index[STAGES];
  assign unit_addr  = addr[STAGES];
  assign unit_wdata = wdata[STAGES];
  assign host_ack   = ack[STAGES];
  assign host_rdata = rdata[STAGES];

endmodule
