`timescale 1ns / 1ps

module tb_tag_engine;
  import tag_pkg::*;

  logic clk_tag = 1'b0;
  logic [2:0] rst_tag = 3'b111;

  always #5.555 clk_tag = !clk_tag;

  logic [2:0] request_valid, request_ready;
  logic [REQUEST_W-1:0] request_word;
  logic [PORTS-1:0][2:0] ack_valid, ack_ready;
  logic [PORTS-1:0][DESCRIPTOR_W-1:0] ack_word;
  logic [2:0] command_valid, event_valid;
  logic [COMMAND_W-1:0] command_word;
  logic [EVENT_W-1:0] event_word;
  logic [2:0][11:0] time_gray;
  logic [2:0] scrub_ready, scrub_done, voter_upset;
  logic [2:0][COUNTERS-1:0] counter_increment;
  logic [2:0][COUNT_W-1:0] tags_in_use;
  logic [2:0] walk_done;
  logic [PORTS-1:0][2:0] ack_flushed = '0;
  logic [2:0][2:0] upset_valid;
  logic [11:0] upset_address;
  logic [7:0] upset_descriptor_syndrome;
  logic [6:0] upset_timer_syndrome;
  logic [5:0] upset_free_syndrome;
  logic [2:0] upset_double;

  logic [10:0] timeout = 11'd20;
  logic [4:0] resend_limit = 5'd2;

  tag_engine dut (
    .clk_tag(clk_tag), .rst_tag(rst_tag),
    .request_valid(request_valid), .request_ready(request_ready), .request_word(request_word),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_word(ack_word), .ack_flushed(ack_flushed),
    .command_valid(command_valid), .command_ready(3'b111), .command_word(command_word),
    .event_valid(event_valid), .event_ready(3'b111), .event_word(event_word),
    .time_gray(time_gray),
    .scrub_valid(3'b000), .scrub_ready(scrub_ready), .scrub_word('0), .scrub_done(scrub_done),
    .timeout_us({3{timeout}}), .resend_limit({3{resend_limit}}),
    .counter_increment(counter_increment), .tags_in_use(tags_in_use), .walk_done(walk_done),
    .upset_valid(upset_valid), .voter_upset(voter_upset), .upset_address(upset_address),
    .upset_descriptor_syndrome(upset_descriptor_syndrome),
    .upset_timer_syndrome(upset_timer_syndrome), .upset_free_syndrome(upset_free_syndrome), .upset_double(upset_double)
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
                                             logic [14:0] slot, logic [7:0] incarnation, logic syn);
    nic_pkg::tag_desc_t entry;
    entry = '0;
    entry.outstanding = outstanding;
    entry.dest = dest;
    entry.seq = seq;
    entry.slot = slot;
    entry.words_minus_one = 5'd31;
    entry.incarnation = incarnation;
    entry.syn = syn;
    return code64(entry);
  endfunction

  // captured outputs
  logic [COMMAND_W-1:0] commands[$];
  logic [EVENT_W-1:0] events[$];
  int stale = 0;
  int stale_meetings = 0;
  int descriptor_upsets = 0;
  int timer_upsets = 0;

  always @(posedge clk_tag) begin
    if (rst_tag == 3'b000) begin
      if (command_valid != 3'b000 && command_valid != 3'b111) begin
        failed++;
        $display("FAIL %0t: command valid copies differ", $time);
      end
      if (command_valid[0]) commands.push_back(command_word);
      if (event_valid[0]) events.push_back(event_word);
      if (!dut.control.walking && dut.control.above_reserve != (dut.control.free_tags > COUNT_W'(RESERVE))) begin
        failed++;
        $display("FAIL %0t: reserve flag differs from the free tag count", $time);
      end
      // the scanner loads the proposal tag only into an empty register, and the odd cycle's
      // proposal level that leaves out the scanner's test is the level written
      if (!dut.copy_a.voted.walking && !dut.copy_a.voted.phase && dut.copy_a.voted.scan_pending &&
          dut.copy_a.voted.scan_use && dut.copy_a.voted.proposal_valid) begin
        failed++;
        $display("FAIL %0t: a used scanner read found the proposal register full", $time);
      end
      if (!dut.copy_a.voted.walking && dut.copy_a.voted.phase &&
          dut.copy_a.proposal_after != dut.copy_a.next.proposal_valid) begin
        failed++;
        $display("FAIL %0t: proposal level of the odd cycle differs from the one written", $time);
      end
      if (counter_increment[0][COUNT_STALE]) stale++;
      if (dut.copy_a.pipeline_stale && dut.copy_a.decode_stale) stale_meetings++;
      if (upset_valid[0][0]) descriptor_upsets++;
      if (upset_valid[0][1]) timer_upsets++;
    end
  end

  // one stored bit flipped in the EBR model, 4K x 4 tiles hold bits 4c to 4c+3 in column c
  function automatic int tile_index(logic [11:0] address, int k);
    int position;
    position = 4 * address + k;
    return 9 * (position / 8) + position % 8;
  endfunction

  task automatic flip_descriptor_outstanding(input logic [11:0] tag);
    dut.descriptor_table.column[0].tile.tile.array[tile_index(tag, 0)] =
      !dut.descriptor_table.column[0].tile.tile.array[tile_index(tag, 0)];
  endtask

  task automatic flip_timer_stamp(input logic [11:0] tag);
    dut.timer_table.column[0].tile.tile.array[tile_index(tag, 1)] =
      !dut.timer_table.column[0].tile.tile.array[tile_index(tag, 1)];
  endtask

  // Stimulus changes on the falling edge, and ready is read there, before the rising edge that
  // takes the word. Read just after the rising edge it may already show the state after that edge
  // (Verilator with --timing does), and the word would be taken twice.
  task automatic request(input logic [71:0] word);
    logic taken;
    @(negedge clk_tag);
    request_word = {secded_pkg::secded12_encode(12'd0), 12'd0, word};
    request_valid = 3'b111;
    do begin
      #1 taken = request_ready[0];
      @(negedge clk_tag);
    end while (!taken);
    request_valid = 3'b000;
  endtask

  function automatic logic [63:0] ack_head(logic [15:0] source, logic [7:0] incarnation);
    logic [63:0] word;
    word = '0;
    word[7:0] = 8'h12;
    word[23:16] = source[15:8];
    word[31:24] = source[7:0];
    word[63:56] = incarnation;
    return word;
  endfunction

  function automatic logic [63:0] ack_tail(logic [23:0] seq, logic [11:0] tag);
    logic [63:0] word;
    word = '0;
    word[7:0] = seq[23:16];
    word[15:8] = seq[15:8];
    word[23:16] = seq[7:0];
    word[39:32] = {4'd0, tag[11:8]};
    word[47:40] = tag[7:0];
    return word;
  endfunction

  task automatic acknowledge(input logic [9:0] source, input logic [23:0] seq, input logic [11:0] tag,
                             input logic [7:0] incarnation);
    logic [63:0] word0, word1;
    logic taken;
    word0 = ack_head({6'd0, source}, incarnation);
    word1 = ack_tail(seq, tag);
    @(negedge clk_tag);
    ack_word[1] = code64(word0);
    ack_valid[1] = 3'b111;
    do begin
      #1 taken = ack_ready[1][0];
      @(negedge clk_tag);
    end while (!taken);
    ack_word[1] = code64(word1);
    do begin
      #1 taken = ack_ready[1][0];
      @(negedge clk_tag);
    end while (!taken);
    ack_valid[1] = 3'b000;
  endtask

  // records on all four ports at once, each word offered with a random gap; the queues hold
  // data words, because Verilator 5.046 mishandles queues of words wider than 64 bits
  logic feeding = 1'b0;
  int feed_left = 0;

  for (genvar p = 0; p < PORTS; p++) begin : feeder
    logic [63:0] words[$];
    logic offered = 1'b0;
    logic taken = 1'b0;
    logic [31:0] seed = 32'(7 + p);

    always @(negedge clk_tag) begin
      if (feeding) begin
        if (taken) words.delete(0);
        seed = seed * 32'd1103515245 + 32'd12345;
        offered = words.size() != 0 && seed[17:16] != 2'd0;
        if (offered) ack_word[p] = code64(words[0]);
        ack_valid[p] = offered ? 3'b111 : 3'b000;
        #1 taken = offered && ack_ready[p][0];
      end
    end
  end

  task automatic feed_push(input int port, input logic [63:0] word);
    case (port)
      0: feeder[0].words.push_back(word);
      1: feeder[1].words.push_back(word);
      2: feeder[2].words.push_back(word);
      default: feeder[3].words.push_back(word);
    endcase
  endtask

  always @(negedge clk_tag)
    feed_left <= feeder[0].words.size() + feeder[1].words.size() + feeder[2].words.size() + feeder[3].words.size();

  task automatic wait_commands(input int count, input int cycles);
    for (int i = 0; i < cycles && commands.size() < count; i++) @(negedge clk_tag);
  endtask

  logic [COMMAND_W-1:0] command;
  logic [11:0] first_tag, second_tag, resent_tag;
  logic [63:0] entry;
  logic [EVENT_W-1:0] event_seen;
  logic [11:0] burst_tags[$];
  logic [23:0] burst_sequences[$];
  int resent, acknowledged, stale_sent;
  logic taken;

  initial begin
    request_valid = '0;
    request_word = '0;
    ack_valid = '0;
    ack_word = '0;
    // the three copies leave reset on three successive clocks
    repeat (4) @(posedge clk_tag);
    for (int i = 0; i < 3; i++) begin
      #1 rst_tag[i] = 1'b0;
      @(posedge clk_tag);
    end

    // initialization walk
    repeat (4000) @(negedge clk_tag);
    check(walk_done == 3'b000, "walk not done after 4,000 clocks");
    repeat (200) @(negedge clk_tag);
    check(walk_done == 3'b111, "walk done after 4,200 clocks");
    check(tags_in_use[0] == 0, "no tag in use after the walk");

    // two first transmissions
    request(descriptor(1'b1, 10'd37, 24'd1000, 15'd5000, 8'd3, 1'b0));
    request(descriptor(1'b1, 10'd37, 24'd1001, 15'd5001, 8'd3, 1'b0));
    wait_commands(2, 100);
    check(commands.size() == 2, "two SEND commands");
    command = commands.pop_front();
    entry = command[63:0];
    first_tag = command[83:72];
    check(entry[0] && entry[34:11] == 24'd1000 && entry[49:35] == 15'd5000, "first SEND carries its descriptor");
    check(command[100] == 1'b0, "first SEND is not a retry");
    command = commands.pop_front();
    second_tag = command[83:72];
    check(second_tag != first_tag, "two different tags");
    check(tags_in_use[0] == 2, "two tags in use");

    // ACK of the first, then the same ACK again
    acknowledge(10'd37, 24'd1000, first_tag, 8'd3);
    wait_commands(1, 100);
    check(commands.size() == 1, "ACK gives one FREE");
    command = commands.pop_front();
    check(command[0] == 1'b0 && command[49:35] == 15'd5000, "FREE carries the slot");
    check(command[108:72] == '0, "FREE has no send word");
    event_seen = events.size() == 1 ? events[0] : '0;
    check(event_seen[12:10] == 3'd1 && event_seen[9:0] == 10'd37, "event acknowledged");
    events.delete();
    acknowledge(10'd37, 24'd1000, first_tag, 8'd3);
    repeat (40) @(negedge clk_tag);
    check(commands.size() == 0, "repeated ACK frees nothing");
    check(stale == 1, "repeated ACK counted stale");

    // the second times out and is resent under a fresh tag
    wait_commands(1, 20000);
    check(commands.size() == 1, "resend after the timeout");
    command = commands.pop_front();
    resent_tag = command[83:72];
    check(resent_tag != second_tag, "resend takes a fresh tag");
    check(command[100] == 1'b1, "resend has the retry flag");
    check(command[34:11] == 24'd1001 && command[49:35] == 15'd5001 && command[0], "resend keeps sequence and slot");
    check(events.size() == 0, "resend reports no destination event");
    events.delete();

    // a late ACK of the old tag is stale
    acknowledge(10'd37, 24'd1001, second_tag, 8'd3);
    repeat (40) @(negedge clk_tag);
    check(commands.size() == 0, "late ACK of the retired tag frees nothing");

    // an ACK naming the outstanding tag with another sequence is stale
    acknowledge(10'd37, 24'd999, resent_tag, 8'd3);
    repeat (40) @(negedge clk_tag);
    check(commands.size() == 0, "ACK with another sequence frees nothing");

    // an ACK of the same destination and sequence from an older session is stale
    acknowledge(10'd37, 24'd1001, resent_tag, 8'd2);
    repeat (40) @(negedge clk_tag);
    check(commands.size() == 0, "ACK of another incarnation frees nothing");

    // a stale ACK that meets an upset making the free entry look outstanding only corrects it
    stale = 0;
    flip_descriptor_outstanding(first_tag);
    acknowledge(10'd37, 24'd1000, first_tag, 8'd3);
    repeat (40) @(negedge clk_tag);
    check(commands.size() == 0, "ACK of an entry with an upset frees nothing");
    check(stale == 1, "ACK of an entry with an upset counted stale");
    check(descriptor_upsets == 1, "descriptor upset reported");
    check(upset_address == first_tag, "upset address is the tag");
    check(dut.descriptor_table.column[0].tile.tile.array[tile_index(first_tag, 0)] == 1'b0,
          "descriptor word corrected in the table");

    // a pair restart retires the outstanding tag
    request(descriptor(1'b0, 10'd37, 24'd0, 15'd0, 8'd3, 1'b1));
    wait_commands(1, 20000);
    check(commands.size() == 1, "retire frees the outstanding packet");
    command = commands.pop_front();
    check(command[0] == 1'b0 && command[49:35] == 15'd5001, "retire FREE carries the slot");
    event_seen = events.size() == 1 ? events[0] : '0;
    check(event_seen[12:10] == 3'd4, "event retired by a pair restart");
    repeat (10) @(negedge clk_tag);
    check(tags_in_use[0] == 0, "every tag back on the free list");
    check(voter_upset == 3'b000, "copies agree");

    // an upset found during a sweep restarts its count, so the entry is still retired
    timeout = 11'd2000;
    repeat (10) @(negedge clk_tag);
    request(descriptor(1'b1, 10'd50, 24'd3000, 15'd7000, 8'd6, 1'b0));
    wait_commands(1, 100);
    command = commands.pop_front();
    first_tag = command[83:72];
    events.delete();
    request(descriptor(1'b0, 10'd50, 24'd0, 15'd0, 8'd6, 1'b0));
    while (!dut.control.sweep_active) @(negedge clk_tag);
    while (dut.control.scan_address - first_tag < 12'd4 || first_tag - dut.control.scan_address < 12'd4)
      @(negedge clk_tag);
    flip_timer_stamp(first_tag);
    timer_upsets = 0;
    wait_commands(1, 40000);
    check(commands.size() == 1, "sweep frees the entry that had an upset");
    // read in place, because Verilator 5.046 pops a queue word wider than 64 bits ahead of the
    // condition that guards the pop
    command = commands.size() == 1 ? commands[0] : '0;
    check(command[0] == 1'b0 && command[49:35] == 15'd7000, "sweep FREE carries the slot");
    event_seen = events.size() == 1 ? events[0] : '0;
    check(event_seen[12:10] == 3'd3 && event_seen[9:0] == 10'd50, "event dropped while down");
    check(timer_upsets == 1, "timer upset reported once");
    while (dut.control.sweep_active) @(negedge clk_tag);
    check(tags_in_use[0] == 0, "no tag left after the sweep");
    commands.delete();
    events.delete();

    // The expiries of one late round trip come in one scan pass. More of them than the resend
    // limit report no event, because only a packet's own resends count towards the limit.
    timeout = 11'd20;
    repeat (10) @(negedge clk_tag);
    for (int i = 0; i < 6; i++) request(descriptor(1'b1, 10'd90, 24'(4000 + i), 15'(8000 + i), 8'd4, 1'b0));
    wait_commands(6, 200);
    burst_tags.delete();
    while (commands.size() != 0) begin
      command = commands[0];
      commands.delete(0);
    end
    wait_commands(6, 20000);
    check(commands.size() == 6, "six packets of one destination resent after one timeout");
    resent = 0;
    while (commands.size() != 0) begin
      command = commands[0];
      commands.delete(0);
      if (command[100] && command[10:1] == 10'd90) begin
        resent++;
        burst_tags.push_back(command[83:72]);
        burst_sequences.push_back(command[34:11]);
      end
    end
    check(resent == 6, "six resends with the retry flag");
    check(events.size() == 0, $sformatf("a burst of resends reports no destination event (%0d)", events.size()));
    for (int i = 0; i < burst_tags.size(); i++)
      acknowledge(10'd90, burst_sequences[i], burst_tags[i], 8'd4);
    wait_commands(6, 400);
    check(commands.size() == 6, "ACKs of the resends free them");
    acknowledged = 0;
    while (events.size() != 0) begin
      event_seen = events[0];
      events.delete(0);
      if (event_seen[12:10] == 3'd1 && event_seen[9:0] == 10'd90) acknowledged++;
    end
    check(acknowledged == 6, "one acknowledged event for each resend");
    commands.delete();

    // a packet without an ACK is resent up to the limit and then dropped with event 3
    request(descriptor(1'b1, 10'd91, 24'd5000, 15'd9000, 8'd4, 1'b0));
    wait_commands(1, 200);
    commands.delete();
    resent = 0;
    while (resent <= int'(resend_limit) && events.size() == 0) begin
      wait_commands(1, 20000);
      if (commands.size() == 0) break;
      command = commands[0];
      if (!command[100]) break;
      commands.delete(0);
      resent++;
    end
    wait_commands(1, 20000);
    check(resent == int'(resend_limit), $sformatf("resent %0d times before the drop", resent));
    command = commands.size() == 1 ? commands[0] : '1;
    check(command[0] == 1'b0 && command[49:35] == 15'd9000, "dropped packet frees its slot");
    event_seen = events.size() == 1 ? events[0] : '0;
    check(event_seen[12:10] == 3'd3 && event_seen[9:0] == 10'd91, "event dropped at the resend limit");
    commands.delete();
    events.delete();
    check(tags_in_use[0] == 0, "no tag left after the drop");

    // Every stale ACK counts, also when the pipeline's stale decision and an unusable record
    // meet in one clock. Records go to all four ports with random gaps.
    timeout = 11'd2000;
    stale = 0;
    stale_sent = 0;
    for (int i = 0; i < 600; i++) begin
      if (i % 3 == 0) feed_push(i % PORTS, ack_head(16'h0400 + 16'(i), 8'd4));
      else feed_push(i % PORTS, ack_head(16'(i), 8'd4));
      feed_push(i % PORTS, ack_tail(24'(i), 12'(i)));
      stale_sent++;
    end
    feeding = 1'b1;
    repeat (2) @(negedge clk_tag);
    for (int i = 0; i < 40000 && feed_left != 0; i++) @(negedge clk_tag);
    repeat (40) @(negedge clk_tag);
    feeding = 1'b0;
    ack_valid = '0;
    check(stale == stale_sent, $sformatf("ACKS_STALE counts every stale record (%0d of %0d)", stale, stale_sent));
    check(stale_meetings > 0, $sformatf("stale decision and unusable record met in one clock %0d times",
                                        stale_meetings));
    check(commands.size() == 0 && events.size() == 0, "stale ACKs free nothing");

    // A reset of a port's FIFO empties it between the two words of a record. The lone first word
    // is dropped, and the next record is decoded from its own two words.
    request(descriptor(1'b1, 10'd92, 24'd6000, 15'd9100, 8'd4, 1'b0));
    wait_commands(1, 200);
    command = commands[0];
    commands.delete();
    first_tag = command[83:72];
    @(negedge clk_tag);
    ack_word[2] = code64(ack_head(16'd92, 8'd4));
    ack_valid[2] = 3'b111;
    do @(negedge clk_tag); while (!(dut.control.ack_words == 2'd1 && dut.control.ack_port == 2'd2));
    ack_valid[2] = 3'b000;
    ack_flushed[2] = 3'b111;
    repeat (3) @(negedge clk_tag);
    ack_flushed[2] = 3'b000;
    repeat (4) @(negedge clk_tag);
    ack_word[2] = code64(ack_head(16'd92, 8'd4));
    ack_valid[2] = 3'b111;
    do begin
      #1 taken = ack_ready[2][0];
      @(negedge clk_tag);
    end while (!taken);
    ack_word[2] = code64(ack_tail(24'd6000, first_tag));
    do begin
      #1 taken = ack_ready[2][0];
      @(negedge clk_tag);
    end while (!taken);
    ack_valid[2] = 3'b000;
    wait_commands(1, 200);
    command = commands.size() == 1 ? commands[0] : '1;
    check(command[0] == 1'b0 && command[49:35] == 15'd9100, "ACK after a flushed first word frees its tag");
    check(tags_in_use[0] == 0, "no tag left after the flushed record");
    check(voter_upset == 3'b000, "copies agree at the end");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // a wait that never ends fails the run instead of hanging it
  initial begin
    #2000000;
    $display("FAIL watchdog: the test did not finish within 2 ms");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
