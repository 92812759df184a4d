`timescale 1ps / 1ps

module tb_nic_buf;
  import buf_pkg::*;

  localparam logic [9:0] NODE = 10'h2A5;
  localparam int SLOTS_TO_SEND = 160;

  // clocks, core 80 MHz, sram 120 MHz and its output phase
  logic clk_core = 1'b0, clk_sram = 1'b0, clk_sram_out = 1'b0;
  always #6250 clk_core = !clk_core;
  always begin
    #4167 clk_sram = 1'b1;
    #4166 clk_sram = 1'b0;
  end
  initial begin
    #5030;
    forever begin
      #4167 clk_sram_out = 1'b1;
      #4166 clk_sram_out = 1'b0;
    end
  end

  logic [2:0] rst_core = 3'b111, rst_sram = 3'b111, rst_por = 3'b111;

  // microsecond time base of the tag engine, Gray coded
  logic [11:0] now_us = '0;
  always #1000000 now_us = now_us + 1'b1;

  int errors = 0;
  int core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  // codewords
  function automatic logic [71:0] code64(logic [63:0] data);
    return {secded_pkg::secded64_encode(data), data};
  endfunction
  function automatic logic [36:0] code30(logic [29:0] data);
    return {secded_pkg::secded30_encode(data), data};
  endfunction
  function automatic logic [29:0] code24(logic [23:0] data);
    return {secded_pkg::secded24_encode(data), data};
  endfunction
  function automatic logic [20:0] code15(logic [14:0] data);
    return {secded_pkg::secded15_encode(data), data};
  endfunction

  // three flipped bits from the given ones whose syndrome is odd and names no column, a double error under the
  // common rule that a parity-only decoder takes for a single one
  function automatic logic [29:0] triple24(int low, int high);
    logic [29:0] pattern;
    logic [5:0]  syndrome;
    for (int a = low; a <= high; a++)
      for (int b = a + 1; b <= high; b++)
        for (int c = b + 1; c <= high; c++) begin
          pattern = (30'd1 << a) | (30'd1 << b) | (30'd1 << c);
          syndrome = secded_pkg::secded24_syndrome(pattern);
          if (^syndrome && secded_pkg::secded24_error(syndrome) == '0) return pattern;
        end
    return '0;
  endfunction

  function automatic logic [71:0] triple64(int low, int high);
    logic [71:0] pattern;
    logic [7:0]  syndrome;
    for (int a = low; a <= high; a++)
      for (int b = a + 1; b <= high; b++)
        for (int c = b + 1; c <= high; c++) begin
          pattern = (72'd1 << a) | (72'd1 << b) | (72'd1 << c);
          syndrome = secded_pkg::secded64_syndrome(pattern);
          if (^syndrome && secded_pkg::secded64_error(syndrome) == '0) return pattern;
        end
    return '0;
  endfunction

  // the address triple stays in the reserved and check bits, so that a decoder that takes it for a single error
  // still writes the word to its own slot
  localparam logic [29:0] ADDRESS_TRIPLE = triple24(20, 29);
  localparam logic [71:0] SCRUB_TRIPLE = triple64(0, 71);

  // dut
  logic [2:0][PORTS-1:0]              port_up;
  logic [2:0]                         free_slot_valid, free_slot_ready;
  logic [20:0]                        free_slot_data;
  logic [2:0]                         write_valid, write_ready;
  logic [29:0]                        write_address;
  logic [71:0]                        write_data;
  logic [2:0]                         release_valid, release_ready;
  logic [20:0]                        release_data;
  logic [2:0]                         command_valid, command_ready;
  logic [108:0]                       command_data;
  logic [2:0]                         control_valid, control_ready;
  logic [2:0][1:0]                    control_port;
  logic [2:0][71:0]                   control_words;
  logic [PORTS-1:0][2:0]              record_valid, record_ready, record_commit, record_abort;
  logic [71:0]                        record_data;
  logic [PORTS-1:0][2:0][LEVEL_W-1:0] record_level;
  logic [2:0][19:0]                   sram_addr;
  logic [2:0]                         sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram_dq_oe;
  logic [71:0]                        sram_dq_out, sram_dq_in;
  logic [2:0][15:0]                   slots_in_use;
  logic [2:0]                         ready, voter_upset, initialised, sram_voter_upset;
  upset_report_t                      upset, sram_upset;
  logic                               sram_upset_controller;

  nic_buf dut (
    .clk_core, .rst_core, .clk_sram, .rst_sram, .rst_por,
    .node_id({3{NODE}}), .port_enable({3{4'b1111}}), .port_up, .time_gray({3{now_us ^ (now_us >> 1)}}),
    .free_slot_valid, .free_slot_ready, .free_slot_data,
    .write_valid, .write_ready, .write_address, .write_data,
    .release_valid, .release_ready, .release_data,
    .command_valid, .command_ready, .command_data,
    .control_valid, .control_ready, .control_port, .control_words,
    .record_valid, .record_ready, .record_data, .record_commit, .record_abort, .record_level,
    .sram_addr, .sram_cen_n, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_dq_oe,
    .sram_dq_out, .sram_dq_in,
    .slots_in_use, .ready, .voter_upset, .upset,
    .initialised, .sram_voter_upset, .sram_upset, .sram_upset_controller
  );

  // io layer and SRAM at the pins
  wire  [71:0] pin_dq;
  logic [19:0] pin_addr;
  logic        pin_clk, pin_cen_n, pin_ce_n, pin_we_n, pin_adv_ld, pin_oe_n, pin_vote_disagree;
  logic        fpga_drives = 1'b0;

  nic_io_sram io (
    .clk_sram, .rst_sram, .rst_power(rst_por), .clk_sram_out,
    .sram_dq(pin_dq), .sram_addr(pin_addr), .sram_clk(pin_clk), .sram_cen_n(pin_cen_n),
    .sram_ce_n(pin_ce_n), .sram_we_n(pin_we_n), .sram_adv_ld(pin_adv_ld), .sram_oe_n(pin_oe_n),
    .addr(sram_addr), .cen_n(sram_cen_n), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld),
    .oe_n(sram_oe_n), .dq_oe(sram_dq_oe), .dq_out(sram_dq_out), .dq_in(sram_dq_in),
    .vote_disagree(pin_vote_disagree)
  );

  logic rst_sram_voted;
  assign rst_sram_voted = majority(rst_sram);

  always @(posedge clk_sram or posedge rst_sram_voted) begin
    if (rst_sram_voted) fpga_drives <= 1'b0;
    else fpga_drives <= majority(sram_dq_oe);
  end

  // the io layer releases the bus as soon as an sram reset is asserted, so a write cut by it is not a fault
  logic [2:0] sram_reset_seen = '0;
  always @(posedge clk_sram) sram_reset_seen <= {sram_reset_seen[1:0], rst_sram != 3'b000};

  // the cycle model samples the pins at clk_sram, one period after the io registers launch them
  zbt_sram sram (
    .clk(clk_sram), .addr(pin_addr), .cen_n(pin_cen_n), .ce_n(pin_ce_n), .we_n(pin_we_n),
    .adv_ld(pin_adv_ld), .oe_n(pin_oe_n), .dq(pin_dq), .fpga_drives,
    .quiet(rst_sram != 3'b000 || sram_reset_seen != 3'b000)
  );

  // ports: a record becomes visible when committed, and each port drains one word every other clock
  logic [71:0] port_open [PORTS][$];
  logic [71:0] port_fifo [PORTS][$];
  logic        port_drain_phase = 1'b0;
  int          records_received = 0, control_received = 0, aborted_records = 0, sram_resets = 0;

  // a flushed port holds ready low and loses its words on both sides, like a transmit FIFO in a tx reset
  logic [PORTS-1:0] port_flush = '0, port_tail_only = '0;
  int               flushes = 0, flushed_records = 0;

  for (genvar p = 0; p < PORTS; p++) begin : port_model
    assign record_ready[p] = port_flush[p] ? 3'b000 : 3'b111;
    assign record_level[p] = {3{LEVEL_W'(port_open[p].size() + port_fifo[p].size())}};
  end

  // expected records
  typedef struct {
    logic [71:0] words [$];
  } record_t;

  record_t data_expected [int];
  logic [14:0] slot_of_tag [int];
  record_t control_expected [$];

  function automatic logic same_words(input logic [71:0] a [$], input logic [71:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_record(input int port, input logic [71:0] words [$]);
    logic [71:0] head;
    int tag;
    logic found;
    head = words[0];
    if (head[63:56] != 8'hA5 || head[71:64] != secded_pkg::secded64_encode(head[63:0])) begin
      $display("ERROR record head on port %0d is not a good head: %018x", port, head);
      errors++;
      return;
    end
    if (head[19:18] == 2'd1) begin
      found = 1'b0;
      foreach (control_expected[i]) begin
        if (!found && same_words(control_expected[i].words, words)) begin
          control_expected.delete(i);
          found = 1'b1;
        end
      end
      if (!found) begin
        $display("ERROR unexpected control record on port %0d: %018x %018x %018x %018x", port, words[0], words[1],
                 words[2], words[3]);
        foreach (control_expected[i]) $display("  expected %018x %018x %018x %018x", control_expected[i].words[0],
                 control_expected[i].words[1], control_expected[i].words[2], control_expected[i].words[3]);
        errors++;
      end
      control_received++;
      return;
    end
    tag = int'(head[11:0]);
    if (!data_expected.exists(tag)) begin
      $display("ERROR unexpected DATA record with tag %0d on port %0d", tag, port);
      errors++;
      return;
    end
    if (data_expected[tag].words.size() != words.size()) begin
      $display("ERROR record of tag %0d has %0d words, expected %0d", tag, words.size(),
               data_expected[tag].words.size());
      errors++;
    end else begin
      foreach (words[i]) begin
        if (words[i] !== data_expected[tag].words[i]) begin
          $display("ERROR record of tag %0d word %0d is %018x, expected %018x (SRAM holds %018x)", tag, i,
                   words[i], data_expected[tag].words[i],
                   i >= 4 && slot_of_tag.exists(tag) ? sram.memory[{slot_of_tag[tag], 5'(i - 4)}] : 72'd0);
          errors++;
        end
      end
    end
    data_expected.delete(tag);
    records_received++;
  endtask

  // the age of a DATA record counts to the clock in which its last header word enters the port FIFO,
  // less the synchronizer delay of the time base, so it is the time since its arrival or a microsecond less
  // the word is compared with its record with the age taken out again by the change of its data and check bits
  logic [11:0] arrival_of_tag [int];
  int          tag_offset [int];
  int          ages_checked = 0, ages_after_wait = 0;

  function automatic logic [71:0] aged(input logic [71:0] head);
    logic [11:0] age, since;
    logic [63:0] change;
    int tag;
    tag = int'(head[11:0]);
    age = {record_data[3:0], record_data[15:8]};
    change = {48'd0, age[7:0], 4'd0, age[11:8]};
    if (record_data[71:64] != secded_pkg::secded64_encode(record_data[63:0])) begin
      $display("ERROR age word of tag %0d has bad check bits: %018x", tag, record_data);
      errors++;
    end
    if (!arrival_of_tag.exists(tag)) return record_data;
    since = now_us - arrival_of_tag[tag];
    if (age != since && age != since - 12'd1) begin
      $display("ERROR record of tag %0d has age %0d us, %0d us after its arrival", tag, age, since);
      errors++;
    end
    if (age >= 12'(tag_offset[tag] + 20)) ages_after_wait++;
    ages_checked++;
    return record_data ^ {secded_pkg::secded64_encode(change), change};
  endfunction

  // a record lost to a flush is no longer expected, a control record is matched on the words it had
  task automatic forget_record(input logic [71:0] words [$]);
    logic found;
    if (words[0][19:18] == 2'd1) begin
      found = 1'b0;
      foreach (control_expected[i]) begin
        logic same;
        same = 1'b1;
        foreach (words[k]) if (k < 4 && words[k] !== control_expected[i].words[k]) same = 1'b0;
        if (!found && same) begin
          control_expected.delete(i);
          found = 1'b1;
        end
      end
    end else begin
      found = data_expected.exists(int'(words[0][11:0]));
      data_expected.delete(int'(words[0][11:0]));
    end
    if (!found) begin
      $display("ERROR record lost to a flush was not expected: %018x", words[0]);
      errors++;
    end
    flushed_records++;
  endtask

  always @(posedge clk_core) begin
    port_drain_phase <= !port_drain_phase;
    for (int p = 0; p < PORTS; p++) begin
      if (port_flush[p] && (port_open[p].size() != 0 || port_fifo[p].size() != 0)) begin
        logic [71:0] words [$];
        while (port_fifo[p].size() != 0) begin
          int length;
          length = 4 + int'(port_fifo[p][0][17:12]);
          words.delete();
          for (int i = 0; i < length && port_fifo[p].size() != 0; i++) words.push_back(port_fifo[p].pop_front());
          forget_record(words);
        end
        if (port_open[p].size() != 0) forget_record(port_open[p]);
        port_open[p].delete();
      end
      // the rest of a record cut by a flush has no head
      if (port_flush[p]) port_tail_only[p] = 1'b1;
      else if (majority(record_abort[p]) || majority(record_commit[p])) port_tail_only[p] = 1'b0;
    end
    // a core reset also resets the core side of the port FIFOs
    if (rst_core != 3'b000) for (int p = 0; p < PORTS; p++) begin
      port_open[p].delete();
      port_fifo[p].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      if (record_valid[p] != 3'b000 && record_valid[p] != 3'b111) begin
        $display("ERROR record valid copies differ on port %0d", p);
        errors++;
      end
      if (majority(record_valid[p]) && !port_flush[p]) begin
        if (!port_tail_only[p] && port_open[p].size() == 3 && port_open[p][0][19:18] == 2'd0)
          port_open[p].push_back(aged(port_open[p][0]));
        else port_open[p].push_back(record_data);
      end
      if (majority(record_abort[p])) begin
        port_open[p].delete();
        aborted_records++;
      end else if (majority(record_commit[p])) begin
        foreach (port_open[p][i]) port_fifo[p].push_back(port_open[p][i]);
        port_open[p].delete();
      end
      // a whole record is taken at once when it has drained
      if (port_drain_phase && port_fifo[p].size() != 0) begin
        logic [71:0] words [$];
        int length;
        length = 4 + int'(port_fifo[p][0][17:12]);
        if (port_fifo[p].size() >= length) begin
          words.delete();
          for (int i = 0; i < length; i++) words.push_back(port_fifo[p].pop_front());
          check_record(p, words);
        end
      end
    end
  end

  // stream drivers
  logic [29:0] write_address_queue [$];
  logic [71:0] write_data_queue [$];
  logic [108:0] command_queue [$];
  logic [20:0] release_queue [$];
  record_t     control_queue [$];
  logic [1:0]  control_port_queue [$];

  // inputs are registered after each edge, so the dut never sees a queue change in the same edge
  always @(posedge clk_core) begin
    if (majority(write_valid) && majority(write_ready)) begin
      void'(write_address_queue.pop_front());
      void'(write_data_queue.pop_front());
    end
    if (majority(command_valid) && majority(command_ready)) void'(command_queue.pop_front());
    if (majority(release_valid) && majority(release_ready)) void'(release_queue.pop_front());
    if (majority(control_valid) && majority(control_ready)) begin
      void'(control_queue.pop_front());
      void'(control_port_queue.pop_front());
    end

    write_valid <= {3{write_address_queue.size() != 0}};
    write_address <= write_address_queue.size() != 0 ? write_address_queue[0] : '0;
    write_data <= write_data_queue.size() != 0 ? write_data_queue[0] : '0;
    command_valid <= {3{command_queue.size() != 0}};
    command_data <= command_queue.size() != 0 ? command_queue[0] : '0;
    release_valid <= {3{release_queue.size() != 0}};
    release_data <= release_queue.size() != 0 ? release_queue[0] : '0;
    control_valid <= {3{control_queue.size() != 0}};
    control_port <= {3{control_port_queue.size() != 0 ? control_port_queue[0] : 2'd0}};
    for (int i = 0; i < 3; i++) control_words[i] <= control_queue.size() != 0 ? control_queue[0].words[i] : '0;
  end

  // header words as the transport header table gives them, byte 0 in bits 7:0
  function automatic logic [63:0] bytes8(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3,
                                         logic [7:0] b4, logic [7:0] b5, logic [7:0] b6, logic [7:0] b7);
    return {b7, b6, b5, b4, b3, b2, b1, b0};
  endfunction

  task automatic expect_data(input int tag, input logic [14:0] slot, input int words, input logic [9:0] dest,
                             input logic [23:0] seq, input logic [7:0] incarnation, input logic syn,
                             input logic retry, input logic [71:0] payload [$]);
    record_t record;
    logic [15:0] length;
    length = 16'(words * 8);
    record.words.push_back(code64({8'hA5, 36'd0, 2'd0, 6'(words), 12'(tag)}));
    record.words.push_back(code64(bytes8(8'h11, {syn, retry, 6'd0}, {6'd0, NODE[9:8]}, NODE[7:0],
                                          {6'd0, dest[9:8]}, dest[7:0], incarnation, 8'd0)));
    record.words.push_back(code64(bytes8(seq[23:16], seq[15:8], seq[7:0], 8'd0, {4'd0, 4'(tag >> 8)},
                                          8'(tag), 8'd0, 8'd0)));
    record.words.push_back(code64(bytes8(8'd0, 8'd0, length[15:8], length[7:0], 8'd0, 8'd0, 8'd0, 8'd0)));
    for (int i = 0; i < words; i++) record.words.push_back(payload[i]);
    data_expected[tag] = record;
  endtask

  // send and free commands: the send word codeword above the descriptor codeword, zero for a FREE
  // the age field of the send word carries the arrival time, offset microseconds before the push
  task automatic push_send(input int tag, input logic [14:0] slot, input int words, input logic [9:0] dest,
                           input logic [23:0] seq, input logic [7:0] incarnation, input logic syn,
                           input logic retry, input int offset);
    nic_pkg::tag_desc_t descriptor;
    nic_pkg::send_word_t send;
    descriptor = '0;
    descriptor.outstanding = 1'b1;
    descriptor.dest = dest;
    descriptor.seq = seq;
    descriptor.slot = slot;
    descriptor.words_minus_one = 5'(words - 1);
    descriptor.syn = syn;
    descriptor.incarnation = incarnation;
    send = '0;
    send.tag = 12'(tag);
    send.age = {4'd0, now_us - 12'(offset)};
    send.retry = retry;
    arrival_of_tag[tag] = send.age[11:0];
    tag_offset[tag] = offset;
    command_queue.push_back({code30(send), code64(descriptor)});
  endtask

  task automatic push_free(input logic [14:0] slot);
    nic_pkg::tag_desc_t descriptor;
    descriptor = '0;
    descriptor.slot = slot;
    descriptor.dest = 10'h155;
    descriptor.seq = 24'h123456;
    command_queue.push_back({37'd0, code64(descriptor)});
  endtask

  // free slots taken from the offer
  logic [14:0] taken_slot;
  logic        slot_in_use [32768];
  int          slots_held = 0;

  task automatic take_slot();
    int waited = 0;
    @(negedge clk_core);
    while (!majority(free_slot_valid)) begin
      @(negedge clk_core);
      waited++;
      if (waited == 100000) begin
        $display("ERROR no free slot offered for %0d core clocks", waited);
        $display("FAIL tb_nic_buf");
        $finish;
      end
    end
    if (free_slot_data[20:15] != secded_pkg::secded15_encode(free_slot_data[14:0])) begin
      $display("ERROR free slot codeword %06x has bad check bits", free_slot_data);
      errors++;
    end
    taken_slot = free_slot_data[14:0];
    if (slot_in_use[taken_slot]) begin
      $display("ERROR slot %0d offered while in use", taken_slot);
      errors++;
    end
    slot_in_use[taken_slot] = 1'b1;
    slots_held++;
    free_slot_ready = 3'b111;
    @(negedge clk_core);
    free_slot_ready = 3'b000;
  endtask

  // the sram side must take exactly the entries that the core side wrote into the command ring
  logic [36:0] ring_written [32];
  int          entries_checked = 0;
  always @(posedge clk_core) begin
    if (dut.entry_write) ring_written[dut.entry_write_address] <= dut.entry_write_data;
  end
  always @(posedge clk_sram) begin
    if (dut.controller.copy_a.state.entry_issue != dut.controller.copy_a.next.entry_issue &&
        dut.controller.copy_a.state.fsm == buf_pkg::SRAM_IDLE && !dut.controller.copy_a.state.restart) begin
      if (dut.controller.copy_a.pipe.entry[28:0] != ring_written[dut.controller.copy_a.state.entry_issue[4:0]][28:0])
      begin
        $display("ERROR command entry %0d taken as %08x, written as %08x at %0t",
                 dut.controller.copy_a.state.entry_issue, dut.controller.copy_a.pipe.entry[28:0],
                 ring_written[dut.controller.copy_a.state.entry_issue[4:0]][28:0], $time);
        errors++;
      end
      entries_checked++;
    end
  end

  // the count of confirmed commands is published as a Gray code, so it may move only one step a clock
  always @(posedge clk_sram) begin
    if (dut.controller.copy_a.write_done && dut.controller.copy_a.read_done) begin
      $display("ERROR a read and a write confirmed in the same clock at %0t", $time);
      errors++;
    end
  end

  // voter disagreements count from eight clocks after the last copy of every reset is released,
  // because copies released a clock apart disagree until the last one runs
  int core_quiet = 0, sram_quiet = 0;
  logic core_settled, sram_settled;
  always @(posedge clk_core) core_quiet <= rst_core != 3'b000 ? 0 : core_quiet + 1;
  always @(posedge clk_sram) sram_quiet <= rst_sram != 3'b000 || rst_core != 3'b000 ? 0 : sram_quiet + 1;
  assign core_settled = core_quiet > 8;
  assign sram_settled = sram_quiet > 16;

  // a flip-flop upset in one copy is repaired by the vote and shows as one disagreement of that copy
  logic copy_b_flipped = 1'b0, copy_b_seen = 1'b0;

  // upset reports seen
  int sram_reports = 0, scrub_reports = 0, double_free_reports = 0, other_reports = 0, voter_reports = 0;
  int bitmap_reports = 0;
  int address_reports [3] = '{0, 0, 0};
  int scrub_triple_reports = 0;
  logic [19:0] flipped_read_address, flipped_scrub_address, triple_scrub_address;

  always @(posedge clk_sram) begin
    if (sram_upset.valid) begin
      if (sram_upset_controller && sram_upset.memory == MEMORY_SRAM && !sram_upset.double_error &&
          sram_upset.address == flipped_read_address) sram_reports++;
      else if (sram_upset_controller && sram_upset.memory == MEMORY_SRAM && !sram_upset.double_error &&
               sram_upset.address == flipped_scrub_address) scrub_reports++;
      else if (sram_upset_controller && sram_upset.memory == MEMORY_SRAM && sram_upset.double_error &&
               sram_upset.address == triple_scrub_address &&
               sram_upset.syndrome == secded_pkg::secded64_syndrome(SCRUB_TRIPLE)) scrub_triple_reports++;
      else begin
        $display("ERROR unexpected sram upset report: memory %0d address %05x double %0d", sram_upset.memory,
                 sram_upset.address, sram_upset.double_error);
        other_reports++;
      end
    end
    if (sram_settled && sram_voter_upset != 3'b000) begin
      $display("ERROR sram voter disagreement %b at %0t", sram_voter_upset, $time);
      voter_reports++;
    end
  end

  always @(posedge clk_core) begin
    if (upset.valid) begin
      if (upset.memory == MEMORY_SLOT_STATE && upset.double_error) double_free_reports++;
      else if (upset.memory == MEMORY_STREAM && upset.double_error &&
               upset.syndrome == 8'(secded_pkg::secded24_encode(24'h3))) address_reports[1]++;
      else if (upset.memory == MEMORY_STREAM && !upset.double_error &&
               upset.syndrome == 8'(secded_pkg::secded24_encode(24'h80))) address_reports[0]++;
      else if (upset.memory == MEMORY_STREAM && upset.double_error &&
               upset.syndrome == 8'(secded_pkg::secded24_syndrome(ADDRESS_TRIPLE))) address_reports[2]++;
      else if (upset.memory == MEMORY_BITMAP && !upset.double_error && upset.address == 20'd0) bitmap_reports++;
      else begin
        $display("ERROR unexpected upset report: memory %0d address %05x double %0d", upset.memory,
                 upset.address, upset.double_error);
        other_reports++;
      end
    end
    if (core_settled && voter_upset != 3'b000) begin
      if (voter_upset == 3'b010 && copy_b_flipped && !copy_b_seen) begin
        copy_b_seen = 1'b1;
      end else begin
        $display("ERROR core voter disagreement %b at %0t", voter_upset, $time);
        voter_reports++;
      end
    end
  end

  // a flush of two clocks between two words of an open record, while a header build holds the reads,
  // so that no word of the record is refused
  task automatic flush_in_gap();
    int waited;
    logic [1:0] port;
    waited = 0;
    @(negedge clk_core);
    while (!(dut.manager.copy_a.state.send_state == buf_pkg::SEND_READ && dut.manager.copy_a.state.building &&
             dut.manager.copy_a.state.build_step == 2'd3 && !dut.manager.copy_a.pipe.word_valid &&
             !dut.manager.copy_a.pipe.record_valid &&
             port_open[dut.manager.copy_a.state.send_port].size() != 0) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited == 20000) begin
      $display("ERROR no open record met a header build for the flush");
      errors++;
      return;
    end
    port = dut.manager.copy_a.state.send_port;
    port_flush[port] = 1'b1;
    repeat (2) @(negedge clk_core);
    port_flush[port] = 1'b0;
    flushes++;
  endtask

  // slots whose records went out are freed in their time

  initial begin
    int tag;
    int words;
    logic [71:0] payload [$];
    logic [14:0] slot;
    int first_word;
    logic [14:0] resend_slot [$];
    int resend_words [$];
    logic [71:0] resend_payload [$][$];
    logic [14:0] released_slot;
    logic [14:0] double_freed;
    int done_tags [$];
    logic [14:0] scrub_slot;
    logic [71:0] scrub_word;

    port_up = {3{4'b1111}};
    write_valid = '0;
    command_valid = '0;
    release_valid = '0;
    control_valid = '0;
    free_slot_ready = 3'b000;
    flipped_read_address = 20'hFFFFF;
    flipped_scrub_address = 20'hFFFFF;
    triple_scrub_address = 20'hFFFFF;
    if (ADDRESS_TRIPLE == '0 || SCRUB_TRIPLE == '0) begin
      $display("ERROR no three-bit pattern with an odd syndrome that names no column");
      errors++;
    end
    foreach (slot_in_use[i]) slot_in_use[i] = 1'b0;

    #100000;
    @(posedge clk_sram) rst_por <= 3'b000;
    @(posedge clk_sram) rst_sram <= 3'b000;

    // the three copies of the core reset are released a clock apart
    @(posedge clk_core) rst_core <= 3'b110;
    @(posedge clk_core) rst_core <= 3'b100;
    @(posedge clk_core) rst_core <= 3'b000;

    // power-on walk of the whole SRAM, then the bitmap is ready
    while (!majority(ready)) @(posedge clk_core);
    $display("ready after %0t ps (%0d core clocks)", $time, core_cycle);

    // a single error that shows the offered slot 0 free in bitmap word 0, which the allocator reads next
    // bit k of a 36-bit row r of the EBR model sits at array index 36 r + k
    while (dut.manager.copy_a.state.offer_count != 3'(buf_pkg::OFFERS) ||
           dut.manager.copy_a.state.op_state != buf_pkg::OP_IDLE) @(posedge clk_core);
    dut.manager.bitmap.column[0].tile.tile.array[0] = !dut.manager.bitmap.column[0].tile.tile.array[0];

    // more slots held at once than two bitmap words have, so the allocator moves past full words, then all released
    begin
      logic [14:0] held [$];
      for (int i = 0; i < 70; i++) begin
        take_slot();
        held.push_back(taken_slot);
      end
      if (held[69][14:6] == 9'd0) begin
        $display("ERROR 70 slots taken from bitmap word 0");
        errors++;
      end
      foreach (held[i]) begin
        release_queue.push_back(code15(held[i]));
        slot_in_use[held[i]] = 1'b0;
        slots_held--;
      end
      while (release_queue.size() != 0) @(posedge clk_core);
    end

    // one bit of the slot count of copy b flips, and the vote repairs it on the next clock
    @(negedge clk_core);
    dut.manager.copy_b.state.slots_in_use[3] = !dut.manager.copy_b.state.slots_in_use[3];
    copy_b_flipped = 1'b1;
    repeat (4) @(posedge clk_core);
    if (!copy_b_seen) begin
      $display("ERROR the flip in copy b was not reported as a voter disagreement");
      errors++;
    end

    if (sram.writes < 64'd1048576) begin
      $display("ERROR only %0d words written before ready", sram.writes);
      errors++;
    end

    tag = 1;
    for (int n = 0; n < SLOTS_TO_SEND; n++) begin
      take_slot();
      slot = taken_slot;
      words = 1 + $urandom_range(31);
      payload.delete();
      for (int i = 0; i < words; i++) payload.push_back(code64({$urandom, $urandom}));

      // a word whose address has a double error is discarded, and its slot is then written as usual
      if (n == 20) begin
        write_address_queue.push_back(code24({4'd0, slot, 5'd0}) ^ 30'h3);
        write_data_queue.push_back(code64({$urandom, $urandom}));
      end

      // three flipped bits with an odd syndrome that names no column are a double error too
      if (n == 30) begin
        write_address_queue.push_back(code24({4'd0, slot, 5'd0}) ^ ADDRESS_TRIPLE);
        write_data_queue.push_back(code64({$urandom, $urandom}));
      end

      // one, two or three chunks, with gaps between them
      first_word = 0;
      while (first_word < words) begin
        int chunk;
        chunk = 1 + $urandom_range(words - first_word - 1);
        if (n % 3 == 0) chunk = words - first_word;
        for (int i = first_word; i < first_word + chunk; i++) begin
          // one address with a single error, which is corrected
          if (n == 25 && i == words - 1) write_address_queue.push_back(code24({4'd0, slot, 5'(i)}) ^ 30'h80);
          else write_address_queue.push_back(code24({4'd0, slot, 5'(i)}));
          write_data_queue.push_back(payload[i]);
        end
        first_word += chunk;
        repeat ($urandom_range(6)) @(posedge clk_core);
      end
      while (write_address_queue.size() != 0) @(posedge clk_core);
      repeat ($urandom_range(20)) @(posedge clk_core);

      // one payload word gets a single error in the SRAM before its first send
      if (n == 40) begin
        repeat (200) @(posedge clk_core);
        flipped_read_address = {slot, 5'(words - 1)};
        sram.flip(flipped_read_address, 63);
      end

      expect_data(tag, slot, words, 10'(n * 7), 24'(n * 1000 + 5), 8'(n), n[0], 1'b0, payload);
      push_send(tag, slot, words, 10'(n * 7), 24'(n * 1000 + 5), 8'(n), n[0], 1'b0, n * 3);
      slot_of_tag[tag] = slot;
      tag++;

      // every fourth slot is sent again under a new tag before it is freed
      if (n % 4 == 1) begin
        expect_data(tag, slot, words, 10'(n * 7), 24'(n * 1000 + 5), 8'(n), n[0], 1'b1, payload);
        push_send(tag, slot, words, 10'(n * 7), 24'(n * 1000 + 5), 8'(n), n[0], 1'b1, n * 3 + 200);
        tag++;
      end

      // control frames now and then
      if (n % 5 == 2) begin
        record_t control;
        logic [1:0] port;
        port = 2'($urandom_range(3));
        control.words.delete();
        control.words.push_back(code64({8'hA5, 36'd0, 2'd1, 6'd0, 12'd0}));
        for (int i = 0; i < 3; i++) control.words.push_back(code64({$urandom, $urandom}));
        control_expected.push_back(control);
        control_queue.push_back('{words: control.words[1:3]});
        control_port_queue.push_back(port);
      end

      // every port down for 40 us, so that records wait in their regions for a port
      if (n == 130) fork
        begin
          port_up = '0;
          repeat (40) @(now_us);
          port_up = {3{4'b1111}};
        end
      join_none

      // a port FIFO emptied by a reset of its other side in the middle of a record
      if (n == 20 || n == 50 || n == 80 || n == 110) fork flush_in_gap(); join_none

      // a slot released before any send
      if (n % 10 == 3) begin
        take_slot();
        released_slot = taken_slot;
        release_queue.push_back(code15(released_slot));
        slot_in_use[released_slot] = 1'b0;
        slots_held--;
      end

      // sram resets in the middle of the traffic, at different points of the bursts
      // the last one waits for a write burst, so that both kinds of burst are cut whatever the timing
      if (n == 60 || n == 90 || n == 120 || n == 140) begin
        repeat (n / 30) @(posedge clk_sram);
        if (n == 140) begin
          for (int i = 0; i < 20000 && dut.controller.copy_a.state.fsm != buf_pkg::SRAM_WRITE; i++) @(posedge clk_sram);
          if (dut.controller.copy_a.state.fsm != buf_pkg::SRAM_WRITE) begin
            $display("ERROR no write burst seen for the sram reset");
            errors++;
          end
        end
        rst_sram <= 3'b111;
        $display("sram reset at %0t ps with %0d commands and %0d words not confirmed, state %0d", $time,
                 6'(dut.manager.copy_a.state.entry_head - dut.controller.copy_a.state.entry_done),
                 10'(dut.manager.copy_a.state.data_head - dut.controller.copy_a.state.data_done),
                 dut.controller.copy_a.state.fsm);
        repeat (4 + n / 10) @(posedge clk_sram);
        // the copies of one reset are released a clock apart
        if (n == 90) begin
          rst_sram <= 3'b011;
          @(posedge clk_sram) rst_sram <= 3'b001;
          @(posedge clk_sram);
        end
        rst_sram <= 3'b000;
        sram_resets++;
      end

      // free the slots whose records have all left
      done_tags.delete();
      foreach (slot_of_tag[t]) if (!data_expected.exists(t) && !data_expected.exists(t + 1)) done_tags.push_back(t);
      foreach (done_tags[i]) begin
        push_free(slot_of_tag[done_tags[i]]);
        slot_in_use[slot_of_tag[done_tags[i]]] = 1'b0;
        slots_held--;
        slot_of_tag.delete(done_tags[i]);
      end
    end

    // drain everything
    for (int wait_cycles = 0; wait_cycles < 20000 && (data_expected.size() != 0 || control_expected.size() != 0);
         wait_cycles++) begin
      @(posedge clk_core);
    end
    // the decoded slot of a FREE flips in the data path register while the copies could take it, so the copies
    // must wait for the register to reload instead of freeing another slot
    begin
      int first_tag;
      logic flipped;
      first_tag = -1;
      foreach (slot_of_tag[t]) if (first_tag < 0) first_tag = t;
      push_free(slot_of_tag[first_tag]);
      slot_in_use[slot_of_tag[first_tag]] = 1'b0;
      slots_held--;
      slot_of_tag.delete(first_tag);
      flipped = 1'b0;
      for (int i = 0; i < 2000 && !flipped; i++) begin
        @(negedge clk_core);
        if (majority(command_valid) && !command_data[0] && dut.manager.copy_a.pipe.command_settled &&
            dut.manager.copy_a.state.op_state == buf_pkg::OP_IDLE && !dut.manager.copy_a.state.init_walk) begin
          dut.manager.command_fields.slot[2] = !dut.manager.command_fields.slot[2];
          flipped = 1'b1;
        end
      end
      if (!flipped) begin
        $display("ERROR the FREE never reached the copies");
        errors++;
      end
      while (command_queue.size() != 0) @(posedge clk_core);
    end
    foreach (slot_of_tag[t]) begin
      push_free(slot_of_tag[t]);
      slot_in_use[slot_of_tag[t]] = 1'b0;
      slots_held--;
    end
    double_freed = slot;
    push_free(double_freed);

    // with the traffic over, a word two scrub bursts ahead gets a single error and the scrub corrects it
    scrub_slot = dut.controller.copy_a.state.scrub_burst + 15'd2;
    flipped_scrub_address = {scrub_slot, 5'd9};
    scrub_word = sram.memory[flipped_scrub_address];
    sram.flip(flipped_scrub_address, 17);
    // three bits of another word of that burst, which the scrub must report as uncorrectable
    triple_scrub_address = {scrub_slot, 5'd11};
    for (int i = 0; i < 72; i++) if (SCRUB_TRIPLE[i]) sram.flip(triple_scrub_address, i);
    repeat (9600) @(posedge clk_core);

    // a core reset in the middle of a write burst, which must complete the writes already at the pins,
    // then one slot through the restarted unit
    begin
      logic [71:0] last_payload [$];
      int waited;
      take_slot();
      slot = taken_slot;
      for (int i = 0; i < 32; i++) begin
        last_payload.push_back(code64({$urandom, $urandom}));
        write_address_queue.push_back(code24({4'd0, slot, 5'(i)}));
        write_data_queue.push_back(last_payload[i]);
      end
      for (int i = 0; i < 20000 && dut.controller.copy_a.state.fsm != buf_pkg::SRAM_WRITE; i++) @(posedge clk_sram);
      if (dut.controller.copy_a.state.fsm != buf_pkg::SRAM_WRITE) begin
        $display("ERROR no write burst seen for the core reset");
        errors++;
      end
      repeat (3) @(posedge clk_sram);
      $display("core reset at %0t ps in sram state %0d with %0d words not confirmed", $time,
               dut.controller.copy_a.state.fsm,
               10'(dut.manager.copy_a.state.data_head - dut.controller.copy_a.state.data_done));
      rst_core <= 3'b111;
      write_address_queue.delete();
      write_data_queue.delete();
      repeat (20) @(posedge clk_core);
      rst_core <= 3'b000;
      foreach (slot_in_use[i]) slot_in_use[i] = 1'b0;
      slots_held = 0;
      waited = 0;
      while (!majority(ready) && waited < 100000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!majority(ready)) begin
        $display("ERROR not ready after the core reset");
        errors++;
      end
      $display("ready %0d core clocks after the core reset", waited);

      take_slot();
      slot = taken_slot;
      payload.delete();
      for (int i = 0; i < 7; i++) begin
        payload.push_back(code64({$urandom, $urandom}));
        write_address_queue.push_back(code24({4'd0, slot, 5'(i)}));
        write_data_queue.push_back(payload[i]);
      end
      while (write_address_queue.size() != 0) @(posedge clk_core);
      expect_data(4000, slot, 7, 10'h3F0, 24'hABCDEF, 8'h5C, 1'b1, 1'b0, payload);
      push_send(4000, slot, 7, 10'h3F0, 24'hABCDEF, 8'h5C, 1'b1, 1'b0, 3000);
      for (int i = 0; i < 5000 && data_expected.exists(4000); i++) @(posedge clk_core);
      push_free(slot);
      slot_in_use[slot] = 1'b0;
      slots_held--;
      while (command_queue.size() != 0) @(posedge clk_core);
      repeat (100) @(posedge clk_core);
    end

    if (data_expected.size() != 0) begin
      $display("ERROR %0d DATA records never arrived", data_expected.size());
      errors++;
    end
    if (control_expected.size() != 0) begin
      $display("ERROR %0d control records never arrived", control_expected.size());
      errors++;
    end
    // an idle allocator holds its queue of offered slots full
    if (32'(slots_in_use[0]) != 32'(slots_held) + 32'(majority(free_slot_valid)) * 32'(buf_pkg::OFFERS)) begin
      $display("ERROR slots in use %0d, expected %0d", slots_in_use[0],
               slots_held + 32'(majority(free_slot_valid)) * 32'(buf_pkg::OFFERS));
      errors++;
    end
    if (sram_reports == 0) begin
      $display("ERROR the corrected SRAM read was not reported");
      errors++;
    end
    if (scrub_reports == 0 || sram.memory[flipped_scrub_address] != scrub_word) begin
      $display("ERROR the scrub did not correct %05x (reports %0d, word %018x)", flipped_scrub_address,
               scrub_reports, sram.memory[flipped_scrub_address]);
      errors++;
    end
    if (bitmap_reports != 1) begin
      $display("ERROR the bitmap upset was reported %0d times", bitmap_reports);
      errors++;
    end
    if (address_reports[0] != 1 || address_reports[1] != 1) begin
      $display("ERROR write address upsets reported %0d single and %0d double times, expected once each",
               address_reports[0], address_reports[1]);
      errors++;
    end
    if (address_reports[2] != 1) begin
      $display("ERROR the three-bit write address upset was reported %0d times as uncorrectable, expected once",
               address_reports[2]);
      errors++;
    end
    if (scrub_triple_reports == 0) begin
      $display("ERROR the three-bit scrub upset at %05x was not reported as uncorrectable", triple_scrub_address);
      errors++;
    end
    if (double_free_reports != 1) begin
      $display("ERROR double free reported %0d times", double_free_reports);
      errors++;
    end
    if (ages_checked == 0 || ages_after_wait == 0) begin
      $display("ERROR ages checked on %0d records, %0d of them after a wait of 20 us or more", ages_checked,
               ages_after_wait);
      errors++;
    end
    if (flushes != 4 || flushed_records < flushes || aborted_records < flushes) begin
      $display("ERROR %0d port flushes, %0d records lost to them, %0d aborted", flushes, flushed_records,
               aborted_records);
      errors++;
    end
    if (voter_reports != 0) begin
      $display("ERROR voter disagreement in %0d clocks", voter_reports);
      errors++;
    end
    errors += other_reports + sram.errors;

    $display("records %0d DATA, %0d control, %0d aborted; sram words written %0d, read %0d", records_received,
             control_received, aborted_records, sram.writes, sram.reads);
    $display("port flushes %0d, records lost to them %0d", flushes, flushed_records);
    $display("ages checked %0d, %0d of them after a wait of 20 us or more", ages_checked, ages_after_wait);
    $display("upset reports: sram read %0d, scrub %0d, bitmap %0d, double free %0d", sram_reports, scrub_reports,
             bitmap_reports, double_free_reports);
    $display("three-bit upsets reported uncorrectable: write address %0d, scrub %0d", address_reports[2],
             scrub_triple_reports);
    $display("command entries checked %0d", entries_checked);
    if (errors == 0) $display("PASS tb_nic_buf");
    else $display("FAIL tb_nic_buf with %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd12000000000);
    $display("FAIL tb_nic_buf: time-out");
    $finish;
  end

endmodule
