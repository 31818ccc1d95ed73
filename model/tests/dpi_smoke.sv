// ============================================================================
// dpi_smoke.sv — calls every model DPI import once under Verilator
// ============================================================================

module dpi_smoke;

  `include "router_model_dpi.svh"

  int  words [36];
  int  seen [9];
  int  expected [9];
  byte frame [1600];
  byte sent [1604];
  int  table_id, index, writes, port, seq, queue_id, result, bytes, beam, proto, length, crc, value;
  int  errors;

  initial begin
    errors = 0;
    void'(rm_init(0));

    writes = rm_compile("tests/cases/model/routes_small.txt");
    if (writes != 2048 + 2047 + 1 + 512 + 511 + 1) errors++;
    for (int n = 0; n < writes; n++) begin
      void'(rm_write_get(n, table_id, index, words));
      rm_table_write(0, table_id, index, words);
    end
    foreach (words[k]) words[k] = 0;
    words[0] = 32'h0130_0ABC;
    rm_table_write(1, 34, 5, words);

    // one IPv4 packet to 10.2.3.4, TTL 64, through every stage
    foreach (frame[i]) frame[i] = 0;
    frame[0] = 8'h45; frame[3] = 8'd48; frame[8] = 8'd64; frame[9] = 8'd17;
    frame[16] = 8'd10; frame[17] = 8'd2; frame[18] = 8'd3; frame[19] = 8'd4;
    frame[10] = 8'h6D; frame[11] = 8'hB8;
    rm_uplink_frame(2, 0, 48, frame);
    if (rm_visible(10, 2, 48) != 1) errors++;
    if (rm_grant(11, 2, 0, port, seq) != 1 || port != 2 || seq != 0) errors++;
    seen = '{0, 0, 24, 0, 5, 0, 1, 48, 0};
    if (rm_decision(60, seen, expected) != 1 || expected[2] != 24) begin
      errors++;
      $display("decision: %s", rm_message());
    end
    if (rm_enqueue(70, 24, 0, 0, queue_id, result) != 1 || queue_id != 24 || result != 0) errors++;
    if (rm_eligible(80, 24) != 1) errors++;
    if (rm_schedule(90, 0, 24, queue_id) != 1 || queue_id != 24) errors++;
    rm_frame_start(92, 0, 1);
    if (rm_dequeue_done(95, 24, 52, bytes) != 1 || bytes != 52) errors++;
    // 52 bytes leave the first page unfinished, so no page is due
    if (rm_page_free(99, 1) != 0) errors++;
    if (rm_output_frame(0, beam, proto, length, crc, sent) != 1 || length != 52 || proto != 2 || beam != 3 || crc == 0)
      errors++;
    if (sent[0] != 8'h00 || sent[1] != 8'hAB || sent[2] != 8'hC1 || sent[3] != 8'hFF || sent[12] != 8'd63) errors++;
    if (rm_reg_read(100, 32'h0000_0000, value) != 1 || value != 32'h5052_0001) errors++;
    rm_credit(101, 0, 3, 52);
    rm_port_down(102, 1);
    rm_port_up(103, 1);
    if (rm_flush(104, 24) != 1) errors++;
    rm_mark_bad(34, 5);
    rm_reg_write(105, 32'h0030_0200, 1);
    if (rm_update("tests/cases/model/routes_small.txt") != 0) errors++;

    if (errors == 0) $display("dpi smoke: PASS");
    else $display("dpi smoke: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
