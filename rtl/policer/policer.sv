// ============================================================================
// policer.sv — two-rate three-colour marker with table window
// ============================================================================

module policer #(
  parameter int VARIANT = 0
) (
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic [31:0]          core_time,

  input  logic                 pol_req_valid,
  input  router_pkg::pol_req_t pol_req,
  output logic                 pol_res_valid,
  output router_pkg::pol_res_t pol_res,

  input  logic                 scrub_tick,

  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [3:0]           reg_index,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata
);

  import router_pkg::*;

  localparam int POLICERS   = policers(VARIANT);
  localparam int INDEX_W    = $clog2(POLICERS);
  localparam int PROFILES   = 256;
  localparam int STATE_W    = 72;
  localparam int CONFIG_W   = 64;
  localparam int PL_LATENCY = 16;
  localparam int RESULT_AT  = 11;
  localparam int LAST       = 15;
  localparam int DATA_WORDS = 3;

  localparam logic [21:0] DT_MAX = 22'((1 << 18) - 1);

  typedef enum logic [2:0] {
    OP_PACKET, OP_STATE_READ, OP_STATE_WRITE, OP_CONFIG_READ, OP_CONFIG_WRITE,
    OP_SCRUB_STATE, OP_SCRUB_CONFIG
  } op_kind_t;

  typedef struct packed {
    logic              valid;
    op_kind_t          kind;
    logic [1:0]        wait_cycles;
    logic [INDEX_W-1:0] index;
    logic [10:0]       length;
    logic [19:0]       now;
  } op_t;

  typedef struct packed {
    logic [7:0]  profile;
    logic [19:0] ts;
    logic [21:0] tp;
    logic [21:0] tc;
  } state_t;

  typedef struct packed {
    logic [15:0] pbs;
    logic [15:0] cbs;
    logic [15:0] pir;
    logic [15:0] cir;
  } config_t;

  function automatic logic touches_state(input op_kind_t kind);
    return kind == OP_PACKET || kind == OP_STATE_READ || kind == OP_STATE_WRITE || kind == OP_SCRUB_STATE;
  endfunction

  // ===========================================================================
  // Frame alignment and operation launch
  // ===========================================================================
  // Packets, host accesses and scrub steps each start on a phase-0 cycle, so
  // any two operations are at least four cycles apart and the update loop
  // below closes in exactly four.
  logic        entry_valid;
  pol_req_t    entry;
  logic [1:0]  entry_wait;
  logic        launch;
  op_t         op [0:LAST];
  pol_res_t    response;

  logic        host_pending;
  logic        host_write;
  logic        host_config;
  logic [INDEX_W-1:0] host_index;
  logic        scrub_state_pending;
  logic        scrub_config_pending;
  logic [INDEX_W-1:0] scrub_state_index;
  logic [7:0]  scrub_config_index;

  // The response leaves PL_LATENCY cycles after its request, once the
  // launch cell has given back the cycles the request waited.
  lookup_launch #(.REQUEST_W($bits(pol_req_t)), .RESPONSE_W($bits(pol_res_t))) u_launch (
    .clk            (core_clk),
    .rst            (core_rst),
    .request_valid  (pol_req_valid),
    .request        (pol_req),
    .phase          (),
    .frame_start    (launch),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .entry_wait     (entry_wait),
    .result_valid   (op[RESULT_AT].valid && op[RESULT_AT].kind == OP_PACKET),
    .result_wait    (op[RESULT_AT].wait_cycles),
    .result         (response),
    .response_valid (pol_res_valid),
    .response       (pol_res)
  );

  always_comb begin
    op[0] = '0;
    if (launch) begin
      if (entry_valid) begin
        op[0].valid       = 1'b1;
        op[0].kind        = OP_PACKET;
        op[0].wait_cycles = entry_wait;
        op[0].index       = entry.index[INDEX_W-1:0];
        op[0].length      = entry.length;
        op[0].now         = entry.time_stamp[29:10];
      end else if (host_pending) begin
        op[0].valid = 1'b1;
        op[0].kind  = host_config ? (host_write ? OP_CONFIG_WRITE : OP_CONFIG_READ)
                                  : (host_write ? OP_STATE_WRITE  : OP_STATE_READ);
        op[0].index = host_index;
      end else if (scrub_state_pending) begin
        op[0].valid = 1'b1;
        op[0].kind  = OP_SCRUB_STATE;
        op[0].index = scrub_state_index;
        op[0].now   = core_time[29:10];
      end else if (scrub_config_pending) begin
        op[0].valid = 1'b1;
        op[0].kind  = OP_SCRUB_CONFIG;
        op[0].index = INDEX_W'(scrub_config_index);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 1; t <= LAST; t++) op[t] <= op[t - 1];
    if (core_rst)
      for (int t = 1; t <= LAST; t++) op[t].valid <= 1'b0;
  end

  // ===========================================================================
  // Table window
  // ===========================================================================
  logic [7:0]   table_select;
  logic [31:0]  table_index;
  logic [31:0]  data_word [DATA_WORDS];
  logic [71:0]  data_flat;
  logic         busy;
  logic         status_uncorrectable;
  logic         status_corrected;
  logic         window_write;
  logic         command;
  logic         target_valid;
  logic         host_done;
  logic         window_done;
  logic [71:0]  window_data;
  logic         window_cor;
  logic         window_bad;
  logic [71:0]  host_read_data;
  logic         host_read_corrected;
  logic         host_read_uncorrectable;

  assign data_flat = {data_word[2][7:0], data_word[1], data_word[0]};

  assign target_valid = (table_select == TID_POL_CFG   && table_index < 32'(PROFILES))
                     || (table_select == TID_POL_STATE && table_index < 32'(POLICERS));
  assign window_write = reg_req && reg_we;
  assign command      = window_write && reg_addr == TBL_CMD && !busy && target_valid
                        && (reg_wdata == 32'd1 || reg_wdata == 32'd2);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_select         <= '0;
      table_index          <= '0;
      busy                 <= 1'b0;
      status_uncorrectable <= 1'b0;
      status_corrected     <= 1'b0;
      host_pending         <= 1'b0;
      host_write           <= 1'b0;
      host_config          <= 1'b0;
      host_index           <= '0;
      for (int k = 0; k < DATA_WORDS; k++) data_word[k] <= '0;
    end else begin
      if (window_write && !busy) begin
        if (reg_addr == TBL_SEL)   table_select <= reg_wdata[7:0];
        if (reg_addr == TBL_INDEX) table_index  <= reg_wdata;
        for (int k = 0; k < DATA_WORDS; k++)
          if (reg_addr == TBL_DATA + 16'(4 * k)) data_word[k] <= reg_wdata;
      end

      if (command) begin
        busy                 <= 1'b1;
        status_uncorrectable <= 1'b0;
        status_corrected     <= 1'b0;
        host_pending         <= 1'b1;
        host_write           <= reg_wdata == 32'd1;
        host_config          <= table_select == TID_POL_CFG;
        host_index           <= table_index[INDEX_W-1:0];
      end
      if (launch && !entry_valid && host_pending) host_pending <= 1'b0;

      if (window_done) begin
        busy <= 1'b0;
        if (!host_write) begin
          status_uncorrectable <= window_bad;
          status_corrected     <= window_cor;
          data_word[0] <= window_data[31:0];
          data_word[1] <= window_data[63:32];
          data_word[2] <= {24'd0, window_data[71:64]};
        end
      end
    end
  end

  // ===========================================================================
  // State RAM read, t0 to t3
  // ===========================================================================
  localparam int STATE_CODE_W  = STATE_W + secded_checks(STATE_W);
  localparam int CONFIG_CODE_W = CONFIG_W + secded_checks(CONFIG_W);

  logic [INDEX_W-1:0]       state_read_address [1];
  logic [STATE_CODE_W-1:0]  state_read_code    [1];
  logic [STATE_CODE_W-1:0]  state_raw;
  state_t                   state_ram;
  logic                     state_ram_corrected;
  logic                     state_ram_uncorrectable;
  logic                     state_write;
  logic [INDEX_W-1:0]       state_write_index;
  logic [STATE_CODE_W-1:0]  state_write_code;
  state_t                   state_write_data;

  // The read is used only when an operation starts, so the address skips the
  // launch gating and comes from registers through one multiplexer.
  always_comb begin
    if (entry_valid)              state_read_address[0] = entry.index[INDEX_W-1:0];
    else if (host_pending)        state_read_address[0] = host_index;
    else                          state_read_address[0] = scrub_state_index;
  end

  lookup_ram #(.DEPTH(POLICERS), .WIDTH(STATE_CODE_W)) u_state_ram (
    .clk           (core_clk),
    .write_enable  (state_write),
    .write_address (state_write_index),
    .write_data    (state_write_code),
    .read_address  (state_read_address),
    .read_data     (state_read_code)
  );

  always_ff @(posedge core_clk) state_raw <= state_read_code[0];

  lookup_check #(.K(STATE_W), .SYNDROME_REG(1), .DATA_REG(0)) u_state_dec (
    .clk           (core_clk),
    .code          (state_raw),
    .data          (state_ram),
    .corrected     (state_ram_corrected),
    .uncorrectable (state_ram_uncorrectable)
  );

  secded_enc #(.K(STATE_W)) u_state_enc (
    .data (state_write_data),
    .code (state_write_code)
  );

  // ===========================================================================
  // Profile forwarding at t3
  // ===========================================================================
  // The two operations ahead (at t7 and t11) have not yet written back when
  // this one read the RAM, so their profile is taken in preference.
  logic [7:0]  profile   [4:LAST];
  logic        state_ok  [4:LAST];
  logic        state_fwd [4:LAST];
  logic        state_cor [4:LAST];
  state_t      state_q   [4:7];
  logic [7:0]  profile_now;
  logic        ok_now;
  logic        fwd_now;

  logic stateful [0:LAST];

  for (genvar t = 0; t <= LAST; t++) begin : g_stateful
    assign stateful[t] = op[t].valid && touches_state(op[t].kind);
  end

  always_comb begin
    profile_now = state_ram.profile;
    ok_now      = !state_ram_uncorrectable;
    fwd_now     = 1'b0;
    if (stateful[3] && stateful[11] && op[3].index == op[11].index && state_ok[11]) begin
      profile_now = profile[11];
      ok_now      = 1'b1;
      fwd_now     = 1'b1;
    end
    if (stateful[3] && stateful[7] && op[3].index == op[7].index && state_ok[7]) begin
      profile_now = profile[7];
      ok_now      = 1'b1;
      fwd_now     = 1'b1;
    end
    if (op[3].kind == OP_STATE_WRITE) begin
      profile_now = data_flat[71:64];
      ok_now      = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    profile[4]   <= profile_now;
    state_ok[4]  <= ok_now;
    state_fwd[4] <= fwd_now;
    state_cor[4] <= state_ram_corrected;
    state_q[4]   <= state_ram;
    for (int t = 5; t <= LAST; t++) begin
      profile[t]   <= profile[t - 1];
      state_ok[t]  <= state_ok[t - 1];
      state_fwd[t] <= state_fwd[t - 1];
      state_cor[t] <= state_cor[t - 1];
    end
    for (int t = 5; t <= 7; t++) state_q[t] <= state_q[t - 1];
  end

  // ===========================================================================
  // Profile RAM, t4 to t7
  // ===========================================================================
  logic [7:0]               config_read_address [1];
  logic [CONFIG_CODE_W-1:0] config_read_code    [1];
  logic [CONFIG_CODE_W-1:0] config_raw;
  config_t                  config_ram;
  logic                     config_corrected;
  logic                     config_uncorrectable;
  logic                     config_write;
  logic [7:0]               config_write_index;
  logic [CONFIG_CODE_W-1:0] config_write_code;

  assign config_read_address[0] = (op[4].kind == OP_CONFIG_READ || op[4].kind == OP_SCRUB_CONFIG)
                                  ? op[4].index[7:0] : profile[4];

  // Host writes take the op's own slot at t4, from a codeword kept ready in a
  // register. A scrub write-back is registered at t8 and goes at t11, a cycle
  // no operation reads or writes in. It is dropped when the next operation
  // wrote the same profile meanwhile, because that write replaced the word.
  logic [CONFIG_CODE_W-1:0] host_config_code;
  logic [CONFIG_CODE_W-1:0] host_config_encoded;
  logic [CONFIG_CODE_W-1:0] scrub_config_code;
  logic                     host_config_write;
  logic                     scrub_config_fix [8:11];
  logic [CONFIG_CODE_W-1:0] scrub_config_hold;

  secded_enc #(.K(CONFIG_W)) u_host_config_enc (
    .data (data_flat[63:0]),
    .code (host_config_encoded)
  );

  secded_enc #(.K(CONFIG_W)) u_scrub_config_enc (
    .data (config_ram),
    .code (scrub_config_code)
  );

  always_ff @(posedge core_clk) begin
    host_config_code    <= host_config_encoded;
    host_config_write   <= op[3].valid && op[3].kind == OP_CONFIG_WRITE && !core_rst;
    scrub_config_fix[8] <= op[7].valid && op[7].kind == OP_SCRUB_CONFIG && config_corrected && !core_rst;
    for (int t = 9; t <= 11; t++) scrub_config_fix[t] <= scrub_config_fix[t - 1] && !core_rst;
    if (op[7].valid && op[7].kind == OP_SCRUB_CONFIG) scrub_config_hold <= scrub_config_code;
  end

  logic scrub_config_write;
  assign scrub_config_write = scrub_config_fix[11]
                              && !(op[7].valid && op[7].kind == OP_CONFIG_WRITE && op[7].index[7:0] == op[11].index[7:0]);

  assign config_write       = host_config_write || scrub_config_write;
  assign config_write_index = host_config_write ? op[4].index[7:0] : op[11].index[7:0];
  assign config_write_code  = host_config_write ? host_config_code : scrub_config_hold;

  lookup_ram #(.DEPTH(PROFILES), .WIDTH(CONFIG_CODE_W)) u_config_ram (
    .clk           (core_clk),
    .write_enable  (config_write),
    .write_address (config_write_index),
    .write_data    (config_write_code),
    .read_address  (config_read_address),
    .read_data     (config_read_code)
  );

  always_ff @(posedge core_clk) config_raw <= config_read_code[0];

  lookup_check #(.K(CONFIG_W)) u_config_dec (
    .clk           (core_clk),
    .code          (config_raw),
    .data          (config_ram),
    .corrected     (config_corrected),
    .uncorrectable (config_uncorrectable)
  );

  // ===========================================================================
  // Bucket forwarding, chosen at t6 and applied at t7
  // ===========================================================================
  // The operation in t10 becomes the t11 source one cycle later, and the one
  // in t14 the t15 source, so the choice and the elapsed time are registered
  // a cycle early to keep the compare, subtract and clamp in separate cycles.
  state_t      result [RESULT_AT:LAST];
  logic        writes [RESULT_AT:LAST];
  state_t      next_10;
  logic        writes_10;
  logic        near_6;
  logic        far_6;
  logic        near_7;
  logic        far_7;
  logic [19:0] elapsed_ram;
  logic [19:0] elapsed_near;
  logic [19:0] elapsed_far;
  logic [19:0] elapsed;
  logic        stale;
  state_t      current;

  logic [19:0] near_ts;
  logic        writes_early;

  assign near_6       = stateful[6] && stateful[10] && op[6].index == op[10].index && writes_early;
  assign far_6        = stateful[6] && stateful[14] && op[6].index == op[14].index && writes[14];
  assign elapsed_ram  = op[6].now - state_q[6].ts;
  assign elapsed_near = op[6].now - near_ts;
  assign elapsed_far  = op[6].now - result[14].ts;

  always_ff @(posedge core_clk) begin
    near_7  <= near_6;
    far_7   <= far_6 && !near_6;
    elapsed <= near_6 ? elapsed_near : (far_6 ? elapsed_far : elapsed_ram);
  end

  always_comb begin
    current         = state_q[7];
    current.profile = profile[7];
    if (far_7)  current = result[LAST];
    if (near_7) current = result[RESULT_AT];
  end

  assign stale = elapsed >= DT_MAX[19:0];

  // t8: operands
  state_t      state_8;
  config_t     config_8;
  logic [17:0] dt_8;
  logic        stale_8;
  logic        config_bad_8;

  always_ff @(posedge core_clk) begin
    state_8      <= current;
    config_8     <= config_ram;
    dt_8         <= stale ? DT_MAX[17:0] : elapsed[17:0];
    stale_8      <= stale;
    config_bad_8 <= config_uncorrectable;
  end

  // t9: refill products, mapped onto MULT18X18D
  logic [33:0] refill_c_9;
  logic [33:0] refill_p_9;
  state_t      state_9;
  logic [15:0] cbs_9;
  logic [15:0] pbs_9;
  logic        stale_9;
  logic        config_bad_9;

  // room left below each burst size, so the refill clamp at t10 is a compare
  // beside the add rather than after it
  logic [22:0] room_c_9;
  logic [22:0] room_p_9;

  always_ff @(posedge core_clk) begin
    refill_c_9   <= config_8.cir * dt_8;
    refill_p_9   <= config_8.pir * dt_8;
    room_c_9     <= {1'b0, config_8.cbs, 6'd0} - {1'b0, state_8.tc};
    room_p_9     <= {1'b0, config_8.pbs, 6'd0} - {1'b0, state_8.tp};
    state_9      <= state_8;
    cbs_9        <= config_8.cbs;
    pbs_9        <= config_8.pbs;
    stale_9      <= stale_8;
    config_bad_9 <= config_bad_8;
  end

  // t10: saturating refill
  logic [21:0] sum_c;
  logic [21:0] sum_p;
  logic [21:0] tc_10;
  logic [21:0] tp_10;
  state_t      state_10;
  logic        stale_10;
  logic        config_bad_10;

  // the sums are used only below the burst sizes, where 22 bits are exact
  assign sum_c = state_9.tc + refill_c_9[21:0];
  assign sum_p = state_9.tp + refill_p_9[21:0];

  always_ff @(posedge core_clk) begin
    tc_10         <= (room_c_9[22] || 34'(refill_c_9) > 34'(room_c_9)) ? {cbs_9, 6'd0} : sum_c[21:0];
    tp_10         <= (room_p_9[22] || 34'(refill_p_9) > 34'(room_p_9)) ? {pbs_9, 6'd0} : sum_p[21:0];
    state_10      <= state_9;
    stale_10      <= stale_9;
    config_bad_10 <= config_bad_9;
  end

  // Whether the t10 operation writes, and the stamp it stores, are decided
  // at t9 from the same inputs, so the t6 forward choice starts from
  // registers rather than from the colour logic.
  logic error_9;
  logic policed_9;

  assign policed_9 = profile[9] != 8'd0;
  assign error_9   = !state_ok[9] || (policed_9 && config_bad_9);

  always_ff @(posedge core_clk) begin
    near_ts <= op[9].now;
    if (op[9].kind == OP_STATE_WRITE) near_ts <= data_flat[63:44];
    if (op[9].kind == OP_SCRUB_STATE && !(policed_9 && stale_9)) near_ts <= state_9.ts;

    case (op[9].kind)
      OP_PACKET:      writes_early <= op[9].valid && !error_9 && policed_9;
      OP_STATE_WRITE: writes_early <= op[9].valid;
      OP_SCRUB_STATE: writes_early <= op[9].valid && !error_9
                                      && ((policed_9 && stale_9) || (state_cor[9] && !state_fwd[9]));
      default:        writes_early <= 1'b0;
    endcase
    if (core_rst) writes_early <= 1'b0;
  end

  // ===========================================================================
  // Colour and new state at t10, write-back at t11
  // ===========================================================================
  logic [16:0] need;
  logic [1:0]  color_10;
  logic        error_10;
  logic        policed;

  assign need    = {op[10].length, 6'd0};
  assign policed = profile[10] != 8'd0;

  always_comb begin
    next_10         = state_10;
    next_10.profile = profile[10];
    color_10        = COLOR_GREEN;
    writes_10       = 1'b0;
    error_10        = !state_ok[10] || (policed && config_bad_10);

    case (op[10].kind)
      OP_PACKET: begin
        if (error_10) begin
          color_10 = COLOR_RED;
        end else if (policed) begin
          writes_10  = 1'b1;
          next_10.ts = op[10].now;
          next_10.tc = tc_10;
          next_10.tp = tp_10;
          if (tp_10 < 22'(need)) begin
            color_10 = COLOR_RED;
          end else if (tc_10 < 22'(need)) begin
            color_10   = COLOR_YELLOW;
            next_10.tp = tp_10 - 22'(need);
          end else begin
            next_10.tp = tp_10 - 22'(need);
            next_10.tc = tc_10 - 22'(need);
          end
        end
      end

      OP_STATE_WRITE: begin
        writes_10 = 1'b1;
        next_10   = data_flat[71:0];
      end

      // A word that would clamp its elapsed time is refilled as a
      // zero-length packet would refill it, so the 20-bit stamp never wraps
      // onto a recent value.
      OP_SCRUB_STATE: begin
        if (!error_10 && policed && stale_10) begin
          writes_10  = 1'b1;
          next_10.ts = op[10].now;
          next_10.tc = tc_10;
          next_10.tp = tp_10;
        end else if (!error_10 && state_cor[10] && !state_fwd[10]) begin
          writes_10 = 1'b1;
        end
      end

      default: ;
    endcase

    if (!op[10].valid) writes_10 = 1'b0;
  end

  logic [1:0] color_11;
  logic       error_11;

  always_ff @(posedge core_clk) begin
    result[RESULT_AT] <= next_10;
    writes[RESULT_AT] <= writes_10;
    color_11          <= color_10;
    error_11          <= error_10;
    for (int t = RESULT_AT + 1; t <= LAST; t++) begin
      result[t] <= result[t - 1];
      writes[t] <= writes[t - 1];
    end
    if (core_rst)
      for (int t = RESULT_AT; t <= LAST; t++) writes[t] <= 1'b0;
  end

  assign state_write       = writes[RESULT_AT];
  assign state_write_index = op[RESULT_AT].index;
  assign state_write_data  = result[RESULT_AT];

  // ===========================================================================
  // Host completion and scrub walkers
  // ===========================================================================
  always_comb begin
    host_done               = 1'b0;
    host_read_data          = '0;
    host_read_corrected     = 1'b0;
    host_read_uncorrectable = 1'b0;
    if (op[RESULT_AT].valid) begin
      case (op[RESULT_AT].kind)
        OP_STATE_READ: begin
          host_done               = 1'b1;
          host_read_data          = result[RESULT_AT];
          host_read_corrected     = state_cor[RESULT_AT] && !state_fwd[RESULT_AT];
          host_read_uncorrectable = error_11;
        end
        OP_STATE_WRITE, OP_CONFIG_WRITE: host_done = 1'b1;
        default: ;
      endcase
    end
  end

  // profile reads finish at t8 with the word decoded at t7
  logic       config_read_done;
  config_t    config_read_data;
  logic       config_read_cor;
  logic       config_read_bad;

  always_ff @(posedge core_clk) begin
    config_read_done <= op[7].valid && op[7].kind == OP_CONFIG_READ && !core_rst;
    config_read_data <= config_ram;
    config_read_cor  <= config_corrected;
    config_read_bad  <= config_uncorrectable;
  end

  always_comb begin
    window_done = host_done || config_read_done;
    window_data = host_read_data;
    window_cor  = host_read_corrected;
    window_bad  = host_read_uncorrectable;
    if (config_read_done) begin
      window_data = {8'd0, config_read_data};
      window_cor  = config_read_cor;
      window_bad  = config_read_bad;
    end
  end

  logic [15:0] state_corrected_count;
  logic [15:0] state_uncorrectable_count;
  logic [15:0] config_corrected_count;
  logic [15:0] config_uncorrectable_count;
  logic        count_state_cor;
  logic        count_state_bad;
  logic        count_config_cor;
  logic        count_config_bad;

  assign count_state_cor  = op[RESULT_AT].valid && op[RESULT_AT].kind == OP_SCRUB_STATE && state_cor[RESULT_AT] && !state_fwd[RESULT_AT];
  assign count_state_bad  = op[RESULT_AT].valid && op[RESULT_AT].kind == OP_SCRUB_STATE && !state_ok[RESULT_AT];
  assign count_config_cor = op[7].valid && op[7].kind == OP_SCRUB_CONFIG && config_corrected;
  assign count_config_bad = op[7].valid && op[7].kind == OP_SCRUB_CONFIG && config_uncorrectable;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      scrub_state_pending  <= 1'b0;
      scrub_config_pending <= 1'b0;
      scrub_state_index    <= '0;
      scrub_config_index   <= '0;
    end else begin
      if (scrub_tick) begin
        scrub_state_pending  <= 1'b1;
        scrub_config_pending <= 1'b1;
      end
      if (launch && !entry_valid && !host_pending) begin
        if (scrub_state_pending) begin
          scrub_state_pending <= 1'b0;
          scrub_state_index   <= scrub_state_index + 1'b1;
        end else if (scrub_config_pending) begin
          scrub_config_pending <= 1'b0;
          scrub_config_index   <= scrub_config_index + 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  assign response.color   = color_11;
  assign response.ecc_err = error_11;

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic [31:0] green_count;
  logic [31:0] yellow_count;
  logic [31:0] red_count;
  logic [31:0] error_count;
  logic        counted;
  logic        clear_green, clear_yellow, clear_red, clear_error, clear_state, clear_config;

  assign counted      = op[RESULT_AT].valid && op[RESULT_AT].kind == OP_PACKET;
  assign clear_green  = reg_req && !reg_we && reg_addr == 16'h0200;
  assign clear_yellow = reg_req && !reg_we && reg_addr == 16'h0204;
  assign clear_red    = reg_req && !reg_we && reg_addr == 16'h0208;
  assign clear_error  = reg_req && !reg_we && reg_addr == 16'h020C;
  assign clear_state  = reg_req && !reg_we && reg_addr == 16'h0210;
  assign clear_config = reg_req && !reg_we && reg_addr == 16'h0214;

  function automatic logic [31:0] bump32(input logic [31:0] count, input logic event_seen, input logic clear);
    if (clear)                             return 32'(event_seen);
    else if (event_seen && count != '1)    return count + 1'b1;
    else                                   return count;
  endfunction

  function automatic logic [15:0] bump16(input logic [15:0] count, input logic event_seen, input logic clear);
    if (clear)                             return 16'(event_seen);
    else if (event_seen && count != '1)    return count + 1'b1;
    else                                   return count;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      green_count                <= '0;
      yellow_count               <= '0;
      red_count                  <= '0;
      error_count                <= '0;
      state_corrected_count      <= '0;
      state_uncorrectable_count  <= '0;
      config_corrected_count     <= '0;
      config_uncorrectable_count <= '0;
    end else begin
      green_count                <= bump32(green_count,  counted && !error_11 && color_11 == COLOR_GREEN,  clear_green);
      yellow_count               <= bump32(yellow_count, counted && !error_11 && color_11 == COLOR_YELLOW, clear_yellow);
      red_count                  <= bump32(red_count,    counted && !error_11 && color_11 == COLOR_RED,    clear_red);
      error_count                <= bump32(error_count,  counted && error_11, clear_error);
      state_corrected_count      <= bump16(state_corrected_count,      count_state_cor,  clear_state);
      state_uncorrectable_count  <= bump16(state_uncorrectable_count,  count_state_bad,  clear_state);
      config_corrected_count     <= bump16(config_corrected_count,     count_config_cor, clear_config);
      config_uncorrectable_count <= bump16(config_uncorrectable_count, count_config_bad, clear_config);
    end
  end

  logic [31:0] read_value;
  logic [5:0]  read_word;

  assign read_word = reg_addr[7:2];

  always_comb begin
    case (reg_addr)
      TBL_SEL:    read_value = {24'd0, table_select};
      TBL_INDEX:  read_value = table_index;
      TBL_CMD:    read_value = '0;
      TBL_STATUS: read_value = {29'd0, status_corrected, status_uncorrectable, busy};
      16'h0200:   read_value = green_count;
      16'h0204:   read_value = yellow_count;
      16'h0208:   read_value = red_count;
      16'h020C:   read_value = error_count;
      16'h0210:   read_value = {state_uncorrectable_count, state_corrected_count};
      16'h0214:   read_value = {config_uncorrectable_count, config_corrected_count};
      default: begin
        read_value = REG_UNKNOWN;
        if (reg_addr[15:8] == 8'h01 && reg_addr[1:0] == 2'd0 && read_word < 6'(TBL_WORDS))
          read_value = (read_word < 6'(DATA_WORDS)) ? data_word[read_word[1:0]] : '0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= reg_req;
      reg_rdata <= reg_we ? REG_UNKNOWN : read_value;
    end
  end

endmodule
