`timescale 1ns / 1ps

module tb_nic_packetizer;
  import pkt_pkg::*;

  localparam int CREDIT_START = nic_pkg::FARM_WINDOW;
  // the rated point allows 32 core clocks a 120-byte fragment, this keeps a third of margin
  localparam int PACK_CLOCKS_MAX = 24;
  // at 1.23 fragments a slot the rated point leaves the path 39 clocks for the SEND, the close and the
  // acknowledgment of a slot, and these may take 80 % of it
  localparam int PATH_CLOCKS_MAX = 31;
  // fragments sent after the planted errors leave within the farm's bound from their arrival
  localparam int TRIPLE_DELIVERY_US = 50;

  logic clk_core = 1'b0;
  logic [2:0] rst_core = 3'b111;
  always #6.25 clk_core = !clk_core;

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // configuration
  logic        enable = 1'b1;
  logic [10:0] wait_time = 11'd1000;
  logic [7:0]  incarnation = 8'd200;
  // the pass after the quiet time ends about 10 us before a tick of the 64 us probe clock
  localparam int QUIET_US = 40;
  logic [11:0] micro, gray;
  assign micro = 12'(cycle / 80);
  assign gray = micro ^ (micro >> 1);

  // dut ports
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
    .traffic_enable({3{enable}}), .incarnation({3{incarnation}}), .flush_time({3{8'd10}}),
    .slot_threshold({3{8'd24}}), .credit_wait({3{wait_time}}), .assign_block({3{4'd2}}),
    .resend_limit({3{5'd16}}), .node_id({3{10'd1000}}), .hello_period({3{16'd1000}}),
    .quiet_time({3{16'(QUIET_US)}}), .time_gray({3{gray}}),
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

  // codewords
  function automatic logic [71:0] code64(logic [63:0] data);
    return {secded_pkg::secded64_encode(data), data};
  endfunction
  function automatic logic [17:0] code12(logic [11:0] data);
    return {secded_pkg::secded12_encode(data), data};
  endfunction
  function automatic logic [20:0] code15(logic [14:0] data);
    return {secded_pkg::secded15_encode(data), data};
  endfunction
  function automatic logic [21:0] code16(logic [15:0] data);
    return {secded_pkg::secded16_encode(data), data};
  endfunction
  function automatic logic [29:0] code24(logic [23:0] data);
    return {secded_pkg::secded24_encode(data), data};
  endfunction
  function automatic logic [42:0] code36(logic [35:0] data);
    return {secded_pkg::secded36_encode(data), data};
  endfunction
  function automatic logic [52:0] code46(logic [45:0] data);
    return {secded_pkg::secded46_encode(data), data};
  endfunction

  function automatic logic [7:0] payload_byte(int link, int event_number, int index);
    return 8'(link * 37 + event_number * 11 + index * 7 + (index >> 3));
  endfunction

  function automatic int key_of(int link, int event_number);
    return link * 65536 + event_number;
  endfunction

  // test bench queues
  logic [71:0] link_fifo [LINKS][$];
  logic [20:0] free_queue [$];
  logic [21:0] event_queue [$];
  logic [52:0] credit_queue [$];
  logic [42:0] pair_queue [$];
  logic [71:0] range_queue [$];
  logic [17:0] node_queue [$];

  // bookkeeping
  logic [71:0] sram [int];
  int fragment_length [int];
  int fragment_assembled [int];
  int fragment_delivered [int];
  int fragment_dropped [int];
  int next_seq [int];
  int credit_limit [int];
  int alloc_dest [$];
  int alloc_count [int];
  int last_syn [int];
  int first_syn [int];
  int last_incarnation [int];
  int retired [$];
  int retired_syn [$];
  int retired_incarnation [$];
  int hello_node [$];
  int hello_probe [$];
  int hello_command [$];
  int hello_incarnation [$];
  int hello_syn [$];
  int hello_cycle [$];
  int session [int];
  bit down [int];
  bit expect_down [int];
  int released = 0;
  int errors = 0;
  int upsets_single = 0;
  bit upset_memory [int];
  int upsets_voter = 0;
  int hold_clocks = 0;
  int stall_write = 0;
  logic alloc_hold = 1'b0;
  int alloc_percent = 75;
  int fragments_sent = 0;
  bit path_active = 1'b0;
  int path_clocks [8];
  int path_allocs = 0;
  // reports while a word with three flipped bits is planted, doubles by memory * 4096 + address
  bit plant_active = 1'b0;
  int plant_doubles [int];
  int plant_singles = 0;

  task automatic fail(string message);
    $display("ERROR %0t %s", $time, message);
    errors++;
  endtask

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  // reads a slot from the sram model and follows its chunks
  task automatic parse_slot(int slot, int words, bit deliver);
    int word = 0;
    while (word < words) begin
      logic [71:0] header_word;
      int link, event_number, offset, length, last, key;
      header_word = sram.exists(slot * 32 + word) ? sram[slot * 32 + word] : 72'd0;
      if (secded_pkg::secded64_syndrome(header_word) != 0) fail($sformatf("chunk header with check error in slot %0d word %0d", slot, word));
      event_number = int'(header_word[31:0]);
      offset = int'(header_word[47:32]);
      length = int'(header_word[55:48]);
      link = int'(header_word[58:56]);
      last = int'(header_word[59]);
      key = key_of(link, event_number);
      if (!fragment_length.exists(key)) begin
        fail($sformatf("slot %0d holds an unknown fragment link %0d event %0d", slot, link, event_number));
        return;
      end
      if (length < 1 || length > 248) fail($sformatf("chunk length %0d", length));
      if (deliver) begin
        if (!fragment_assembled.exists(key)) fragment_assembled[key] = 0;
        if (offset != fragment_assembled[key])
          fail($sformatf("link %0d event %0d chunk offset %0d, expected %0d", link, event_number, offset, fragment_assembled[key]));
      end
      for (int index = 0; index < length; index++) begin
        logic [71:0] payload_word;
        payload_word = sram.exists(slot * 32 + word + 1 + index / 8) ? sram[slot * 32 + word + 1 + index / 8] : 72'd0;
        if (payload_word[(index % 8) * 8 +: 8] != payload_byte(link, event_number, offset + index)) begin
          fail($sformatf("link %0d event %0d byte %0d differs", link, event_number, offset + index));
          break;
        end
      end
      if (deliver) begin
        fragment_assembled[key] = fragment_assembled[key] + length;
        if (last) begin
          if (fragment_assembled[key] != fragment_length[key])
            fail($sformatf("link %0d event %0d ends at %0d of %0d bytes", link, event_number, fragment_assembled[key], fragment_length[key]));
          if (fragment_delivered.exists(key)) fail($sformatf("link %0d event %0d delivered twice", link, event_number));
          fragment_delivered[key] = 1;
        end
      end else begin
        fragment_dropped[key] = 1;
      end
      word = word + 1 + (length + 7) / 8;
    end
    if (word != words) fail($sformatf("slot %0d chunks end at word %0d of %0d", slot, word, words));
  endtask

  // stream models, every output changes after the clock edge like a register
  always @(posedge clk_core) begin
    if (!rst_core) begin
      for (int link = 0; link < LINKS; link++) begin
        if (fragment_ready[link] != 3'b000 && fragment_ready[link] != 3'b111) fail("copies disagree on fragment ready");
        if (fragment_valid[link][0] && majority(fragment_ready[link])) void'(link_fifo[link].pop_front());
      end
      if (free_slot_valid[0] && majority(free_slot_ready)) void'(free_queue.pop_front());
      if (event_valid[0] && majority(event_ready)) void'(event_queue.pop_front());
      if (credit_valid[0] && majority(credit_ready)) void'(credit_queue.pop_front());
      if (pair_valid[0] && majority(pair_ready)) void'(pair_queue.pop_front());
      if (assign_valid[0] && majority(assign_ready)) begin
        void'(range_queue.pop_front());
        void'(node_queue.pop_front());
      end

      // slot writes
      if (majority(write_valid) && write_ready[0]) begin
        if (secded_pkg::secded24_syndrome(write_address) != 0) fail("write address with check error");
        sram[int'(write_address[19:0])] = write_data;
      end

      // released slots
      if (majority(release_valid) && release_ready[0]) begin
        if (secded_pkg::secded15_syndrome(release_data) != 0) fail("released slot with check error");
        released++;
        // a released slot holds whatever was written, words are counted by the chunk walk
      end

      // allocations and retires
      if (majority(request_valid) && request_ready[0]) begin
        nic_pkg::tag_desc_t descriptor;
        int dest, seq;
        if (secded_pkg::secded64_syndrome(request_descriptor) != 0) fail("descriptor with check error");
        if (secded_pkg::secded12_syndrome(request_time) != 0) fail("first-send time with check error");
        descriptor = nic_pkg::tag_desc_t'(request_descriptor[63:0]);
        dest = int'(descriptor.dest);
        seq = int'(descriptor.seq);
        if (!descriptor.outstanding) begin
          retired.push_back(dest);
          retired_syn.push_back(int'(descriptor.syn));
          retired_incarnation.push_back(int'(descriptor.incarnation));
          if (expect_down.exists(dest)) begin
            down[dest] = 1'b1;
            expect_down.delete(dest);
          end
        end else begin
        if (!next_seq.exists(dest)) next_seq[dest] = 0;
        if (!credit_limit.exists(dest)) credit_limit[dest] = CREDIT_START;
        if (seq != next_seq[dest]) fail($sformatf("destination %0d sequence %0d, expected %0d", dest, seq, next_seq[dest]));
        if (seq >= credit_limit[dest]) fail($sformatf("destination %0d sequence %0d at or above its limit %0d", dest, seq, credit_limit[dest]));
        next_seq[dest] = seq + 1;
        if (!alloc_count.exists(dest)) begin
          alloc_count[dest] = 0;
          first_syn[dest] = int'(descriptor.syn);
        end
        alloc_count[dest]++;
        last_syn[dest] = int'(descriptor.syn);
        last_incarnation[dest] = int'(descriptor.incarnation);
        if (down.exists(dest)) fail($sformatf("allocation for destination %0d after its retire", dest));
        if (session.exists(dest) && int'(descriptor.incarnation) != session[dest])
          fail($sformatf("destination %0d sent with incarnation %0d, expected %0d", dest, descriptor.incarnation, session[dest]));
        alloc_dest.push_back(dest);
        if (path_active) begin
          path_allocs++;
          destination_event(dest, nic_pkg::DEST_EVENT_ACKED);
        end
        parse_slot(int'(descriptor.slot), int'(descriptor.words_minus_one) + 1, 1'b1);
        end
      end

      // hello requests
      if (majority(hello_valid) && hello_ready[0]) begin
        if (secded_pkg::secded24_syndrome(hello_data) != 0) fail("hello request with check error");
        hello_node.push_back(int'(hello_data[9:0]));
        hello_incarnation.push_back(int'(hello_data[17:10]));
        hello_syn.push_back(int'(hello_data[18]));
        hello_probe.push_back(int'(hello_data[19]));
        hello_command.push_back(int'(hello_data[23:22]));
        hello_cycle.push_back(cycle);
      end

      for (int copy = 0; copy < 3; copy++) begin
        if (upset[copy].valid && copy == 0) begin
          if (upset[copy].voter) upsets_voter++;
          else if (!upset[copy].double_error) begin
            upsets_single++;
            upset_memory[int'(upset[copy].memory)] = 1'b1;
            if (plant_active) plant_singles++;
          end
          else if (plant_active) begin
            int key;
            key = 4096 * int'(upset[copy].memory) + int'(upset[copy].address);
            plant_doubles[key] = plant_doubles.exists(key) ? plant_doubles[key] + 1 : 1;
          end
          else fail($sformatf("uncorrectable error reported, memory %0d address %0d", upset[copy].memory, upset[copy].address));
        end
      end
      if (credit_hold[0]) hold_clocks++;
    end

    // outputs after the edge
    for (int link = 0; link < LINKS; link++) begin
      fragment_valid[link] <= {3{link_fifo[link].size() != 0}};
      fragment_data[link] <= link_fifo[link].size() != 0 ? link_fifo[link][0] : 72'd0;
      fragment_level[link] <= {3{10'(link_fifo[link].size() > 1023 ? 1023 : link_fifo[link].size())}};
    end
    free_slot_valid <= {3{free_queue.size() != 0}};
    free_slot_data <= free_queue.size() != 0 ? free_queue[0] : '0;
    event_valid <= {3{event_queue.size() != 0}};
    event_data <= event_queue.size() != 0 ? event_queue[0] : '0;
    credit_valid <= {3{credit_queue.size() != 0}};
    credit_data <= credit_queue.size() != 0 ? credit_queue[0] : '0;
    pair_valid <= {3{pair_queue.size() != 0}};
    pair_data <= pair_queue.size() != 0 ? pair_queue[0] : '0;
    assign_valid <= {3{range_queue.size() != 0}};
    assign_range <= range_queue.size() != 0 ? range_queue[0] : '0;
    assign_node <= node_queue.size() != 0 ? node_queue[0] : '0;
    write_ready <= {3{($urandom % 100) >= 32'(stall_write)}};
    request_ready <= {3{!alloc_hold && ($urandom % 100) < 32'(alloc_percent)}};
  end

  assign release_ready = 3'b111;
  assign hello_ready = 3'b111;

  // released slots are followed from the data path so that their fragments count as dropped
  always @(posedge clk_core) begin
    if (!rst_core && majority(release_valid) && release_ready[0]) begin
      int slot;
      slot = int'(release_data[14:0]);
      // the slot length is not on the stream, the walk stops at the first empty header
      begin
        int word;
        word = 0;
        while (word < 32 && sram.exists(slot * 32 + word) && sram[slot * 32 + word][55:48] != 8'd0) begin
          logic [71:0] header_word;
          header_word = sram[slot * 32 + word];
          fragment_dropped[key_of(int'(header_word[58:56]), int'(header_word[31:0]))] = 1;
          word = word + 1 + (int'(header_word[55:48]) + 7) / 8;
        end
        for (int clear = 0; clear < 32; clear++) if (sram.exists(slot * 32 + clear)) sram.delete(slot * 32 + clear);
      end
    end
  end

  // packer states during the rate phase
  bit rate_active = 1'b0;
  int rate_clocks [16];
  always @(posedge clk_core) if (rate_active) rate_clocks[int'(dut.copy_a.voted.pack)]++;

  // path clocks by operation during the path rate phase, where every ALLOC is acknowledged
  always @(posedge clk_core) if (path_active && dut.copy_a.voted.path != PATH_IDLE) path_clocks[int'(dut.copy_a.voted.op)]++;

  // test bench actions, all at the falling edge
  task automatic send_fragment(int link, int event_number, int length, int flip = -1);
    logic [71:0] word;
    logic [63:0] data;
    fragment_length[key_of(link, event_number)] = length;
    data = {4'd0, micro, 16'(length), 32'(event_number)};
    word = code64(data);
    if (flip >= 0) word[flip] = !word[flip];
    link_fifo[link].push_back(word);
    for (int base = 0; base < length; base += 8) begin
      data = '0;
      for (int index = 0; index < 8 && base + index < length; index++) data[index * 8 +: 8] = payload_byte(link, event_number, base + index);
      link_fifo[link].push_back(code64(data));
    end
    fragments_sent++;
  endtask

  task automatic assign_events(int first, int last, int node);
    range_queue.push_back(code64({32'(last), 32'(first)}));
    node_queue.push_back(code12(12'(node)));
  endtask

  task automatic give_credit(int node, int limit);
    credit_queue.push_back(code46({4'd0, 8'(session[node]), 24'(limit), 10'(node)}));
    if (!credit_limit.exists(node) || limit > credit_limit[node]) credit_limit[node] = limit;
  endtask

  task automatic destination_event(int node, nic_pkg::dest_event_t kind);
    event_queue.push_back(code16({3'd0, 3'(kind), 10'(node)}));
  endtask

  // a HELLO (kind 1) or a probe event (kind 2) passed on by the filter
  task automatic pair_event(int node, int kind, int probe, int syn, int known, int fresh, int peer, int port = 0);
    pair_queue.push_back(code36({2'd0, 2'(kind), 2'(port), 1'(fresh), 1'(known), 1'(probe), 1'(syn), 8'(peer), 8'd77, 10'(node)}));
  endtask

  task automatic settle(int clocks);
    repeat (clocks) @(negedge clk_core);
  endtask

  function automatic int links_pending();
    int total = 0;
    for (int link = 0; link < LINKS; link++) total += link_fifo[link].size();
    return total;
  endfunction

  task automatic wait_delivered(int limit_us, string phase);
    int start = cycle;
    forever begin
      int missing = 0;
      foreach (fragment_length[key]) if (!fragment_delivered.exists(key) && !fragment_dropped.exists(key)) missing++;
      if (missing == 0) break;
      if (cycle - start > limit_us * 80) begin
        fail($sformatf("%s: %0d fragments not delivered after %0d us", phase, missing, limit_us));
        foreach (fragment_length[key]) if (!fragment_delivered.exists(key) && !fragment_dropped.exists(key))
          $display("  missing link %0d event %0d", key / 65536, key % 65536);
        break;
      end
      settle(64);
    end
  endtask

  // counters as the register port keeps them
  int counter [COUNTERS];
  always @(posedge clk_core) begin
    if (rst_core) begin
      for (int number = 0; number < COUNTERS; number++) counter[number] <= 0;
    end else begin
      if (count_increment[0] != count_increment[1] || count_increment[0] != count_increment[2]) fail("copies disagree on counter increments");
      for (int number = 0; number < COUNTERS; number++) counter[number] <= counter[number] + int'(count_increment[0][number]);
    end
  end

  task automatic read_counter(int number, output int value);
    value = counter[number];
  endtask

  int start_index, value, queued, taken_at;
  int phase_count [int];

  // syndrome of one flipped bit in a codeword of the given data width
  function automatic logic [7:0] bit_syndrome(int data_width, int index);
    case (data_width)
      15: return 8'(secded_pkg::secded15_syndrome(21'(1) << index));
      16: return 8'(secded_pkg::secded16_syndrome(22'(1) << index));
      36: return 8'(secded_pkg::secded36_syndrome(43'(1) << index));
      46: return 8'(secded_pkg::secded46_syndrome(53'(1) << index));
      default: return secded_pkg::secded64_syndrome(72'(1) << index);
    endcase
  endfunction

  function automatic bit names_column(int data_width, logic [7:0] syndrome);
    for (int index = 0; index < data_width + secded_pkg::check_width(data_width); index++)
      if (bit_syndrome(data_width, index) == syndrome) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit decoder_corrects(int data_width, logic [7:0] syndrome);
    case (data_width)
      15: return |secded_pkg::secded15_error(6'(syndrome));
      16: return |secded_pkg::secded16_error(6'(syndrome));
      36: return |secded_pkg::secded36_error(7'(syndrome));
      46: return |secded_pkg::secded46_error(7'(syndrome));
      default: return |secded_pkg::secded64_error(syndrome);
    endcase
  endfunction

  // first three candidates whose syndrome names no column
  // every weight-3 syndrome is a data column of the (72,64) code, so three check bits alone would be miscorrected
  function automatic logic [71:0] triple_mask(int data_width, int low, int high, int second_low = 1, int second_high = 0);
    int candidates [$];
    for (int index = low; index <= high; index++) candidates.push_back(index);
    for (int index = second_low; index <= second_high; index++) candidates.push_back(index);
    for (int first = 0; first < candidates.size(); first++)
      for (int second = first + 1; second < candidates.size(); second++)
        for (int third = second + 1; third < candidates.size(); third++) begin
          logic [7:0] syndrome;
          syndrome = bit_syndrome(data_width, candidates[first]) ^ bit_syndrome(data_width, candidates[second]) ^
                     bit_syndrome(data_width, candidates[third]);
          if (syndrome != '0 && !names_column(data_width, syndrome))
            return (72'(1) << candidates[first]) | (72'(1) << candidates[second]) | (72'(1) << candidates[third]);
        end
    return '0;
  endfunction

  function automatic string bit_list(logic [71:0] mask);
    string text;
    text = "";
    for (int index = 0; index < 72; index++)
      if (mask[index]) text = text == "" ? $sformatf("%0d", index) : $sformatf("%s %0d", text, index);
    return text;
  endfunction

  task automatic check_triple(string name, int data_width, logic [71:0] mask);
    logic [7:0] syndrome;
    syndrome = '0;
    for (int index = 0; index < 72; index++) if (mask[index]) syndrome = syndrome ^ bit_syndrome(data_width, index);
    if ($countones(mask) != 3 || syndrome == '0 || $countones(syndrome) % 2 != 1 || names_column(data_width, syndrome) ||
        decoder_corrects(data_width, syndrome))
      fail($sformatf("%s: bits %s do not give an odd syndrome that names no column (%h)", name, bit_list(mask), syndrome));
  endtask

  // table words as the EBR tiles hold them, 18 bits a tile
  task automatic read_destination(int address, output logic [143:0] word);
    for (int index = 0; index < 18; index++) begin
      word[index] = dut.destination_table.column[0].tile.tile.array[18 * address + index];
      word[18 + index] = dut.destination_table.column[1].tile.tile.array[18 * address + index];
      word[36 + index] = dut.destination_table.column[2].tile.tile.array[18 * address + index];
      word[54 + index] = dut.destination_table.column[3].tile.tile.array[18 * address + index];
      word[72 + index] = dut.destination_table.column[4].tile.tile.array[18 * address + index];
      word[90 + index] = dut.destination_table.column[5].tile.tile.array[18 * address + index];
      word[108 + index] = dut.destination_table.column[6].tile.tile.array[18 * address + index];
      word[126 + index] = dut.destination_table.column[7].tile.tile.array[18 * address + index];
    end
  endtask

  task automatic write_destination(int address, logic [143:0] word);
    for (int index = 0; index < 18; index++) begin
      dut.destination_table.column[0].tile.tile.array[18 * address + index] = word[index];
      dut.destination_table.column[1].tile.tile.array[18 * address + index] = word[18 + index];
      dut.destination_table.column[2].tile.tile.array[18 * address + index] = word[36 + index];
      dut.destination_table.column[3].tile.tile.array[18 * address + index] = word[54 + index];
      dut.destination_table.column[4].tile.tile.array[18 * address + index] = word[72 + index];
      dut.destination_table.column[5].tile.tile.array[18 * address + index] = word[90 + index];
      dut.destination_table.column[6].tile.tile.array[18 * address + index] = word[108 + index];
      dut.destination_table.column[7].tile.tile.array[18 * address + index] = word[126 + index];
    end
  endtask

  task automatic read_assignment(int address, output logic [42:0] word);
    for (int index = 0; index < 18; index++) begin
      word[index] = dut.assignment_table.column[0].tile.tile.array[18 * address + index];
      word[18 + index] = dut.assignment_table.column[1].tile.tile.array[18 * address + index];
      if (index < 7) word[36 + index] = dut.assignment_table.column[2].tile.tile.array[18 * address + index];
    end
  endtask

  task automatic write_assignment(int address, logic [42:0] word);
    for (int index = 0; index < 18; index++) begin
      dut.assignment_table.column[0].tile.tile.array[18 * address + index] = word[index];
      dut.assignment_table.column[1].tile.tile.array[18 * address + index] = word[18 + index];
      if (index < 7) dut.assignment_table.column[2].tile.tile.array[18 * address + index] = word[36 + index];
    end
  endtask

  task automatic read_link(int address, output logic [20:0] word);
    for (int index = 0; index < 18; index++) word[index] = dut.link_table.column[0].tile.tile.array[18 * address + index];
    for (int index = 0; index < 3; index++) word[18 + index] = dut.link_table.column[1].tile.tile.array[18 * address + index];
  endtask

  task automatic write_link(int address, logic [20:0] word);
    for (int index = 0; index < 18; index++) dut.link_table.column[0].tile.tile.array[18 * address + index] = word[index];
    for (int index = 0; index < 3; index++) dut.link_table.column[1].tile.tile.array[18 * address + index] = word[18 + index];
  endtask

  // reads of the planted word, each of which may be reported once
  int watch_memory = -1;
  int watch_address = 0;
  int watch_reads = 0;
  int plant_uncorrectable, plant_corrected;

  always @(posedge clk_core) begin
    if (!rst_core) begin
      case (watch_memory)
        int'(MEMORY_DEST1): if (dut.control.word_load && int'(dut.dest_shown) == watch_address) watch_reads++;
        int'(MEMORY_ASSIGN):
          if (dut.memory.assign_enable && !dut.memory.assign_write && int'(dut.memory.assign_address) == watch_address)
            watch_reads++;
        int'(MEMORY_LINK): begin
          if (dut.memory.link_a_enable && !dut.memory.link_a_write && int'(dut.memory.link_a_address) == watch_address)
            watch_reads++;
          if (dut.memory.link_b_enable && !dut.memory.link_b_write && int'(dut.memory.link_b_address) == watch_address)
            watch_reads++;
        end
        default: ;
      endcase
    end
  end

  task automatic plant_begin(int memory, int address);
    plant_doubles.delete();
    plant_singles = 0;
    watch_memory = memory;
    watch_address = address;
    watch_reads = 0;
    plant_uncorrectable = counter[CNT_UNCORRECTABLE];
    plant_corrected = counter[CNT_CORRECTED];
  endtask

  // a stream word is reported once, a table word at most once a read, and nothing counts as corrected
  task automatic plant_end(string name, logic [71:0] mask, int least, int most);
    int reports, others, uncorrectable, corrected;
    reports = 0;
    others = 0;
    foreach (plant_doubles[key])
      if (key / 4096 == watch_memory && (watch_memory == int'(MEMORY_STREAM) || key % 4096 == watch_address))
        reports += plant_doubles[key];
      else
        others += plant_doubles[key];
    uncorrectable = counter[CNT_UNCORRECTABLE] - plant_uncorrectable;
    corrected = counter[CNT_CORRECTED] - plant_corrected;
    $display("phase triple errors: %s, bits %s: %0d double error reports of memory %0d%s, %0d corrected reports, %0d reports of other words, uncorrectable +%0d, corrected +%0d",
             name, bit_list(mask), reports, watch_memory,
             watch_memory == int'(MEMORY_STREAM) ? "" : $sformatf(" in %0d reads", watch_reads),
             plant_singles, others, uncorrectable, corrected);
    if (reports < least) fail($sformatf("%s: %0d double error reports, at least %0d expected", name, reports, least));
    if (reports > most) fail($sformatf("%s: %0d double error reports, at most %0d expected", name, reports, most));
    if (plant_singles != 0 || corrected != 0)
      fail($sformatf("%s: reported as a corrected error (%0d reports, count +%0d)", name, plant_singles, corrected));
    if (others != 0) fail($sformatf("%s: %0d double error reports of other words", name, others));
    if (uncorrectable < reports || uncorrectable > most || uncorrectable == 0)
      fail($sformatf("%s: uncorrectable count +%0d for %0d reports", name, uncorrectable, reports));
    watch_memory = -1;
  endtask

  // waits for a fragment that stays at the head of its link until it is sent or dropped as unassigned
  task automatic wait_unassigned(int link, int unassigned_before, int limit_us);
    int start;
    start = cycle;
    while ((counter[CNT_FRAGMENTS_UNASSIGNED] == unassigned_before || link_fifo[link].size() != 0) &&
           cycle - start < limit_us * 80)
      settle(16);
    settle(40);
  endtask

  initial begin
    for (int slot = 0; slot < nic_pkg::NUM_SLOTS; slot++) free_queue.push_back(code15(15'(slot)));
    // the three copies leave reset one clock apart
    settle(10);
    rst_core = 3'b110;
    settle(1);
    rst_core = 3'b100;
    settle(1);
    rst_core = 3'b000;
    wait (busy == 3'b000);
    if (cycle > 2100 + 20) fail($sformatf("initialisation took %0d clocks", cycle));

    // INCARNATION written during the quiet time is the one the pairs take when it ends
    settle(80 * 2);
    incarnation = 8'd5;
    while (incarnation_used[0] == 8'd0 && cycle < 80 * (QUIET_US + 20)) begin
      if (hello_node.size() != 0) fail($sformatf("HELLO request to node %0d in the quiet time", hello_node[0]));
      if (pair_ready != 3'b000 || credit_ready != 3'b000 || event_ready != 3'b000 || assign_ready != 3'b000)
        fail("table stream ready in the quiet time");
      settle(1);
    end
    if (cycle < 80 * QUIET_US) fail($sformatf("pairs took their incarnation at clock %0d, in the quiet time", cycle));
    if (incarnation_used[0] != 8'd6) fail($sformatf("incarnation after the quiet time %0d, expected 6", incarnation_used[0]));
    taken_at = cycle;
    wait (pair_ready == 3'b111);
    if (hello_node.size() != 0) fail("HELLO request before every pair had its incarnation");
    $display("phase quiet time: incarnation %0d taken at clock %0d, streams ready at clock %0d", incarnation_used[0],
             taken_at, cycle);

    // every pair starts in SYNC and is probed, at most one probe every 4 us
    settle(80 * 60);
    begin
      int probes;
      probes = 0;
      for (int index = 0; index < hello_node.size(); index++) begin
        if (hello_probe[index] != 1 || hello_syn[index] != 1 || hello_incarnation[index] != 6 || hello_node[index] == 1000)
          fail($sformatf("probe %0d: node %0d probe %0d syn %0d incarnation %0d", index, hello_node[index],
                         hello_probe[index], hello_syn[index], hello_incarnation[index]));
        if (index > 0 && hello_cycle[index] - hello_cycle[index - 1] < PROBE_SPACING)
          fail($sformatf("probes %0d clocks apart", hello_cycle[index] - hello_cycle[index - 1]));
        probes++;
      end
      if (probes < 10) fail($sformatf("only %0d probes in 60 us after the restart", probes));
      $display("phase restart: %0d probes in 60 us", probes);
    end

    // answers that hold the NIC's session bring nodes 0 to 7 up
    for (int node = 0; node < 8; node++) begin
      pair_event(node, 1, 0, 0, 1, 1, 6);
      session[node] = 6;
    end
    settle(400);
    begin
      int ups;
      ups = 0;
      for (int index = 0; index < hello_node.size(); index++) if (hello_command[index] == 1) ups++;
      if (ups != 8) fail($sformatf("%0d pairs left SYNC, expected 8", ups));
    end

    // blocks of 4 events, events 0 to 1,023 go to nodes 0 to 3 in turn
    for (int block = 0; block < 256; block++) assign_events(block * 4, block * 4 + 3, block % 4);
    settle(600);

    // ASSIGN_PARTIAL counts every block that a range covers in part once
    while (range_queue.size() != 0) settle(8);
    settle(20);
    read_counter(CNT_ASSIGN_PARTIAL, value);
    if (value != 0) fail($sformatf("ASSIGN_PARTIAL reads %0d after whole blocks", value));
    assign_events(8001, 8002, 2);
    settle(40);
    read_counter(CNT_ASSIGN_PARTIAL, value);
    if (value != 1) fail($sformatf("ASSIGN_PARTIAL reads %0d after a range inside one block, expected 1", value));
    assign_events(8005, 8010, 2);
    assign_events(8013, 8015, 2);
    assign_events(8016, 8027, 2);
    while (range_queue.size() != 0) settle(8);
    settle(40);
    read_counter(CNT_ASSIGN_PARTIAL, value);
    if (value != 4) fail($sformatf("ASSIGN_PARTIAL reads %0d, expected 4", value));
    $display("phase partial blocks: ASSIGN_PARTIAL %0d", value);

    // phase 1: packing, with a corrected header and a stalled write stream
    stall_write = 20;
    for (int event_number = 0; event_number < 40; event_number++)
      for (int link = 0; link < LINKS; link++)
        send_fragment(link, event_number, 1 + ($urandom % 700), link == 3 && event_number == 5 ? 17 : -1);
    settle(4000);
    destination_event(0, nic_pkg::DEST_EVENT_ACKED);
    wait_delivered(3000, "packing");
    stall_write = 0;
    if (upsets_single == 0) fail("corrected fragment header was not reported");
    if (first_syn[0] != 1 || last_syn[0] != 0) fail("SYN not cleared by the acknowledgment");
    $display("phase packing: %0d fragments, %0d allocations, %0d corrected errors reported", fragments_sent, alloc_dest.size(), upsets_single);

    // phase 2: round-robin among destinations with queued slots
    alloc_hold = 1'b1;
    for (int event_number = 40; event_number < 80; event_number++)
      for (int link = 0; link < LINKS; link++)
        send_fragment(link, event_number, 100 + ($urandom % 300));
    while (links_pending() != 0) settle(64);
    settle(2000);
    // the allocation waiting in the output register was chosen before the others queued
    start_index = alloc_dest.size() + 1;
    alloc_hold = 1'b0;
    alloc_percent = 100;
    wait_delivered(3000, "round-robin");
    begin
      int total [int];
      int seen_count [int];
      for (int index = start_index; index < alloc_dest.size(); index++) begin
        if (!total.exists(alloc_dest[index])) total[alloc_dest[index]] = 0;
        total[alloc_dest[index]]++;
      end
      for (int index = start_index; index < alloc_dest.size(); index++) begin
        int dest, other_seen;
        dest = alloc_dest[index];
        if (!seen_count.exists(dest)) seen_count[dest] = 0;
        seen_count[dest]++;
        foreach (total[other]) begin
          other_seen = seen_count.exists(other) ? seen_count[other] : 0;
          if (other != dest && other_seen < total[other] && seen_count[dest] > other_seen + 1)
            fail($sformatf("round-robin: destination %0d served %0d times while %0d waited at %0d", dest, seen_count[dest], other, other_seen));
        end
      end
      $display("phase round-robin: %0d allocations over %0d destinations", alloc_dest.size() - start_index, total.num());
    end

    // phase 2b: packing rate at the rated fragment size, 120 bytes from every link at once
    begin
      int start, clocks;
      string line;
      start = cycle;
      rate_active = 1'b1;
      for (int event_number = 600; event_number < 624; event_number++)
        for (int link = 0; link < LINKS; link++)
          send_fragment(link, event_number, 120);
      while (links_pending() != 0) settle(1);
      rate_active = 1'b0;
      clocks = cycle - start;
      $display("phase rate: 192 fragments of 120 bytes packed in %0d clocks, %0.1f a fragment", clocks,
               real'(clocks) / 192.0);
      line = "phase rate: clocks a fragment by packer state:";
      for (int state = 0; state < 16; state++) begin
        pkt_pkg::pack_state_t pack;
        pack = pkt_pkg::pack_state_t'(state);
        if (rate_clocks[state] != 0) line = {line, $sformatf(" %s %0.1f", pack.name(), real'(rate_clocks[state]) / 192.0)};
      end
      $display("%s", line);
      if (clocks > 192 * PACK_CLOCKS_MAX)
        fail($sformatf("packing rate: %0.1f clocks a 120-byte fragment, at most %0d allowed", real'(clocks) / 192.0,
                       PACK_CLOCKS_MAX));
      wait_delivered(3000, "rate");
    end

    // phase 2c: path clocks a slot at the rated fragment size, with every ALLOC acknowledged
    begin
      path_active = 1'b1;
      for (int event_number = 624; event_number < 648; event_number++)
        for (int link = 0; link < LINKS; link++)
          send_fragment(link, event_number, 120);
      wait_delivered(3000, "path rate");
      while (event_queue.size() != 0 || dut.copy_a.voted.event_full) settle(1);
      settle(40);
      path_active = 1'b0;
      begin
        real send, close, ack;
        send = real'(path_clocks[OP_SEND]) / real'(path_allocs);
        close = real'(path_clocks[OP_ENQUEUE]) / real'(path_allocs);
        ack = real'(path_clocks[OP_EVENT]) / real'(path_allocs);
        $display("phase path rate: %0d slots, path clocks a slot: SEND %0.1f, close %0.1f, acknowledgment %0.1f", path_allocs,
                 send, close, ack);
        if (path_allocs == 0 || send + close + ack > real'(PATH_CLOCKS_MAX))
          fail($sformatf("path rate: %0.1f clocks a slot, at most %0d allowed", send + close + ack, PATH_CLOCKS_MAX));
      end
    end

    // phase 3: a destination runs out of credit and gets it back
    assign_events(2000, 2099, 5);
    settle(100);
    hold_clocks = 0;
    for (int event_number = 2000; event_number < 2070; event_number++) send_fragment(0, event_number, 2040);
    for (int event_number = 80; event_number < 100; event_number++)
      for (int link = 1; link < LINKS; link++) send_fragment(link, event_number, 200);
    while (links_pending() != 0) settle(64);
    settle(1000);
    hold_clocks = 0;
    settle(2000);
    if (next_seq[5] != CREDIT_START) fail($sformatf("destination 5 sent %0d packets with a limit of %0d", next_seq[5], CREDIT_START));
    if (hold_clocks != 0) fail($sformatf("link credit held for %0d clocks while one destination waited for credit", hold_clocks));
    give_credit(5, 600);
    give_credit(5, 550);
    give_credit(5, 2000);
    wait_delivered(2000, "credit");
    $display("phase credit: destination 5 sent %0d packets, credit held %0d clocks", next_seq[5], hold_clocks);

    // phase 4: resend limit, drop of queued slots, revival
    assign_events(2400, 2439, 6);
    settle(100);
    alloc_hold = 1'b1;
    for (int event_number = 2400; event_number < 2410; event_number++) send_fragment(1, event_number, 1000);
    while (links_pending() != 0) settle(64);
    settle(2000);
    expect_down[6] = 1'b1;
    for (int resend = 0; resend < 16; resend++) destination_event(6, nic_pkg::DEST_EVENT_RESENT);
    settle(200);
    alloc_hold = 1'b0;
    settle(2000);
    if (retired.size() != 1 || retired[0] != 6) fail("no retire for the destination at its resend limit");
    send_fragment(1, 2410, 300);
    settle(3000);
    if (!fragment_dropped.exists(key_of(1, 2410))) fail("fragment for a down destination was not dropped");
    // an answer from the down peer that holds incarnation 9 of this side: restart above it and go up
    pair_event(6, 1, 0, 0, 1, 0, 9);
    session[6] = 10;
    next_seq[6] = 0;
    credit_limit[6] = CREDIT_START;
    down.delete(6);
    alloc_count.delete(6);
    settle(100);
    send_fragment(1, 2411, 300);
    wait_delivered(1000, "revival");
    if (!alloc_count.exists(6) || last_incarnation[6] != 10 || last_syn[6] != 1) fail("revived destination not sent with its new incarnation and SYN");
    if (incarnation_used[0] != 8'd10) fail($sformatf("INCARNATION not raised to 10: %0d", incarnation_used[0]));
    $display("phase down and revival: %0d slots released, retire for destination %0d", released, retired[0]);

    // phase 5: an unassigned fragment waits at the head of its link
    send_fragment(2, 3000, 64);
    settle(2000);
    if (fragment_delivered.exists(key_of(2, 3000))) fail("unassigned fragment was sent");
    assign_events(3000, 3003, 1);
    wait_delivered(1000, "assignment");

    // phase 6: credit wait time
    wait_time = 11'd30;
    expect_down[7] = 1'b1;
    assign_events(4000, 4099, 7);
    settle(100);
    for (int event_number = 4000; event_number < 4070; event_number++) send_fragment(4, event_number, 2040);
    while (links_pending() != 0) settle(64);
    settle(80 * 200);
    read_counter(CNT_DOWN_BY_CREDIT_WAIT, value);
    if (value != 1) fail($sformatf("DOWN_BY_CREDIT_WAIT reads %0d", value));
    if (retired.size() != 2 || retired[1] != 7 || retired_syn[1] != 0) fail("no retire after the credit wait time");
    wait_delivered(100, "credit wait");
    read_counter(CNT_DOWN_BY_RESENDS, value);
    if (value != 1) fail($sformatf("DOWN_BY_RESENDS reads %0d", value));
    if (ready_slots[0] != 0) fail($sformatf("READY_SLOTS reads %0d when idle", ready_slots[0]));
    read_counter(CNT_SLOTS_DROPPED_DOWN, value);
    $display("phase credit wait: SLOTS_DROPPED_DOWN %0d, released %0d", value, released);
    if (value != released) fail($sformatf("SLOTS_DROPPED_DOWN %0d but %0d slots released", value, released));
    if (upsets_voter != 0) fail($sformatf("%0d voter disagreements without an upset", upsets_voter));

    // phase 7: node 3 restarts, its session is retired and a new one starts with SYN
    begin
      int hellos, answers;
      hellos = hello_node.size();
      pair_event(3, 1, 1, 1, 0, 1, 0, 2);
      settle(400);
      if (retired.size() != 3 || retired[2] != 3 || retired_syn[2] != 1 || retired_incarnation[2] != 6)
        fail("peer restart did not retire the old session");
      answers = 0;
      for (int index = hellos; index < hello_node.size(); index++)
        if (hello_node[index] == 3) begin
          answers++;
          if (hello_probe[index] != 0 || hello_incarnation[index] != 7 || hello_syn[index] != 1)
            fail("probe of the restarted peer not answered with the new session");
        end
      if (answers != 1) fail($sformatf("%0d answers to the probe of node 3", answers));
      session[3] = 7;
      next_seq[3] = 0;
      credit_limit[3] = CREDIT_START;
      alloc_count.delete(3);
      assign_events(5000, 5003, 3);
      settle(100);
      send_fragment(5, 5000, 500);
      wait_delivered(100, "peer restart");
      if (!alloc_count.exists(3) || first_syn[3] != 1) fail("new session of node 3 not sent with SYN");
      hellos = hello_node.size();
      pair_event(4, 2, 0, 0, 0, 0, 0, 1);
      settle(100);
      answers = 0;
      for (int index = hellos; index < hello_node.size(); index++)
        if (hello_node[index] == 4) begin
          answers++;
          if (hello_probe[index] != 1 || hello_incarnation[index] != 6) fail("probe event not answered with a probe");
        end
      if (answers != 1) fail($sformatf("%0d probes after the probe event of node 4", answers));
    end

    // phase 8: single errors in the destination and assignment tables are corrected where they are used
    assign_events(6000, 6003, 0);
    settle(100);
    begin
      int reports_before;
      reports_before = upsets_single;
      upset_memory.delete();
      dut.destination_table.column[0].tile.tile.array[18 * 0 + 3] = !dut.destination_table.column[0].tile.tile.array[18 * 0 + 3];
      dut.assignment_table.column[0].tile.tile.array[18 * 476 + 1] = !dut.assignment_table.column[0].tile.tile.array[18 * 476 + 1];
      send_fragment(6, 6000, 100);
      wait_delivered(100, "table upsets");
      if (!upset_memory.exists(0) || !upset_memory.exists(3))
        fail($sformatf("table upsets not reported: %0d reports", upsets_single - reports_before));
      send_fragment(6, 6001, 100);
      wait_delivered(100, "after table upsets");

      // a single error in the link table (arrival time of link 6) is found by the scan and written back
      upset_memory.delete();
      begin
        logic [20:0] link_word, original;
        for (int index = 0; index < 18; index++) original[index] = dut.link_table.column[0].tile.tile.array[18 * 14 + index];
        for (int index = 0; index < 3; index++) original[18 + index] = dut.link_table.column[1].tile.tile.array[18 * 14 + index];
        if (original[14:0] == '0) fail("link 6 has no arrival time to plant an error in");
        dut.link_table.column[0].tile.tile.array[18 * 14 + 2] = !dut.link_table.column[0].tile.tile.array[18 * 14 + 2];
        settle(200);
        for (int index = 0; index < 18; index++) link_word[index] = dut.link_table.column[0].tile.tile.array[18 * 14 + index];
        for (int index = 0; index < 3; index++) link_word[18 + index] = dut.link_table.column[1].tile.tile.array[18 * 14 + index];
        if (!upset_memory.exists(7)) fail("link table upset not reported");
        if (link_word != original) fail($sformatf("link table word %h not written back corrected to %h", link_word, original));
      end
    end

    // phase 9: words with three flipped bits whose syndrome names no column are uncorrectable errors
    plant_active = 1'b1;
    for (int node = 0; node < 4; node++) give_credit(node, (next_seq.exists(node) ? next_seq[node] : 0) + 1000);
    settle(400);

    // an assignment entry matches no block, so the fragment that looks it up waits and is dropped as unassigned
    begin
      logic [42:0] entry;
      logic [71:0] mask;
      int address, unassigned;
      address = (7000 >> 2) % 1024;
      assign_events(7000, 7003, 1);
      while (range_queue.size() != 0) settle(8);
      settle(40);
      read_assignment(address, entry);
      if (secded_pkg::secded36_syndrome(entry) != '0 || !entry[0]) fail("assignment entry of block 1750 not written");
      // spare and check bits, so that the entry as stored still names the block and its node
      mask = triple_mask(36, 33, 42);
      check_triple("assignment entry", 36, mask);
      plant_begin(int'(MEMORY_ASSIGN), address);
      write_assignment(address, entry ^ 43'(mask));
      unassigned = counter[CNT_FRAGMENTS_UNASSIGNED];
      send_fragment(5, 7000, 100);
      wait_unassigned(5, unassigned, 200);
      if (fragment_delivered.exists(key_of(5, 7000))) fail("fragment sent on an assignment entry with an uncorrectable error");
      else if (counter[CNT_FRAGMENTS_UNASSIGNED] != unassigned + 1 || link_fifo[5].size() != 0)
        fail("fragment on an assignment entry with an uncorrectable error neither sent nor dropped after 200 us");
      else fragment_dropped[key_of(5, 7000)] = 1;

      // an ASSIGN writes the entry again
      assign_events(7000, 7003, 1);
      while (range_queue.size() != 0) settle(8);
      settle(40);
      read_assignment(address, entry);
      if (secded_pkg::secded36_syndrome(entry) != '0) fail("assignment entry of block 1750 not written again");
      send_fragment(5, 7001, 100);
      wait_delivered(50, "assignment entry written again");
      plant_end("assignment entry of block 1750", mask, 2, watch_reads);
    end

    // an ASSIGN range of blocks 300 and 301, which no range has written
    begin
      logic [71:0] mask;
      logic [42:0] low_entry, high_entry;
      mask = triple_mask(64, 0, 1, 64, 71);
      check_triple("ASSIGN range word", 64, mask);
      plant_begin(int'(MEMORY_STREAM), 0);
      assign_events(1200, 1207, 1);
      range_queue[range_queue.size() - 1] = range_queue[range_queue.size() - 1] ^ mask;
      settle(400);
      read_assignment(300, low_entry);
      read_assignment(301, high_entry);
      if (range_queue.size() != 0 || dut.copy_a.voted.range_stage != 3'd0) fail("ASSIGN range with three flipped bits not taken and dropped");
      if (low_entry != '0 || high_entry != '0) fail("ASSIGN range with three flipped bits was written");
      plant_end("ASSIGN range word", mask, 1, 1);
      assign_events(1200, 1207, 1);
      settle(400);
      read_assignment(300, low_entry);
      read_assignment(301, high_entry);
      if (low_entry != code36({3'd0, 22'd0, 10'd1, 1'b1}) || high_entry != code36({3'd0, 22'd0, 10'd1, 1'b1}))
        fail("ASSIGN range after a dropped range word not written");
    end

    // COUNT of a link with an open slot, read by the scan and then by the next fragment into that slot
    begin
      logic [20:0] word;
      logic [71:0] mask;
      int address;
      address = 8 * int'(FIELD_COUNT) + 3;
      send_fragment(3, 908, 100);
      while (link_fifo[3].size() != 0) settle(1);
      settle(20);
      read_link(address, word);
      if (secded_pkg::secded15_syndrome(word) != '0 || !dut.copy_a.voted.open_valid[3])
        fail("link 3 has no open slot to plant an error in its COUNT");
      // unused and check bits, so that the count as stored is the right one
      mask = triple_mask(15, 11, 20);
      check_triple("link table word", 15, mask);
      plant_begin(int'(MEMORY_LINK), address);
      write_link(address, word ^ 21'(mask));
      settle(200);
      send_fragment(3, 909, 60);
      wait_delivered(50, "link table triple error");
      read_link(address, word);
      if (secded_pkg::secded15_syndrome(word) != '0) fail("COUNT of link 3 not written again at the end of its fragment");
      plant_end("COUNT of link 3", mask, 2, watch_reads);
    end

    // a credit update above the limit of destination 3
    begin
      logic [71:0] mask;
      logic [143:0] entry;
      int limit_before;
      mask = triple_mask(46, 42, 52);
      check_triple("credit word", 46, mask);
      read_destination(3, entry);
      limit_before = int'(entry[47:24]);
      plant_begin(int'(MEMORY_STREAM), 0);
      credit_queue.push_back(code46({4'd0, 8'(session[3]), 24'(credit_limit[3] + 3000), 10'd3}) ^ 53'(mask));
      settle(400);
      read_destination(3, entry);
      if (credit_queue.size() != 0 || dut.copy_a.voted.credit_full) fail("credit word with three flipped bits not taken and dropped");
      if (int'(entry[47:24]) != limit_before) fail("credit word with three flipped bits was used");
      plant_end("credit word", mask, 1, 1);
      give_credit(3, credit_limit[3] + 3000);
      settle(400);
      read_destination(3, entry);
      if (int'(entry[47:24]) != credit_limit[3])
        fail($sformatf("credit limit of destination 3 is %0d after an update to %0d", entry[47:24], credit_limit[3]));
    end

    // a drop event for a destination that is up would declare it down if it were used
    begin
      logic [71:0] mask;
      int retires, dropped_down;
      mask = triple_mask(16, 13, 21);
      check_triple("event word", 16, mask);
      retires = retired.size();
      dropped_down = counter[CNT_SLOTS_DROPPED_DOWN];
      plant_begin(int'(MEMORY_STREAM), 0);
      destination_event(2, nic_pkg::DEST_EVENT_DROPPED);
      event_queue[event_queue.size() - 1] = event_queue[event_queue.size() - 1] ^ 22'(mask);
      settle(400);
      if (event_queue.size() != 0 || dut.copy_a.voted.event_full) fail("event word with three flipped bits not taken and dropped");
      if (retired.size() != retires || counter[CNT_SLOTS_DROPPED_DOWN] != dropped_down)
        fail("event word with three flipped bits was used");
      plant_end("event word", mask, 1, 1);
      destination_event(2, nic_pkg::DEST_EVENT_ACKED);
      settle(200);
      if (event_queue.size() != 0 || dut.copy_a.voted.event_full) fail("event after a dropped event word not taken");
    end

    // a probe event for node 4 would be answered with a probe
    begin
      logic [71:0] mask;
      int hellos, answers;
      mask = triple_mask(36, 10, 17, 34, 42);
      check_triple("pair word", 36, mask);
      hellos = hello_node.size();
      plant_begin(int'(MEMORY_STREAM), 0);
      pair_event(4, 2, 0, 0, 0, 0, 0, 1);
      pair_queue[pair_queue.size() - 1] = pair_queue[pair_queue.size() - 1] ^ 43'(mask);
      settle(400);
      if (pair_queue.size() != 0 || dut.copy_a.voted.pair_full) fail("pair word with three flipped bits not taken and dropped");
      for (int index = hellos; index < hello_node.size(); index++)
        if (hello_node[index] == 4) fail("pair word with three flipped bits was answered");
      plant_end("pair word", mask, 1, 1);
      hellos = hello_node.size();
      pair_event(4, 2, 0, 0, 0, 0, 0, 1);
      settle(400);
      answers = 0;
      for (int index = hellos; index < hello_node.size(); index++) if (hello_node[index] == 4) answers++;
      if (answers != 1) fail($sformatf("%0d answers to a probe event after a dropped pair word", answers));
    end

    // second word of a destination entry, read by a close, a SEND and the walk
    // the path updates the check bits from each change, so the error stays in the entry through every write-back
    begin
      logic [143:0] entry;
      logic [71:0] mask;
      int clocks;
      read_destination(1, entry);
      if (secded_pkg::secded64_syndrome(entry[71:0]) != '0 || secded_pkg::secded64_syndrome(entry[143:72]) != '0)
        fail("entry of destination 1 not clean before the plant");
      // probe time and back-off, which a destination that is up does not use, and check bits
      mask = triple_mask(64, 48, 62, 64, 71);
      check_triple("destination table word", 64, mask);
      plant_begin(int'(MEMORY_DEST1), 1);
      write_destination(1, entry ^ {mask, 72'd0});
      send_fragment(0, 900, 200);
      wait_delivered(50, "destination table triple error");
      settle(80 * 110);
      plant_end("word 1 of destination 1", mask, 3, watch_reads);

      // the entry is written clean with its planted bits put back, while the path holds no copy of it
      clocks = 0;
      while (dut.copy_a.voted.path != PATH_IDLE && clocks < 1000) begin
        settle(1);
        clocks++;
      end
      read_destination(1, entry);
      entry[143:72] = code64(entry[135:72] ^ mask[63:0]);
      write_destination(1, entry);
    end

    // traffic after the plants, on every link to every destination, with no error left in the unit
    plant_active = 1'b0;
    begin
      int delivered;
      delivered = fragment_delivered.num();
      for (int link = 0; link < LINKS; link++) send_fragment(link, 920 + 4 * (link % 4), 150 + 40 * link);
      send_fragment(0, 1200, 300);
      send_fragment(5, 7002, 80);
      wait_delivered(TRIPLE_DELIVERY_US, "after the triple errors");
      $display("phase triple errors: %0d of 10 fragments sent after the plants delivered", fragment_delivered.num() - delivered);
    end

    // every fragment was delivered or dropped, never both
    foreach (fragment_length[key]) begin
      if (fragment_delivered.exists(key) && fragment_dropped.exists(key)) fail($sformatf("fragment %0h delivered and dropped", key));
      if (!fragment_delivered.exists(key) && !fragment_dropped.exists(key)) fail($sformatf("fragment %0h lost", key));
    end
    // every slot taken from the free stream was sent or released, except the one held for the next open
    begin
      int taken;
      settle(80 * 20);
      taken = nic_pkg::NUM_SLOTS - free_queue.size();
      if (taken != alloc_dest.size() + released + 1)
        fail($sformatf("%0d slots taken, %0d allocated and %0d released", taken, alloc_dest.size(), released));
    end
    $display("summary: %0d fragments sent, %0d delivered, %0d dropped, %0d allocations, %0d clocks",
             fragments_sent, fragment_delivered.num(), fragment_dropped.num(), alloc_dest.size(), cycle);
    if (errors == 0) $display("PASS tb_nic_packetizer");
    else $display("FAIL tb_nic_packetizer with %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_nic_packetizer timeout");
    $finish;
  end

endmodule
