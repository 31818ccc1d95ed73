// ============================================================================
// lookup.sv — route, label and next-hop lookup with table window
// ============================================================================

module lookup #(
  parameter int VARIANT = 0
) (
  input  logic                 core_clk,
  input  logic                 core_rst,

  input  logic                 lk_req_valid,
  input  router_pkg::lk_req_t  lk_req,
  output logic                 lk_res_valid,
  output router_pkg::lk_res_t  lk_res,

  input  logic                 nh_rd_valid,
  input  logic [11:0]          nh_rd_index,
  input  logic [1:0]           nh_rd_tag,
  output logic                 nh_rd_done,
  output logic [1:0]           nh_rd_done_tag,
  output logic [19:0]          nh_rd_label,
  output logic                 nh_rd_err,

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

  localparam bit IS_ACCESS = (VARIANT == ACCESS);

  // response computed this many cycles after the aligned start
  localparam int RESULT_AT     = IS_ACCESS ? 52 : 5;
  localparam int LK_LATENCY    = RESULT_AT + 5;
  localparam int NH_RD_LATENCY = 3;

  localparam int STORES     = IS_ACCESS ? 12 : 1;
  localparam int SLOTS      = IS_ACCESS ? 16 : 2;
  localparam int STORE_W    = $clog2(SLOTS);
  localparam int DATA_WORDS = IS_ACCESS ? TBL_WORDS : 2;
  localparam int NEAR_WORDS = IS_ACCESS ? 4 : 2;
  localparam int NEAR_BITS  = 32 * NEAR_WORDS;
  localparam int WRITE_GAP  = 64;

  // store numbers, also the counter register order
  localparam int S_V4_LEAF  = 0;
  localparam int S_V4_FF    = 1;
  localparam int S_V4_NODES = 2;
  localparam int S_V6_LEAF  = 4;
  localparam int S_V6_MID   = 6;
  localparam int S_V6_LOWER = 8;
  localparam int S_LABEL_A  = 9;
  localparam int S_NEXTHOP  = 10;
  localparam int S_V6_L12   = 11;
  localparam int S_LABEL_B  = 0;

  // counter offsets of stores since merged into others
  localparam logic [SLOTS-1:0] RETIRED = IS_ACCESS ? SLOTS'('b0000_0000_1010_1000) : '0;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [1:0]  wait_cycles;
    logic        label_ok;
    logic        route_valid;
    logic        route_error;
    logic        pop;
    logic [11:0] nh;
  } track_t;

  // ===========================================================================
  // Request alignment
  // ===========================================================================
  // Every request starts on a cycle with phase 0, so each RAM port sees each
  // walk level in its own fixed slot of four. The output stage adds back the
  // cycles spent waiting here, which keeps the latency fixed.
  logic [1:0] phase;
  logic       frame_start;
  logic       entry_valid;
  lk_req_t    entry;
  logic [1:0] entry_wait;
  logic       launch;
  lk_res_t    result;
  logic       result_valid;
  logic [1:0] result_wait;

  lookup_launch #(.REQUEST_W($bits(lk_req_t)), .RESPONSE_W($bits(lk_res_t))) u_launch (
    .clk            (core_clk),
    .rst            (core_rst),
    .request_valid  (lk_req_valid),
    .request        (lk_req),
    .phase          (phase),
    .frame_start    (frame_start),
    .entry_valid    (entry_valid),
    .entry          (entry),
    .entry_wait     (entry_wait),
    .result_valid   (result_valid),
    .result_wait    (result_wait),
    .result         (result),
    .response_valid (lk_res_valid),
    .response       (lk_res)
  );

  assign launch = entry_valid && frame_start;

  // ===========================================================================
  // Table window
  // ===========================================================================
  logic [7:0]           table_select;
  logic [31:0]          table_index;
  logic [31:0]          data_word [NEAR_WORDS];
  logic [NEAR_BITS-1:0] data_flat;
  logic                 busy;
  logic                 tracking;
  logic                 status_uncorrectable;
  logic                 status_corrected;
  logic [6:0]           gap_count;
  logic                 window_write;
  logic                 accept;
  logic                 command;
  logic                 command_pending;
  logic                 command_write;
  logic                 decode_valid;
  logic                 decode_default;
  logic [1:0]           decode_leaf;
  logic [STORE_W-1:0]   decode_store;
  logic [14:0]          decode_index;
  logic                 target_valid;
  logic                 target_default;
  logic [1:0]           target_leaf;
  logic [STORE_W-1:0]   target_store;
  logic [14:0]          target_index;
  logic [STORE_W-1:0]   active_store;
  logic                 active_write;
  logic [1:0]           active_leaf;
  logic                 leaf_streamed;

  logic [SLOTS-1:0]     host_start;
  logic [SLOTS-1:0]     host_done;
  logic [NEAR_BITS-1:0] host_read_data [SLOTS];
  logic [SLOTS-1:0]     host_corrected;
  logic [SLOTS-1:0]     host_uncorrectable;
  logic [STORES-1:0]    counter_clear;
  logic [31:0]          counters [SLOTS];

  logic [12:0]          v4_default;
  logic [12:0]          v6_default;
  logic                 select_v4_default;
  logic [12:0]          default_value;

  // spare slots keep the store number a plain four-bit index
  for (genvar s = 0; s < SLOTS; s++) begin : g_spare
    if (s >= STORES || RETIRED[s]) begin : g_zero
      assign host_done[s]          = 1'b0;
      assign host_read_data[s]     = '0;
      assign host_corrected[s]     = 1'b0;
      assign host_uncorrectable[s] = 1'b0;
      assign counters[s]           = '0;
    end
  end

  for (genvar k = 0; k < NEAR_WORDS; k++) begin : g_flat
    assign data_flat[32*k +: 32] = data_word[k];
  end

  // table id and index to store and local address
  always_comb begin
    decode_valid   = 1'b0;
    decode_default = 1'b0;
    decode_leaf    = '0;
    decode_store   = '0;
    decode_index   = table_index[14:0];
    if (IS_ACCESS) begin
      case (table_select)
        TID_V4_LEAF: begin
          decode_valid = table_index < 32'd2048;
          decode_leaf  = 2'b01;
          decode_store = STORE_W'(S_V4_LEAF);
        end
        TID_V4_NODE: begin
          decode_valid = table_index != 32'd0 && table_index < 32'd2048;
          decode_store = (table_index < 32'd16) ? STORE_W'(S_V4_FF) : STORE_W'(S_V4_NODES);
        end
        TID_V6_LEAF: begin
          decode_valid = table_index < 32'd512;
          decode_leaf  = 2'b10;
          decode_store = STORE_W'(S_V6_LEAF);
        end
        TID_V6_NODE: begin
          decode_valid = table_index != 32'd0 && table_index < 32'd512;
          if (table_index < 32'd8) begin
            decode_store = STORE_W'(S_V6_L12);
            decode_index = 15'(table_index[2:0]);
          end else if (table_index < 32'd64) begin
            decode_store = STORE_W'(S_V6_MID);
            decode_index = 15'(table_index[5:0]);
          end else begin
            decode_store = STORE_W'(S_V6_LOWER);
          end
        end
        TID_V4_DEFAULT, TID_V6_DEFAULT: begin
          decode_valid   = table_index == 32'd0;
          decode_default = 1'b1;
        end
        TID_LABEL_A: begin
          decode_valid = table_index < 32'd8192;
          decode_store = STORE_W'(S_LABEL_A);
        end
        TID_NEXTHOP: begin
          decode_valid = table_index < 32'd4096;
          decode_store = STORE_W'(S_NEXTHOP);
        end
        default: ;
      endcase
    end else begin
      decode_valid = table_select == TID_LABEL_B && table_index < 32'd32768;
      decode_store = STORE_W'(S_LABEL_B);
    end
  end

  // Decoded target and command are registered, so a command runs one cycle
  // after its register write. The window stays frozen for that cycle too.
  always_ff @(posedge core_clk) begin
    target_valid   <= decode_valid;
    target_default <= decode_default;
    target_leaf    <= decode_leaf;
    target_store   <= decode_store;
    target_index   <= decode_index;
  end

  assign window_write = reg_req && reg_we;
  assign command      = command_pending && target_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      command_pending <= 1'b0;
      command_write   <= 1'b0;
    end else begin
      command_pending <= window_write && reg_addr == TBL_CMD && !busy && !command_pending
                         && (reg_wdata == 32'd1 || reg_wdata == 32'd2);
      command_write   <= reg_wdata == 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Far data words
  // ---------------------------------------------------------------------------
  // TBL_DATA words 4 to 35 serve only the leaves and are held in LUT RAM at
  // address k mod 32, beside a flag per word that is cleared by a reset or a
  // read of a narrower table, so an unwritten word reads as zero. One read
  // port serves the register read and the leaf stream, so a TBL_DATA read
  // while busy is set returns no defined value.
  logic [31:0] far_data;
  logic [31:0] far_stream_data;
  logic        far_write;
  logic [4:0]  far_write_address;
  logic [31:0] far_write_data;
  logic [4:0]  far_read_address;
  logic        far_clear;

  // Leaf word stream. The leaves take TBL_DATA as a stream of 32-bit words
  // rather than in parallel, so no wide bus crosses the die. A leaf command
  // starts the stream when the leaf signals done for the first time. For a
  // write the window sends word j with index j, and the second done marks
  // the write. For a read the leaf returns word j three cycles after the
  // count passes j, and the window writes it back in place.
  logic        stream_run;
  logic [5:0]  stream_count;
  logic        stream_read;
  logic [1:0]  stream_target;
  logic [1:0]  stream_leaf;
  logic [5:0]  stream_index;
  logic [31:0] stream_word;
  logic        stream_sent;
  logic [2:0]  return_valid;
  logic [5:0]  return_index [3];
  logic [31:0] stream_return [2];
  logic [31:0] returned;

  // The returned words are registered once in the window, so the word
  // select into TBL_DATA starts from flip-flops beside it.
  always_ff @(posedge core_clk) returned <= stream_return[0] | stream_return[1];
  assign accept   = window_write && !busy && !command_pending;

  if (DATA_WORDS > NEAR_WORDS) begin : g_far
    (* ram_style = "distributed" *) logic [31:0] far_memory [32];
    logic [31:0] far_valid;

    assign far_write = return_valid[2] ? return_index[2] >= 6'(NEAR_WORDS)
                                       : accept && reg_addr[15:8] == 8'h01 && reg_addr[1:0] == 2'd0
                                         && reg_addr[7:2] >= 6'(NEAR_WORDS) && reg_addr[7:2] < 6'(DATA_WORDS);
    assign far_write_address = return_valid[2] ? return_index[2][4:0] : reg_addr[6:2];
    assign far_write_data    = return_valid[2] ? returned : reg_wdata;
    assign far_read_address  = busy ? stream_count[4:0] : reg_addr[6:2];

    // The write is registered and reaches the LUT RAM and its flag a cycle
    // late, because the write decode and the enables of the 16 cells did not
    // fit one cycle across the window. Every register request waits for its
    // acknowledge two cycles later, and a command or stream follows a write
    // by more than a cycle, so nothing reads the word in that cycle.
    logic        write_pending;
    logic [4:0]  pending_address;
    logic [31:0] pending_data;

    always_ff @(posedge core_clk) begin
      write_pending   <= far_write && !core_rst;
      pending_address <= far_write_address;
      pending_data    <= far_write_data;
    end

    always_ff @(posedge core_clk) begin
      if (write_pending) far_memory[pending_address] <= pending_data;
    end

    always_ff @(posedge core_clk) begin
      if (core_rst || far_clear)  far_valid <= '0;
      else if (write_pending)     far_valid[pending_address] <= 1'b1;
    end

`ifndef SYNTHESIS
`ifndef NO_SIM_CHECKS
    always_ff @(posedge core_clk)
      if (!core_rst && write_pending) begin
        if (far_clear)
          $error("lookup: far data cleared in the cycle of a late far write");
        if (reg_req && !reg_we && read_data && reg_addr[6:2] == pending_address)
          $error("lookup: TBL_DATA read of far word %0d in the cycle of its late write", pending_address);
        if (store_done && active_leaf != '0 && !leaf_streamed)
          $error("lookup: leaf stream started in the cycle of a late far write");
      end
`endif
`endif

    // The flags of a stream are read from a rotating copy taken at its start,
    // because a 32-way flag select behind the address select was too deep.
    // A register read takes its flag straight from its own address.
    logic [31:0] stream_valid;

    always_ff @(posedge core_clk) begin
      if (!stream_run) stream_valid <= far_valid;
      else             stream_valid <= {stream_valid[0], stream_valid[31:1]};
    end

    assign far_data        = far_valid[reg_addr[6:2]] ? far_memory[far_read_address] : '0;
    assign far_stream_data = stream_valid[0] ? far_memory[far_read_address] : '0;
  end else begin : g_no_far
    assign far_write         = 1'b0;
    assign far_write_address = '0;
    assign far_write_data    = '0;
    assign far_read_address  = '0;
    assign far_data          = '0;
    assign far_stream_data   = '0;

    logic unused;
    assign unused = ^{far_write, far_write_address, far_write_data, far_read_address, far_clear};
  end

  // The read data and status of the active store are registered before
  // they reach TBL_DATA, because the twelve stores lie across the die. A
  // near read therefore ends a cycle after the store's done flag.
  logic [NEAR_BITS-1:0] read_back;
  logic                 read_back_corrected;
  logic                 read_back_uncorrectable;
  logic                 finishing;
  logic                 store_done;

  // The done flag of the active store is registered before it reaches the
  // command state, because the select over twelve stores across the die did
  // not fit one cycle ahead of the stream and busy registers. The write gap
  // is one cycle shorter, so busy still ends 64 cycles after the write.
  always_ff @(posedge core_clk) store_done <= busy && host_done[active_store] && !core_rst;

  always_ff @(posedge core_clk) begin
    read_back               <= host_read_data[active_store];
    read_back_corrected     <= host_corrected[active_store];
    read_back_uncorrectable <= host_uncorrectable[active_store];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_select         <= '0;
      table_index          <= '0;
      busy                 <= 1'b0;
      tracking             <= 1'b0;
      finishing            <= 1'b0;
      status_uncorrectable <= 1'b0;
      status_corrected     <= 1'b0;
      gap_count            <= '0;
      active_store         <= '0;
      active_write         <= 1'b0;
      active_leaf          <= '0;
      leaf_streamed        <= 1'b0;
      host_start           <= '0;
      stream_run           <= 1'b0;
      stream_count         <= '0;
      stream_read          <= 1'b0;
      stream_target        <= '0;
      v4_default           <= '0;
      v6_default           <= '0;
      for (int k = 0; k < NEAR_WORDS; k++) data_word[k] <= '0;
    end else begin
      host_start <= '0;

      // registers are frozen while a command runs
      if (accept) begin
        if (reg_addr == TBL_SEL)   table_select <= reg_wdata[7:0];
        if (reg_addr == TBL_INDEX) table_index  <= reg_wdata;
        for (int k = 0; k < NEAR_WORDS; k++)
          if (reg_addr == TBL_DATA + 16'(4 * k)) data_word[k] <= reg_wdata;
      end

      if (command) begin
        status_uncorrectable <= 1'b0;
        status_corrected     <= 1'b0;
        if (target_default) begin
          if (command_write) begin
            if (select_v4_default) v4_default <= data_word[0][12:0];
            else                   v6_default <= data_word[0][12:0];
            busy      <= 1'b1;
            gap_count <= 7'(WRITE_GAP);
          end else begin
            data_word[0] <= {19'd0, default_value};
            for (int k = 1; k < NEAR_WORDS; k++) data_word[k] <= '0;
          end
        end else begin
          busy          <= 1'b1;
          tracking      <= !command_write && target_leaf == '0;
          active_store  <= target_store;
          active_write  <= command_write;
          active_leaf   <= target_leaf;
          leaf_streamed <= 1'b0;
          host_start[target_store] <= 1'b1;
        end
      end

      if (busy && gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
        if (gap_count == 7'd1) busy <= 1'b0;
      end

      // While a read runs, the status follows the registered status of the
      // store, and during a near read the near data words follow its
      // registered read data. Both stop when busy clears, so the load enable
      // is a register rather than the done flag of a distant store.
      if (busy && !active_write) begin
        status_uncorrectable <= read_back_uncorrectable;
        status_corrected     <= read_back_corrected;
      end
      if (tracking)
        for (int k = 0; k < NEAR_WORDS; k++) data_word[k] <= read_back[32*k +: 32];

      if (finishing) begin
        finishing <= 1'b0;
        busy      <= 1'b0;
        tracking  <= 1'b0;
      end

      if (store_done) begin
        if (active_leaf != '0 && !leaf_streamed) begin
          leaf_streamed <= 1'b1;
          stream_run    <= 1'b1;
          stream_count  <= '0;
          stream_read   <= !active_write;
          stream_target <= active_leaf;
        end else if (active_write) begin
          gap_count <= 7'(WRITE_GAP - 1);
        end else begin
          finishing <= 1'b1;
        end
      end

      if (stream_run) begin
        stream_count <= stream_count + 1'b1;
        if (stream_count == 6'(DATA_WORDS - 1)) stream_run <= 1'b0;
      end

      // returned words
      if (return_valid[2])
        for (int k = 0; k < NEAR_WORDS; k++)
          if (return_index[2] == 6'(k)) data_word[k] <= returned;

      if (return_valid[2] && !return_valid[1]) busy <= 1'b0;
    end
  end

  assign far_clear = command && !command_write && target_leaf == '0;

  // The DEFAULT select is registered like the decoded target, because
  // TBL_SEL lies far from the data words.
  always_ff @(posedge core_clk) begin
    select_v4_default <= table_select == TID_V4_DEFAULT;
    default_value     <= table_select == TID_V4_DEFAULT ? v4_default : v6_default;
  end

  // The stream leaves the window from registers, and the return index
  // follows the leaf's two register stages and the window's own.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stream_leaf  <= '0;
      stream_sent  <= 1'b0;
      return_valid <= '0;
    end else begin
      stream_leaf  <= stream_run ? stream_target : '0;
      stream_sent  <= stream_run && stream_read;
      return_valid <= {return_valid[1:0], stream_sent};
    end
    stream_index    <= stream_count;
    stream_word     <= stream_count < 6'(NEAR_WORDS) ? data_word[stream_count[$clog2(NEAR_WORDS)-1:0]] : far_stream_data;
    return_index[0] <= stream_index;
    return_index[1] <= return_index[0];
    return_index[2] <= return_index[1];
  end

  // register reads, selected by index rather than by a chain of compares
  logic [31:0] read_value;
  logic [5:0]  read_word;
  logic        read_data;

  assign read_word = reg_addr[7:2];
  assign read_data = reg_addr[15:8] == 8'h01 && reg_addr[1:0] == 2'd0 && read_word < 6'(DATA_WORDS);

  always_comb begin
    read_value = REG_UNKNOWN;
    if (reg_addr == TBL_SEL)         read_value = {24'd0, table_select};
    else if (reg_addr == TBL_INDEX)  read_value = table_index;
    else if (reg_addr == TBL_CMD)    read_value = '0;
    else if (reg_addr == TBL_STATUS) read_value = {29'd0, status_corrected, status_uncorrectable, busy};
    else if (reg_addr[15:8] == 8'h01 && reg_addr[1:0] == 2'd0 && read_word < 6'(TBL_WORDS))
      read_value = '0;
    else if (reg_addr[15:8] == 8'h02 && reg_addr[1:0] == 2'd0 && read_word < 6'(STORES))
      read_value = counters[read_word[STORE_W-1:0]];
  end

  // Every value is sampled in the request cycle, before a read clears a
  // counter, and the acknowledge follows two cycles after the request.
  logic [31:0] near_value;
  logic [31:0] far_value;
  logic [31:0] other_value;
  logic        read_stage;
  logic        read_stage_write;
  logic        read_stage_data;
  logic        read_stage_near;

  always_ff @(posedge core_clk) begin
    near_value       <= data_word[read_word[$clog2(NEAR_WORDS)-1:0]];
    far_value        <= far_data;
    other_value      <= read_value;
    read_stage_write <= reg_we;
    read_stage_data  <= read_data;
    read_stage_near  <= read_word < 6'(NEAR_WORDS);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_stage <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      read_stage <= reg_req;
      reg_ack    <= read_stage;
      if (read_stage_write)     reg_rdata <= REG_UNKNOWN;
      else if (read_stage_data) reg_rdata <= read_stage_near ? near_value : far_value;
      else                      reg_rdata <= other_value;
    end
  end

  for (genvar s = 0; s < STORES; s++) begin : g_clear
    assign counter_clear[s] = reg_req && !reg_we && reg_addr == 16'h0200 + 16'(4 * s);
  end

  // ===========================================================================
  // Track of every request, one entry per cycle of the walk
  // ===========================================================================
  track_t track [0:RESULT_AT];

  assign result_wait = track[RESULT_AT].wait_cycles;

  always_comb begin
    track[0]             = '0;
    track[0].valid       = launch;
    track[0].kind        = entry.kind;
    track[0].wait_cycles = entry_wait;
    track[0].label_ok    = entry.key[19:0] >= 20'd16
                           && (IS_ACCESS ? entry.key[19:13] == '0 : entry.key[19:15] == '0);
  end

  // ===========================================================================
  // Access variant
  // ===========================================================================
  if (IS_ACCESS) begin : g_access

    // walk timing: first cycle of each level, counted from the aligned start
    typedef int level_at_t [11];

    localparam level_at_t V4_AT    = '{0, 0, 2, 5, 8, 12, 17, 21, 26, 30, 35};
    localparam level_at_t V6_AT    = '{0, 1, 6, 10, 15, 20, 24, 29, 34, 0, 0};
    localparam int        V4_LEAF  = 39;
    localparam int        V6_LEAF  = 39;
    localparam int        LABEL_AT = 46;
    localparam int        NH_AT    = 49;

    logic [RESULT_AT:0] v4;
    logic [RESULT_AT:0] v6;
    logic [RESULT_AT:0] mpls;

    for (genvar t = 0; t <= RESULT_AT; t++) begin : g_kind
      assign v4[t]   = track[t].valid && track[t].kind == KIND_IPV4;
      assign v6[t]   = track[t].valid && track[t].kind == KIND_IPV6;
      assign mpls[t] = track[t].valid && track[t].kind == KIND_MPLS;
    end

    // -------------------------------------------------------------------------
    // Stores
    // -------------------------------------------------------------------------
    logic [3:0]    v4_top_address_a, v4_top_address_b;
    logic [31:0]   v4_top_data_a, v4_top_data_b;
    logic          v4_top_error_a, v4_top_error_b;
    logic [2:0]    v6_l12_address;
    logic [127:0]  v6_l12_data;
    logic          v6_l12_error;


    logic [10:0]   v4_node_address [2];
    logic [10:0]   v4_leaf_address;
    logic [31:0]   v4_node_data [2];
    logic          v4_node_error [2];
    logic          v4_leaf_error;
    logic [7:0]    v4_leaf_ge;
    logic [12:0]   v4_leaf_result [8];

    logic [5:0]    v6_mid_address;
    logic [8:0]    v6_lower_address, v6_leaf_address;
    logic [127:0]  v6_mid_data, v6_lower_data;
    logic          v6_mid_error, v6_lower_error, v6_leaf_error;
    logic [127:0]  ring_key [3];
    logic [7:0]    v6_leaf_ge;
    logic [12:0]   v6_leaf_result [8];

    logic [13:0]   label_data;
    logic          label_error;
    logic [24:0]   nh_data;
    logic          nh_error;
    logic [24:0]   nh_second_data;
    logic          nh_second_error;

    // Host write check bits, one encoder for every table width. The check
    // bits are registered beside the encoders, because the data words are
    // held for several cycles before a store takes them.
    logic [38:0]  v4_node_code;
    logic [136:0] v6_node_code;
    logic [19:0]  label_code;
    logic [30:0]  nh_code;
    logic [6:0]   v4_node_checks;
    logic [8:0]   v6_node_checks;
    logic [5:0]   label_checks;
    logic [5:0]   nh_checks;

    lookup_encode #(.K(32))  u_v4_node_enc (.data (data_flat[31:0]),  .code (v4_node_code));
    lookup_encode #(.K(128)) u_v6_node_enc (.data (data_flat[127:0]), .code (v6_node_code));
    lookup_encode #(.K(14))  u_label_enc   (.data (data_flat[13:0]),  .code (label_code));
    lookup_encode #(.K(25))  u_nh_enc      (.data (data_flat[24:0]),  .code (nh_code));

    always_ff @(posedge core_clk) begin
      v4_node_checks <= v4_node_code[38:32];
      v6_node_checks <= v6_node_code[136:128];
      label_checks   <= label_code[19:14];
      nh_checks      <= nh_code[30:25];
    end

    // Port A reloads the register copies of nodes 1 to 3 in slots 0 to 2
    // and leaves slot 3 to maintenance. Port B serves levels 2 and 3. Both
    // ports register the LUT RAM read, because the syndrome trees behind an
    // unregistered read could not be kept three LUTs deep. The overall
    // parity waits for the compare cycle, and the walk does without it.
    lookup_table #(.DEPTH(16), .WIDTH(32), .DECODE(3), .SECOND_PORT(1), .RAW_REG(1), .ASYNC_READ(1),
                   .KEPT_TREE(1), .LATE_PARITY(1)) u_v4_top (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (phase != 2'd2), .lookup_address (v4_top_address_a),
      .lookup_data (v4_top_data_a), .lookup_error (v4_top_error_a),
      .second_address (v4_top_address_b), .second_data (v4_top_data_b), .second_error (v4_top_error_b),
      .host_start (host_start[S_V4_FF]), .host_write (active_write),
      .host_index (target_index[3:0]), .host_data (data_flat[31:0]), .host_checks (v4_node_checks),
      .host_done (host_done[S_V4_FF]), .host_read_data (host_read_data[S_V4_FF][31:0]),
      .host_corrected (host_corrected[S_V4_FF]), .host_uncorrectable (host_uncorrectable[S_V4_FF]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V4_FF]), .counters (counters[S_V4_FF])
    );

    // Levels 5, 7 and 9 and maintenance share port A, and levels 4, 6, 8
    // and 10 take every slot of port B, so maintenance never waits for an
    // idle level. The syndrome is registered, so a level takes four cycles.
    lookup_table #(.DEPTH(2048), .WIDTH(32), .DECODE(3), .SECOND_PORT(1)) u_v4_nodes (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (v4[V4_AT[5] - 1] | v4[V4_AT[7] - 1] | v4[V4_AT[9] - 1]), .lookup_address (v4_node_address[0]),
      .lookup_data (v4_node_data[0]), .lookup_error (v4_node_error[0]),
      .second_address (v4_node_address[1]), .second_data (v4_node_data[1]), .second_error (v4_node_error[1]),
      .host_start (host_start[S_V4_NODES]), .host_write (active_write),
      .host_index (target_index[10:0]), .host_data (data_flat[31:0]), .host_checks (v4_node_checks),
      .host_done (host_done[S_V4_NODES]), .host_read_data (host_read_data[S_V4_NODES][31:0]),
      .host_corrected (host_corrected[S_V4_NODES]), .host_uncorrectable (host_uncorrectable[S_V4_NODES]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V4_NODES]), .counters (counters[S_V4_NODES])
    );

    lookup_leaf #(.DEPTH(2048), .KEY_W(32), .GROUP(2)) u_v4_leaf (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (v4[V4_LEAF - 1]), .lookup_address (v4_leaf_address), .lookup_key (ring_key[2][31:0]),
      .lookup_ge (v4_leaf_ge), .lookup_result (v4_leaf_result), .lookup_error (v4_leaf_error),
      .host_start (host_start[S_V4_LEAF]), .host_write (active_write),
      .host_index (target_index[10:0]),
      .host_done (host_done[S_V4_LEAF]),
      .host_corrected (host_corrected[S_V4_LEAF]), .host_uncorrectable (host_uncorrectable[S_V4_LEAF]),
      .stream_valid (stream_leaf[0]), .stream_index (stream_index), .stream_data (stream_word),
      .stream_return (stream_return[0]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V4_LEAF]), .counters (counters[S_V4_LEAF])
    );

    // Levels 1 and 2 read in slots 1 and 2. Slot 0 rereads the root, node
    // 1 at address 1, for the level-0 compare of later requests, and slot 3
    // is left to maintenance.
    lookup_table #(.DEPTH(8), .WIDTH(128), .DECODE(2), .RAW_REG(0), .EARLY(1), .KEPT_TREE(1)) u_v6_l12 (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (phase != 2'd2), .lookup_address (v6_l12_address),
      .lookup_data (v6_l12_data), .lookup_error (v6_l12_error),
      .second_address ('0), .second_data (), .second_error (),
      .host_start (host_start[S_V6_L12]), .host_write (active_write),
      .host_index (target_index[2:0]), .host_data (data_flat[127:0]), .host_checks (v6_node_checks),
      .host_done (host_done[S_V6_L12]), .host_read_data (host_read_data[S_V6_L12][127:0]),
      .host_corrected (host_corrected[S_V6_L12]), .host_uncorrectable (host_uncorrectable[S_V6_L12]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V6_L12]), .counters (counters[S_V6_L12])
    );

    // levels 3 to 5 at their heap index, in slots 2, 3 and 0
    lookup_table #(.DEPTH(64), .WIDTH(128), .DECODE(2), .RAW_REG(0), .EARLY(1), .KEPT_TREE(1)) u_v6_mid (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (v6[V6_AT[3] - 1] | v6[V6_AT[4] - 1] | v6[V6_AT[5] - 1]), .lookup_address (v6_mid_address),
      .lookup_data (v6_mid_data), .lookup_error (v6_mid_error),
      .second_address ('0), .second_data (), .second_error (),
      .host_start (host_start[S_V6_MID]), .host_write (active_write),
      .host_index (target_index[5:0]), .host_data (data_flat[127:0]), .host_checks (v6_node_checks),
      .host_done (host_done[S_V6_MID]), .host_read_data (host_read_data[S_V6_MID][127:0]),
      .host_corrected (host_corrected[S_V6_MID]), .host_uncorrectable (host_uncorrectable[S_V6_MID]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V6_MID]), .counters (counters[S_V6_MID])
    );

    // three levels leave one slot in four to maintenance
    lookup_table #(.DEPTH(512), .WIDTH(128), .DECODE(2), .KEPT_TREE(1)) u_v6_lower (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (v6[V6_AT[6] - 1] | v6[V6_AT[7] - 1] | v6[V6_AT[8] - 1]), .lookup_address (v6_lower_address),
      .lookup_data (v6_lower_data), .lookup_error (v6_lower_error),
      .second_address ('0), .second_data (), .second_error (),
      .host_start (host_start[S_V6_LOWER]), .host_write (active_write),
      .host_index (target_index[8:0]), .host_data (data_flat[127:0]), .host_checks (v6_node_checks),
      .host_done (host_done[S_V6_LOWER]), .host_read_data (host_read_data[S_V6_LOWER][127:0]),
      .host_corrected (host_corrected[S_V6_LOWER]), .host_uncorrectable (host_uncorrectable[S_V6_LOWER]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V6_LOWER]), .counters (counters[S_V6_LOWER])
    );

    lookup_leaf #(.DEPTH(512), .KEY_W(128), .GROUP(1)) u_v6_leaf (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (v6[V6_LEAF - 1]), .lookup_address (v6_leaf_address), .lookup_key (ring_key[2]),
      .lookup_ge (v6_leaf_ge), .lookup_result (v6_leaf_result), .lookup_error (v6_leaf_error),
      .host_start (host_start[S_V6_LEAF]), .host_write (active_write),
      .host_index (target_index[8:0]),
      .host_done (host_done[S_V6_LEAF]),
      .host_corrected (host_corrected[S_V6_LEAF]), .host_uncorrectable (host_uncorrectable[S_V6_LEAF]),
      .stream_valid (stream_leaf[1]), .stream_index (stream_index), .stream_data (stream_word),
      .stream_return (stream_return[1]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_V6_LEAF]), .counters (counters[S_V6_LEAF])
    );

    lookup_table #(.DEPTH(8192), .WIDTH(14), .DECODE(1)) u_label (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (phase == 2'd1), .lookup_address (ring_key[2][12:0]),
      .lookup_data (label_data), .lookup_error (label_error),
      .second_address ('0), .second_data (), .second_error (),
      .host_start (host_start[S_LABEL_A]), .host_write (active_write),
      .host_index (target_index[12:0]), .host_data (data_flat[13:0]), .host_checks (label_checks),
      .host_done (host_done[S_LABEL_A]), .host_read_data (host_read_data[S_LABEL_A][13:0]),
      .host_corrected (host_corrected[S_LABEL_A]), .host_uncorrectable (host_uncorrectable[S_LABEL_A]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_LABEL_A]), .counters (counters[S_LABEL_A])
    );

    lookup_table #(.DEPTH(4096), .WIDTH(25), .DECODE(1), .SECOND_PORT(1)) u_nexthop (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (track[NH_AT - 1].valid), .lookup_address (track[NH_AT].nh),
      .lookup_data (nh_data), .lookup_error (nh_error),
      .second_address (nh_rd_index), .second_data (nh_second_data), .second_error (nh_second_error),
      .host_start (host_start[S_NEXTHOP]), .host_write (active_write),
      .host_index (target_index[11:0]), .host_data (data_flat[24:0]), .host_checks (nh_checks),
      .host_done (host_done[S_NEXTHOP]), .host_read_data (host_read_data[S_NEXTHOP][24:0]),
      .host_corrected (host_corrected[S_NEXTHOP]), .host_uncorrectable (host_uncorrectable[S_NEXTHOP]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_NEXTHOP]), .counters (counters[S_NEXTHOP])
    );

    assign host_read_data[S_V4_FF][NEAR_BITS-1:32]     = '0;
    assign host_read_data[S_V4_NODES][NEAR_BITS-1:32]  = '0;
    assign host_read_data[S_LABEL_A][NEAR_BITS-1:14]   = '0;
    assign host_read_data[S_NEXTHOP][NEAR_BITS-1:25]   = '0;
    assign host_read_data[S_V4_LEAF]                   = '0;
    assign host_read_data[S_V6_LEAF]                   = '0;

    // -------------------------------------------------------------------------
    // IPv4 walk: levels 0 and 1 from registers, 2 and 3 in LUT RAM, 4 to 10
    // in the node store
    // -------------------------------------------------------------------------
    logic [31:0] v4_top_key [2];
    logic [3:0]  v4_top_n   [2:3];
    logic        v4_top_err [2:3];
    logic [11:0] v4_n   [4:11];
    logic        v4_err [4:11];
    logic [31:0] v4_ring_key [2];

    // Nodes 1 to 3 are copied into registers, one per slot, so a host write
    // or scrub of one of them reaches its copy within seven cycles, and
    // every request compares one version of each.
    logic [31:0] v4_copy     [1:3];
    logic        v4_copy_err [1:3];
    logic [3:1]  v4_copy_ge;

    assign v4_top_address_a = {2'b00, phase + 2'd1};

    always_ff @(posedge core_clk) begin
      case (phase)
        2'd2: begin
          v4_copy[1]     <= v4_top_data_a;
          v4_copy_err[1] <= v4_top_error_a;
        end
        2'd3: begin
          v4_copy[2]     <= v4_top_data_a;
          v4_copy_err[2] <= v4_top_error_a;
        end
        2'd0: begin
          v4_copy[3]     <= v4_top_data_a;
          v4_copy_err[3] <= v4_top_error_a;
        end
        default: ;
      endcase
    end

    for (genvar n = 1; n <= 3; n++) begin : g_v4_copy_compare
      assign v4_copy_ge[n] = entry.key[31:0] >= v4_copy[n];
    end

    // Level 2 reads port B in slot 2 and level 3 in slot 1, and each
    // compares three cycles after its read.
    assign v4_top_address_b = phase[1] ? v4_top_n[2] : v4_top_n[3];

    always_ff @(posedge core_clk) begin
      if (v4[0]) v4_top_key[0] <= entry.key[31:0];
      if (v4[3]) v4_top_key[1] <= v4_top_key[0];

      if (v4[0]) begin
        v4_top_n[2]   <= {2'b01, v4_copy_ge[1], v4_copy_ge[1] ? v4_copy_ge[3] : v4_copy_ge[2]};
        v4_top_err[2] <= v4_copy_err[1] | (v4_copy_ge[1] ? v4_copy_err[3] : v4_copy_err[2]);
      end
      if (v4[4]) begin
        v4_top_n[3]   <= {v4_top_n[2][2:0], v4_top_key[0] >= v4_top_data_b};
        v4_top_err[3] <= v4_top_err[2] | v4_top_error_b;
      end
      if (v4[7]) begin
        v4_n[4]   <= {8'd1, v4_top_n[3][2:0], v4_top_key[1] >= v4_top_data_b};
        v4_err[4] <= v4_top_err[3] | v4_top_error_b;
      end
    end

    // Node levels alternate between the two ports, odd levels on port A and
    // even levels on port B. A level compares three cycles after its read,
    // and the next level reads four or five cycles after it, so each port
    // sees its levels in distinct slots. The node of the level in flight
    // travels beside the read, because a level that starts five cycles
    // after the previous one would find its node register already reused.
    logic [11:0] v4_flight_n   [2][3];
    logic        v4_flight_err [2][3];
    logic        v4_node_ge    [2];

    // Each port sees its levels in distinct slots, so the phase alone
    // selects the address, as given in the schedule of the unit chapter.
    always_comb begin
      case (phase)
        2'd0:    v4_node_address[1] = v4_n[4][10:0];
        2'd1:    v4_node_address[1] = v4_n[6][10:0];
        2'd2:    v4_node_address[1] = v4_n[8][10:0];
        default: v4_node_address[1] = v4_n[10][10:0];
      endcase
      case (phase)
        2'd0:    v4_node_address[0] = v4_n[5][10:0];
        2'd1:    v4_node_address[0] = v4_n[7][10:0];
        default: v4_node_address[0] = v4_n[9][10:0];
      endcase
    end

    always_ff @(posedge core_clk) begin
      for (int p = 0; p < 2; p++) begin
        for (int d = 4; d <= 10; d++) begin
          if ((d + 1) % 2 == p && v4[V4_AT[d]]) begin
            v4_flight_n[p][0]   <= v4_n[d];
            v4_flight_err[p][0] <= v4_err[d];
          end
        end
        for (int k = 1; k < 3; k++) begin
          v4_flight_n[p][k]   <= v4_flight_n[p][k - 1];
          v4_flight_err[p][k] <= v4_flight_err[p][k - 1];
        end
      end
    end

    // The levels of one port compare in distinct phases, so one key port
    // and one compare serve each port.
    for (genvar p = 0; p < 2; p++) begin : g_v4_compare
      assign v4_node_ge[p] = v4_ring_key[p] >= v4_node_data[p];
    end

    always_ff @(posedge core_clk) begin
      for (int d = 4; d <= 10; d++) begin
        if (v4[V4_AT[d] + 3]) begin
          v4_n[d + 1]   <= {v4_flight_n[(d + 1) % 2][2][10:0], v4_node_ge[(d + 1) % 2]};
          v4_err[d + 1] <= v4_flight_err[(d + 1) % 2][2] | v4_node_error[(d + 1) % 2];
        end
      end
    end

    // IPv4 leaf: the leaf store compares every entry and returns the results
    logic         v4_hold_err;
    logic         v4_hold_first;
    logic         v4_path_err_q;
    logic         v4_leaf_err_q;
    logic [12:0]  v4_route;

    assign v4_leaf_address = v4_n[11][10:0];

    always_ff @(posedge core_clk) begin
      if (v4[V4_LEAF + 3]) begin
        v4_hold_err   <= v4_err[11];
        v4_hold_first <= v4_n[11][10:0] == '0;
      end
      if (v4[V4_LEAF + 7]) begin
        v4_path_err_q <= v4_hold_err;
      end
    end

    assign v4_leaf_err_q = v4_path_err_q | v4_leaf_error;

    // Row 0 is selected a cycle before row 1 arrives, so the last cycle
    // picks among four entries only.
    logic [12:0] v4_row_route;

    always_ff @(posedge core_clk) begin
      if (v4[V4_LEAF + 7]) begin
        v4_row_route <= v4_hold_first ? v4_default : v4_leaf_result[0];
        for (int i = 0; i < 4; i++)
          if (v4_leaf_ge[i]) v4_row_route <= v4_leaf_result[i];
      end
    end

    always_comb begin
      v4_route = v4_row_route;
      for (int i = 4; i < 8; i++)
        if (v4_leaf_ge[i]) v4_route = v4_leaf_result[i];
    end

    // -------------------------------------------------------------------------
    // Key ring
    // -------------------------------------------------------------------------
    // Keys wait in LUT RAM, one word per four-cycle frame, rather than in a
    // register per walk level. A request started in frame f is in frame
    // f + c/4 at its cycle c, and each IPv6 compare, the label read and the
    // leaves take the key from a port register loaded one cycle ahead. Three
    // ports cover the phases, as given in the table of the unit chapter.
    typedef logic [2:0][3:0][3:0] ring_back_t;

    // frames back, by port and phase of the read cycle
    localparam ring_back_t RING_BACK = '{
      '{4'd10, 4'd0, 4'd10, 4'd3},
      '{4'd6,  4'd0, 4'd9,  4'd8},
      '{4'd0,  4'd5, 4'd4,  4'd2}
    };

    logic [3:0]   frame;
    logic [127:0] key_ring [16];

    always_ff @(posedge core_clk) begin
      if (core_rst)           frame <= '0;
      else if (phase == 2'd3) frame <= frame + 1'b1;
      if (launch) key_ring[frame] <= entry.key;
      for (int p = 0; p < 3; p++) ring_key[p] <= key_ring[frame - RING_BACK[p][phase]];
    end

    // IPv4 keys for the node levels of port A and port B, from a 32-bit
    // copy of the ring. The IPv4 leaf takes its key from port 2 of the full
    // ring.
    typedef logic [1:0][3:0][3:0] v4_back_t;

    // frames back, by node store port and phase of the read cycle
    localparam v4_back_t V4_BACK = '{
      '{4'd4, 4'd2, 4'd9, 4'd7},
      '{4'd5, 4'd3, 4'd0, 4'd8}
    };

    logic [31:0] v4_key_ring [16];

    always_ff @(posedge core_clk) begin
      if (launch) v4_key_ring[frame] <= entry.key[31:0];
      for (int p = 0; p < 2; p++) v4_ring_key[p] <= v4_key_ring[frame - V4_BACK[p][phase]];
    end

    // -------------------------------------------------------------------------
    // IPv6 walk: levels 0 to 5 in LUT RAM, 6 to 8 lower
    // -------------------------------------------------------------------------
    logic [127:0] v6_root;
    logic         v6_root_err;
    logic         v6_root_ge;
    logic         v6_top_ge;
    logic         v6_top_err;
    logic [11:0]  v6_n   [2:9];
    logic         v6_err [2:9];

    // The 128-bit compares of the walk are split at bit 64. Both results of
    // the high half are formed beside the low-half chain, which selects one,
    // so no carry chain runs through all 128 bits. The constant low bits give
    // the two high compares different operands, which keeps synthesis from
    // merging them into one chain and an equality tree.
    function automatic logic at_least(input logic [127:0] key, input logic [127:0] separator);
      return (key[63:0] >= separator[63:0]) ? {key[127:64], 1'b1} >= {separator[127:64], 1'b0}
                                            : {key[127:64], 1'b0} >= {separator[127:64], 1'b1};
    endfunction

    // The root copy is refreshed every frame from the slot-0 read, so a
    // host write or scrub of node 1 reaches the level-0 compare within
    // seven cycles, and each request still sees one version of the root.
    assign v6_root_ge = at_least(entry.key, v6_root);

    always_ff @(posedge core_clk) begin
      if (phase == 2'd3) begin
        v6_root     <= v6_l12_data;
        v6_root_err <= v6_l12_error;
      end
      if (v6[0]) begin
        v6_top_ge  <= v6_root_ge;
        v6_top_err <= v6_root_err;
      end
    end

    always_comb begin
      case (phase)
        2'd0:    v6_lower_address = v6_n[6][8:0];
        2'd1:    v6_lower_address = v6_n[7][8:0];
        default: v6_lower_address = v6_n[8][8:0];
      endcase
    end

    // Each store carries the node of the level in flight beside its read,
    // four cycles for the node store and three for the LUT RAM stores. A
    // level compares when its word is decoded, and the next level reads four
    // or five cycles after its start, so the node registers are reused
    // before the compare of a five-cycle level.
    logic [11:0] v6_flight_n   [3][4];
    logic        v6_flight_err [3][4];

    function automatic int v6_store(input int d);
      return (d <= 2) ? 0 : (d <= 5) ? 1 : 2;
    endfunction

    always_ff @(posedge core_clk) begin
      if (v6[V6_AT[1]]) begin
        v6_flight_n[0][0]   <= {11'd1, v6_top_ge};
        v6_flight_err[0][0] <= v6_top_err;
      end
      for (int d = 2; d <= 8; d++) begin
        if (v6[V6_AT[d]]) begin
          v6_flight_n[v6_store(d)][0]   <= v6_n[d];
          v6_flight_err[v6_store(d)][0] <= v6_err[d];
        end
      end
      for (int store = 0; store < 3; store++) begin
        for (int k = 1; k < 4; k++) begin
          v6_flight_n[store][k]   <= v6_flight_n[store][k - 1];
          v6_flight_err[store][k] <= v6_flight_err[store][k - 1];
        end
      end
    end

    // compares, by level: store data and key port
    logic v6_l12_ge;
    logic v6_mid_ge_near;
    logic v6_mid_ge_far;
    logic v6_lower_ge;

    assign v6_l12_ge      = at_least(ring_key[0], v6_l12_data);
    assign v6_mid_ge_near = at_least(ring_key[2], v6_mid_data);
    assign v6_mid_ge_far  = at_least(ring_key[0], v6_mid_data);
    assign v6_lower_ge    = at_least(ring_key[1], v6_lower_data);

    always_ff @(posedge core_clk) begin
      if (v6[V6_AT[1] + 3]) begin
        v6_n[2]   <= {v6_flight_n[0][2][10:0], v6_l12_ge};
        v6_err[2] <= v6_flight_err[0][2] | v6_l12_error;
      end
      if (v6[V6_AT[2] + 3]) begin
        v6_n[3]   <= {v6_flight_n[0][2][10:0], v6_l12_ge};
        v6_err[3] <= v6_flight_err[0][2] | v6_l12_error;
      end
      if (v6[V6_AT[3] + 3]) begin
        v6_n[4]   <= {v6_flight_n[1][2][10:0], v6_mid_ge_near};
        v6_err[4] <= v6_flight_err[1][2] | v6_mid_error;
      end
      for (int d = 4; d <= 5; d++) begin
        if (v6[V6_AT[d] + 3]) begin
          v6_n[d + 1]   <= {v6_flight_n[1][2][10:0], v6_mid_ge_far};
          v6_err[d + 1] <= v6_flight_err[1][2] | v6_mid_error;
        end
      end
      for (int d = 6; d <= 8; d++) begin
        if (v6[V6_AT[d] + 4]) begin
          v6_n[d + 1]   <= {v6_flight_n[2][3][10:0], v6_lower_ge};
          v6_err[d + 1] <= v6_flight_err[2][3] | v6_lower_error;
        end
      end
    end

    // The LUT RAM stores take their address a cycle ahead and register it,
    // selected by the phase alone. A level that reads right after the
    // compare of the level before takes its node straight from that compare.
    always_comb begin
      case (phase)
        2'd3:    v6_l12_address = 3'd1;
        2'd0:    v6_l12_address = {2'b01, v6_root_ge};
        default: v6_l12_address = v6_n[2][2:0];
      endcase
      case (phase)
        2'd1:    v6_mid_address = {v6_flight_n[0][2][4:0], v6_l12_ge};
        2'd2:    v6_mid_address = v6_n[4][5:0];
        default: v6_mid_address = v6_n[5][5:0];
      endcase
    end

    // IPv6 leaf: the compare halves are combined in the route select
    logic        v6_hold_err;
    logic        v6_hold_first;
    logic        v6_path_err_q;
    logic        v6_leaf_err_q;
    logic [12:0] v6_route;

    assign v6_leaf_address = v6_n[9][8:0];

    // The leaf's compares end a cycle later than those of the IPv4 leaf, so
    // the route joins the track line in cycle 49, just before the next-hop
    // read takes it.
    logic v6_first_q;

    always_ff @(posedge core_clk) begin
      if (v6[V6_LEAF + 3]) begin
        v6_hold_err   <= v6_err[9];
        v6_hold_first <= v6_n[9][8:0] == '0;
      end
      if (v6[V6_LEAF + 7]) begin
        v6_path_err_q <= v6_hold_err;
        v6_first_q    <= v6_hold_first;
      end
    end

    assign v6_leaf_err_q = v6_path_err_q | v6_leaf_error;

    logic [12:0] v6_row_route;

    always_ff @(posedge core_clk) begin
      if (v6[V6_LEAF + 8]) begin
        v6_row_route <= v6_first_q ? v6_default : v6_leaf_result[0];
        for (int i = 0; i < 4; i++)
          if (v6_leaf_ge[i]) v6_row_route <= v6_leaf_result[i];
      end
    end

    always_comb begin
      v6_route = v6_row_route;
      for (int i = 4; i < 8; i++)
        if (v6_leaf_ge[i]) v6_route = v6_leaf_result[i];
    end

    // -------------------------------------------------------------------------
    // Track line with route results merged in
    // -------------------------------------------------------------------------
    always_ff @(posedge core_clk) begin
      for (int t = 1; t <= RESULT_AT; t++) track[t] <= track[t - 1];

      if (mpls[LABEL_AT - 1]) begin
        track[LABEL_AT].route_valid <= track[LABEL_AT - 1].label_ok && label_data[12] && !label_error;
        track[LABEL_AT].route_error <= track[LABEL_AT - 1].label_ok && label_error;
        track[LABEL_AT].pop         <= label_data[13];
        track[LABEL_AT].nh          <= label_data[11:0];
      end
      if (v4[V4_LEAF + 8]) begin
        track[V4_LEAF + 9].route_valid <= v4_route[12] && !v4_leaf_err_q;
        track[V4_LEAF + 9].route_error <= v4_leaf_err_q;
        track[V4_LEAF + 9].nh          <= v4_route[11:0];
      end
      if (v6[V6_LEAF + 9]) begin
        track[V6_LEAF + 10].route_valid <= v6_route[12] && !v6_leaf_err_q;
        track[V6_LEAF + 10].route_error <= v6_leaf_err_q;
        track[V6_LEAF + 10].nh          <= v6_route[11:0];
      end

      if (core_rst)
        for (int t = 1; t <= RESULT_AT; t++) track[t].valid <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Next hop and response
    // -------------------------------------------------------------------------
    always_comb begin
      result         = '0;
      result_valid   = track[RESULT_AT].valid;
      result.ecc_err = track[RESULT_AT].route_error || (track[RESULT_AT].route_valid && nh_error);
      if (track[RESULT_AT].route_valid && !nh_error && nh_data[24]) begin
        result.hit     = 1'b1;
        result.nh      = track[RESULT_AT].nh;
        result.policer = track[RESULT_AT].nh;
        result.beam    = nh_data[23:20];
        if (track[RESULT_AT].kind == KIND_MPLS) begin
          result.action = track[RESULT_AT].pop ? ACT_POP : ACT_SWAP;
          result.label  = track[RESULT_AT].pop ? 20'd0 : nh_data[19:0];
        end else begin
          result.action = ACT_FWD_IP;
          result.label  = nh_data[19:0];
        end
      end
    end

    // downlink next-hop port
    logic [NH_RD_LATENCY-1:0] nh_rd_pipe;
    logic [1:0]               nh_rd_tags [NH_RD_LATENCY];

    always_ff @(posedge core_clk) begin
      if (core_rst) nh_rd_pipe <= '0;
      else          nh_rd_pipe <= {nh_rd_pipe[NH_RD_LATENCY-2:0], nh_rd_valid};
      nh_rd_tags[0] <= nh_rd_tag;
      for (int i = 1; i < NH_RD_LATENCY; i++) nh_rd_tags[i] <= nh_rd_tags[i - 1];
    end

    assign nh_rd_done     = nh_rd_pipe[NH_RD_LATENCY-1];
    assign nh_rd_done_tag = nh_rd_tags[NH_RD_LATENCY-1];
    assign nh_rd_label    = nh_second_data[19:0];
    assign nh_rd_err      = nh_second_error;

  // ===========================================================================
  // Transit variant
  // ===========================================================================
  end else begin : g_transit

    logic [37:0] label_data;
    logic        label_error;
    logic [44:0] label_code;

    logic [6:0]  label_checks;

    secded_enc #(.K(38)) u_label_enc (.data (data_flat[37:0]), .code (label_code));

    always_ff @(posedge core_clk) label_checks <= label_code[44:38];

    lookup_table #(.DEPTH(32768), .WIDTH(38), .DECODE(2), .BANKS(16)) u_label (
      .clk (core_clk), .rst (core_rst),
      .lookup_next (phase == 2'd3), .lookup_address (entry.key[14:0]),
      .lookup_data (label_data), .lookup_error (label_error),
      .second_address ('0), .second_data (), .second_error (),
      .host_start (host_start[S_LABEL_B]), .host_write (active_write),
      .host_index (target_index), .host_data (data_flat[37:0]), .host_checks (label_checks),
      .host_done (host_done[S_LABEL_B]), .host_read_data (host_read_data[S_LABEL_B][37:0]),
      .host_corrected (host_corrected[S_LABEL_B]), .host_uncorrectable (host_uncorrectable[S_LABEL_B]),
      .scrub_tick (scrub_tick), .counter_clear (counter_clear[S_LABEL_B]), .counters (counters[S_LABEL_B])
    );

    assign host_read_data[S_LABEL_B][NEAR_BITS-1:38] = '0;

    // no leaf stores
    assign stream_return[0] = '0;
    assign stream_return[1] = '0;

    logic unused_stream;
    assign unused_stream = ^{stream_leaf, stream_word};

    always_ff @(posedge core_clk) begin
      for (int t = 1; t <= RESULT_AT; t++) track[t] <= track[t - 1];
      if (core_rst)
        for (int t = 1; t <= RESULT_AT; t++) track[t].valid <= 1'b0;
    end

    logic used;
    assign used = track[RESULT_AT].kind == KIND_MPLS && track[RESULT_AT].label_ok;

    always_comb begin
      result         = '0;
      result_valid   = track[RESULT_AT].valid;
      result.ecc_err = used && label_error;
      if (used && !label_error && label_data[37] && !label_data[36]) begin
        result.hit     = 1'b1;
        result.action  = label_data[35] ? ACT_POP : ACT_SWAP;
        result.beam    = label_data[34:31];
        result.policer = {1'b0, label_data[30:20]};
        result.label   = label_data[19:0];
      end
    end

    // no next-hop table: reads complete with a zero label
    logic [NH_RD_LATENCY-1:0] nh_rd_pipe;
    logic [1:0]               nh_rd_tags [NH_RD_LATENCY];

    always_ff @(posedge core_clk) begin
      if (core_rst) nh_rd_pipe <= '0;
      else          nh_rd_pipe <= {nh_rd_pipe[NH_RD_LATENCY-2:0], nh_rd_valid};
      nh_rd_tags[0] <= nh_rd_tag;
      for (int i = 1; i < NH_RD_LATENCY; i++) nh_rd_tags[i] <= nh_rd_tags[i - 1];
    end

    assign nh_rd_done     = nh_rd_pipe[NH_RD_LATENCY-1];
    assign nh_rd_done_tag = nh_rd_tags[NH_RD_LATENCY-1];
    assign nh_rd_label    = '0;
    assign nh_rd_err      = 1'b0;
  end

endmodule
