// ============================================================================
// sram_pad_slice.sv — SRAM pad slice with its route stages
// ============================================================================

module sram_pad_slice #(
  parameter int                  STAGES      = 2,
  parameter bit                  CONTROL     = 1'b1,
  parameter int                  DQ_WIDTH    = 36,
  parameter logic [DQ_WIDTH-1:0] GROUP_START = DQ_WIDTH'(1)
) (
  input  logic                clk,
  input  logic                pin_clk,
  input  logic                reset_pins,

  input  logic [19:0]         addr,
  input  logic [2:0]          control_n,
  input  logic [DQ_WIDTH-1:0] write_data,
  input  logic                release_pins,
  output logic [DQ_WIDTH-1:0] read_data,

  output logic [19:0]         pad_addr,
  output logic [2:0]          pad_control_n,
  output logic                pad_clk,
  inout  wire  [DQ_WIDTH-1:0] pad_dq
);

  // ==========================================================================
  // Pin groups
  // ==========================================================================
  // A set bit of GROUP_START starts a new group of data pins at that pin.
  // Each group gets its own copy of the last reset and release stage, so
  // that one register drives only pins that sit together on the die.
  localparam int GROUPS = $countones(GROUP_START);

  function automatic int group_of(input int pin);
    int group = -1;
    for (int i = 0; i <= pin; i++) group += int'(GROUP_START[i]);
    return group;
  endfunction

  if (!GROUP_START[0]) begin : g_group_check
    $error("sram_pad_slice: GROUP_START must start a group at pin 0");
  end

  // ==========================================================================
  // Route stages
  // ==========================================================================
  // Stage 0 is the core's boundary register and stage STAGES + 1 the I/O
  // cells. Stage k holds both directions at one point of the route.
  //
  // The reset reaches the slice as a registered level beside the data, so
  // no reset net crosses the die. The last stage holds a reset and a release
  // copy per pin group and a reset copy for the address and control pins,
  // all loaded from the same stage, so every pin sees the same edges. The
  // pins are released STAGES edges and deselected STAGES + 1 edges after
  // the core part's reset, when its own reset values arrive as well.
  logic [19:0]         addr_chain    [STAGES+1];
  logic [2:0]          control_chain [STAGES+1];
  logic [DQ_WIDTH-1:0] data_chain    [STAGES+1];
  logic                release_chain [STAGES];
  logic                reset_chain   [STAGES];
  logic [DQ_WIDTH-1:0] read_chain    [1:STAGES+1];
  logic [GROUPS-1:0]   group_reset, group_release;
  logic                control_rst;

  assign addr_chain[0]    = addr;
  assign control_chain[0] = control_n;
  assign data_chain[0]    = write_data;
  assign release_chain[0] = release_pins;
  assign reset_chain[0]   = reset_pins;
  assign read_data        = read_chain[1];

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam bit LAST = stage == STAGES;

    sram_stage #(.WIDTH(DQ_WIDTH)) u_data (
      .clk (clk), .rst (1'b0), .d (data_chain[stage-1]), .q (data_chain[stage])
    );
    sram_stage #(.WIDTH(DQ_WIDTH)) u_read (
      .clk (clk), .rst (1'b0), .d (read_chain[stage+1]), .q (read_chain[stage])
    );

    if (!LAST) begin : g_route
      sram_stage #(.WIDTH(1)) u_reset (
        .clk (clk), .rst (1'b0), .d (reset_chain[stage-1]), .q (reset_chain[stage])
      );
      sram_stage #(.WIDTH(1)) u_release (
        .clk (clk), .rst (1'b0), .d (release_chain[stage-1]), .q (release_chain[stage])
      );
    end else begin : g_pins
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        sram_stage #(.WIDTH(1)) u_reset (
          .clk (clk), .rst (1'b0), .d (reset_chain[stage-1]), .q (group_reset[group])
        );
        sram_stage #(.WIDTH(1), .USE_RESET(1'b1), .RESET_VALUE(1'b1)) u_release (
          .clk (clk), .rst (group_reset[group]), .d (release_chain[stage-1]), .q (group_release[group])
        );
      end

      if (CONTROL) begin : g_control_reset
        sram_stage #(.WIDTH(1)) u_reset (
          .clk (clk), .rst (1'b0), .d (reset_chain[stage-1]), .q (control_rst)
        );
      end else begin : g_no_control_reset
        assign control_rst = 1'b0;
      end
    end

    if (CONTROL) begin : g_control
      sram_stage #(.WIDTH(20)) u_addr (
        .clk (clk), .rst (1'b0), .d (addr_chain[stage-1]), .q (addr_chain[stage])
      );
      sram_stage #(.WIDTH(3), .USE_RESET(LAST), .RESET_VALUE(3'b111)) u_control (
        .clk (clk), .rst (control_rst), .d (control_chain[stage-1]), .q (control_chain[stage])
      );
    end else begin : g_data_only
      assign addr_chain[stage]    = '0;
      assign control_chain[stage] = '1;
    end
  end

  // ==========================================================================
  // Pads
  // ==========================================================================
  logic [DQ_WIDTH-1:0] captured, pin_reset, pin_release;

  for (genvar pin = 0; pin < DQ_WIDTH; pin++) begin : g_pin
    assign pin_reset[pin]   = group_reset[group_of(pin)];
    assign pin_release[pin] = group_release[group_of(pin)];
  end

  sram_dq_pad #(.WIDTH(DQ_WIDTH)) u_dq (
    .clk          (clk),
    .rst          (pin_reset),
    .out_data     (data_chain[STAGES]),
    .release_next (pin_release),
    .in_data      (captured),
    .pad          (pad_dq)
  );

  assign read_chain[STAGES+1] = captured;

  if (CONTROL) begin : g_control
    sram_oreg #(.WIDTH(20)) u_addr (
      .clk (clk), .rst (control_rst), .d (addr_chain[STAGES]), .q (pad_addr)
    );

    // control pins come out of reset deselected
    sram_oreg #(.WIDTH(3), .USE_RESET(1'b0)) u_control (
      .clk (clk), .rst (control_rst), .d (control_chain[STAGES]), .q (pad_control_n)
    );

    sram_clkout u_clk (.clk (pin_clk), .rst (control_rst), .q (pad_clk));
  end else begin : g_data_only
    assign pad_addr      = '0;
    assign pad_control_n = '1;
    assign pad_clk       = 1'b0;

    logic unused;
    assign unused = ^{addr_chain[STAGES], control_chain[STAGES], pin_clk, control_rst};
  end

endmodule
