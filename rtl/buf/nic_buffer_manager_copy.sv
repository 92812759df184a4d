(* keep_hierarchy *)
module nic_buffer_manager_copy
  import buf_pkg::*;
#(
  // the producers' outputs are combinational in their copies, so each copy takes its own
  parameter int COPY = 0
) (
  input  logic                                clk_core,
  input  logic                                rst_core,

  input  core_state_t [2:0]                   state_all,
  output core_state_t                         state,
  output core_pipe_t                          pipe,
  output core_datapath_t                      datapath,
  input  logic [2:0]                          parity_all,
  output logic                                upset,

  // sram side pointers and status, three copies in sram clock
  input  logic [2:0][ENTRY_PTR_W-1:0]         entry_done_gray,
  input  logic [2:0][RING_PTR_W-1:0]          data_done_gray,
  input  logic [2:0][READ_COUNT_W-1:0]        reads_done_gray,
  input  logic [2:0]                          initialised,

  // checked and searched bitmap word of the operation
  input  bitmap_fields_t                      bitmap_fields,

  // free slot stream to the packetizer
  output logic                                free_slot_valid,
  input  logic [2:0]                          free_slot_ready,

  // slot writes and slot releases from the packetizer
  input  logic [2:0]                          write_valid,
  output logic                                write_ready,
  input  logic [ADDRESS_CODE_W-1:0]           write_address,
  input  logic [ADDRESS_CODE_W-1:0]           next_address,
  input  logic [2:0]                          release_valid,
  output logic                                release_ready,
  input  release_fields_t                     release_fields,

  // send and free commands from the tag engine, the fields a copy decides on come from the data path
  input  logic [2:0]                          command_valid,
  output logic                                command_ready,
  input  command_fields_t                     command_fields,

  // control frames from the duplicate filter
  input  logic [2:0]                          control_valid,
  output logic                                control_ready,
  input  logic [2:0][1:0]                     control_port,

  // transmit FIFOs of the ports
  input  logic [2:0][PORTS-1:0]               port_up,
  input  logic [2:0][PORTS-1:0]               port_enable,
  input  logic [PORTS-1:0][2:0]               record_ready,
  input  logic [PORTS-1:0][2:0][LEVEL_W-1:0]  record_level,
  output logic [PORTS-1:0]                    record_valid,
  output logic [PORTS-1:0]                    record_commit,
  output logic [PORTS-1:0]                    record_abort,

  // slot accounting errors
  output logic                                slot_error
);

  // own state, voted over the three copies
  core_state_t voted, next;
  core_pipe_t  pipe_next;

  tmr_vote #(.WIDTH($bits(core_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // every copy registers the parity of its own state, and the odd one out has taken an upset
  assign upset = pipe.parity ^ ((parity_all[0] & parity_all[1]) | (parity_all[0] & parity_all[2]) |
                                (parity_all[1] & parity_all[2]));

  // sram side pointers, each copy synchronizes all three and votes
  localparam int SYNC_W = ENTRY_PTR_W + RING_PTR_W + READ_COUNT_W + 1;
  logic [2:0][SYNC_W-1:0] sram_sync;
  logic [SYNC_W-1:0]      sram_voted;

  for (genvar i = 0; i < 3; i++) begin : sram_synchronizer
    sync_bits #(.WIDTH(SYNC_W), .STAGES(2)) pointers (
      .clk(clk_core),
      .rst(rst_core),
      .in({entry_done_gray[i], data_done_gray[i], reads_done_gray[i], initialised[i]}),
      .out(sram_sync[i])
    );
  end

  tmr_vote #(.WIDTH(SYNC_W)) sram_vote (
    .a(sram_sync[0]),
    .b(sram_sync[1]),
    .c(sram_sync[2]),
    .y(sram_voted)
  );

  logic [ENTRY_PTR_W-1:0]  entry_done;
  logic [RING_PTR_W-1:0]   data_done;
  logic [READ_COUNT_W-1:0] reads_done;

  assign entry_done = entry_from_gray(sram_voted[SYNC_W-1 -: ENTRY_PTR_W]);
  assign data_done = ring_from_gray(sram_voted[READ_COUNT_W+RING_PTR_W:READ_COUNT_W+1]);
  assign reads_done = count_from_gray(sram_voted[READ_COUNT_W:1]);

  // ports that can take a record, and the least filled of them, lowest number on a tie
  // an eligible port holds at most 36 words, a limit written out so that it needs no carry chain,
  // and six bits of its level are compared
  logic [PORTS-1:0]      eligible, writable;
  logic [PORTS-1:0][5:0] level;

  for (genvar p = 0; p < PORTS; p++) begin : port_inputs
    assign writable[p] = record_ready[p][COPY];
    assign level[p] = record_level[p][COPY][5:0];
    assign eligible[p] = port_up[COPY][p] && port_enable[COPY][p] && writable[p] &&
                         record_level[p][COPY][9:6] == '0 &&
                         (!level[p][5] || level[p][4:3] == '0 && (!level[p][2] || level[p][1:0] == '0));
  end

  logic [1:0] pick_low, pick_high, least_port;
  logic [5:0] level_low, level_high;
  logic       any_low, any_high, any_eligible;

  always @* begin
    pick_low = !eligible[1] || eligible[0] && level[0] <= level[1] ? 2'd0 : 2'd1;
    pick_high = !eligible[3] || eligible[2] && level[2] <= level[3] ? 2'd2 : 2'd3;
    level_low = level[pick_low];
    level_high = level[pick_high];
    any_low = eligible[0] || eligible[1];
    any_high = eligible[2] || eligible[3];
    least_port = !any_high || any_low && level_low <= level_high ? pick_low : pick_high;
    any_eligible = any_low || any_high;
  end

  // the streams arrive decoded, checked by their parity
  logic command_ok, release_ok, bitmap_ok;

  assign command_ok = !(^command_fields);
  assign release_ok = !(^release_fields);
  assign bitmap_ok = !(^bitmap_fields);

  // ring occupancy below 508 words and 28 entries, registered with a margin for the write in flight
  // and the write of the next clock
  logic [RING_PTR_W-1:0]  data_used;
  logic [ENTRY_PTR_W-1:0] entry_used;

  assign data_used = voted.data_head - data_done;
  assign entry_used = voted.entry_head - entry_done;

  logic unused;
  assign unused = ^{data_used[1:0], entry_used[1:0]};

  logic               take_write, take_offer, push_offer, close_burst, continue_burst;
  logic               free_region, can_build, send_waiting, start_send, start_control;
  logic               take_free, port_claimed, head_ready, head_control, read_issue;
  logic               command_busy, command_present, send_present, release_present, drop_command;
  logic [1:0]         start_port;
  logic [5:0]         head_words;
  logic [1:0]         slots_change;
  logic               scan_step, scrub_step, record_done, build_done;

  // iverilog takes a variable index only into a plain vector, so the record arrays leave the struct here
  logic [RECORDS-1:0][5:0] words_voted, words_next;
  logic [RECORDS-1:0][1:0] ports_voted, ports_next;

  assign words_voted = voted.record_words;
  assign ports_voted = voted.record_port;

  always @* begin
    next = voted;
    scan_step = 1'b0;
    scrub_step = 1'b0;
    record_done = 1'b0;
    words_next = words_voted;
    ports_next = ports_voted;
    pipe_next = '0;
    datapath = '0;

    slot_error = 1'b0;
    command_ready = 1'b0;
    control_ready = 1'b0;
    release_ready = 1'b0;

    pipe_next.sram_ready = sram_voted[0];
    pipe_next.data_room = !data_used[9] && !(&data_used[8:2]);
    pipe_next.entry_room = !entry_used[5] && !(&entry_used[4:2]);
    pipe_next.entry_gray = entry_to_gray(voted.entry_head);
    pipe_next.parity = ^state;

    // words written in the clock before count now
    next.data_head = voted.data_head + RING_PTR_W'(pipe.ring_write);
    next.entry_head = voted.entry_head + ENTRY_PTR_W'(pipe.entry_write);

    // an entry is encoded in the clock after its decision and written in the clock after that
    pipe_next.entry_write = pipe.entry_build;

    // bitmap walk after reset on the scrub position, zero codewords mark every slot free
    if (voted.init_walk) begin
      pipe_next.bitmap_write = 1'b1;
      pipe_next.bitmap_clear = 1'b1;
      next.op_word = voted.scrub_word;
      scrub_step = 1'b1;
      if (&voted.scrub_word) next.init_walk = 1'b0;
    end

    // one scrub read every 512 clocks, so a pass over the bitmap takes 6.6 ms
    next.scrub_timer = voted.scrub_timer + 1'b1;
    if (&voted.scrub_timer) next.scrub_due = 1'b1;

    // offered slots, taken at the head and pushed after the write of their bit
    take_offer = voted.offer_count != '0 && free_slot_ready[COPY];
    push_offer = voted.op_state == OP_WRITE && voted.op == OP_ALLOC && voted.op_apply;
    next.offer_head = voted.offer_head + 2'(take_offer);
    next.offer_tail = voted.offer_tail + 2'(push_offer);
    next.offer_count = voted.offer_count + 3'(push_offer) - 3'(take_offer);
    datapath.offer_load = push_offer;

    // free, release, allocation and scrub through one path, one operation at a time
    slots_change = 2'b00;
    command_busy = voted.building && !voted.build_control;
    // the decoded fields follow their stream a clock later
    command_present = command_valid[COPY] && pipe.command_settled && command_ok;
    // a waiting SEND holds off the slot writes on its kind without the parity check, because a wrong kind
    // only holds off or lets through the writes of one clock, and the SEND itself starts on a checked word
    send_present = command_valid[COPY] && pipe.command_settled;
    release_present = release_valid[COPY] && pipe.release_settled && release_ok;
    take_free = 1'b0;
    case (voted.op_state)
      OP_IDLE: begin
        if (!voted.init_walk) begin
          next.op_retried = 1'b0;
          if (command_present && !command_busy && !command_fields.double_error && !command_fields.outstanding) begin
            take_free = 1'b1;
            next.op = OP_FREE;
            {next.op_word, next.op_bit} = command_fields.slot;
            next.op_state = OP_READ;
          end else if (release_present) begin
            release_ready = 1'b1;
            if (!release_fields.double_error) begin
              next.op = OP_RELEASE;
              {next.op_word, next.op_bit} = release_fields.slot;
              next.op_state = OP_READ;
            end
          end else if (voted.offer_count != 3'(OFFERS) && pipe.sram_ready) begin
            next.op = OP_ALLOC;
            next.op_word = voted.scan_word;
            next.op_state = OP_READ;
          end else if (voted.scrub_due) begin
            next.op = OP_SCRUB;
            next.op_word = voted.scrub_word;
            next.op_state = OP_READ;
            next.scrub_due = 1'b0;
            scrub_step = 1'b1;
          end
          pipe_next.bitmap_read = next.op_state == OP_READ;
        end
      end

      OP_READ: next.op_state = OP_WAIT;

      OP_WAIT: next.op_state = OP_CHECK;

      OP_CHECK: next.op_state = OP_DECIDE;

      OP_DECIDE: begin
        next.op_state = OP_WRITE;
        next.op_apply = 1'b0;
        if (!bitmap_ok) begin
          next.op_state = OP_DECIDE;
        end else if ((bitmap_fields.single_error || bitmap_fields.double_error) &&
                     (bitmap_fields.double_error || voted.op_retried)) begin
          // an uncorrectable word is left alone, and the allocator moves past it
          scan_step = voted.op == OP_ALLOC;
        end else if (bitmap_fields.single_error) begin
          // the corrected word is written back and the operation is repeated on it, once
          pipe_next.bitmap_write = 1'b1;
          next.op_retried = 1'b1;
        end else begin
          case (voted.op)
            OP_ALLOC: begin
              if (bitmap_fields.full) begin
                scan_step = 1'b1;
              end else begin
                next.op_bit = bitmap_fields.free_bit;
                next.op_apply = 1'b1;
                pipe_next.bitmap_write = 1'b1;
                slots_change = 2'b01;
              end
            end
            OP_FREE, OP_RELEASE: begin
              if (!bitmap_fields.bit_set) begin
                slot_error = 1'b1;
              end else begin
                next.op_apply = 1'b1;
                pipe_next.bitmap_write = 1'b1;
                slots_change = 2'b11;
              end
            end
            default: ;
          endcase
        end
      end

      default: begin
        next.op_state = OP_IDLE;
        if (pipe.bitmap_write && !voted.op_apply && voted.op != OP_SCRUB) begin
          next.op_state = OP_READ;
          pipe_next.bitmap_read = 1'b1;
        end
      end
    endcase

    next.slots_in_use = voted.slots_in_use + {{14{slots_change[1]}}, slots_change};

    // records, built into a free region and sent from the oldest
    free_region = voted.record_count + RECORD_PTR_W'(voted.building) != (RECORD_PTR_W+1)'(RECORDS);
    can_build = !voted.init_walk && !voted.building && free_region;
    send_waiting = send_present && !command_fields.double_error && command_fields.outstanding && can_build &&
                   pipe.entry_room;
    start_send = send_waiting && command_ok && !voted.burst_open && (!voted.prefer_control || !control_valid[COPY]);
    start_control = can_build && control_valid[COPY] && !start_send;

    // a descriptor with a double error is dropped, because neither its slot nor its kind can be trusted
    drop_command = !voted.init_walk && command_present && !command_busy && command_fields.double_error;
    if (drop_command || take_free) command_ready = 1'b1;

    if (start_send || start_control) begin
      next.building = 1'b1;
      next.build_control = start_control;
      next.prefer_control = start_send;
      words_next[voted.record_tail] = start_control ? 6'd0 : 6'(command_fields.words_minus_one) + 6'd1;
      ports_next[voted.record_tail] = control_port[COPY];
    end

    // the data path loads the header word of each step, and the word is written in the clock after
    if (voted.building) begin
      pipe_next.buffer_enable = 1'b1;
      pipe_next.buffer_write = 1'b1;
      pipe_next.buffer_address = {voted.record_tail, 4'd0, voted.build_step};
      if (voted.build_step == 2'd3) begin
        next.building = 1'b0;
        if (voted.build_control) control_ready = 1'b1;
        else command_ready = 1'b1;
      end
    end

    // the read command of a send follows every write command placed before it
    if (start_send) begin
      pipe_next.entry_build = 1'b1;
      pipe_next.entry_build_read = 1'b1;
    end

    // slot writes gathered into bursts of consecutive words
    write_ready = !voted.init_walk && !send_waiting && pipe.data_room && pipe.entry_room;
    take_write = write_ready && write_valid[COPY];
    // a word continues the burst when its codeword is the one that the data path expects next, which a word
    // with an error never is
    continue_burst = voted.burst_open && write_address == next_address;
    close_burst = 1'b0;

    if (take_write) begin
      close_burst = voted.burst_open && !continue_burst;
      pipe_next.ring_write = 1'b1;
      datapath.ring_load = 1'b1;
      next.burst_idle = '0;
      if (continue_burst) begin
        next.burst_words = voted.burst_words + 1'b1;
      end else begin
        next.burst_open = 1'b1;
        next.burst_words = '0;
        datapath.start_load = 1'b1;
      end
    end else if (voted.burst_open) begin
      next.burst_idle = voted.burst_idle + 1'b1;
      if (voted.burst_idle == 2'(BURST_IDLE_CLOSE - 1) || send_waiting) begin
        close_burst = 1'b1;
        next.burst_open = 1'b0;
      end
    end

    if (close_burst) begin
      pipe_next.entry_build = 1'b1;
      pipe_next.entry_build_words = voted.burst_words;
    end

    // the oldest record goes out once its words are in its region, to the least filled port
    // a control frame goes to its own port when that port can take it
    head_words = words_voted[voted.record_head];
    head_control = head_words == 6'd0;
    head_ready = voted.record_count != '0 && (head_control || reads_done != voted.reads_started);
    start_port = head_control && eligible[ports_voted[voted.record_head]] ? ports_voted[voted.record_head]
                                                                          : least_port;
    port_claimed = voted.building;
    read_issue = voted.send_state == SEND_READ && !port_claimed;

    case (voted.send_state)
      SEND_IDLE: begin
        if (head_ready && any_eligible) begin
          next.send_state = SEND_READ;
          next.send_index = '0;
          next.send_port = start_port;
          next.send_broken = 1'b0;
        end
      end

      SEND_READ: begin
        if (read_issue) begin
          pipe_next.buffer_enable = 1'b1;
          pipe_next.buffer_address = {voted.record_head, voted.send_index};
          next.send_index = voted.send_index + 1'b1;
          // the age goes into the last header word of a DATA record on its way to the port
          pipe_next.buffer_stamp = voted.send_index == 6'd3 && !head_control;
          if (voted.send_index == head_words + 6'd3) begin
            pipe_next.buffer_last = 1'b1;
            next.send_state = SEND_DRAIN;
            record_done = 1'b1;
          end
        end
      end

      default: begin
        if (pipe.record_commit || pipe.record_abort) next.send_state = SEND_IDLE;
      end
    endcase

    // the step of the build wraps to zero after the last header word
    build_done = voted.building && voted.build_step == 2'd3;
    next.build_step = voted.build_step + 2'(voted.building);
    next.record_tail = voted.record_tail + RECORD_PTR_W'(build_done);
    next.record_head = voted.record_head + RECORD_PTR_W'(record_done);
    next.reads_started = voted.reads_started + READ_COUNT_W'(record_done && !head_control);
    next.record_count = voted.record_count + (RECORD_PTR_W+1)'(build_done) - (RECORD_PTR_W+1)'(record_done);
    next.scan_word = voted.scan_word + WORD_W'(scan_step);
    next.scrub_word = voted.scrub_word + WORD_W'(scrub_step);

    // record words leave the read buffer two clocks after their read
    pipe_next.word_valid = pipe.buffer_enable && !pipe.buffer_write;
    pipe_next.word_last = pipe.buffer_last;
    pipe_next.word_stamp = pipe.buffer_stamp;
    pipe_next.record_valid = pipe.word_valid;
    pipe_next.record_last = pipe.word_last;

    // a port FIFO is never full while a record goes to it, because a record starts only below 37 words of 512,
    // so a port that is not ready in any clock of the record was emptied by a reset of either side, perhaps
    // between two words, and the record is aborted
    if (voted.send_state != SEND_IDLE && !writable[voted.send_port]) next.send_broken = 1'b1;
    pipe_next.record_commit = pipe.record_valid && pipe.record_last && !next.send_broken;
    pipe_next.record_abort = pipe.record_valid && pipe.record_last && next.send_broken;

    next.record_words = words_next;
    next.record_port = ports_next;
    pipe_next.command_settled = command_valid[COPY] && !command_ready;
    pipe_next.release_settled = release_valid[COPY] && !release_ready;
    datapath.command_report = drop_command || take_free || start_send;
    datapath.release_report = release_ready;
  end

  // a reset marks every slot free and starts the bitmap walk
  function automatic core_state_t reset_state();
    core_state_t value;
    value = '0;
    value.init_walk = 1'b1;
    return value;
  endfunction

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state <= reset_state();
      pipe <= '0;
    end else begin
      state <= next;
      pipe <= pipe_next;
    end
  end

  assign free_slot_valid = state.offer_count != '0;

  for (genvar p = 0; p < PORTS; p++) begin : record_outputs
    assign record_valid[p] = pipe.record_valid && state.send_port == 2'(p);
    assign record_commit[p] = pipe.record_commit && state.send_port == 2'(p);
    assign record_abort[p] = pipe.record_abort && state.send_port == 2'(p);
  end

endmodule
