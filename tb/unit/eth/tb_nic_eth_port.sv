`timescale 1ns / 1ps

module tb_nic_eth_port;

  import nic_eth_pkg::*;

  // clocks, the receive clock drifts against the transmit clock
  logic clk_core = 0, clk_tag = 0, clk_tx = 0, clk_rx = 0;
  logic [2:0] rst_core = '1, rst_tag = '1, rst_tx = '1, rst_rx = '1;

  always #6.25 clk_core = !clk_core;
  always #5.55 clk_tag = !clk_tag;
  always #4.0 clk_tx = !clk_tx;
  logic rx_running = 1;
  always #4.003 clk_rx = rx_running ? !clk_rx : clk_rx;

  localparam logic [31:0] PREFIX = 32'h02_4e_49_43;
  localparam logic [47:0] OWN_MAC = 48'h02_4e_49_43_00_2a;
  localparam logic [9:0]  OWN_NODE = 10'd42;
  localparam logic [47:0] FARM_MAC = 48'h02_46_41_52_4d_07;

  logic [2:0]             record_valid = '0, record_commit = '0, record_abort = '0;
  logic [2:0]             record_ready;
  logic [71:0]            record_data = '0;
  logic [2:0][FILL_W-1:0] record_level;
  logic [2:0]             ack_valid, request_valid, record_flushed, ack_flushed, request_flushed;
  logic [2:0]             ack_ready = '1, request_ready = '1;
  logic [71:0]            ack_data, request_data;
  // idle bytes carry the in-band status of a link up at 1000 Mb/s, full duplex
  logic [7:0]             rx_data = 8'hdd, tx_data;
  logic [1:0]             rx_ctl = '0, tx_ctl;
  logic [2:0]             link_up, rx_clock_ok, upset_valid, upset_double, fifo_upset;
  logic [7:0]             upset_syndrome;
  logic [2:0][TX_COUNTERS-1:0] tx_increment;
  logic [2:0][RX_COUNTERS-1:0] rx_increment;

  nic_eth_port dut (
    .clk_core, .rst_core, .clk_tag, .rst_tag, .clk_tx, .rst_tx, .clk_rx, .rst_rx,
    .record_valid, .record_ready, .record_data, .record_commit, .record_abort, .record_level, .record_flushed,
    .ack_valid, .ack_ready, .ack_data, .ack_flushed,
    .request_valid, .request_ready, .request_data, .request_flushed,
    .rx_data, .rx_ctl, .tx_data, .tx_ctl,
    .mac_prefix({3{PREFIX}}), .mac_address({3{OWN_MAC}}), .node_id({3{OWN_NODE}}),
    .link_up, .rx_clock_ok, .tx_increment, .upset_valid, .upset_double, .upset_syndrome, .rx_increment, .fifo_upset
  );

  int errors = 0;

  // counters kept by the testbench from the increments of copy a, the other copies must agree
  int tx_counts[TX_COUNTERS] = '{default: 0};
  int rx_counts[RX_COUNTERS] = '{default: 0};
  int ecc_corrected = 0, ecc_uncorrectable = 0;
  logic [7:0] corrected_syndrome = '0;

  always @(posedge clk_tx) begin
    if (tx_increment[0] != tx_increment[1] || tx_increment[0] != tx_increment[2]
        || upset_valid[0] != upset_valid[1] || upset_valid[0] != upset_valid[2]
        || upset_double[0] != upset_double[1] || upset_double[0] != upset_double[2]) begin
      $display("FAIL stats: tx increment copies differ");
      errors++;
    end
    for (int i = 0; i < TX_COUNTERS; i++) tx_counts[i] += int'(tx_increment[0][i]);
    if (upset_valid[0]) begin
      if (upset_double[0]) ecc_uncorrectable++;
      else begin
        ecc_corrected++;
        corrected_syndrome = upset_syndrome;
      end
    end
  end

  always @(posedge clk_rx) begin
    if (rx_increment[0] != rx_increment[1] || rx_increment[0] != rx_increment[2]) begin
      $display("FAIL stats: rx increment copies differ");
      errors++;
    end
    for (int i = 0; i < RX_COUNTERS; i++) rx_counts[i] += int'(rx_increment[0][i]);
  end

  // reference crc, bit by bit
  function automatic logic [31:0] crc_bytes(byte unsigned data[$]);
    logic [31:0] crc = 32'hffffffff;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void push_le32(ref byte unsigned q[$], input logic [31:0] value);
    for (int i = 0; i < 4; i++) q.push_back(value[8*i +: 8]);
  endfunction

  // three flipped data bits whose syndrome is odd and names no column
  function automatic logic [71:0] triple64();
    logic [71:0] pattern;
    logic [7:0]  syndrome;
    for (int a = 0; a < 64; a++)
      for (int b = a + 1; b < 64; b++)
        for (int c = b + 1; c < 64; c++) begin
          pattern = (72'd1 << a) | (72'd1 << b) | (72'd1 << c);
          syndrome = secded_pkg::secded64_syndrome(pattern);
          if (^syndrome && secded_pkg::secded64_error(syndrome) == '0) return pattern;
        end
    return '0;
  endfunction

  function automatic logic [63:0] word_of(byte unsigned q[$], int first);
    logic [63:0] w = '0;
    for (int i = 0; i < 8; i++) if (first + i < q.size()) w[8*i +: 8] = q[first + i];
    return w;
  endfunction

  // transport header in network order
  function automatic void transport_header(ref byte unsigned h[$], input logic [3:0] message,
                                           input logic [15:0] source, input logic [15:0] dest,
                                           input logic [23:0] seq, input logic [11:0] tag,
                                           input logic [15:0] length);
    h = {};
    h.push_back({4'd1, message});
    h.push_back(8'h80);
    h.push_back(source[15:8]); h.push_back(source[7:0]);
    h.push_back(dest[15:8]); h.push_back(dest[7:0]);
    h.push_back(8'h05); h.push_back(8'h00);
    h.push_back(seq[23:16]); h.push_back(seq[15:8]); h.push_back(seq[7:0]);
    h.push_back(8'h00);
    h.push_back({4'd0, tag[11:8]}); h.push_back(tag[7:0]);
    h.push_back(8'h00); h.push_back(8'h00);
    h.push_back(8'h00); h.push_back(8'h11);
    h.push_back(length[15:8]); h.push_back(length[7:0]);
  endfunction

  // frame data from the destination address up to and including the fcs
  function automatic void build_frame(ref byte unsigned f[$], input logic [47:0] dest_mac,
                                      input logic [47:0] source_mac, byte unsigned transport[$],
                                      input logic [31:0] crc_flip, input logic [31:0] fcs_flip);
    byte unsigned body[$];
    f = {};
    for (int i = 5; i >= 0; i--) f.push_back(dest_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) f.push_back(source_mac[8*i +: 8]);
    f.push_back(8'h88); f.push_back(8'hb5);
    body = transport;
    foreach (body[i]) f.push_back(body[i]);
    push_le32(f, crc_bytes(transport) ^ crc_flip);
    while (f.size() < 60) f.push_back(8'h00);
    push_le32(f, crc_bytes(f) ^ fcs_flip);
  endfunction

  // transmit records into the fifo, core clock
  task automatic write_word(input logic [63:0] data, input logic [71:0] flip);
    record_data <= {secded_pkg::secded64_encode(data), data} ^ flip;
    record_valid <= '1;
    @(posedge clk_core);
    while (!record_ready[0]) @(posedge clk_core);
    record_valid <= '0;
  endtask

  task automatic write_record(input logic [1:0] kind, byte unsigned header[$], logic [63:0] payload[$],
                              input int flip_word, input logic [71:0] flip);
    logic [63:0] head;
    head = {8'ha5, 36'd0, kind, 6'(payload.size()), 12'h123};
    write_word(head, flip_word == 0 ? flip : '0);
    for (int i = 0; i < 3; i++) write_word(word_of(header, 8 * i), flip_word == i + 1 ? flip : '0);
    foreach (payload[i]) write_word(payload[i], flip_word == i + 4 ? flip : '0);
    record_commit <= '1;
    @(posedge clk_core);
    record_commit <= '0;
  endtask

  // a frame changed after build_frame gets a new fcs, and can be padded to a given length first
  function automatic void new_fcs(ref byte unsigned f[$], input int length);
    repeat (4) void'(f.pop_back());
    while (f.size() < length - 4) f.push_back(8'h00);
    push_le32(f, crc_bytes(f));
  endfunction

  // transmit capture
  byte unsigned expected_tx[$][$];
  logic         expected_tx_error[$];
  byte unsigned captured[$];
  logic         captured_error;
  int           tx_frames_seen = 0;
  int           gap = 100;
  logic         last_en = 0;

  always @(posedge clk_tx) begin
    if (tx_ctl[0]) begin
      if (!last_en && gap < 12) begin
        $display("FAIL tx: gap of %0d bytes", gap);
        errors++;
      end
      captured.push_back(tx_data);
      if (tx_ctl[1] != tx_ctl[0]) captured_error = 1;
      gap = 0;
    end else begin
      gap++;
      if (last_en) check_tx_frame();
    end
    last_en <= tx_ctl[0];
  end

  task automatic check_tx_frame();
    byte unsigned want[$];
    logic         want_error;
    tx_frames_seen++;
    if (expected_tx.size() == 0) begin
      $display("FAIL tx: unexpected frame of %0d bytes", captured.size());
      errors++;
    end else begin
      want = expected_tx.pop_front();
      want_error = expected_tx_error.pop_front();
      if (want_error) begin
        if (!captured_error) begin
          $display("FAIL tx: aborted frame sent without TX_ER");
          errors++;
        end else $display("ok   tx: frame %0d aborted with TX_ER", tx_frames_seen);
      end else if (captured != want || captured_error) begin
        $display("FAIL tx: frame %0d differs (got %0d bytes, want %0d, er %0d)",
                 tx_frames_seen, captured.size(), want.size(), captured_error);
        for (int i = 0; i < captured.size() || i < want.size(); i++)
          if (i >= captured.size() || i >= want.size() || captured[i] != want[i])
            $display("  byte %0d got %02x want %02x", i, i < captured.size() ? captured[i] : 8'hxx,
                     i < want.size() ? want[i] : 8'hxx);
        errors++;
      end else $display("ok   tx: frame %0d, %0d bytes", tx_frames_seen, captured.size());
    end
    captured = {};
    captured_error = 0;
  endtask

  task automatic expect_tx(byte unsigned header[$], logic [63:0] payload[$], logic aborted);
    byte unsigned transport[$], f[$];
    transport = header;
    foreach (payload[i]) for (int b = 0; b < 8; b++) transport.push_back(payload[i][8*b +: 8]);
    build_frame(f, {PREFIX, header[4], header[5]}, OWN_MAC, transport, 0, 0);
    for (int i = 0; i < 7; i++) f.push_front(8'h55);
    f.insert(7, 8'hd5);
    expected_tx.push_back(f);
    expected_tx_error.push_back(aborted);
  endtask

  // receive frames, rx clock
  task automatic send_rx(byte unsigned f[$], input int error_at);
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_rx);
      rx_data <= i == 7 ? 8'hd5 : 8'h55;
      rx_ctl <= 2'b11;
    end
    foreach (f[i]) begin
      @(posedge clk_rx);
      rx_data <= f[i];
      rx_ctl <= i == error_at ? 2'b01 : 2'b11;
    end
    @(posedge clk_rx);
    rx_data <= 8'hdd;
    rx_ctl <= 2'b00;
    repeat (12) @(posedge clk_rx);
  endtask

  // receive record capture
  logic [63:0] ack_words[$], request_words[$];

  always @(posedge clk_tag) begin
    if (ack_valid[0] && ack_ready[0]) begin
      if (ack_data[71:64] != secded_pkg::secded64_encode(ack_data[63:0])) begin
        $display("FAIL rx: ack record word with bad check bits");
        errors++;
      end
      ack_words.push_back(ack_data[63:0]);
    end
  end

  always @(posedge clk_core) begin
    if (request_valid[0] && request_ready[0]) begin
      if (request_data[71:64] != secded_pkg::secded64_encode(request_data[63:0])) begin
        $display("FAIL rx: request record word with bad check bits");
        errors++;
      end
      request_words.push_back(request_data[63:0]);
    end
  end

  task automatic check_words(string name, ref logic [63:0] got[$], input logic [63:0] want[$]);
    if (got != want) begin
      $display("FAIL rx: %s records differ, got %0d words, want %0d", name, got.size(), want.size());
      foreach (got[i]) $display("  got  %016x", got[i]);
      foreach (want[i]) $display("  want %016x", want[i]);
      errors++;
    end else $display("ok   rx: %0d %s record words", got.size(), name);
    got = {};
  endtask

  task automatic check_count(string name, int got, int want);
    if (got != want) begin
      $display("FAIL counter %s = %0d, want %0d", name, got, want);
      errors++;
    end else $display("ok   counter %s = %0d", name, got);
  endtask

  // stimulus
  byte unsigned header[$], transport[$], f[$];
  logic [63:0]  payload[$], want[$];
  logic [63:0]  body_word;

  initial begin
    // the three reset wires of every domain are released one clock apart
    repeat (5) @(posedge clk_core);
    for (int i = 0; i < 3; i++) begin
      fork
        @(posedge clk_core) rst_core[i] <= 1'b0;
        @(posedge clk_tag) rst_tag[i] <= 1'b0;
        @(posedge clk_tx) rst_tx[i] <= 1'b0;
        @(posedge clk_rx) rst_rx[i] <= 1'b0;
      join
    end
    repeat (20) @(posedge clk_core);

    // control record, no payload, padded to the minimum
    transport_header(header, nic_pkg::MSG_ACK, 16'd42, 16'd7, 24'h000102, 12'h0, 16'd0);
    payload = {};
    expect_tx(header, payload, 0);
    write_record(2'd1, header, payload, -1, '0);

    // short data record, still padded
    transport_header(header, nic_pkg::MSG_DATA, 16'd42, 16'd300, 24'h0a0b0c, 12'h123, 16'd16);
    payload = {64'h0706050403020100, 64'h0f0e0d0c0b0a0908};
    expect_tx(header, payload, 0);
    write_record(2'd0, header, payload, -1, '0);

    // full data record with a single upset in a payload word
    transport_header(header, nic_pkg::MSG_DATA, 16'd42, 16'd1023, 24'hfffffe, 12'hfff, 16'd256);
    payload = {};
    for (int i = 0; i < 32; i++) payload.push_back({$urandom, $urandom});
    expect_tx(header, payload, 0);
    write_record(2'd0, header, payload, 9, 72'd1 << 37);

    // a broken head drops every record in the fifo, also the next one and a payload word that looks like a head
    transport_header(header, nic_pkg::MSG_DATA, 16'd42, 16'd5, 24'h1, 12'h1, 16'd16);
    payload = {{8'ha5, 36'd0, 2'd1, 6'd0, 12'h000}, 64'h1111111111111111};
    write_record(2'd0, header, payload, 0, 72'h3 << 60);
    transport_header(header, nic_pkg::MSG_HELLO, 16'd42, 16'd8, 24'h0, 12'h0, 16'd0);
    payload = {};
    write_record(2'd1, header, payload, -1, '0);

    // the level reads full in every copy while the port flushes, and new records wait for the end of it
    wait (record_level == {3{10'h3ff}});
    $display("ok   tx: level held at full during the flush");
    wait (record_level[0] != 10'h3ff && record_level[1] != 10'h3ff && record_level[2] != 10'h3ff);
    @(posedge clk_core);

    // a double upset in a payload word aborts the frame
    transport_header(header, nic_pkg::MSG_DATA, 16'd42, 16'd6, 24'h2, 12'h2, 16'd24);
    payload = {64'h1, 64'h2, 64'h3};
    expect_tx(header, payload, 1);
    write_record(2'd0, header, payload, 5, 72'h5 << 3);

    // so does a three-bit upset whose odd syndrome names no column
    if (triple64() == '0) begin
      $display("FAIL tx: no three-bit pattern with an odd syndrome that names no column");
      errors++;
    end
    transport_header(header, nic_pkg::MSG_DATA, 16'd42, 16'd7, 24'h3, 12'h3, 16'd24);
    payload = {64'h4, 64'h5, 64'h6};
    expect_tx(header, payload, 1);
    write_record(2'd0, header, payload, 6, triple64());

    // and the next record is sent normally
    transport_header(header, nic_pkg::MSG_HELLO, 16'd42, 16'd9, 24'h0, 12'h0, 16'd0);
    payload = {};
    expect_tx(header, payload, 0);
    write_record(2'd1, header, payload, -1, '0);

    // receive: ack, credit, assign, then bad fcs, bad transport crc and a wrong node
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h000102, 12'h456, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8)};
    repeat (40) @(posedge clk_core);
    check_words("ack", ack_words, want);

    transport_header(transport, nic_pkg::MSG_CREDIT, 16'd7, 16'd42, 24'h000007, 12'h0, 16'd4);
    transport.push_back(8'h00); transport.push_back(8'h00); transport.push_back(8'h02); transport.push_back(8'h00);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8), word_of(transport, 16), 64'd0};
    repeat (40) @(posedge clk_core);
    check_words("credit", request_words, want);

    transport_header(transport, nic_pkg::MSG_ASSIGN, 16'd7, 16'd42, 24'h000008, 12'h0, 16'd8);
    for (int i = 0; i < 8; i++) transport.push_back(8'(8'h10 + i));
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    body_word = {32'd0, transport[27], transport[26], transport[25], transport[24]};
    want = {word_of(transport, 0), word_of(transport, 8), word_of(transport, 16), body_word};
    repeat (40) @(posedge clk_core);
    check_words("assign", request_words, want);

    // a hello has no body, so the transport crc after its header must not reach the record
    transport_header(transport, nic_pkg::MSG_HELLO, 16'd7, 16'd42, 24'h0, 12'h0, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8), word_of(transport, 16), 64'd0};
    repeat (40) @(posedge clk_core);
    check_words("hello", request_words, want);

    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h000103, 12'h457, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 32'h1);
    send_rx(f, -1);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 32'h100, 0);
    send_rx(f, -1);
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd43, 24'h000104, 12'h458, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h000105, 12'h459, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, 30);
    build_frame(f, OWN_MAC ^ 48'h01_00_00_00_00_00, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    repeat (40) @(posedge clk_core);
    want = {};
    check_words("dropped ack", ack_words, want);

    // every header field is compared whole at its last byte: the last address byte, the ethertype, the version,
    // the source, the high byte of the destination node and the body length each drop the frame
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h000106, 12'h45a, 16'd0);
    build_frame(f, OWN_MAC ^ 48'h1, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    f[13] = 8'hb6;
    new_fcs(f, 0);
    send_rx(f, -1);
    transport[0] = {4'd2, nic_pkg::MSG_ACK};
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    transport_header(transport, nic_pkg::MSG_ACK, 16'h0407, 16'd42, 24'h000107, 12'h45b, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'h012a, 24'h000108, 12'h45c, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h000109, 12'h45d, 16'd4);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);

    // a frame one byte above the longest is dropped, and one of the longest is taken
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h00010a, 12'h45e, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    new_fcs(f, MAX_FRAME + 1);
    send_rx(f, -1);
    repeat (40) @(posedge clk_core);
    check_words("dropped header", ack_words, want);

    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    new_fcs(f, MAX_FRAME);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8)};
    repeat (40) @(posedge clk_core);
    check_words("longest ack", ack_words, want);

    // a NAK has no body and goes to the request fifo; a NAK with a body is rejected like any wrong length
    transport_header(transport, nic_pkg::MSG_NAK, 16'd7, 16'd42, 24'h000009, 12'h0, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8), word_of(transport, 16), 64'd0};
    repeat (40) @(posedge clk_core);
    check_words("nak", request_words, want);
    for (int length = 4; length <= 12; length += 4) begin
      transport_header(transport, nic_pkg::MSG_NAK, 16'd7, 16'd42, 24'h00000a, 12'h0, 16'(length));
      for (int i = 0; i < length; i++) transport.push_back(8'(i));
      build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
      send_rx(f, -1);
    end
    repeat (40) @(posedge clk_core);
    want = {};
    check_words("nak with a body", request_words, want);

    // a tag reset between the two words of an ack record empties the fifo and ends before the second word, which
    // must not be committed alone; the next ack is whole
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h00010b, 12'h460, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    fork
      send_rx(f, -1);
      begin
        @(posedge clk_rx iff dut.rx_ack_valid[0]);
        #1 rst_tag = '1;
        #12 rst_tag = '0;
      end
    join
    transport_header(transport, nic_pkg::MSG_ACK, 16'd7, 16'd42, 24'h00010c, 12'h461, 16'd0);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8)};
    repeat (40) @(posedge clk_core);
    check_words("ack after a tag reset", ack_words, want);

    // the same for a request record and a core reset
    transport_header(transport, nic_pkg::MSG_CREDIT, 16'd7, 16'd42, 24'h00000b, 12'h0, 16'd4);
    transport.push_back(8'h00); transport.push_back(8'h00); transport.push_back(8'h03); transport.push_back(8'h00);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    fork
      send_rx(f, -1);
      begin
        @(posedge clk_rx iff dut.rx_request_valid[0]);
        #1 rst_core = '1;
        #12 rst_core = '0;
      end
    join
    transport_header(transport, nic_pkg::MSG_CREDIT, 16'd7, 16'd42, 24'h00000c, 12'h0, 16'd4);
    transport.push_back(8'h00); transport.push_back(8'h00); transport.push_back(8'h04); transport.push_back(8'h00);
    build_frame(f, OWN_MAC, FARM_MAC, transport, 0, 0);
    send_rx(f, -1);
    want = {word_of(transport, 0), word_of(transport, 8), word_of(transport, 16), 64'd0};
    repeat (40) @(posedge clk_core);
    check_words("credit after a core reset", request_words, want);

    // a core reset empties the transmit fifo under a frame; the frame ends aborted and the next record is sent
    transport_header(header, nic_pkg::MSG_DATA, 16'd42, 16'd11, 24'h3, 12'h3, 16'd256);
    payload = {};
    for (int i = 0; i < 32; i++) payload.push_back({$urandom, $urandom});
    expect_tx(header, payload, 1);
    write_record(2'd0, header, payload, -1, '0);
    @(posedge tx_ctl[0]);
    #1000;
    rst_core = '1;
    #100;
    for (int i = 0; i < 3; i++) @(posedge clk_core) rst_core[i] <= 1'b0;
    wait (record_ready == 3'b111);
    @(posedge clk_core);
    transport_header(header, nic_pkg::MSG_HELLO, 16'd42, 16'd12, 24'h0, 12'h0, 16'd0);
    payload = {};
    expect_tx(header, payload, 0);
    write_record(2'd1, header, payload, -1, '0);

    // let the transmit side finish and the counters settle
    repeat (3000) @(posedge clk_tx);
    if (expected_tx.size() != 0) begin
      $display("FAIL tx: %0d frames never sent", expected_tx.size());
      errors++;
    end
    check_count("data frames sent", tx_counts[TX_DATA_SENT], 2);
    check_count("control frames sent", tx_counts[TX_CONTROL_SENT], 3);
    check_count("frames aborted", tx_counts[TX_ABORTED], 3);
    check_count("record flushes", tx_counts[TX_FLUSHES], 1);
    check_count("ecc corrected", ecc_corrected, 1);
    check_count("ecc uncorrectable", ecc_uncorrectable, 3);
    check_count("corrected syndrome", int'(corrected_syndrome), int'(secded_pkg::secded64_encode(64'd1 << 37)));
    check_count("frames received", rx_counts[RX_RECEIVED], 8);
    check_count("ack records", rx_counts[RX_ACK_RECORDS], 3);
    check_count("fcs errors", rx_counts[RX_FCS_ERRORS], 2);
    check_count("transport crc errors", rx_counts[RX_CRC_ERRORS], 1);
    check_count("frames ignored", rx_counts[RX_IGNORED], 3);
    check_count("frames rejected", rx_counts[RX_REJECTED], 9);
    check_count("receive overflows", rx_counts[RX_OVERFLOWS], 2);
    // a stopped receive clock is reported lost by every copy after 7 to 8 ticks of 16 core clocks, and found
    // again when it runs
    if (rx_clock_ok !== 3'b111) begin
      $display("FAIL status: rx_clock_ok %b before the receive clock stops", rx_clock_ok);
      errors++;
    end
    rx_running = 0;
    #1000;
    if (rx_clock_ok !== 3'b111) begin
      $display("FAIL status: receive clock reported lost after 1 us, rx_clock_ok %b", rx_clock_ok);
      errors++;
    end
    #1000;
    if (rx_clock_ok !== 3'b000 || link_up !== 3'b000) begin
      $display("FAIL status: receive clock stopped 2 us ago, link_up %b rx_clock_ok %b", link_up, rx_clock_ok);
      errors++;
    end else $display("ok   status: stopped receive clock reported");
    rx_running = 1;
    #1000;
    if (link_up !== 3'b111 || rx_clock_ok !== 3'b111) begin
      $display("FAIL status: link_up %b rx_clock_ok %b", link_up, rx_clock_ok);
      errors++;
    end

    if (errors == 0) $display("PASS tb_nic_eth_port");
    else $display("FAIL tb_nic_eth_port: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_nic_eth_port: time-out");
    $finish;
  end

endmodule
