// ============================================================================
// tb_link_crc.sv — link CRC-32 step and message CRC-8 unit test
// ============================================================================

`timescale 1ns / 1ps

module tb_link_crc;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR: %s", what);
  endtask

  // --------------------------------------------------------------------------
  // Cells under test
  // --------------------------------------------------------------------------
  logic [31:0] crc_in;
  logic [7:0]  crc_byte;
  logic [31:0] crc_out;
  logic [23:0] message;
  logic [7:0]  message_crc;

  link_crc32 u_crc32 (.crc_in (crc_in), .data (crc_byte), .crc_out (crc_out));
  link_crc8  u_crc8  (.data (message), .crc (message_crc));

  // --------------------------------------------------------------------------
  // References, bit-serial from the polynomials
  // --------------------------------------------------------------------------
  function automatic logic [31:0] ref_crc32_step(input logic [31:0] crc, input logic [7:0] value);
    crc ^= {24'b0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [7:0] ref_crc8(input logic [23:0] value);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) crc = (crc[7] ^ value[i]) ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  // the register after one byte through the cell
  task automatic cell_step(inout logic [31:0] crc, input logic [7:0] value);
    crc_in   = crc;
    crc_byte = value;
    #1;
    crc = crc_out;
  endtask

  logic [7:0] frame [$];

  // frame CRC: register preset to ones, bytes in order, result complemented
  task automatic frame_crc(output logic [31:0] crc);
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) cell_step(crc, frame[i]);
    crc = ~crc;
  endtask

  task automatic check_crc32();
    logic [31:0] crc, reference, register;
    string       digits;

    // check value of the nine ASCII digits
    digits = "123456789";
    frame.delete();
    for (int i = 0; i < digits.len(); i++) frame.push_back(digits[i]);
    frame_crc(crc);
    if (crc !== 32'hCBF4_3926) fail($sformatf("CRC-32 of \"123456789\" is %h, expected cbf43926", crc));

    // the same digits behind an IPv4 start-of-frame byte, beam 0
    frame.push_front(8'h40);
    frame_crc(crc);
    if (crc !== 32'h50CD_425E) fail($sformatf("frame CRC of SOF 40 and digits is %h, expected 50cd425e", crc));

    // every byte value from random registers
    for (int trial = 0; trial < 16; trial++) begin
      register = $urandom;
      for (int value = 0; value < 256; value++) begin
        crc = register;
        cell_step(crc, 8'(value));
        if (crc !== ref_crc32_step(register, 8'(value)))
          fail($sformatf("step from %h with byte %h gives %h", register, value, crc));
      end
    end

    // random frames: SOF byte, packet, CRC least significant byte first
    for (int trial = 0; trial < 80; trial++) begin
      logic [1:0] beam, proto;
      int         length;
      int         position;
      beam   = 2'($urandom);
      proto  = 2'($urandom);
      length = (trial < 10) ? trial + 1 : (trial < 12) ? 1600 : $urandom_range(1, 400);
      frame.delete();
      frame.push_back(8'h40 | {4'b0, beam, proto});
      for (int i = 0; i < length; i++) frame.push_back(8'($urandom));
      frame_crc(crc);
      reference = 32'hFFFF_FFFF;
      foreach (frame[i]) reference = ref_crc32_step(reference, frame[i]);
      reference = ~reference;
      if (crc !== reference) fail($sformatf("frame of %0d bytes: CRC %h, reference %h", length, crc, reference));

      // a receiver running over the frame and its CRC ends on the fixed residue
      for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
      register = 32'hFFFF_FFFF;
      foreach (frame[i]) cell_step(register, frame[i]);
      if (register !== 32'hDEBB_20E3) fail($sformatf("residue %h after a good frame", register));

      // one flipped bit must break the residue
      position = $urandom_range(0, frame.size() - 1);
      frame[position] ^= 8'(1 << $urandom_range(0, 7));
      register = 32'hFFFF_FFFF;
      foreach (frame[i]) cell_step(register, frame[i]);
      if (register === 32'hDEBB_20E3) fail("residue unchanged by a bit error");
    end
  endtask

  task automatic check_crc8();
    logic [23:0] value;

    // sent-count message: K_SYNC of beam 0 (byte 80), count 1234
    message = 24'h80_1234;
    #1 if (message_crc !== 8'hFA) fail($sformatf("CRC-8 of 80 12 34 is %h, expected fa", message_crc));

    // credit message: CREDIT, beam 0, freed 0200
    message = 24'h10_0200;
    #1 if (message_crc !== 8'h88) fail($sformatf("CRC-8 of 10 02 00 is %h, expected 88", message_crc));

    // status message: STATUS, locked and ready
    message = 24'h20_0003;
    #1 if (message_crc !== 8'h4A) fail($sformatf("CRC-8 of 20 00 03 is %h, expected 4a", message_crc));

    for (int trial = 0; trial < 5000; trial++) begin
      value   = (trial < 24) ? 24'(1) << trial : 24'($urandom);
      message = value;
      #1 if (message_crc !== ref_crc8(value))
        fail($sformatf("CRC-8 of %h is %h, reference %h", value, message_crc, ref_crc8(value)));
    end
  endtask

  initial begin
    check_crc32();
    check_crc8();
    if (errors == 0) $display("TEST PASSED");
    else             $display("TEST FAILED with %0d errors", errors);
    $finish;
  end

endmodule
