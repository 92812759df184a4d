`timescale 1ns / 1ps

module crc32_tb;

  import crc32_pkg::*;

  localparam logic [31:0] CHECK_VALUE = 32'hcbf43926;

  int errors = 0;

  task automatic expect_equal(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %s: %h, expected %h", what, got, want);
    end
  endtask

  // "123456789" with byte 0 in bits [7:0]
  localparam logic [71:0] TEXT = 72'h39_38_37_36_35_34_33_32_31;

  logic        clk = 1'b0, rst = 1'b1;
  logic        valid = 1'b0, first = 1'b0;
  logic [63:0] data = '0;
  logic [3:0]  bytes = '0;
  logic        ready, residue_ok;
  logic [31:0] crc;

  always #4 clk = !clk;

  crc32_word dut (
    .clk(clk), .rst(rst), .valid(valid), .ready(ready), .first(first),
    .data(data), .bytes(bytes), .crc(crc), .residue_ok(residue_ok)
  );

  task automatic send(logic [63:0] word, int count, bit is_first);
    @(negedge clk);
    while (!ready) @(negedge clk);
    valid = 1'b1;
    first = is_first;
    data = word;
    bytes = 4'(count);
    @(negedge clk);
    valid = 1'b0;
    while (!ready) @(negedge clk);
  endtask

  logic [31:0] running, by_bytes, by_words;
  logic [7:0]  stream [64];
  logic [63:0] word;

  initial begin
    // check value through every step width
    running = CRC32_INIT;
    for (int i = 0; i < 9; i++) running = crc32_update8(running, TEXT[8*i +: 8]);
    expect_equal("update8 check value", ~running, CHECK_VALUE);

    running = crc32_update64(CRC32_INIT, TEXT[63:0]);
    running = crc32_update8(running, TEXT[71:64]);
    expect_equal("update64 check value", ~running, CHECK_VALUE);

    running = crc32_update32(CRC32_INIT, TEXT[31:0]);
    running = crc32_update32(running, TEXT[63:32]);
    running = crc32_update8(running, TEXT[71:64]);
    expect_equal("update32 check value", ~running, CHECK_VALUE);

    running = crc32_update16(CRC32_INIT, TEXT[15:0]);
    for (int i = 2; i < 9; i++) running = crc32_update8(running, TEXT[8*i +: 8]);
    expect_equal("update16 check value", ~running, CHECK_VALUE);

    // the residue after the FCS, which is the complement sent low byte first
    running = CRC32_INIT;
    for (int i = 0; i < 9; i++) running = crc32_update8(running, TEXT[8*i +: 8]);
    running = crc32_update32(running, ~running);
    expect_equal("residue", running, CRC32_RESIDUE);

    // word steps against byte steps on random streams
    for (int trial = 0; trial < 200; trial++) begin
      for (int i = 0; i < 64; i++) stream[i] = 8'($urandom);
      by_bytes = CRC32_INIT;
      for (int i = 0; i < 64; i++) by_bytes = crc32_update8(by_bytes, stream[i]);
      by_words = CRC32_INIT;
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < 8; i++) word[8*i +: 8] = stream[8*w + i];
        by_words = crc32_update64(by_words, word);
      end
      expect_equal("update64 against update8", by_words, by_bytes);
    end

    // the word module with a short last word
    #20 rst = 1'b0;
    send(TEXT[63:0], 8, 1'b1);
    send({56'd0, TEXT[71:64]}, 1, 1'b0);
    expect_equal("crc32_word check value", ~crc, CHECK_VALUE);

    for (int tail = 1; tail <= 8; tail++) begin
      for (int i = 0; i < 64; i++) stream[i] = 8'($urandom);
      by_bytes = CRC32_INIT;
      for (int i = 0; i < 16 + tail; i++) by_bytes = crc32_update8(by_bytes, stream[i]);
      for (int w = 0; w < 3; w++) begin
        for (int i = 0; i < 8; i++) word[8*i +: 8] = stream[8*w + i];
        send(word, w == 2 ? tail : 8, w == 0);
      end
      expect_equal($sformatf("crc32_word with %0d bytes in the last word", tail), crc, by_bytes);

      // append the FCS in the next word and look for the residue
      word = {32'd0, ~by_bytes};
      send(word, 4, 1'b0);
      if (!residue_ok) begin
        errors++;
        $display("ERROR residue not seen after a %0d-byte tail", tail);
      end
    end

    if (errors == 0) $display("crc32: check value 0x%h through 8, 16, 32 and 64-bit steps and crc32_word\nPASS", CHECK_VALUE);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
