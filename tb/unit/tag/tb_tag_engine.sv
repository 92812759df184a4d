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
  logic [2:0][2:0] upset_valid;
  logic [11:0] upset_address;
  logic [7:0] upset_descriptor_syndrome;
  logic [6:0] upset_timer_syndrome;
  logic [5:0] upset_free_syndrome;

  logic [10:0] timeout = 11'd20;

  tag_engine dut (
    .clk_tag(clk_tag), .rst_tag(rst_tag),
    .request_valid(request_valid), .request_ready(request_ready), .request_word(request_word),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_word(ack_word),
    .command_valid(command_valid), .command_ready(3'b111), .command_word(command_word),
    .event_valid(event_valid), .event_ready(3'b111), .event_word(event_word),
    .time_gray(time_gray),
    .scrub_valid(3'b000), .scrub_ready(scrub_ready), .scrub_word('0), .scrub_done(scrub_done),
    .timeout_us({3{timeout}}), .resend_limit({3{5'd2}}),
    .counter_increment(counter_increment), .tags_in_use(tags_in_use),
    .upset_valid(upset_valid), .voter_upset(voter_upset), .upset_address(upset_address),
    .upset_descriptor_syndrome(upset_descriptor_syndrome),
    .upset_timer_syndrome(upset_timer_syndrome), .upset_free_syndrome(upset_free_syndrome)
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
      if (counter_increment[0][COUNT_STALE]) stale++;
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

  task automatic acknowledge(input logic [9:0] source, input logic [23:0] seq, input logic [11:0] tag,
                             input logic [7:0] incarnation);
    logic [63:0] word0, word1;
    logic taken;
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

  task automatic wait_commands(input int count, input int cycles);
    for (int i = 0; i < cycles && commands.size() < count; i++) @(negedge clk_tag);
  endtask

  logic [COMMAND_W-1:0] command;
  logic [11:0] first_tag, second_tag, resent_tag;
  logic [63:0] entry;
  logic [EVENT_W-1:0] event_seen;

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
    repeat (4200) @(negedge clk_tag);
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
    event_seen = events.size() == 1 ? events[0] : '0;
    check(event_seen[12:10] == 3'd2, "event resent");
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

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // a wait that never ends fails the run instead of hanging it
  initial begin
    #1000000;
    $display("FAIL watchdog: the test did not finish within 1 ms");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
