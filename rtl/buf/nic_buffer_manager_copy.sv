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
  output core_datapath_t                      datapath,
  output logic                                upset,

  // sram side pointers and status, three copies in sram clock
  input  logic [2:0][ENTRY_PTR_W-1:0]         entry_done_gray,
  input  logic [2:0][RING_PTR_W-1:0]          data_done_gray,
  input  logic [2:0]                          initialised,

  // slot bitmap read port
  input  logic [CODE_W-1:0]                   bitmap_data,

  // free slot stream to the packetizer
  output logic                                free_slot_valid,
  input  logic [2:0]                          free_slot_ready,

  // slot writes and slot releases from the packetizer
  input  logic [2:0]                          write_valid,
  output logic                                write_ready,
  input  logic [ADDRESS_CODE_W-1:0]           write_address,
  input  logic [2:0]                          release_valid,
  output logic                                release_ready,
  input  logic [SLOT_CODE_W-1:0]              release_data,

  // send and free commands from the tag engine
  input  logic [2:0]                          command_valid,
  output logic                                command_ready,
  input  logic [COMMAND_W-1:0]                command_data,

  // control frames from the duplicate filter
  input  logic [2:0]                          control_valid,
  output logic                                control_ready,
  input  logic [2:0][1:0]                     control_port,

  // read buffer
  input  logic [2:0]                          read_valid,
  output logic                                read_ready,

  // transmit FIFOs of the ports
  input  logic [2:0][PORTS-1:0]               port_up,
  input  logic [2:0][PORTS-1:0]               port_enable,
  input  logic [PORTS-1:0][2:0]               record_ready,
  input  logic [PORTS-1:0][2:0][LEVEL_W-1:0]  record_level,
  output logic [PORTS-1:0]                    record_valid,
  output logic [PORTS-1:0]                    record_commit,
  output logic [PORTS-1:0]                    record_abort,

  // slot accounting errors and stream upsets
  output logic                                slot_error,
  output logic                                slot_error_double_free,
  output logic [SLOT_W-1:0]                   slot_error_slot,
  output logic                                stream_upset,
  output logic                                stream_double,
  output logic [7:0]                          stream_syndrome
);

  // lowest clear bit of a bitmap word, searched in groups of four so that the encoder stays shallow
  function automatic logic [1:0] first_clear4(logic [2:0] value);
    if (!value[0]) return 2'd0;
    if (!value[1]) return 2'd1;
    if (!value[2]) return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [5:0] first_clear64(logic [63:0] value);
    logic [15:0]      full4;
    logic [15:0][1:0] index4;
    logic [2:0]       full16;
    logic [3:0][3:0]  index16;
    logic [1:0]       group16, group4;
    for (int i = 0; i < 16; i++) begin
      full4[i] = &value[i*4 +: 4];
      index4[i] = first_clear4(value[i*4 +: 3]);
    end
    for (int i = 0; i < 3; i++) full16[i] = &full4[i*4 +: 4];
    for (int i = 0; i < 4; i++) begin
      group4 = first_clear4(full4[i*4 +: 3]);
      index16[i] = {group4, index4[i*4 + int'(group4)]};
    end
    group16 = first_clear4(full16);
    return {group16, index16[group16]};
  endfunction

  // own state, voted over the three copies
  core_state_t voted, next;

  tmr_vote #(.WIDTH($bits(core_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // a single upset flips one bit, so the parity of the difference shows it
  assign upset = ^state ^ ^voted;

  // sram side pointers, each copy synchronizes all three and votes
  localparam int SYNC_W = ENTRY_PTR_W + RING_PTR_W + 1;
  logic [2:0][SYNC_W-1:0] sram_sync;
  logic [SYNC_W-1:0]      sram_voted;

  for (genvar i = 0; i < 3; i++) begin : sram_synchronizer
    sync_bits #(.WIDTH(SYNC_W), .STAGES(2)) pointers (
      .clk(clk_core),
      .rst(rst_core),
      .in({entry_done_gray[i], data_done_gray[i], initialised[i]}),
      .out(sram_sync[i])
    );
  end

  tmr_vote #(.WIDTH(SYNC_W)) sram_vote (
    .a(sram_sync[0]),
    .b(sram_sync[1]),
    .c(sram_sync[2]),
    .y(sram_voted)
  );

  logic [ENTRY_PTR_W-1:0] entry_done;
  logic [RING_PTR_W-1:0]  data_done;
  logic                   sram_initialised;

  assign entry_done = entry_from_gray(sram_voted[SYNC_W-1 -: ENTRY_PTR_W]);
  assign data_done = ring_from_gray(sram_voted[RING_PTR_W:1]);
  assign sram_initialised = sram_voted[0];

  // configuration and port state
  logic [PORTS-1:0] up, enabled, writable, eligible;
  logic [PORTS-1:0][LEVEL_W-1:0]       level;

  assign up = port_up[COPY];
  assign enabled = port_enable[COPY];

  for (genvar p = 0; p < PORTS; p++) begin : port_inputs
    assign writable[p] = record_ready[p][COPY];
    assign level[p] = record_level[p][COPY];
    assign eligible[p] = up[p] && enabled[p] && writable[p] && level[p] <= LEVEL_W'(PORT_LEVEL_LIMIT);
  end

  // least filled eligible port, lowest number on a tie
  logic [1:0] least_port;
  logic       any_eligible;

  always @* begin
    least_port = 2'd0;
    any_eligible = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (eligible[p] && (!any_eligible || level[p] < level[least_port])) begin
        least_port = 2'(p);
        any_eligible = 1'b1;
      end
    end
  end

  // each copy checks the bitmap word itself and searches it, a clock before it decides
  // the search runs on the word as read, so its result is used only for a word without error
  logic [7:0]  bitmap_syndrome;

  assign bitmap_syndrome = secded_pkg::secded64_syndrome(bitmap_data);

  // each copy decodes the stream words on which it decides
  logic [23:0] address_data;
  logic        address_single, address_double;
  logic [5:0]  address_syndrome;
  logic [14:0] release_slot_data;
  logic        release_single, release_double;
  logic [5:0]  release_syndrome;
  logic [29:0] send_data;
  logic        send_single, send_double;
  logic [6:0]  send_syndrome;
  logic [63:0] descriptor_data;
  logic        descriptor_single, descriptor_double;
  logic [7:0]  descriptor_syndrome;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(24)) address_decoder (
    .codeword(write_address), .data(address_data), .corrected(),
    .single_error(address_single), .double_error(address_double), .syndrome(address_syndrome)
  );

  secded_dec #(.DATA_W(15)) release_decoder (
    .codeword(release_data), .data(release_slot_data), .corrected(),
    .single_error(release_single), .double_error(release_double), .syndrome(release_syndrome)
  );

  secded_dec #(.DATA_W(30)) send_decoder (
    .codeword(command_data[COMMAND_W-1 -: SEND_CODE_W]), .data(send_data), .corrected(),
    .single_error(send_single), .double_error(send_double), .syndrome(send_syndrome)
  );

  secded_dec #(.DATA_W(64)) descriptor_decoder (
    .codeword(command_data[CODE_W-1:0]), .data(descriptor_data), .corrected(),
    .single_error(descriptor_single), .double_error(descriptor_double), .syndrome(descriptor_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  nic_pkg::tag_desc_t descriptor;
  assign descriptor = nic_pkg::tag_desc_t'(descriptor_data);

  // unused bits of the decoded words
  logic unused;
  assign unused = ^{address_data[23:20], send_data, descriptor[63:55], descriptor[34:1]};

  // ring occupancy, registered with a margin of one word and one entry, the most that a clock adds
  logic [RING_PTR_W-1:0]  data_used;
  logic [ENTRY_PTR_W:0]   entry_used;

  assign data_used = voted.data_head - data_done;
  assign entry_used = (ENTRY_PTR_W+1)'(voted.entry_head - entry_done) + (ENTRY_PTR_W+1)'(voted.burst_open);

  logic                   command_send, send_waiting;
  logic                   take_write, take_release, take_offer, push_offer;
  logic                   close_burst, continue_burst;
  logic [ADDR_W-1:0]      address;
  logic                   choose_data, choose_control;
  logic [1:0]             control_given;
  logic [1:0]             start_port;
  logic                   record_written;
  logic [PENDING-1:0][4:0] words_voted, words_next;

  assign command_send = descriptor.outstanding;
  assign send_waiting = command_valid[COPY] && command_send && !descriptor_double && !send_double &&
                        voted.entry_room_read && voted.pending_count != (PENDING_PTR_W+1)'(PENDING);
  // iverilog takes a variable index only into a plain vector, so the array leaves the struct here
  assign words_voted = voted.pending_words;
  assign address = address_data[ADDR_W-1:0];
  assign control_given = control_port[COPY];

  always @* begin
    next = voted;
    words_next = words_voted;
    datapath = '0;
    datapath.pending_slot = voted.pending_tail;

    slot_error = 1'b0;
    slot_error_double_free = 1'b0;
    slot_error_slot = {voted.bitmap_word, voted.bitmap_bit};
    stream_upset = 1'b0;
    stream_double = 1'b0;
    stream_syndrome = '0;

    next.sram_ready = sram_initialised;
    next.data_room = data_used < RING_PTR_W'(RING_WORDS - 1);
    next.entry_room_burst = entry_used <= (ENTRY_PTR_W+1)'(ENTRIES - 3);
    next.entry_room_read = entry_used <= (ENTRY_PTR_W+1)'(ENTRIES - 2);
    next.head_moved = 1'b0;

    next.check_clean = bitmap_syndrome == 8'd0;
    next.check_double = bitmap_syndrome != 8'd0 && !(^bitmap_syndrome);
    next.check_full = &bitmap_data[63:0];
    next.check_bit_set = bitmap_data[7'(voted.bitmap_bit)];
    next.check_free_bit = first_clear64(bitmap_data[63:0]);

    // bitmap walk after reset on the scrub position, zero codewords mark every slot free
    next.bitmap_write = 1'b0;
    next.bitmap_clear = 1'b0;
    if (voted.init_walk) begin
      next.bitmap_write = 1'b1;
      next.bitmap_clear = 1'b1;
      next.bitmap_word = voted.scrub_word;
      next.scrub_word = voted.scrub_word + 9'd1;
      if (voted.scrub_word == 9'(BITMAP_WORDS - 1)) next.init_walk = 1'b0;
    end

    // bitmap scrub timer
    next.scrub_timer = voted.scrub_timer + 10'd1;
    if (voted.scrub_timer == 10'(BITMAP_SCRUB_INTERVAL - 1)) next.scrub_due = 1'b1;

    // offered slots, taken from the head and pushed after the write of their bit
    take_offer = voted.offer_count != '0 && free_slot_ready[COPY];
    push_offer = voted.bitmap_state == BITMAP_WRITE && voted.bitmap_op == OP_ALLOC && voted.bitmap_apply;
    if (take_offer) next.offer_head = voted.offer_head + 1'b1;
    if (push_offer) next.offer_tail = voted.offer_tail + 1'b1;
    next.offer_count = voted.offer_count + (OFFER_PTR_W+1)'(push_offer) - (OFFER_PTR_W+1)'(take_offer);
    datapath.offer_load = push_offer;

    // slot release from the packetizer
    release_ready = !voted.init_walk && !voted.release_pending;
    take_release = release_ready && release_valid[COPY];
    if (take_release) begin
      if (release_double) begin
        stream_upset = 1'b1;
        stream_double = 1'b1;
        stream_syndrome = {2'b00, release_syndrome};
      end else begin
        next.release_pending = 1'b1;
        next.release_slot = release_slot_data;
        if (release_single) begin
          stream_upset = 1'b1;
          stream_syndrome = {2'b00, release_syndrome};
        end
      end
    end

    // bitmap operations, one at a time through read, check, decide and write
    next.bitmap_read = 1'b0;
    case (voted.bitmap_state)
      BITMAP_IDLE: begin
        if (!voted.init_walk) begin
          if (voted.free_pending) begin
            next.bitmap_op = OP_FREE;
            next.bitmap_word = voted.free_slot[SLOT_W-1:6];
            next.bitmap_bit = voted.free_slot[5:0];
            next.bitmap_read = 1'b1;
            next.bitmap_state = BITMAP_READ;
          end else if (voted.release_pending) begin
            next.bitmap_op = OP_RELEASE;
            next.bitmap_word = voted.release_slot[SLOT_W-1:6];
            next.bitmap_bit = voted.release_slot[5:0];
            next.bitmap_read = 1'b1;
            next.bitmap_state = BITMAP_READ;
          end else if (voted.offer_count != (OFFER_PTR_W+1)'(OFFERS) && voted.sram_ready) begin
            next.bitmap_op = OP_ALLOC;
            next.bitmap_word = voted.scan_word;
            next.bitmap_read = 1'b1;
            next.bitmap_state = BITMAP_READ;
          end else if (voted.scrub_due) begin
            next.bitmap_op = OP_SCRUB;
            next.bitmap_word = voted.scrub_word;
            next.bitmap_read = 1'b1;
            next.bitmap_state = BITMAP_READ;
            next.scrub_due = 1'b0;
            next.scrub_word = voted.scrub_word + 9'd1;
          end
        end
      end

      BITMAP_READ: next.bitmap_state = BITMAP_WAIT;

      BITMAP_WAIT: next.bitmap_state = BITMAP_CHECK;

      BITMAP_CHECK: next.bitmap_state = BITMAP_DECIDE;

      BITMAP_DECIDE: begin
        // a word with a single error is written back corrected and its operation is repeated
        next.bitmap_state = BITMAP_WRITE;
        next.bitmap_apply = 1'b0;
        next.bitmap_write = !voted.check_clean && !voted.check_double;
        if (voted.check_double) begin
          // an uncorrectable word is left alone, and the allocator moves past it
          case (voted.bitmap_op)
            OP_ALLOC: next.scan_word = voted.scan_word + 9'd1;
            OP_FREE: next.free_pending = 1'b0;
            OP_RELEASE: next.release_pending = 1'b0;
            default: ;
          endcase
        end else if (voted.check_clean) begin
          case (voted.bitmap_op)
            OP_ALLOC: begin
              if (voted.check_full) begin
                next.scan_word = voted.scan_word + 9'd1;
              end else begin
                next.bitmap_bit = voted.check_free_bit;
                next.bitmap_apply = 1'b1;
                next.bitmap_write = 1'b1;
                next.slots_in_use = voted.slots_in_use + 16'd1;
              end
            end
            OP_FREE, OP_RELEASE: begin
              if (voted.bitmap_op == OP_FREE) next.free_pending = 1'b0;
              else next.release_pending = 1'b0;
              if (!voted.check_bit_set) begin
                slot_error = 1'b1;
                slot_error_double_free = 1'b1;
              end else begin
                next.bitmap_apply = 1'b1;
                next.bitmap_write = 1'b1;
                next.slots_in_use = voted.slots_in_use - 16'd1;
              end
            end
            default: ;
          endcase
        end
      end

      default: next.bitmap_state = BITMAP_IDLE;
    endcase

    // send and free commands in issue order, told apart by the descriptor's outstanding bit
    command_ready = 1'b0;
    if (!voted.init_walk && command_valid[COPY]) begin
      if (descriptor_double || (command_send && send_double)) begin
        command_ready = 1'b1;
        stream_upset = 1'b1;
        stream_double = 1'b1;
        stream_syndrome = descriptor_double ? descriptor_syndrome : {1'b0, send_syndrome};
      end else if (command_send) begin
        // the open burst closes first, so the read follows every write that came before it
        if (!voted.burst_open && voted.entry_room_read && voted.pending_count != (PENDING_PTR_W+1)'(PENDING)) begin
          command_ready = 1'b1;
          next.entry_write = 1'b1;
          next.entry_address = voted.entry_head[4:0];
          next.entry_head = voted.entry_head + 1'b1;
          datapath.entry_load = 1'b1;
          datapath.entry_read = 1'b1;
          datapath.pending_load = 1'b1;
          next.head_moved = 1'b1;
          words_next[voted.pending_tail] = descriptor.words_minus_one;
          next.pending_tail = voted.pending_tail + 1'b1;
          next.pending_count = voted.pending_count + 1'b1;
        end
      end else if (!voted.free_pending) begin
        command_ready = 1'b1;
        next.free_pending = 1'b1;
        next.free_slot = descriptor.slot;
      end
      if (command_ready && !stream_upset && (descriptor_single || (command_send && send_single))) begin
        stream_upset = 1'b1;
        stream_syndrome = descriptor_single ? descriptor_syndrome : {1'b0, send_syndrome};
      end
    end

    // slot writes gathered into bursts of consecutive words
    write_ready = !voted.init_walk && !send_waiting && voted.data_room && voted.entry_room_burst;
    take_write = write_ready && write_valid[COPY];
    continue_burst = voted.burst_open && address == voted.burst_next && address[4:0] != 5'd0;
    close_burst = 1'b0;
    if (!datapath.entry_load) next.entry_write = 1'b0;
    next.ring_write = 1'b0;

    if (take_write && address_double) begin
      stream_upset = 1'b1;
      stream_double = 1'b1;
      stream_syndrome = {2'b00, address_syndrome};
    end

    if (take_write && !address_double) begin
      if (address_single) begin
        stream_upset = 1'b1;
        stream_syndrome = {2'b00, address_syndrome};
      end
      close_burst = voted.burst_open && !continue_burst;
      next.ring_write = 1'b1;
      next.ring_address = voted.data_head[8:0];
      next.data_head = voted.data_head + 1'b1;
      next.burst_next = address + 1'b1;
      next.burst_idle = '0;
      datapath.ring_load = 1'b1;
      if (continue_burst) begin
        next.burst_words = voted.burst_words + 5'd1;
      end else begin
        next.burst_open = 1'b1;
        next.burst_words = 5'd0;
        datapath.start_load = 1'b1;
      end
    end else if (voted.burst_open) begin
      next.burst_idle = voted.burst_idle + 2'd1;
      if (voted.burst_idle == 2'(BURST_IDLE_CLOSE - 1) || send_waiting) begin
        close_burst = 1'b1;
        next.burst_open = 1'b0;
      end
    end

    if (close_burst) begin
      next.entry_write = 1'b1;
      next.entry_address = voted.entry_head[4:0];
      next.entry_head = voted.entry_head + 1'b1;
      datapath.entry_load = 1'b1;
      datapath.entry_words = voted.burst_words;
    end

    next.entry_gray = entry_to_gray(voted.entry_head);

    // records to the ports, DATA and control frames in turn
    read_ready = 1'b0;
    control_ready = 1'b0;
    record_written = !voted.record_valid || writable[voted.record_port];
    if (!record_written) next.record_broken = 1'b1;
    next.record_valid = 1'b0;
    next.record_commit = 1'b0;
    next.record_abort = 1'b0;
    // the header fields of the queue head are registered in the data path a clock after it moves or is loaded
    choose_data = voted.pending_count != '0 && !voted.head_moved && (!voted.prefer_control || !control_valid[COPY]);
    choose_control = control_valid[COPY] && !choose_data;
    start_port = choose_control && eligible[control_given] ? control_given : least_port;

    case (voted.record_state)
      RECORD_IDLE: begin
        if ((choose_data || choose_control) && any_eligible) begin
          next.record_state = RECORD_HEAD;
          next.record_port = start_port;
          next.record_control = choose_control;
          next.record_left = 6'(words_voted[voted.pending_head]) + 6'd1;
          next.record_broken = 1'b0;
          next.record_valid = 1'b1;
          next.prefer_control = choose_data;
          datapath.word_load = 1'b1;
          if (choose_control) datapath.word_source = WORD_CONTROL_HEAD;
          else datapath.word_source = WORD_DATA_HEAD;
        end
      end

      RECORD_HEAD: begin
        next.record_state = RECORD_HEADER0;
        next.record_valid = 1'b1;
        datapath.word_load = 1'b1;
        datapath.word_source = WORD_HEADER0;
      end

      RECORD_HEADER0: begin
        next.record_state = RECORD_HEADER1;
        next.record_valid = 1'b1;
        datapath.word_load = 1'b1;
        datapath.word_source = WORD_HEADER1;
      end

      RECORD_HEADER1: begin
        next.record_state = RECORD_HEADER2;
        next.record_valid = 1'b1;
        datapath.word_load = 1'b1;
        datapath.word_source = WORD_HEADER2;
      end

      RECORD_HEADER2: begin
        if (voted.record_control) next.record_state = RECORD_END;
        else next.record_state = RECORD_PAYLOAD;
      end

      RECORD_PAYLOAD: begin
        if (voted.record_left != 6'd0) begin
          if (read_valid[COPY]) begin
            read_ready = 1'b1;
            next.record_valid = 1'b1;
            next.record_left = voted.record_left - 6'd1;
            datapath.word_load = 1'b1;
            datapath.word_source = WORD_PAYLOAD;
          end
        end else begin
          next.record_state = RECORD_END;
        end
      end

      default: begin
        // commit or abort once every word has been offered
        next.record_state = RECORD_IDLE;
        if (voted.record_control) begin
          control_ready = 1'b1;
        end else begin
          next.pending_head = voted.pending_head + 1'b1;
          next.head_moved = 1'b1;
          if (!datapath.pending_load) next.pending_count = voted.pending_count - 1'b1;
          else next.pending_count = voted.pending_count;
        end
      end
    endcase

    next.pending_words = words_next;

    if (voted.record_state == RECORD_HEADER2 && voted.record_control ||
        voted.record_state == RECORD_PAYLOAD && voted.record_left == 6'd0) begin
      next.record_commit = !next.record_broken;
      next.record_abort = next.record_broken;
    end
  end

  // a reset marks every slot free and starts the bitmap walk
  function automatic core_state_t reset_state();
    core_state_t value;
    value = '0;
    value.init_walk = 1'b1;
    return value;
  endfunction

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) state <= reset_state();
    else state <= next;
  end

  assign free_slot_valid = state.offer_count != '0;

  for (genvar p = 0; p < PORTS; p++) begin : record_outputs
    assign record_valid[p] = state.record_valid && state.record_port == 2'(p);
    assign record_commit[p] = state.record_commit && state.record_port == 2'(p);
    assign record_abort[p] = state.record_abort && state.record_port == 2'(p);
  end

endmodule
