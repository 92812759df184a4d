`timescale 1ns / 1ps

module tb_tag_unit;
  import tag_pkg::*;

  logic clk_core = 1'b0;
  logic clk_tag = 1'b0;
  logic [2:0] rst_core = 3'b111;
  logic [2:0] rst_tag = 3'b111;

  logic clk_rx = 1'b0;
  logic [2:0] rst_rx = 3'b111;

  always #6.25 clk_core = !clk_core;
  always #5.555 clk_tag = !clk_tag;
  always #4 clk_rx = !clk_rx;

  logic [2:0] request_valid, request_ready;
  logic [REQUEST_W-1:0] request_word;
  logic [PORTS-1:0][2:0] ack_valid, ack_ready;
  logic [PORTS-1:0][DESCRIPTOR_W-1:0] ack_data;
  logic [2:0] command_valid, command_ready, event_valid, event_ready;
  logic [COMMAND_W-1:0] command_word;
  logic [EVENT_W-1:0] event_word;
  logic [2:0][11:0] time_gray;
  logic [2:0] scrub_ready, scrub_done, voter_upset, fifo_upset_tag, fifo_upset_core;
  logic [2:0][COUNTERS-1:0] counter_increment;
  logic [2:0][COUNT_W-1:0] tags_in_use;
  logic [2:0] walk_done;
  logic [2:0] ack_flushed;
  logic [2:0][2:0] upset_valid;
  logic [11:0] upset_address;
  logic [7:0] upset_descriptor_syndrome;
  logic [6:0] upset_timer_syndrome;
  logic [5:0] upset_free_syndrome;
  logic [2:0] upset_double;

  tag_unit dut (
    .clk_core(clk_core), .rst_core(rst_core), .clk_tag(clk_tag), .rst_tag(rst_tag),
    .request_valid(request_valid), .request_ready(request_ready), .request_word(request_word),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_data(ack_data), .ack_flushed({ack_flushed, 9'd0}),
    .command_valid(command_valid), .command_ready(command_ready), .command_word(command_word),
    .event_valid(event_valid), .event_ready(event_ready), .event_word(event_word),
    .time_gray(time_gray),
    .scrub_valid(3'b000), .scrub_ready(scrub_ready), .scrub_word('0), .scrub_done(scrub_done),
    .timeout_us({3{11'd2000}}), .resend_limit({3{5'd2}}),
    .counter_increment(counter_increment), .tags_in_use(tags_in_use), .walk_done(walk_done),
    .upset_valid(upset_valid), .voter_upset(voter_upset), .upset_address(upset_address),
    .upset_descriptor_syndrome(upset_descriptor_syndrome),
    .upset_timer_syndrome(upset_timer_syndrome), .upset_free_syndrome(upset_free_syndrome), .upset_double(upset_double),
    .fifo_upset_tag(fifo_upset_tag), .fifo_upset_core(fifo_upset_core)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  function automatic logic [71:0] code64(logic [63:0] data);
    return {secded_pkg::secded64_encode(data), data};
  endfunction

  function automatic logic [71:0] descriptor(logic outstanding, logic [9:0] dest, logic [23:0] seq,
                                             logic [14:0] slot, logic [7:0] incarnation);
    nic_pkg::tag_desc_t entry;
    entry = '0;
    entry.outstanding = outstanding;
    entry.dest = dest;
    entry.seq = seq;
    entry.slot = slot;
    entry.words_minus_one = 5'd31;
    entry.incarnation = incarnation;
    return code64(entry);
  endfunction

  // ack records as the ports' FIFOs present them, first word first
  logic [DESCRIPTOR_W-1:0] ack_store[PORTS*64];
  int ack_head[PORTS];
  int ack_tail[PORTS];

  for (genvar p = 0; p < PORTS - 1; p++) begin : port
    always @* begin
      ack_valid[p] = ack_head[p] != ack_tail[p] ? 3'b111 : 3'b000;
      ack_data[p] = ack_store[p * 64 + ack_head[p] % 64];
    end
    always @(posedge clk_tag) begin
      if (ack_valid[p][0] && ack_ready[p][0]) ack_head[p] <= ack_head[p] + 1;
    end
  end

  // the last port's records go through a receive-clock ACK FIFO as in the Ethernet port, whose
  // receive reset empties it; a record cut by the reset is written again from its first word
  localparam int LAST = PORTS - 1;
  logic [2:0] rx_valid, rx_ready, rx_commit;
  logic [DESCRIPTOR_W-1:0] rx_word, fifo_data;
  logic [2:0] fifo_valid;

  always @* begin
    ack_valid[LAST] = fifo_valid;
    ack_data[LAST] = fifo_data;
  end

  always @* begin
    rx_valid = rst_rx == 3'b000 && ack_head[LAST] != ack_tail[LAST] ? 3'b111 : 3'b000;
    rx_commit = ack_head[LAST] % 2 == 1 ? 3'b111 : 3'b000;
    rx_word = ack_store[LAST * 64 + ack_head[LAST] % 64];
  end

  always @(posedge clk_rx or posedge rst_rx[0]) begin
    if (rst_rx[0]) ack_head[LAST] <= ack_head[LAST] - ack_head[LAST] % 2;
    else if (rx_valid[0] && rx_ready[0]) ack_head[LAST] <= ack_head[LAST] + 1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  dc_fifo #(.WIDTH(DESCRIPTOR_W), .DEPTH(16), .EBR(1'b0), .COMMIT(1'b1), .LEVEL(1'b0)) ack_fifo (
    .clk_write(clk_rx), .rst_write(rst_rx),
    .write_valid(rx_valid), .write_ready(rx_ready), .write_data(rx_word),
    .write_commit(rx_commit), .write_abort(3'b000), .write_level(), .write_upset(),
    .clk_read(clk_tag), .rst_read(rst_tag),
    .read_valid(fifo_valid), .read_ready(ack_ready[LAST]), .read_data(fifo_data),
    .read_level(), .read_upset(), .write_flushed(), .read_flushed(ack_flushed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  task automatic acknowledge(input int port, input logic [9:0] source, input logic [23:0] seq,
                             input logic [11:0] tag, input logic [7:0] incarnation);
    logic [63:0] word0, word1;
    word0 = '0;
    word0[7:0] = 8'h12;
    word0[23:16] = {6'd0, source[9:8]};
    word0[31:24] = source[7:0];
    word0[63:56] = incarnation;
    word1 = '0;
    word1[7:0] = seq[23:16];
    word1[15:8] = seq[15:8];
    word1[23:16] = seq[7:0];
    word1[39:32] = {4'd0, tag[11:8]};
    word1[47:40] = tag[7:0];
    ack_store[port * 64 + ack_tail[port] % 64] = code64(word0);
    ack_store[port * 64 + (ack_tail[port] + 1) % 64] = code64(word1);
    ack_tail[port] = ack_tail[port] + 2;
  endtask

  // outputs in the core clock
  logic [COMMAND_W-1:0] commands[$];
  logic [EVENT_W-1:0] events[$];
  int gray_steps = 0;
  int gray_errors = 0;
  logic [11:0] gray_last;

  always @(posedge clk_core) begin
    if (rst_core == 3'b000) begin
      if (command_valid[0] && command_ready[0]) commands.push_back(command_word);
      if (event_valid[0] && event_ready[0]) events.push_back(event_word);
      if (command_valid != 3'b000 && command_valid != 3'b111) begin
        failed++;
        $display("FAIL %0t: command valid copies differ", $time);
      end
    end
  end

  // the time base seen through a synchronizer in the core clock changes one bit at a time
  logic [11:0] gray_sync1, gray_sync2, gray_change;
  assign gray_change = gray_sync2 ^ gray_last;

  always @(posedge clk_core) begin
    gray_sync1 <= time_gray[0];
    gray_sync2 <= gray_sync1;
    gray_last <= gray_sync2;
    if (rst_core == 3'b000 && gray_sync2 != gray_last) begin
      gray_steps++;
      if ((gray_change & (gray_change - 12'd1)) != 12'd0) gray_errors++;
    end
  end

  // ready is read on the falling edge, because just after the rising edge that takes the word it
  // may already show the state after that edge
  task automatic request(input logic [71:0] word);
    logic taken;
    @(negedge clk_core);
    request_word = {secded_pkg::secded12_encode(12'd0), 12'd0, word};
    request_valid = 3'b111;
    do begin
      #1 taken = request_ready[0];
      @(negedge clk_core);
    end while (!taken);
    request_valid = 3'b000;
  endtask

  localparam int PACKETS = 24;

  logic [11:0] tags[PACKETS];
  logic [COMMAND_W-1:0] command;
  logic [EVENT_W-1:0] event_seen;
  int in_order, distinct, frees, acknowledged;
  logic cut;

  initial begin
    request_valid = '0;
    request_word = '0;
    command_ready = '0;
    for (int p = 0; p < PORTS; p++) begin
      ack_head[p] = 0;
      ack_tail[p] = 0;
    end
    event_ready = 3'b111;
    // the core resets leave together, the three tag resets on three successive clocks
    repeat (4) @(posedge clk_core);
    #1 rst_core = 3'b000;
    repeat (3) @(posedge clk_tag);
    for (int i = 2; i >= 0; i--) begin
      #1 rst_tag[i] = 1'b0;
      @(posedge clk_tag);
    end
    check(walk_done == 3'b000, "walk not done in reset");
    repeat (4000) @(posedge clk_tag);
    check(walk_done == 3'b000, "walk not done after 4,000 clocks");
    repeat (200) @(posedge clk_tag);
    check(walk_done == 3'b111, "walk done after 4,200 clocks");
    #1 rst_rx = 3'b000;
    repeat (20) @(posedge clk_tag);

    // more ALLOCs than the send-and-free FIFO holds while the buffer manager is stalled
    for (int i = 0; i < PACKETS; i++)
      request(descriptor(1'b1, 10'(i % 5), 24'(100 + i), 15'(200 + i), 8'd9));
    repeat (200) @(posedge clk_core);
    check(commands.size() == 0, "nothing read while stalled");
    #1 command_ready = 3'b111;
    for (int i = 0; i < 400 && commands.size() < PACKETS; i++) @(posedge clk_core);
    check(commands.size() == PACKETS, "every SEND arrives after the stall");

    in_order = 0;
    distinct = 1;
    for (int i = 0; i < PACKETS && commands.size() != 0; i++) begin
      command = commands.pop_front();
      tags[i] = command[83:72];
      if (command[34:11] == 24'(100 + i) && command[49:35] == 15'(200 + i) && command[0]) in_order++;
      for (int j = 0; j < i; j++) if (tags[j] == tags[i]) distinct = 0;
    end
    check(in_order == PACKETS, "SENDs keep the request order and carry their descriptors");
    check(distinct == 1, "every SEND has its own tag");
    check(tags_in_use[0] == PACKETS, "tags in use");

    // ACKs spread over the four ports
    for (int i = 0; i < PACKETS; i++)
      acknowledge(i % PORTS, 10'(i % 5), 24'(100 + i), tags[i], 8'd9);
    for (int i = 0; i < 2000 && commands.size() < PACKETS; i++) @(posedge clk_core);
    check(commands.size() == PACKETS, "every ACK gives a FREE");
    frees = 0;
    while (commands.size() != 0) begin
      command = commands.pop_front();
      if (!command[0] && command[108:72] == '0) frees++;
    end
    check(frees == PACKETS, "FREE words");
    repeat (20) @(posedge clk_core);
    acknowledged = 0;
    while (events.size() != 0) begin
      event_seen = events.pop_front();
      if (event_seen[12:10] == 3'd1) acknowledged++;
    end
    check(acknowledged == PACKETS, "one acknowledged event for each ACK");
    check(tags_in_use[0] == 0, "every tag back on the free list");

    // A receive reset that lands between the two words of an ACK record empties the FIFO. The
    // record is lost, and the next one on that port is decoded from its own two words.
    for (int i = 0; i < 2; i++)
      request(descriptor(1'b1, 10'd7, 24'(500 + i), 15'(300 + i), 8'd9));
    for (int i = 0; i < 400 && commands.size() < 2; i++) @(posedge clk_core);
    check(commands.size() == 2, "two SENDs for the receive reset");
    for (int i = 0; i < 2 && commands.size() != 0; i++) begin
      command = commands.pop_front();
      tags[i] = command[83:72];
    end
    acknowledge(LAST, 10'd7, 24'd500, tags[0], 8'd9);
    cut = 0;
    for (int i = 0; i < 2000 && !cut; i++) begin
      @(negedge clk_tag);
      cut = dut.engine.control.ack_words == 2'd1 && dut.engine.control.ack_port == 2'(LAST);
    end
    check(cut, "first word of the record taken alone");
    rst_rx = 3'b111;
    repeat (6) @(posedge clk_rx);
    #1 rst_rx = 3'b000;
    repeat (40) @(posedge clk_tag);
    check(commands.size() == 0, "the cut record frees nothing");
    ack_tail[LAST] = ack_head[LAST];
    acknowledge(LAST, 10'd7, 24'd501, tags[1], 8'd9);
    acknowledge(LAST, 10'd7, 24'd500, tags[0], 8'd9);
    for (int i = 0; i < 400 && commands.size() < 2; i++) @(posedge clk_core);
    frees = 0;
    while (commands.size() != 0) begin
      command = commands.pop_front();
      if (!command[0] && (command[49:35] == 15'd300 || command[49:35] == 15'd301)) frees++;
    end
    check(frees == 2, "ACKs after the receive reset free their tags");
    repeat (20) @(posedge clk_core);
    check(tags_in_use[0] == 0, "every tag back on the free list after the receive reset");
    events.delete();

    check(gray_steps > 40 && gray_errors == 0, $sformatf("time base steps in Gray code (%0d steps, %0d errors)", gray_steps, gray_errors));
    check(voter_upset == 3'b000 && fifo_upset_tag == 3'b000 && fifo_upset_core == 3'b000, "copies agree");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
