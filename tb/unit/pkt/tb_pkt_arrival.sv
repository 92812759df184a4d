`timescale 1ns / 1ps

module tb_pkt_arrival;
  import pkt_pkg::*;

  localparam int FLUSH_TIME = 10;

  // A flush-closed slot is seen as its ALLOC. Its close may follow the time base reaching t + FLUSH_TIME
  // by one scan pass (56 clocks), 8 clocks for the time base synchronizer and the registered reads of
  // the link table, an operation already on the path and a walk check served before slot closes (16
  // each), the slot close (12) and the SEND (16), 124 core clocks in all.
  localparam int FLUSH_LATE_CLOCKS = 56 + 8 + 2 * 16 + 12 + 16;

  // the time base counts microseconds in the tag clock, from near the top of its 12 bits so that it
  // wraps during the test
  localparam int TIME_START = 4096 - 140;

  logic clk_core = 1'b0;
  logic clk_tag = 1'b0;
  logic [2:0] rst_core = 3'b111;
  always #6.25 clk_core = !clk_core;
  always #5.5556 clk_tag = !clk_tag;

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  int      time_count = TIME_START;
  int      tag_clocks = 0;
  realtime time_change [$];
  logic [11:0] gray;

  initial begin
    time_change.push_back(0.0);
    gray = 12'(TIME_START) ^ (12'(TIME_START) >> 1);
  end

  always @(posedge clk_tag) begin
    tag_clocks = tag_clocks + 1;
    if (tag_clocks == 90) begin
      tag_clocks = 0;
      time_count = time_count + 1;
      time_change.push_back($realtime);
      gray <= 12'(time_count) ^ (12'(time_count) >> 1);
    end
  end

  // the time at which the unbounded count reached a value, or will reach it at the present rate
  function automatic realtime time_of(int count);
    int last;
    last = time_change.size() - 1;
    if (count - TIME_START <= last) return time_change[count - TIME_START];
    return time_change[last] + 1000.0 * (count - TIME_START - last);
  endfunction

  logic [LINKS-1:0][2:0]               fragment_valid;
  logic [LINKS-1:0][2:0]               fragment_ready;
  logic [LINKS-1:0][71:0]              fragment_data;
  logic [LINKS-1:0][2:0][9:0]          fragment_level;
  logic [2:0]                          credit_hold;
  logic [2:0]                          free_slot_valid, free_slot_ready;
  logic [20:0]                         free_slot_data;
  logic [2:0]                          write_valid, write_ready;
  logic [29:0]                         write_address;
  logic [71:0]                         write_data;
  logic [2:0]                          release_valid, release_ready;
  logic [20:0]                         release_data;
  logic [2:0]                          request_valid, request_ready;
  logic [71:0]                         request_descriptor;
  logic [17:0]                         request_time;
  logic [2:0]                          hello_valid, hello_ready;
  logic [29:0]                         hello_data;
  logic [2:0][7:0]                     incarnation_used;
  logic [2:0]                          event_valid, event_ready;
  logic [21:0]                         event_data;
  logic [2:0]                          credit_valid, credit_ready;
  logic [52:0]                         credit_data;
  logic [2:0]                          pair_valid, pair_ready;
  logic [42:0]                         pair_data;
  logic [2:0]                          assign_valid, assign_ready;
  logic [71:0]                         assign_range;
  logic [17:0]                         assign_node;
  logic [2:0]                          busy;
  logic [2:0][COUNTERS-1:0][INCREMENT_W-1:0] count_increment;
  logic [2:0][11:0]                    ready_slots;
  upset_report_t [2:0]                 upset;

  nic_packetizer dut (
    .clk_core(clk_core), .rst_core(rst_core),
    .traffic_enable({3{1'b1}}), .incarnation({3{8'd5}}), .flush_time({3{8'(FLUSH_TIME)}}),
    .slot_threshold({3{8'd24}}), .credit_wait({3{11'd1000}}), .assign_block({3{4'd2}}),
    .resend_limit({3{5'd16}}), .node_id({3{10'd1000}}), .hello_period({3{16'd1000}}), .quiet_time({3{16'd0}}),
    .time_gray({3{gray}}),
    .fragment_valid(fragment_valid), .fragment_ready(fragment_ready), .fragment_data(fragment_data),
    .fragment_level(fragment_level), .credit_hold(credit_hold),
    .free_slot_valid(free_slot_valid), .free_slot_ready(free_slot_ready), .free_slot_data(free_slot_data),
    .write_valid(write_valid), .write_ready(write_ready), .write_address(write_address), .write_data(write_data),
    .release_valid(release_valid), .release_ready(release_ready), .release_data(release_data),
    .request_valid(request_valid), .request_ready(request_ready), .request_descriptor(request_descriptor),
    .request_time(request_time),
    .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
    .credit_valid(credit_valid), .credit_ready(credit_ready), .credit_data(credit_data),
    .pair_valid(pair_valid), .pair_ready(pair_ready), .pair_data(pair_data),
    .assign_valid(assign_valid), .assign_ready(assign_ready), .assign_range(assign_range), .assign_node(assign_node),
    .hello_valid(hello_valid), .hello_ready(hello_ready), .hello_data(hello_data),
    .busy(busy), .incarnation_used(incarnation_used), .count_increment(count_increment), .ready_slots(ready_slots), .upset(upset)
  );

  function automatic logic [71:0] code64(logic [63:0] data);
    return {secded_pkg::secded64_encode(data), data};
  endfunction
  function automatic logic [17:0] code12(logic [11:0] data);
    return {secded_pkg::secded12_encode(data), data};
  endfunction
  function automatic logic [20:0] code15(logic [14:0] data);
    return {secded_pkg::secded15_encode(data), data};
  endfunction
  function automatic logic [42:0] code36(logic [35:0] data);
    return {secded_pkg::secded36_encode(data), data};
  endfunction

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  function automatic int key_of(int link, int event_number);
    return link * 65536 + event_number;
  endfunction

  logic [71:0] link_fifo [LINKS][$];
  logic [20:0] free_queue [$];
  logic [42:0] pair_queue [$];
  logic [71:0] range_queue [$];
  logic [17:0] node_queue [$];
  logic [71:0] sram [int];

  // fragments sent, by link and event
  int  fragment_length [int];
  int  fragment_arrival [int];
  bit  fragment_flush [int];
  bit  fragment_allocated [int];
  int  last_arrival [LINKS];

  int  errors = 0;
  int  allocations = 0;
  int  time_checked = 0;
  int  flush_checked = 0;
  int  flush_early_worst = 0;
  int  flush_late_worst = -1000000;
  int  stall_write = 0;
  bit  write_stopped = 1'b0;
  int  before_wrap = 0, after_wrap = 0;

  task automatic fail(string message);
    $display("ERROR %0t %s", $time, message);
    errors++;
  endtask

  // the first chunk of a slot names the fragment whose arrival the slot's TIME must be; every chunk
  // marks its fragment as allocated
  task automatic check_allocation(int slot, int words, logic [11:0] first_send);
    int word, first_key;
    word = 0;
    first_key = -1;
    while (word < words) begin
      logic [71:0] header_word;
      int key, length;
      header_word = sram.exists(slot * 32 + word) ? sram[slot * 32 + word] : 72'd0;
      key = key_of(int'(header_word[58:56]), int'(header_word[31:0]));
      length = int'(header_word[55:48]);
      if (!fragment_length.exists(key) || length == 0) begin
        fail($sformatf("slot %0d word %0d is not a chunk header of a fragment sent: %h", slot, word, header_word));
        return;
      end
      if (first_key < 0) first_key = key;
      if (header_word[59]) fragment_allocated[key] = 1'b1;
      word = word + 1 + (length + 7) / 8;
    end

    // request_time against the arrival field of the first fragment
    if (first_send != fragment_arrival[first_key] % 4096)
      fail($sformatf("slot %0d: request_time %0d, arrival of its first fragment (link %0d event %0d) %0d",
                     slot, first_send, first_key / 65536, first_key % 65536, fragment_arrival[first_key] % 4096));
    time_checked++;
    if (fragment_arrival[first_key] < 4096) before_wrap++;
    else after_wrap++;

    // a slot closed by its flush time, seen at its ALLOC
    if (fragment_flush[first_key]) begin
      realtime due;
      int early, late;
      due = time_of(fragment_arrival[first_key] + FLUSH_TIME);
      early = $rtoi(($realtime - due) / 12.5);
      late = early - FLUSH_LATE_CLOCKS;
      if ($realtime < due)
        fail($sformatf("slot %0d (link %0d event %0d) flushed %0d clocks before its arrival %0d + FLUSH_TIME",
                       slot, first_key / 65536, first_key % 65536, -early, fragment_arrival[first_key] % 4096));
      if (late > 0)
        fail($sformatf("slot %0d (link %0d event %0d) flushed %0d clocks after arrival %0d + FLUSH_TIME, %0d allowed",
                       slot, first_key / 65536, first_key % 65536, early, fragment_arrival[first_key] % 4096, FLUSH_LATE_CLOCKS));
      if (early < flush_early_worst || flush_checked == 0) flush_early_worst = early;
      if (early > flush_late_worst) flush_late_worst = early;
      flush_checked++;
    end
  endtask

  // stream models, every output changes after the clock edge like a register
  always @(posedge clk_core) begin
    if (rst_core == 3'b000) begin
      for (int link = 0; link < LINKS; link++)
        if (fragment_valid[link][0] && majority(fragment_ready[link])) void'(link_fifo[link].pop_front());
      if (free_slot_valid[0] && majority(free_slot_ready)) void'(free_queue.pop_front());
      if (pair_valid[0] && majority(pair_ready)) void'(pair_queue.pop_front());
      if (assign_valid[0] && majority(assign_ready)) begin
        void'(range_queue.pop_front());
        void'(node_queue.pop_front());
      end
      if (majority(write_valid) && write_ready[0]) sram[int'(write_address[19:0])] = write_data;
      if (majority(release_valid) && release_ready[0]) fail("slot released");
      if (majority(request_valid) && request_ready[0]) begin
        nic_pkg::tag_desc_t descriptor;
        if (secded_pkg::secded64_syndrome(request_descriptor) != 0) fail("descriptor with check error");
        if (secded_pkg::secded12_syndrome(request_time) != 0) fail("request_time with check error");
        descriptor = nic_pkg::tag_desc_t'(request_descriptor[63:0]);
        if (!descriptor.outstanding) fail("retire");
        else begin
          allocations++;
          check_allocation(int'(descriptor.slot), int'(descriptor.words_minus_one) + 1, request_time[11:0]);
        end
      end
    end

    for (int link = 0; link < LINKS; link++) begin
      fragment_valid[link] <= {3{link_fifo[link].size() != 0}};
      fragment_data[link] <= link_fifo[link].size() != 0 ? link_fifo[link][0] : 72'd0;
      fragment_level[link] <= {3{10'(link_fifo[link].size() > 1023 ? 1023 : link_fifo[link].size())}};
    end
    free_slot_valid <= {3{free_queue.size() != 0}};
    free_slot_data <= free_queue.size() != 0 ? free_queue[0] : '0;
    pair_valid <= {3{pair_queue.size() != 0}};
    pair_data <= pair_queue.size() != 0 ? pair_queue[0] : '0;
    assign_valid <= {3{range_queue.size() != 0}};
    assign_range <= range_queue.size() != 0 ? range_queue[0] : '0;
    assign_node <= node_queue.size() != 0 ? node_queue[0] : '0;
    write_ready <= {3{!write_stopped && ($urandom % 100) >= 32'(stall_write)}};
  end

  assign event_valid = '0;
  assign event_data = '0;
  assign credit_valid = '0;
  assign credit_data = '0;
  assign release_ready = 3'b111;
  assign hello_ready = 3'b111;
  assign request_ready = 3'b111;

  // a fragment as the link writes it: the header word with the arrival field, then its payload words
  task automatic send_fragment(int link, int event_number, int length, int arrival, bit flush);
    logic [63:0] data;
    int key;
    key = key_of(link, event_number);
    if (arrival < last_arrival[link]) arrival = last_arrival[link];
    last_arrival[link] = arrival;
    fragment_length[key] = length;
    fragment_arrival[key] = arrival;
    fragment_flush[key] = flush;
    link_fifo[link].push_back(code64({4'd0, 12'(arrival), 16'(length), 32'(event_number)}));
    for (int base = 0; base < length; base += 8) begin
      data = '0;
      for (int index = 0; index < 8 && base + index < length; index++) data[index * 8 +: 8] = 8'(event_number + base + index);
      link_fifo[link].push_back(code64(data));
    end
  endtask

  task automatic assign_events(int first, int last, int node);
    range_queue.push_back(code64({32'(last), 32'(first)}));
    node_queue.push_back(code12(12'(node)));
  endtask

  task automatic pair_event(int node, int kind, int probe, int syn, int known, int fresh, int peer);
    pair_queue.push_back(code36({2'd0, 2'(kind), 2'd0, 1'(fresh), 1'(known), 1'(probe), 1'(syn), 8'(peer), 8'd77, 10'(node)}));
  endtask

  task automatic settle(int clocks);
    repeat (clocks) @(negedge clk_core);
  endtask

  task automatic settle_us(int microseconds);
    settle(80 * microseconds);
  endtask

  function automatic int links_pending();
    int total = 0;
    for (int link = 0; link < LINKS; link++) total += link_fifo[link].size();
    return total;
  endfunction

  task automatic wait_allocated(int limit_us, string phase);
    int start, missing;
    start = cycle;
    do begin
      settle(64);
      missing = 0;
      foreach (fragment_length[key]) if (!fragment_allocated.exists(key)) missing++;
    end while (missing != 0 && cycle - start < limit_us * 80);
    if (missing != 0) fail($sformatf("%s: %0d fragments not allocated after %0d us", phase, missing, limit_us));
  endtask

  // events 4b to 4b + 3 go to node b % 4
  function automatic int event_for(int node, int index);
    return 4 * (4 * index + node);
  endfunction

  initial begin
    int event_index [4];
    for (int node = 0; node < 4; node++) event_index[node] = 0;
    for (int link = 0; link < LINKS; link++) last_arrival[link] = 0;
    for (int slot = 0; slot < 4096; slot++) free_queue.push_back(code15(15'(slot)));
    settle(10);
    rst_core = 3'b110;
    settle(1);
    rst_core = 3'b100;
    settle(1);
    rst_core = 3'b000;
    wait (busy == 3'b000);
    for (int node = 0; node < 4; node++) pair_event(node, 1, 0, 0, 1, 1, 6);
    for (int block = 0; block < 256; block++) assign_events(block * 4, block * 4 + 3, block % 4);
    settle(1000);

    // every slot's TIME is the arrival of its first fragment, also after the fragment waited in its
    // FIFO behind others and behind a stalled write stream
    stall_write = 40;
    for (int round = 0; round < 12; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        int node;
        node = $urandom_range(3);
        send_fragment(link, event_for(node, event_index[node]), 1 + $urandom_range(400),
                      time_count - $urandom_range(6), 1'b0);
        event_index[node]++;
      end
      if (round % 4 == 3) begin
        write_stopped = 1'b1;
        settle_us(3);
        write_stopped = 1'b0;
      end
      settle_us(2);
    end
    stall_write = 0;
    wait_allocated(200, "arrival");
    $display("arrival: %0d allocations checked, at time base %0d", time_checked, time_count);

    // one fragment for node a and one for node b in one FIFO, committed together in the past, with the
    // write stream stopped; the second opens its own slot, which only its flush time closes
    for (int round = 0; round < 16; round++) begin
      int link, first, second, waited, stopped;
      link = round % LINKS;
      first = round % 4;
      second = (round + 1 + round / 4) % 4;
      if (second == first) second = (second + 1) % 4;
      waited = $urandom_range(3);
      stopped = 1 + $urandom_range(3);
      write_stopped = 1'b1;
      send_fragment(link, event_for(first, event_index[first]), 100 + $urandom_range(200), time_count - waited, 1'b0);
      send_fragment(link, event_for(second, event_index[second]), 1 + $urandom_range(150), time_count - waited, 1'b1);
      event_index[first]++;
      event_index[second]++;
      settle_us(stopped);
      write_stopped = 1'b0;
      settle_us(FLUSH_TIME + 4);
    end

    // two fragments for one node a few microseconds apart share a slot, whose flush counts from the first
    for (int round = 0; round < 8; round++) begin
      int link, node;
      link = (round * 3) % LINKS;
      node = round % 4;
      send_fragment(link, event_for(node, event_index[node]), 1 + $urandom_range(60), time_count - 1, 1'b1);
      event_index[node]++;
      settle_us(3 + round % 3);
      send_fragment(link, event_for(node, event_index[node]), 1 + $urandom_range(60), time_count, 1'b0);
      event_index[node]++;
      settle_us(FLUSH_TIME + 4);
    end
    wait_allocated(100, "flush");

    $display("%0d allocations, request_time checked on %0d (%0d before and %0d after the wrap), flush on %0d",
             allocations, time_checked, before_wrap, after_wrap, flush_checked);
    $display("flush ALLOCs from %0d to %0d core clocks after arrival + FLUSH_TIME, %0d allowed",
             flush_early_worst, flush_late_worst, FLUSH_LATE_CLOCKS);
    if (flush_checked < 24) fail($sformatf("only %0d flushed slots checked", flush_checked));
    if (before_wrap == 0 || after_wrap == 0) fail("no allocations on both sides of the wrap of the time base");
    if (links_pending() != 0) fail("fragments left in the link FIFOs");
    if (errors == 0) $display("PASS tb_pkt_arrival");
    else $display("FAIL tb_pkt_arrival with %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_pkt_arrival timeout");
    $finish;
  end

endmodule
