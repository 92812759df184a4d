`timescale 1ns / 1ps

module tb_nic_filter;
  import filter_pkg::*;

  localparam logic [9:0] OWN_NODE = 10'd700;
  localparam logic [7:0] OWN_INCARNATION = 8'd33;
  localparam int QUIET_US = 20;

  logic clk_core = 1'b0;
  logic [2:0] rst_core = 3'b111;
  always #6.25 clk_core = !clk_core;

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  logic [11:0] micro, gray;
  assign micro = 12'(cycle / 80);
  assign gray = micro ^ (micro >> 1);

  // dut ports
  logic [PORTS-1:0][2:0]          request_valid, request_ready;
  logic [PORTS-1:0][71:0]         request_data;
  logic [PORTS-1:0][2:0]          request_flushed = '0;
  logic [2:0]                     credit_valid, credit_ready;
  logic [CREDIT_CODE_W-1:0]       credit_data;
  logic [2:0]                     pair_valid, pair_ready;
  logic [PAIR_CODE_W-1:0]         pair_data;
  logic [2:0]                     hello_valid, hello_ready;
  logic [HELLO_CODE_W-1:0]        hello_data;
  logic [2:0]                     assign_valid, assign_ready;
  logic [71:0]                    assign_range;
  logic [NODE_CODE_W-1:0]         assign_node;
  logic [2:0]                     frame_valid, frame_ready;
  logic [2:0][1:0]                frame_port;
  logic [2:0][71:0]               frame_words;
  logic [2:0]                     busy;
  logic [2:0][COUNTERS-1:0][1:0]  count_increment;
  upset_report_t [2:0]            upset;

  nic_filter dut (
    .clk_core(clk_core), .rst_core(rst_core),
    .node_id({3{OWN_NODE}}), .incarnation({3{OWN_INCARNATION}}), .quiet_time({3{16'(QUIET_US)}}),
    .time_gray({3{gray}}),
    .request_valid(request_valid), .request_ready(request_ready), .request_data(request_data),
    .request_flushed(request_flushed),
    .credit_valid(credit_valid), .credit_ready(credit_ready), .credit_data(credit_data),
    .pair_valid(pair_valid), .pair_ready(pair_ready), .pair_data(pair_data),
    .hello_valid(hello_valid), .hello_ready(hello_ready), .hello_data(hello_data),
    .assign_valid(assign_valid), .assign_ready(assign_ready), .assign_range(assign_range),
    .assign_node(assign_node),
    .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_port(frame_port), .frame_words(frame_words),
    .busy(busy), .count_increment(count_increment), .upset(upset)
  );

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  int errors = 0;
  task automatic fail(string message);
    errors++;
    $display("ERROR %0t %s", $time, message);
  endtask

  function automatic logic [71:0] code64(logic [63:0] data);
    return {secded_pkg::secded64_encode(data), data};
  endfunction

  // stimulus sources
  logic [71:0] port_queue [PORTS][$];
  logic [29:0] hello_queue [$];
  int          stall_percent = 0;
  int          frame_stall_percent = 0;
  logic        frame_hold = 1'b0;

  always @(negedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      request_valid[p] <= {3{port_queue[p].size() != 0}};
      request_data[p] <= port_queue[p].size() != 0 ? port_queue[p][0] : '0;
    end
    hello_valid <= {3{hello_queue.size() != 0}};
    hello_data <= hello_queue.size() != 0 ? hello_queue[0] : '0;
    credit_ready <= {3{$urandom_range(99) >= stall_percent}};
    pair_ready <= {3{$urandom_range(99) >= stall_percent}};
    assign_ready <= {3{$urandom_range(99) >= stall_percent}};
    frame_ready <= {3{!frame_hold && $urandom_range(99) >= frame_stall_percent}};
  end

  // record order as the filter takes them, the model follows the same order
  int words_taken [PORTS];
  logic [71:0] taken_words [PORTS][4];
  initial for (int p = 0; p < PORTS; p++) words_taken[p] = 0;

  always @(posedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (request_valid[p][0] && majority(request_ready[p])) begin
        taken_words[p][words_taken[p]] = port_queue[p].pop_front();
        words_taken[p]++;
        if (words_taken[p] == 4) begin
          words_taken[p] = 0;
          model_record(p, taken_words[p]);
        end
      end
    end
    if (hello_valid[0] && majority(hello_ready)) model_hello(hello_queue.pop_front());
  end

  // reference model
  typedef struct {
    bit       known;
    bit [7:0] incarnation;
    bit [23:0] base;
    bit [30:0] bitmap;
    bit       sync;
  } window_t;

  window_t windows [int];
  bit      quiet_model = 1'b1;
  bit      model_on = 1'b1;
  int      expected_counts [COUNTERS];
  int      seen_counts [COUNTERS];
  initial for (int i = 0; i < COUNTERS; i++) begin expected_counts[i] = 0; seen_counts[i] = 0; end

  logic [45:0] expected_credits [$];
  logic [75:0] expected_assigns [$];
  logic [35:0] expected_pairs [$];
  logic [63:0] expected_frames [$][3];
  logic [1:0]  expected_frame_ports [$];
  int          probe_events_allowed [int];

  function automatic window_t window_of(int node);
    window_t fresh;
    if (windows.exists(node)) return windows[node];
    fresh.known = 1'b0;
    fresh.incarnation = '0;
    fresh.base = '0;
    fresh.bitmap = '0;
    fresh.sync = 1'b1;
    return fresh;
  endfunction

  function automatic bit later(bit [7:0] a, bit [7:0] b);
    bit [7:0] difference;
    difference = a - b;
    return difference != 0 && !difference[7];
  endfunction

  function automatic void push_frame(bit hello, int node, logic [1:0] port, bit syn, bit probe, bit known,
                                     bit [7:0] incarnation, bit [7:0] peer, bit [23:0] seq, bit [11:0] tag);
    logic [63:0] words [3];
    logic [7:0] flags;
    flags = {syn, 1'b0, known, probe, 4'd0};
    words[0] = {peer, incarnation, 8'(node), 8'(node >> 8), OWN_NODE[7:0], 6'd0, OWN_NODE[9:8], flags,
                4'd1, hello ? 4'd6 : 4'd2};
    words[1] = {16'd0, tag[7:0], 4'd0, tag[11:8], 8'd0, seq[7:0], seq[15:8], seq[23:16]};
    if (hello) words[1] = '0;
    words[2] = '0;
    expected_frames.push_back(words);
    expected_frame_ports.push_back(port);
  endfunction

  function automatic void model_record(int port, logic [71:0] words [4]);
    logic [63:0] data [4];
    logic [71:0] fixed;
    logic [3:0] kind;
    bit syn, probe, known_flag, restart, fresh;
    int node;
    bit [7:0] incarnation, peer;
    bit [23:0] seq, offset;
    bit [11:0] tag;
    window_t w;
    for (int i = 0; i < 4; i++) data[i] = words[i][63:0];
    if (!model_on) return;
    for (int i = 0; i < 4; i++) begin
      if (secded_pkg::secded64_syndrome(words[i]) != 0 &&
          secded_pkg::secded64_error(secded_pkg::secded64_syndrome(words[i])) == 0) return;
      if (secded_pkg::secded64_syndrome(words[i]) != 0) begin
        fixed = words[i] ^ secded_pkg::secded64_error(secded_pkg::secded64_syndrome(words[i]));
        data[i] = fixed[63:0];
      end
    end
    if (quiet_model) return;
    kind = data[0][3:0];
    syn = data[0][15];
    known_flag = data[0][13];
    probe = data[0][12];
    node = {data[0][17:16], data[0][31:24]};
    incarnation = data[0][55:48];
    peer = data[0][63:56];
    seq = {data[1][7:0], data[1][15:8], data[1][23:16]};
    tag = {data[1][35:32], data[1][47:40]};
    w = window_of(node);
    fresh = !w.known || later(incarnation, w.incarnation);
    restart = syn && fresh;
    if (kind == 4'd5) begin
      expected_counts[CNT_NAK_RECEIVED]++;
      return;
    end
    if (kind == 4'd6) begin
      expected_counts[CNT_HELLO_RECEIVED]++;
      if (restart) begin
        expected_counts[CNT_PAIR_RESTARTS]++;
        w.known = 1; w.incarnation = incarnation; w.base = 0; w.bitmap = 0;
      end
      expected_pairs.push_back({2'd0, PAIR_HELLO, 2'(port), fresh, known_flag, probe, syn, peer, incarnation, 10'(node)});
      windows[node] = w;
      return;
    end
    if (kind != 4'd3 && kind != 4'd4) return;
    if (w.sync) begin
      expected_counts[CNT_RESYNC_DROPPED]++;
      return;
    end
    if (w.known && incarnation == w.incarnation || restart) begin
      if (restart) begin
        expected_counts[CNT_PAIR_RESTARTS]++;
        w.known = 1; w.incarnation = incarnation; w.base = 0; w.bitmap = 0;
      end
      offset = seq - w.base;
      if (offset[23] || (offset != 0 && offset < 32 && w.bitmap[offset - 1])) begin
        expected_counts[CNT_DUPLICATE]++;
        push_frame(0, node, 2'(port), 0, 0, 0, OWN_INCARNATION, incarnation, seq, tag);
      end else if (offset < 32) begin
        expected_counts[CNT_DELIVERED]++;
        if (kind == 4'd3) expected_credits.push_back({4'd0, peer, data[2][47:40], data[2][55:48], data[2][63:56], 10'(node)});
        else expected_assigns.push_back({2'd0, 10'(node),
                                         data[3][7:0], data[3][15:8], data[3][23:16], data[3][31:24],
                                         data[2][39:32], data[2][47:40], data[2][55:48], data[2][63:56]});
        push_frame(0, node, 2'(port), 0, 0, 0, OWN_INCARNATION, incarnation, seq, tag);
        if (offset == 0) begin
          w.base++;
          while (w.bitmap[0]) begin
            w.base++;
            w.bitmap = w.bitmap >> 1;
          end
          w.bitmap = w.bitmap >> 1;
        end else begin
          w.bitmap[offset - 1] = 1'b1;
        end
      end else begin
        expected_counts[CNT_BEYOND]++;
      end
    end else if (w.known && later(w.incarnation, incarnation)) begin
      expected_counts[CNT_STALE]++;
    end else begin
      expected_counts[CNT_UNKNOWN]++;
      probe_events_allowed[node] = 1;
    end
    windows[node] = w;
  endfunction

  function automatic void model_hello(logic [29:0] word);
    hello_word_t request;
    window_t w;
    request = hello_word_t'(word[23:0]);
    if (!model_on || quiet_model) return;
    w = window_of(int'(request.node));
    if (request.command == HELLO_UP) begin
      w.sync = 0;
      windows[int'(request.node)] = w;
    end else if (request.command == HELLO_SEND) begin
      expected_counts[CNT_HELLO_SENT]++;
      push_frame(1, int'(request.node), request.port, request.syn, request.probe, w.known, request.incarnation,
                 w.known ? w.incarnation : 0, 0, 0);
    end
  endfunction

  // output checkers
  int credits_seen = 0, assigns_seen = 0, pairs_seen = 0, frames_seen = 0, probes_seen = 0;

  // header words leave the filter as they were stored, so a stored single error reaches the port and is corrected
  // there. Every corrected word is counted and the count is checked against the errors the test planted
  int frame_words_corrected = 0;

  function automatic logic [63:0] checked64(logic [71:0] word, string what);
    logic [7:0]  syndrome;
    logic [71:0] fixed;
    syndrome = secded_pkg::secded64_syndrome(word);
    fixed = word ^ secded_pkg::secded64_error(syndrome);
    if (syndrome != 0 && secded_pkg::secded64_error(syndrome) == 0)
      $display("ERROR %0t %s has an uncorrectable error", $time, what);
    else if (syndrome != 0)
      frame_words_corrected++;
    return fixed[63:0];
  endfunction

  always @(posedge clk_core) begin
    if (rst_core == 3'b000) begin
      for (int i = 0; i < COUNTERS; i++) seen_counts[i] += int'(count_increment[0][i]);
    end

    if (majority(credit_valid) && credit_ready[0]) begin
      credits_seen++;
      if (secded_pkg::secded46_syndrome(credit_data) != 0) fail("credit word check bits");
      if (model_on) begin
        if (expected_credits.size() == 0) fail($sformatf("unexpected credit %h", credit_data[45:0]));
        else if (expected_credits[0] != credit_data[45:0])
          fail($sformatf("credit %h, expected %h", credit_data[45:0], expected_credits[0]));
        if (expected_credits.size() != 0) void'(expected_credits.pop_front());
      end
    end

    if (majority(assign_valid) && assign_ready[0]) begin
      assigns_seen++;
      if (secded_pkg::secded64_syndrome(assign_range) != 0 || secded_pkg::secded12_syndrome(assign_node) != 0)
        fail("assignment check bits");
      if (model_on) begin
        if (expected_assigns.size() == 0) fail("unexpected assignment");
        else if (expected_assigns[0] != {assign_node[11:0], assign_range[63:0]})
          fail($sformatf("assignment %h %h, expected %h", assign_node[11:0], assign_range[63:0], expected_assigns[0]));
        if (expected_assigns.size() != 0) void'(expected_assigns.pop_front());
      end
    end

    if (majority(pair_valid) && pair_ready[0]) begin
      if (secded_pkg::secded36_syndrome(pair_data) != 0) fail("pair event check bits");
      if (pair_data[33:32] == PAIR_PROBE) begin
        probes_seen++;
        if (model_on && !probe_events_allowed.exists(int'(pair_data[9:0])))
          fail($sformatf("probe event for node %0d that had no unknown request", pair_data[9:0]));
      end else begin
        pairs_seen++;
        if (model_on) begin
          if (expected_pairs.size() == 0) fail("unexpected pair event");
          else if (expected_pairs[0] != pair_data[35:0])
            fail($sformatf("pair event %h, expected %h", pair_data[35:0], expected_pairs[0]));
          if (expected_pairs.size() != 0) void'(expected_pairs.pop_front());
        end
      end
    end

    if (majority(frame_valid) && frame_ready[0]) begin
      frames_seen++;
      if (frame_port[0] != frame_port[1] || frame_port[0] != frame_port[2]) fail("frame port copies differ");
      if (model_on) begin
        if (expected_frames.size() == 0) begin
          fail($sformatf("unexpected frame %h", frame_words[0][63:0]));
        end else begin
          for (int i = 0; i < 3; i++) begin
            if (checked64(frame_words[i], "frame word") != expected_frames[0][i])
              fail($sformatf("frame word %0d %h, expected %h", i, frame_words[i][63:0], expected_frames[0][i]));
          end
          if (frame_port[0] != expected_frame_ports[0])
            fail($sformatf("frame port %0d, expected %0d", frame_port[0], expected_frame_ports[0]));
          void'(expected_frames.pop_front());
          void'(expected_frame_ports.pop_front());
        end
      end
    end
  end

  // upset reports of copy a
  int upsets_single = 0, upsets_double = 0, upsets_voter = 0;
  logic [2:0] last_upset_memory;
  always @(posedge clk_core) begin
    if (rst_core == 3'b000 && upset[0].valid) begin
      if (upset[0].voter) upsets_voter++;
      else if (upset[0].double_error) upsets_double++;
      else upsets_single++;
      last_upset_memory <= upset[0].memory;
    end
  end

  // helpers
  function automatic logic [71:0] record_word0(int kind, logic [7:0] flags, int source, logic [7:0] incarnation,
                                               logic [7:0] peer);
    return code64({peer, incarnation, OWN_NODE[7:0], 6'd0, OWN_NODE[9:8], 8'(source), 8'(source >> 8), flags,
                   4'd1, 4'(kind)});
  endfunction

  task automatic send_request(int port, int kind, int source, logic [7:0] incarnation, bit syn, logic [23:0] seq,
                              logic [7:0] peer = 8'd0, logic [31:0] first = 32'd0, logic [31:0] last = 32'd0,
                              logic [11:0] tag = 12'd0);
    logic [7:0] flags;
    logic [15:0] length;
    flags = {syn, 7'd0};
    length = kind == 3 ? 16'd4 : 16'd8;
    port_queue[port].push_back(record_word0(kind, flags, source, incarnation, peer));
    port_queue[port].push_back(code64({16'd0, tag[7:0], 4'd0, tag[11:8], 8'd0, seq[7:0], seq[15:8], seq[23:16]}));
    port_queue[port].push_back(code64({first[7:0], first[15:8], first[23:16], first[31:24], length[7:0], length[15:8], 16'd0}));
    port_queue[port].push_back(code64({32'd0, last[7:0], last[15:8], last[23:16], last[31:24]}));
  endtask

  task automatic send_credit(int port, int source, logic [7:0] incarnation, bit syn, logic [23:0] seq,
                             logic [23:0] limit, logic [7:0] session = 8'd0);
    send_request(port, 3, source, incarnation, syn, seq, session, {8'd0, limit}, 32'd0, 12'(seq + 24'd5));
  endtask

  task automatic send_assign(int port, int source, logic [7:0] incarnation, bit syn, logic [23:0] seq,
                             logic [31:0] first, logic [31:0] last);
    send_request(port, 4, source, incarnation, syn, seq, 8'd0, first, last, 12'hABC);
  endtask

  task automatic send_hello_message(int port, int source, logic [7:0] incarnation, bit syn, bit probe, bit known,
                                    logic [7:0] peer);
    port_queue[port].push_back(record_word0(6, {syn, 1'b0, known, probe, 4'd0}, source, incarnation, peer));
    port_queue[port].push_back(code64('0));
    port_queue[port].push_back(code64('0));
    port_queue[port].push_back(code64('0));
  endtask

  task automatic hello_request(int node, logic [1:0] command, logic [7:0] incarnation = 8'd0, bit syn = 0,
                               bit probe = 0, logic [1:0] port = 2'd0);
    logic [23:0] word;
    word = {command, port, probe, syn, incarnation, 10'(node)};
    hello_queue.push_back({secded_pkg::secded24_encode(word), word});
  endtask

  function automatic bit outstanding();
    int pending;
    pending = hello_queue.size() + expected_credits.size() + expected_assigns.size() + expected_pairs.size();
    for (int p = 0; p < PORTS; p++) pending += port_queue[p].size();
    if (!frame_hold) pending += expected_frames.size();
    return pending != 0;
  endfunction

  task automatic settle(int limit = 20000);
    int waited = 0;
    while (outstanding() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (60) @(posedge clk_core);
    if (outstanding()) fail("outputs did not drain");
  endtask

  task automatic expect_counts(string step);
    for (int i = 0; i < COUNTERS - 3; i++) begin
      if (seen_counts[i] != expected_counts[i])
        fail($sformatf("%s: counter %0d is %0d, expected %0d", step, i, seen_counts[i], expected_counts[i]));
    end
  endtask

  // test sequence
  initial begin
    int previous, previous_double, node, seq_base;
    for (int p = 0; p < PORTS; p++) begin
      request_valid[p] = '0;
      request_data[p] = '0;
    end
    hello_valid = '0;
    hello_data = '0;
    credit_ready = '0;
    pair_ready = '0;
    assign_ready = '0;
    frame_ready = '0;

    // the three copies leave reset one clock apart
    repeat (3) @(posedge clk_core);
    rst_core = 3'b110;
    @(posedge clk_core);
    rst_core = 3'b100;
    @(posedge clk_core);
    rst_core = 3'b000;

    // a record offered during the walk waits and is dropped in the quiet time
    send_credit(0, 40, 8'd1, 1, 24'd0, 24'd100);
    wait (busy == 3'b000);
    $display("- initialisation walk took %0d clocks", cycle - 5);
    if (cycle - 5 > 1100) fail("initialisation walk is longer than 1,024 clocks and a margin");
    repeat (80 * (QUIET_US + 2)) @(posedge clk_core);
    quiet_model = 1'b0;
    settle();
    if (credits_seen != 0 || frames_seen != 0) fail("a record was served in the quiet time");
    expect_counts("quiet time");

    // requests while the pair resynchronises are dropped
    send_credit(1, 5, 8'd7, 1, 24'd0, 24'd64);
    settle();
    expect_counts("resynchronising");
    if (expected_counts[CNT_RESYNC_DROPPED] != 1) fail("the model did not see the resynchronising drop");

    // the scheduler reports pairs up
    for (int n = 0; n < 16; n++) hello_request(n, HELLO_UP);
    settle();

    // first request of a session with SYN, then a duplicate
    send_credit(1, 5, 8'd7, 1, 24'd0, 24'd64, 8'd33);
    settle();
    send_credit(2, 5, 8'd7, 1, 24'd0, 24'd64, 8'd33);
    settle();
    expect_counts("fresh and duplicate");
    if (credits_seen != 1 || frames_seen != 2) fail($sformatf("fresh and duplicate: %0d credits, %0d frames", credits_seen, frames_seen));

    // out of order within the window, the base moves past the marks
    send_credit(0, 5, 8'd7, 0, 24'd2, 24'd70, 8'd33);
    send_credit(0, 5, 8'd7, 0, 24'd3, 24'd71, 8'd33);
    send_credit(0, 5, 8'd7, 0, 24'd1, 24'd69, 8'd33);
    send_credit(0, 5, 8'd7, 0, 24'd2, 24'd70, 8'd33);
    send_credit(0, 5, 8'd7, 0, 24'd35, 24'd90, 8'd33);
    send_credit(0, 5, 8'd7, 0, 24'd36, 24'd90, 8'd33);
    send_credit(0, 5, 8'd7, 0, 24'd4 + 24'd32, 24'd91, 8'd33);
    settle();
    expect_counts("window test");
    if (windows[5].base != 4) fail($sformatf("model base %0d after the reorder", windows[5].base));

    // assignments go to the packetizer
    send_assign(3, 6, 8'd200, 1, 24'd0, 32'h0001_0000, 32'h0001_00FF);
    send_assign(3, 6, 8'd200, 1, 24'd1, 32'h0001_0100, 32'h0001_01FF);
    settle();
    expect_counts("assignments");
    if (assigns_seen != 2) fail("assignments not delivered");

    // stale and unknown incarnations
    send_credit(2, 5, 8'd6, 0, 24'd4, 24'd100, 8'd33);
    send_credit(2, 9, 8'd3, 0, 24'd0, 24'd100, 8'd33);
    send_credit(2, 9, 8'd3, 0, 24'd1, 24'd100, 8'd33);
    settle();
    expect_counts("stale and unknown");
    if (probes_seen != 1) fail($sformatf("%0d probe events for two unknown requests within 5 us, expected 1", probes_seen));
    repeat (80 * 6) @(posedge clk_core);
    send_credit(2, 9, 8'd3, 0, 24'd2, 24'd100, 8'd33);
    settle();
    if (probes_seen != 2) fail("no probe event 6 us after the last one");

    // a SYN of a later incarnation restarts the window at 0 whatever its sequence number
    send_credit(1, 5, 8'd9, 1, 24'd3, 24'd100, 8'd33);
    send_credit(1, 5, 8'd9, 1, 24'd0, 24'd101, 8'd33);
    send_credit(1, 5, 8'd7, 1, 24'd5, 24'd102, 8'd33);
    settle();
    expect_counts("restart");

    // a HELLO probe is passed on, and the answer carries the held incarnation
    send_hello_message(0, 12, 8'd44, 1, 1, 0, 8'd0);
    settle();
    hello_request(12, HELLO_SEND, 8'd35, 1, 0, 2'd0);
    hello_request(13, HELLO_SEND, 8'd35, 0, 1, 2'd3);
    settle();
    expect_counts("hello");
    if (pairs_seen != 1) fail("HELLO not passed to the scheduler");

    // NAK is counted and dropped
    send_request(3, 5, 12, 8'd44, 0, 24'd0);
    settle();
    expect_counts("nak");

    // a reset of a port's receive side empties its fifo under a half-taken record. The intake drops the two words
    // it has, serves another port, and takes the next record of the port from its head
    previous = credits_seen;
    send_credit(1, 5, 8'd9, 0, 24'd3, 24'd103, 8'd33);
    repeat (2) void'(port_queue[1].pop_back());
    wait (port_queue[1].size() == 0);
    repeat (4) @(posedge clk_core);
    @(negedge clk_core) request_flushed[1] = 3'b111;
    repeat (3) @(negedge clk_core);
    request_flushed[1] = 3'b000;
    words_taken[1] = 0;
    send_credit(2, 5, 8'd9, 0, 24'd4, 24'd104, 8'd33);
    settle(2000);
    expect_counts("flushed port, other port");
    send_credit(1, 5, 8'd9, 0, 24'd2, 24'd105, 8'd33);
    settle();
    expect_counts("flushed port");
    if (credits_seen != previous + 2) fail($sformatf("%0d credits delivered around the flushed port, expected 2", credits_seen - previous));

    // a double error in a record word drops the record, a single error is corrected
    previous = upsets_double;
    send_credit(0, 5, 8'd9, 0, 24'd4, 24'd110, 8'd33);
    port_queue[0][$-2] = port_queue[0][$-2] ^ 72'h3;
    send_credit(0, 5, 8'd9, 0, 24'd5, 24'd111, 8'd33);
    port_queue[0][$] = port_queue[0][$] ^ 72'h10;
    settle();
    expect_counts("record upsets");
    if (upsets_double != previous + 1) fail("double error in a record word not reported");

    // a flipped window table bit is corrected on use and written back
    previous = upsets_single;
    dut.window_table.column[1].tile.tile.array[18 * 5 + 3] = !dut.window_table.column[1].tile.tile.array[18 * 5 + 3];
    send_credit(0, 5, 8'd9, 0, 24'd6, 24'd112, 8'd33);
    settle();
    send_credit(0, 5, 8'd9, 0, 24'd7, 24'd113, 8'd33);
    settle();
    expect_counts("window upset");
    if (upsets_single != previous + 1) fail($sformatf("window upset reported %0d times, expected once", upsets_single - previous));

    // the scrub walk finds and corrects a flipped bit of an idle entry
    previous = upsets_single;
    dut.window_table.column[4].tile.tile.array[18 * 900 + 1] = !dut.window_table.column[4].tile.tile.array[18 * 900 + 1];
    repeat (SCRUB_INTERVAL * 1030) @(posedge clk_core);
    if (upsets_single != previous + 1) fail($sformatf("scrub pass reported %0d upsets, expected 1", upsets_single - previous));
    if (dut.window_table.column[4].tile.tile.array[18 * 900 + 1] != 1'b0) fail("scrub did not write the entry back");

    // a flipped register of one copy is outvoted
    previous = upsets_voter;
    force dut.copy_b.state.queue_read_pointer = 10'h155;
    @(posedge clk_core);
    release dut.copy_b.state.queue_read_pointer;
    send_credit(2, 5, 8'd9, 0, 24'd8, 24'd114, 8'd33);
    settle();
    expect_counts("voter");
    if (upsets_voter == previous) fail("voter disagreement not reported");

    // a flipped bit of the working entry in the base advance is thrown away by loading the entry again
    previous = upsets_single;
    seq_base = int'(windows[5].base);
    for (int step = 1; step <= 3; step++) send_credit(0, 5, 8'd9, 0, 24'(seq_base + step), 24'(120 + step), 8'd33);
    settle();
    fork
      begin
        wait (dut.copy_a.state.op == OP_ADVANCE);
        @(negedge clk_core);
        dut.window_word[40] = !dut.window_word[40];
      end
    join_none
    send_credit(0, 5, 8'd9, 0, 24'(seq_base), 24'd124, 8'd33);
    settle();
    if (upsets_single != previous + 1) fail($sformatf("working entry upset reported %0d times, expected once", upsets_single - previous));
    send_credit(1, 5, 8'd9, 0, 24'(seq_base + 3), 24'd125, 8'd33);
    send_credit(1, 5, 8'd9, 0, 24'(seq_base + 4), 24'd126, 8'd33);
    settle();
    expect_counts("working entry upset");

    // a queued header word keeps a flipped bit for the port to correct, the copies correct the port word, and an
    // entry whose port word has a double error is skipped
    // the first entry is read into the frame output at once and waits there, so the later ones stay in the queue
    frame_hold = 1'b1;
    previous = upsets_single;
    seq_base = int'(windows[5].base);
    send_credit(2, 5, 8'd9, 0, 24'(seq_base), 24'd127, 8'd33);
    settle();
    node = int'(dut.copy_a.state.queue_write_pointer);
    send_credit(2, 5, 8'd9, 0, 24'(seq_base + 1), 24'd128, 8'd33);
    wait (int'(dut.copy_a.state.queue_write_pointer) != node);
    repeat (3) @(posedge clk_core);
    dut.acknowledgment_queue.column[0].tile.tile.array[36 * (node % 512) + 5] =
      !dut.acknowledgment_queue.column[0].tile.tile.array[36 * (node % 512) + 5];
    dut.acknowledgment_queue.column[4].tile.tile.array[36 * (node % 512)] =
      !dut.acknowledgment_queue.column[4].tile.tile.array[36 * (node % 512)];
    node = int'(dut.copy_a.state.queue_write_pointer);
    send_credit(3, 5, 8'd9, 0, 24'(seq_base + 2), 24'd129, 8'd33);
    wait (int'(dut.copy_a.state.queue_write_pointer) != node);
    repeat (3) @(posedge clk_core);
    for (int bit_index = 0; bit_index < 2; bit_index++)
      dut.acknowledgment_queue.column[4].tile.tile.array[36 * (node % 512) + bit_index] =
        !dut.acknowledgment_queue.column[4].tile.tile.array[36 * (node % 512) + bit_index];
    void'(expected_frames.pop_back());
    void'(expected_frame_ports.pop_back());
    previous_double = upsets_double;
    frame_hold = 1'b0;
    settle();
    expect_counts("queue upsets");
    if (frame_words_corrected != 1) fail($sformatf("%0d frame words arrived with a corrected error, expected 1", frame_words_corrected));
    if (upsets_single != previous + 1) fail($sformatf("port word upset reported %0d times, expected once", upsets_single - previous));
    if (upsets_double != previous_double + 1) fail("double error in a port word not reported");

    // a full acknowledgment queue drops requests previous the window is touched
    model_on = 1'b0;
    frame_hold = 1'b1;
    previous = seen_counts[CNT_QUEUE_FULL];
    for (int i = 0; i < 520; i++) send_credit(i % 4, 7, 8'd1, 1, 24'd0, 24'd50, 8'd33);
    wait (port_queue[0].size() == 0 && port_queue[1].size() == 0 && port_queue[2].size() == 0 &&
          port_queue[3].size() == 0);
    repeat (100) @(posedge clk_core);
    send_credit(0, 7, 8'd1, 1, 24'd1, 24'd51, 8'd33);
    repeat (400) @(posedge clk_core);
    if (seen_counts[CNT_QUEUE_FULL] - previous != 8)
      fail($sformatf("%0d requests dropped at a full queue, expected 8", seen_counts[CNT_QUEUE_FULL] - previous));
    previous = frames_seen;
    frame_hold = 1'b0;
    for (int wait_clocks = 0; wait_clocks < 20000 && frames_seen - previous < 513; wait_clocks++) @(posedge clk_core);
    repeat (100) @(posedge clk_core);
    if (frames_seen - previous != 513) fail($sformatf("%0d frames drained, expected 513", frames_seen - previous));
    previous = seen_counts[CNT_DELIVERED];
    send_credit(0, 7, 8'd1, 1, 24'd1, 24'd51, 8'd33);
    repeat (200) @(posedge clk_core);
    if (seen_counts[CNT_DELIVERED] != previous + 1) fail("request dropped at a full queue was marked in its window");
    windows[7] = '{known: 1, incarnation: 1, base: 2, bitmap: 0, sync: 0};
    for (int i = 0; i < COUNTERS; i++) expected_counts[i] = seen_counts[i];
    model_on = 1'b1;

    // random traffic with stalls, checked against the model
    stall_percent = 30;
    frame_stall_percent = 20;
    for (int round = 0; round < 3000; round++) begin
      node = $urandom_range(15);
      seq_base = windows.exists(node) ? int'(windows[node].base) : 0;
      if ($urandom_range(99) < 60) begin
        send_credit($urandom_range(3), node, windows.exists(node) && windows[node].known ? windows[node].incarnation : 8'd1,
                    $urandom_range(9) == 0, 24'(seq_base + $urandom_range(40) - 4), 24'($urandom), 8'd33);
      end else begin
        send_assign($urandom_range(3), node, windows.exists(node) && windows[node].known ? windows[node].incarnation : 8'd1,
                    $urandom_range(9) == 0, 24'(seq_base + $urandom_range(40) - 4), $urandom, $urandom);
      end
      if ($urandom_range(19) == 0) settle();
      else repeat ($urandom_range(8)) @(posedge clk_core);
    end
    settle();
    expect_counts("random traffic");
    $display("- random traffic: %0d delivered, %0d duplicates, %0d beyond, %0d frames, %0d credits, %0d assignments",
             seen_counts[CNT_DELIVERED], seen_counts[CNT_DUPLICATE], seen_counts[CNT_BEYOND], frames_seen,
             credits_seen, assigns_seen);
    $display("- upsets reported: %0d corrected, %0d uncorrectable, %0d voter", upsets_single, upsets_double, upsets_voter);

    if (frame_words_corrected != 1) fail($sformatf("%0d frame words arrived with a corrected error in all", frame_words_corrected));
    if (errors == 0) $display("PASS tb_nic_filter");
    else $display("FAIL tb_nic_filter with %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL tb_nic_filter timeout");
    $finish;
  end

endmodule
