// ============================================================================
// link_selftest.sv — demodulator model looped into the modulator model
// ============================================================================

`timescale 1ns / 1ps

module link_selftest;

  import tb_pkg::*;

  logic clk, clk_late, data0, data1, credit;
  int   bad_crc;

  // The demodulator centres its clock in the bit, and the modulator model
  // takes an edge-aligned clock, so the loop delays the clock by half a bit
  assign #(LINK_BIT_NS / 2.0) clk_late = clk;

  demod_tx #(.PORT(0), .CREDIT_CHECK(0)) u_tx (.clk_p(clk), .data0(data0), .data1(data1), .credit(credit));
  mod_rx   #(.PORT(0)) u_rx (.clk_p(clk_late), .data0(data0), .data1(data1), .credit(credit));

  initial begin
    tb_packet p;
    int       expected;
    string    verdict;

    reset_link_state();
    if (!$value$plusargs("bad_crc=%d", bad_crc)) bad_crc = 0;
    tx_ppm[0] = 80.0;
    mod_ppm[0] = -60.0;

    wait (tx_far_locked[0]);
    $display("%0t locked", $time);
    for (int i = 0; i < 40; i++) begin
      case (i % 3)
        0: p = make_ipv4(0, i, 48 + i, 32'h0A00_0001, 0, 64, 1);
        1: p = make_ipv6(0, i, 64 + i, 128'h1, 0, 64, 17, 1);
        default: p = make_mpls(0, i, 48 + 2 * i, 100 + i, 0, 64, 32'h0A00_0002, 64, 1);
      endcase
      if (i == 7 && bad_crc != 0) p.fault = FAULT_CRC;
      tx_queue[0].push_back(p);
    end
    #60us;
    expected = 40;
    foreach (rx_frames[i]) begin
      longint key;
      key = tag_of(rx_frames[i].bytes);
      if (!sent_by_tag.exists(key)) tb_error("frame out with unknown tag");
      else if (sent_by_tag[key].bytes != rx_frames[i].bytes) tb_error("frame damaged");
    end
    if (rx_frames.size() != expected) tb_error($sformatf("%0d of %0d frames arrived",
                                                          rx_frames.size(), expected));
    $display("frames %0d crc errors %0d syncs %0d/%0d repairs %0d credit msgs %0d",
             rx_frames.size(), mod_crc_errors[0], mod_sync_good[0], tx_syncs[0],
             mod_sync_repairs[0], tx_credit_msgs[0]);
    verdict = (errors == 0) ? "PASS" : "FAIL";
    $display("%s link_selftest: %s", verdict, errors == 0 ? "all frames intact" : first_error);
    $finish;
  end

endmodule
