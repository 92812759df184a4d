module nic_link
  import link_pkg::*;
#(
  parameter int REPLAY_TIMEOUT = 15000,
  parameter int TRAIN_WINDOW = 1024,
  parameter int SETTLE_CYCLES = 32,
  parameter int HUNT_LIMIT = 65535,
  parameter int COMMA_LIMIT = 4095,
  parameter int UI_TAPS = 67
) (
  input  logic                                          clk_link,
  input  logic [2:0]                                    rst_link,
  input  logic [2:0]                                    rst_por,

  // lane bits, bit 0 first on the wire
  input  logic [3:0]                                    rx_bits,
  output logic [3:0]                                    credit_bits,
  output logic                                          delay_move,
  output logic                                          delay_direction,
  output logic                                          delay_loadn,

  // from the core clock, three copies
  input  logic [2:0]                                    credit_hold,

  // tag engine time base of the side, with the check bits of a word that holds it in bits 59:48
  input  logic [11:0]                                   arrival_time,
  input  logic [7:0]                                    arrival_check,

  // to the link clock counter bank and the core clock, three copies
  output logic [2:0][link_pkg::NUM_COUNTERS-1:0][INCREMENT_W-1:0] count_increment,
  output logic [2:0]                                    locked,
  output logic [2:0]                                    upset,

  // fragment FIFO read side
  input  logic                                          clk_core,
  input  logic [2:0]                                    rst_core,
  output logic [2:0]                                    fragment_valid,
  input  logic [2:0]                                    fragment_ready,
  output logic [nic_pkg::CODE_W-1:0]                    fragment_data,
  output logic [2:0][9:0]                               fragment_level,
  output logic [2:0]                                    fragment_upset
);

  // timers in ticks of the shared time base
  localparam int SLOW_TICK = 2 ** SLOW_TICK_W;
  localparam int FAST_TICK_W = $clog2(TRAIN_WINDOW * 5 / 32);
  localparam int FAST_TICK = 2 ** FAST_TICK_W;
  localparam int TRAIN_TICKS = (TRAIN_WINDOW * 5 / 2 + FAST_TICK - 1) / FAST_TICK;
  localparam int HUNT_TICKS = (HUNT_LIMIT * 5 / 2 + SLOW_TICK - 1) / SLOW_TICK;
  localparam int COMMA_TICKS = (COMMA_LIMIT * 5 / 2 + SLOW_TICK - 1) / SLOW_TICK;
  localparam int REPLAY_TICKS = (REPLAY_TIMEOUT + SLOW_TICK - 1) / SLOW_TICK;

  // a tick waits for the next character clock, at most four clocks, so a fast tick of eight
  // clocks or more is never lost
  if (FAST_TICK_W < 3 || FAST_TICK_W > SLOW_TICK_W || FAST_TICK < SETTLE_CYCLES) begin : fast_tick_check
    $error("nic_link: the training window gives a fast tick outside 8 clocks, SETTLE_CYCLES and 256 clocks");
  end
  if (HUNT_TICKS > 2 ** LOCK_COUNT_W || COMMA_TICKS > 2 ** LOCK_COUNT_W || TRAIN_TICKS > 2 ** LOCK_COUNT_W ||
      REPLAY_TICKS > 2 ** REPLAY_TIMER_W || HUNT_TICKS < 2 || COMMA_TICKS < 2 || TRAIN_TICKS < 2 ||
      REPLAY_TICKS < 2) begin : timer_check
    $error("nic_link: a timer does not fit its counter");
  end

  // the header rewrite at the commit writes zeros over length bits 15:13
  if (nic_pkg::FRAG_MAX_BYTES >= 8192) begin : length_check_bits
    $error("nic_link: a fragment length reaches the bits that the header rewrite clears");
  end

  // resets of the single data path, voted once
  logic rst_data, rst_kept;
  assign rst_data = (rst_link[0] & rst_link[1]) | (rst_link[0] & rst_link[2]) | (rst_link[1] & rst_link[2]);
  assign rst_kept = (rst_por[0] & rst_por[1]) | (rst_por[0] & rst_por[2]) | (rst_por[1] & rst_por[2]);

  // data path registers
  logic [13:1]          gear_window;
  logic [1:0]           gear_phase;
  logic                 gear_load;
  logic [9:0]           char_reg;
  logic                 char_valid, table_valid;
  logic                 rx_disparity;
  decode_table_t        table_reg;
  link_char_t           classes;
  // the data path reads only some classes, synthesis drops the others
  /* verilator lint_off UNUSEDSIGNAL */
  link_char_t           character;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]           prescaler;
  logic                 fast_pending, slow_pending, fast_tick, slow_tick;
  logic [1:0]           section;
  logic [2:0]           byte_pos;
  logic [1:0]           crc_pos;
  logic [10:0]          remaining;
  logic                 load_pending, word_load, header_loaded;
  logic [1:0]           length_check;
  logic                 word_waiting, word_event, header_waiting, header_event;
  logic [2:0]           length_lane;
  logic                 words_odd, lane_good, header_seen;
  logic                 length_bad;
  logic [7:0][7:0]      assembly;
  logic [63:0]          word_reg;
  logic [31:0]          crc_reg, crc_received;
  logic                 crc_idle, crc_done;

  // three copies of the control
  link_state_t [2:0]                  state;
  link_kept_t  [2:0]                  kept;
  link_fifo_t  [2:0]                  fifo;
  logic [2:0]                         push, commit, hold_sync, parity;
  logic [2:0][POINTER_W-1:0]          write_gray, read_gray, read_gray_sync, read_pointer;

  // section == SECTION_DONE in a register of its own
  logic body_complete;

  // copy names are what the netlist check looks for
  if (1) begin : copies
    (* keep_hierarchy *)
    nic_link_copy #(
      .REPLAY_TICKS(REPLAY_TICKS), .TRAIN_TICKS(TRAIN_TICKS), .HUNT_TICKS(HUNT_TICKS),
      .COMMA_TICKS(COMMA_TICKS), .UI_TAPS(UI_TAPS)
    ) copy_a (
      .clk_link(clk_link), .rst_link(rst_link[0]), .rst_por(rst_por[0]), .rst_core(rst_core[0]),
      .state_all(state), .state(state[0]), .kept_all(kept), .kept(kept[0]), .fifo_all(fifo), .fifo(fifo[0]),
      .classes(classes), .fast_tick(fast_tick), .slow_tick(slow_tick),
      .header_event(header_event), .length_bad(length_bad), .header_seq(word_reg[63:48]),
      .body_complete(body_complete), .crc_done(crc_done), .crc(crc_reg), .crc_received(crc_received),
      .word_event(word_event),
      .push(push[0]), .commit(commit[0]), .gray(write_gray[0]), .read_gray(read_gray[0]), .read_gray_sync(read_gray_sync[0]),
      .read_gray_sync_all(read_gray_sync), .read_pointer(read_pointer[0]),
      .credit_hold(credit_hold[0]), .hold_sync(hold_sync[0]), .hold_sync_all(hold_sync),
      .count_increment(count_increment[0]), .locked(locked[0]), .parity(parity[0]), .parity_all(parity),
      .upset(upset[0])
    );
    (* keep_hierarchy *)
    nic_link_copy #(
      .REPLAY_TICKS(REPLAY_TICKS), .TRAIN_TICKS(TRAIN_TICKS), .HUNT_TICKS(HUNT_TICKS),
      .COMMA_TICKS(COMMA_TICKS), .UI_TAPS(UI_TAPS)
    ) copy_b (
      .clk_link(clk_link), .rst_link(rst_link[1]), .rst_por(rst_por[1]), .rst_core(rst_core[1]),
      .state_all(state), .state(state[1]), .kept_all(kept), .kept(kept[1]), .fifo_all(fifo), .fifo(fifo[1]),
      .classes(classes), .fast_tick(fast_tick), .slow_tick(slow_tick),
      .header_event(header_event), .length_bad(length_bad), .header_seq(word_reg[63:48]),
      .body_complete(body_complete), .crc_done(crc_done), .crc(crc_reg), .crc_received(crc_received),
      .word_event(word_event),
      .push(push[1]), .commit(commit[1]), .gray(write_gray[1]), .read_gray(read_gray[1]), .read_gray_sync(read_gray_sync[1]),
      .read_gray_sync_all(read_gray_sync), .read_pointer(read_pointer[1]),
      .credit_hold(credit_hold[1]), .hold_sync(hold_sync[1]), .hold_sync_all(hold_sync),
      .count_increment(count_increment[1]), .locked(locked[1]), .parity(parity[1]), .parity_all(parity),
      .upset(upset[1])
    );
    (* keep_hierarchy *)
    nic_link_copy #(
      .REPLAY_TICKS(REPLAY_TICKS), .TRAIN_TICKS(TRAIN_TICKS), .HUNT_TICKS(HUNT_TICKS),
      .COMMA_TICKS(COMMA_TICKS), .UI_TAPS(UI_TAPS)
    ) copy_c (
      .clk_link(clk_link), .rst_link(rst_link[2]), .rst_por(rst_por[2]), .rst_core(rst_core[2]),
      .state_all(state), .state(state[2]), .kept_all(kept), .kept(kept[2]), .fifo_all(fifo), .fifo(fifo[2]),
      .classes(classes), .fast_tick(fast_tick), .slow_tick(slow_tick),
      .header_event(header_event), .length_bad(length_bad), .header_seq(word_reg[63:48]),
      .body_complete(body_complete), .crc_done(crc_done), .crc(crc_reg), .crc_received(crc_received),
      .word_event(word_event),
      .push(push[2]), .commit(commit[2]), .gray(write_gray[2]), .read_gray(read_gray[2]), .read_gray_sync(read_gray_sync[2]),
      .read_gray_sync_all(read_gray_sync), .read_pointer(read_pointer[2]),
      .credit_hold(credit_hold[2]), .hold_sync(hold_sync[2]), .hold_sync_all(hold_sync),
      .count_increment(count_increment[2]), .locked(locked[2]), .parity(parity[2]), .parity_all(parity),
      .upset(upset[2])
    );
  end

  // final voters into the single data path
  // the data path reads only some fields, synthesis drops the other voters
  /* verilator lint_off UNUSEDSIGNAL */
  link_state_t voted;
  link_kept_t  kept_voted;
  link_fifo_t  fifo_voted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [POINTER_W-1:0] read_pointer_voted;
  logic                 hold;

  tmr_vote #(.WIDTH($bits(link_state_t))) state_vote (
    .a(state[0]), .b(state[1]), .c(state[2]), .y(voted)
  );
  tmr_vote #(.WIDTH($bits(link_kept_t))) kept_vote (
    .a(kept[0]), .b(kept[1]), .c(kept[2]), .y(kept_voted)
  );
  tmr_vote #(.WIDTH($bits(link_fifo_t))) fifo_vote (
    .a(fifo[0]), .b(fifo[1]), .c(fifo[2]), .y(fifo_voted)
  );
  tmr_vote #(.WIDTH(POINTER_W + 1)) read_pointer_vote (
    .a({hold_sync[0], read_pointer[0]}), .b({hold_sync[1], read_pointer[1]}), .c({hold_sync[2], read_pointer[2]}),
    .y({hold, read_pointer_voted})
  );

  assign delay_move = voted.move;
  assign delay_direction = voted.direction;
  assign delay_loadn = voted.running;

  // every register of the data path resets synchronously from the voted resets

  // time base, each tick waits for the next character, so the copies see every event of the
  // data path on a character clock and never on the clock after it
  logic fast_wrap, slow_wrap;
  assign fast_wrap = &prescaler[FAST_TICK_W-1:0];
  assign slow_wrap = &prescaler;

  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      prescaler <= '0;
      fast_pending <= 1'b0;
      slow_pending <= 1'b0;
      fast_tick <= 1'b0;
      slow_tick <= 1'b0;
    end else begin
      prescaler <= prescaler + 8'd1;
      fast_pending <= (fast_pending || fast_wrap) && !classes.valid;
      slow_pending <= (slow_pending || slow_wrap) && !classes.valid;
      fast_tick <= classes.valid && (fast_pending || fast_wrap);
      slow_tick <= classes.valid && (slow_pending || slow_wrap);
    end
  end

  // gearbox, a character is ready when the fill reaches six; the window and the fill are
  // registered first, so the decoder tables that synthesis moves ahead of the character
  // register start from flip-flops
  logic [9:0] gear_char;

  always @* begin
    case (gear_phase)
      2'd2: gear_char = gear_window[13:4];
      2'd3: gear_char = gear_window[12:3];
      2'd0: gear_char = gear_window[11:2];
      default: gear_char = gear_window[10:1];
    endcase
  end

  // decoder and character classes, the classes are registered with the running disparity and
  // hold until the next character
  decoded_char_t decoded;
  logic          disparity_next;
  assign {disparity_next, decoded} = decode_rules(table_reg, rx_disparity);

  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      gear_window <= '0;
      gear_phase <= '0;
      gear_load <= 1'b0;
      char_reg <= '0;
      char_valid <= 1'b0;
      table_valid <= 1'b0;
      rx_disparity <= 1'b0;
      table_reg <= '0;
      classes <= '0;
      character <= '0;
    end else begin
      gear_window <= {rx_bits, gear_window[13:5]};
      gear_phase <= voted.fill[1:0];
      gear_load <= !below(16'(voted.fill), 16'd6);
      if (gear_load) char_reg <= gear_char;
      char_valid <= gear_load;
      // the sub-block tables are taken a clock ahead of the running disparity
      if (char_valid) table_reg <= decode_tables(char_reg);
      table_valid <= char_valid;
      if (table_valid) begin
        rx_disparity <= disparity_next;
        classes <= char_classes(decoded, 1'b1);
      end
      classes.valid <= table_valid;

      character <= classes;
    end
  end

  // fragment sections, held at the start while the copies are outside a fragment and kept
  // through the check after the end delimiter, and restarted by a start delimiter that follows
  // the check directly; a data character is taken on the clock after its character clock,
  // when its value still holds because characters come at least two clocks apart
  logic accept, restart;
  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      accept <= 1'b0;
      restart <= 1'b1;
    end else begin
      accept <= voted.frame == FRAME_BODY && character.valid && character.data && !body_complete;
      restart <= !(voted.frame == FRAME_BODY || voted.frame == FRAME_CHECK) || (character.valid && character.start);
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_data || restart) begin
      section <= SECTION_HEADER;
      body_complete <= 1'b0;
      byte_pos <= '0;
      crc_pos <= '0;
      remaining <= '0;
      load_pending <= 1'b0;
      word_load <= 1'b0;
      header_loaded <= 1'b0;
      length_check <= '0;
      length_bad <= 1'b0;
      length_lane <= '0;
      lane_good <= 1'b0;
    end else begin
      word_load <= 1'b0;
      header_loaded <= 1'b0;
      if (accept) begin
        case (section)
          SECTION_HEADER: begin
            byte_pos <= byte_pos + 3'd1;
            if (byte_pos == 3'd7) begin
              section <= SECTION_PAYLOAD;
              word_load <= 1'b1;
              header_loaded <= 1'b1;
            end
          end
          SECTION_PAYLOAD: begin
            byte_pos <= byte_pos + 3'd1;
            remaining <= remaining - 11'd1;
            if (byte_pos == 3'd7) begin
              word_load <= 1'b1;
            end else if (remaining == 11'd1) begin
              load_pending <= 1'b1;
            end
            // the last byte must land in the lane that the length gives, so an upset of the byte
            // position keeps the CRC from being done
            if (remaining == 11'd1) begin
              section <= SECTION_CRC;
              lane_good <= byte_pos + 3'd1 == length_lane;
            end
          end
          default: begin
            crc_pos <= crc_pos + 2'd1;
            if (crc_pos == 2'd3) begin
              section <= SECTION_DONE;
              body_complete <= 1'b1;
            end
          end
        endcase
      end

      // a partial last word waits until the word before it has gone to the copies, so the word
      // register holds until the push of that word
      if (load_pending && !word_load && !word_waiting && !word_event) begin
        word_load <= 1'b1;
        load_pending <= 1'b0;
      end

      // the length is taken from the assembly a clock after the header is complete, and the
      // header goes to the copies two clocks after it is in the word register, when their
      // comparisons, registered in two steps, have caught up
      if (header_loaded) begin
        remaining <= {assembly[5][2:0], assembly[4]};
        length_lane <= assembly[4][2:0];
      end
      length_check <= {length_check[0], header_loaded};
      length_bad <= {assembly[5], assembly[4]} == '0 || !below({assembly[5], assembly[4]}, 16'(nic_pkg::FRAG_MAX_BYTES + 1));
    end
  end

  // word assembly
  always_ff @(posedge clk_link) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst_data || (accept && section != SECTION_CRC && byte_pos == '0 && lane != 0)) begin
        assembly[lane] <= '0;
      end else if (accept && section != SECTION_CRC && byte_pos == 3'(lane)) begin
        assembly[lane] <= character.value;
      end
    end
  end

  // a loaded word and a complete header are handed to the copies with the next character
  always_ff @(posedge clk_link) begin
    if (rst_data || restart) begin
      word_waiting <= 1'b0;
      word_event <= 1'b0;
      header_waiting <= 1'b0;
      header_event <= 1'b0;
      words_odd <= 1'b0;
      header_seen <= 1'b0;
    end else begin
      // a header that never reached the copies was never checked
      if (header_event) header_seen <= 1'b1;

      // the parity of the words still due, the header and ceil(length / 8) payload words, so a word
      // handed to the copies once too often or not at all keeps the CRC from being done
      if (header_loaded) words_odd <= !(assembly[4][3] ^ (assembly[4][2:0] != '0));
      else words_odd <= words_odd ^ word_event;
      word_waiting <= (word_waiting || word_load) && !classes.valid;
      word_event <= classes.valid && (word_waiting || word_load);
      header_waiting <= (header_waiting || length_check[1]) && !classes.valid;
      header_event <= classes.valid && (header_waiting || length_check[1]);
    end
  end

  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      word_reg <= '0;
      crc_reg <= '0;
      crc_idle <= 1'b0;
      crc_done <= 1'b0;
      crc_received <= '0;
    end else begin
      if (word_load) word_reg <= assembly;

      // the CRC takes each header and payload byte as it is accepted; it is done two clocks after
      // the last received byte is in and the last word has gone to the copies, when the copies'
      // comparison, registered in two steps, has caught up
      crc_idle <= !load_pending && !word_load && !word_waiting && !accept && header_seen;
      crc_done <= crc_idle && !load_pending && !word_load && !word_waiting && !accept && !words_odd && lane_good;
      if (restart) crc_reg <= crc32_pkg::CRC32_INIT;
      else if (accept && section != SECTION_CRC) crc_reg <= crc32_pkg::crc32_update8(crc_reg, character.value);
      if (accept && section == SECTION_CRC) crc_received <= {character.value, crc_received[31:8]};
    end
  end

  // check bits of the FIFO word, built a byte at a time from the bytes that the CRC-32 takes, so an
  // upset of the assembly or the word register leaves a single error in the stored word; the
  // sequence number bytes of the header are left out, because the arrival time takes their place
  logic [7:0] byte_check, word_check, write_check, header_check;
  logic       sequence_byte;
  assign sequence_byte = section == SECTION_HEADER && byte_pos[2:1] == 2'b11;
  assign byte_check = secded_pkg::secded64_encode(64'(character.value) << {byte_pos, 3'b000});

  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      word_check <= '0;
      write_check <= '0;
      header_check <= '0;
    end else begin
      // a word's check bits restart once it is loaded, and its next byte comes two clocks later at
      // the earliest
      if (restart || word_load) word_check <= '0;
      else if (accept && section != SECTION_CRC && !sequence_byte) word_check <= word_check ^ byte_check;
      if (word_load) write_check <= word_check;
      if (header_loaded) header_check <= word_check;
    end
  end

  // fragment FIFO, the write side lives in the copies; at the commit the header word at the
  // committed pointer gets the arrival time in place of the sequence number, and its check bits
  // change by those of the time, written in the three upper lanes of the second tile
  logic       write_enable, write_commit;
  logic [8:0] write_address, push_address, commit_address;
  tmr_vote #(.WIDTH(20)) write_port_vote (
    .a({push[0], commit[0], fifo[0].pointer[8:0], fifo[0].committed[8:0]}),
    .b({push[1], commit[1], fifo[1].pointer[8:0], fifo[1].committed[8:0]}),
    .c({push[2], commit[2], fifo[2].pointer[8:0], fifo[2].committed[8:0]}),
    .y({write_enable, write_commit, push_address, commit_address})
  );
  assign write_address = write_commit ? commit_address : push_address;

  logic [7:0]  write_lanes;
  logic [26:0] write_upper;
  assign write_lanes = {{3{write_enable || write_commit}}, {5{write_enable && !write_commit}}};
  assign write_upper = write_commit ? {header_check ^ arrival_check, 4'd0, arrival_time, 3'd0} :
                                      {write_check, word_reg[63:45]};

  // read side copies, each held in reset while its write side is at power-on
  localparam int READ_STATE_W = POINTER_W + 3;
  logic [2:0][READ_STATE_W-1:0] read_state;
  logic [2:0]                   fetch, load, read_upset_part, request_sync;
  logic [2:0][POINTER_W-1:0]    write_gray_sync;

  if (1) begin : read_side
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep_hierarchy *)
    dc_fifo_read_copy #(.ADDR_W(9), .COMMIT(1'b0), .OUTPUT_REG(1'b0), .LEVEL(1'b1), .SYNC_STAGES(2), .COPY(0)) copy_a (
      .clk(clk_core), .rst(rst_core[0]), .rst_other(rst_por[0]),
      .state_all(read_state), .state(read_state[0]),
      .upset_part_all(read_upset_part), .upset_part(read_upset_part[0]),
      .publish_pointer(write_gray[0]), .publish_request(1'b0), .publish_seen(),
      .pointer_sync(write_gray_sync[0]), .pointer_sync_all(write_gray_sync),
      .request_sync(request_sync[0]), .request_sync_all(request_sync),
      .gray(read_gray[0]),
      .valid(fragment_valid[0]), .ready(fragment_ready[0]), .fetch(fetch[0]), .load(load[0]),
      .level(fragment_level[0]), .upset(fragment_upset[0]), .flushed()
    );
    /* verilator lint_on PINCONNECTEMPTY */
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep_hierarchy *)
    dc_fifo_read_copy #(.ADDR_W(9), .COMMIT(1'b0), .OUTPUT_REG(1'b0), .LEVEL(1'b1), .SYNC_STAGES(2), .COPY(1)) copy_b (
      .clk(clk_core), .rst(rst_core[1]), .rst_other(rst_por[1]),
      .state_all(read_state), .state(read_state[1]),
      .upset_part_all(read_upset_part), .upset_part(read_upset_part[1]),
      .publish_pointer(write_gray[1]), .publish_request(1'b0), .publish_seen(),
      .pointer_sync(write_gray_sync[1]), .pointer_sync_all(write_gray_sync),
      .request_sync(request_sync[1]), .request_sync_all(request_sync),
      .gray(read_gray[1]),
      .valid(fragment_valid[1]), .ready(fragment_ready[1]), .fetch(fetch[1]), .load(load[1]),
      .level(fragment_level[1]), .upset(fragment_upset[1]), .flushed()
    );
    /* verilator lint_on PINCONNECTEMPTY */
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep_hierarchy *)
    dc_fifo_read_copy #(.ADDR_W(9), .COMMIT(1'b0), .OUTPUT_REG(1'b0), .LEVEL(1'b1), .SYNC_STAGES(2), .COPY(2)) copy_c (
      .clk(clk_core), .rst(rst_core[2]), .rst_other(rst_por[2]),
      .state_all(read_state), .state(read_state[2]),
      .upset_part_all(read_upset_part), .upset_part(read_upset_part[2]),
      .publish_pointer(write_gray[2]), .publish_request(1'b0), .publish_seen(),
      .pointer_sync(write_gray_sync[2]), .pointer_sync_all(write_gray_sync),
      .request_sync(request_sync[2]), .request_sync_all(request_sync),
      .gray(read_gray[2]),
      .valid(fragment_valid[2]), .ready(fragment_ready[2]), .fetch(fetch[2]), .load(load[2]),
      .level(fragment_level[2]), .upset(fragment_upset[2]), .flushed()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  logic       read_enable;
  logic [8:0] read_address;
  tmr_vote #(.WIDTH(10)) read_port_vote (
    .a({fetch[0], read_state[0][8:0]}),
    .b({fetch[1], read_state[1][8:0]}),
    .c({fetch[2], read_state[2][8:0]}),
    .y({read_enable, read_address})
  );

  // the read side has no output register
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_load;
  assign unused_load = ^{load, request_sync};
  /* verilator lint_on UNUSEDSIGNAL */

  ebr_512x36_lanes #(.WIDTH(nic_pkg::CODE_W)) fragment_memory (
    .clk_write(clk_link),
    .write_lanes(write_lanes),
    .write_address(write_address),
    .write_data({write_upper, word_reg[44:0]}),
    .clk_read(clk_core),
    .read(read_enable),
    .read_address(read_address),
    .read_data(fragment_data)
  );

  // freed blocks, the committed words less those still in the FIFO
  logic [15:0] freed_blocks;
  // the low bits count words inside a block
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] freed_words;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] committed_words;
  logic [POINTER_W-1:0] unread;
  // both counts are registered from the same clock's state, so a commit raises them together
  assign freed_words = committed_words - 19'(unread);

  // the freed count is rebuilt over two clocks after a link reset, and the snapshot keeps the value
  // last sent until then, so the board never sees a count that goes back or runs ahead
  logic [1:0] freed_settle;

  always_ff @(posedge clk_link) begin
    if (rst_data) begin
      committed_words <= '0;
      unread <= '0;
      freed_blocks <= '0;
      freed_settle <= '0;
    end else begin
      committed_words <= kept_voted.committed_words;
      unread <= fifo_voted.committed - read_pointer_voted;
      freed_blocks <= freed_words[18:3];
      freed_settle <= {freed_settle[0], 1'b1};
    end
  end

  // credit lane, a character every 2.5 clocks, chosen two characters ahead of the serializer and
  // encoded one ahead; loads are at least two clocks apart, so the choice registered on the clock
  // before a load and the code table registered after it both hold the right character
  logic [3:0]    tx_fill, tx_fill_next, tx_index;
  logic          tx_load;
  logic [7:0]    tx_chosen;
  logic          tx_chosen_k;
  encode_table_t tx_table;
  logic [12:0] tx_buffer;
  logic        tx_disparity;
  logic [47:0] snapshot;
  logic [15:0] tx_crc;
  logic [7:0]  tx_select, tx_value;
  logic        tx_select_k, tx_k;
  logic [10:0] tx_encoded;
  logic [9:0]  tx_char;
  logic [22:0] tx_combined;

  always @* begin
    tx_select_k = 1'b0;
    case (tx_index)
      CREDIT_START: begin
        tx_select_k = 1'b1;
        tx_select = nic_pkg::K28_2_CREDIT;
      end
      4'd1: tx_select = snapshot[7:0];
      4'd2: tx_select = snapshot[15:8];
      4'd3: tx_select = snapshot[23:16];
      4'd4: tx_select = snapshot[31:24];
      4'd5: tx_select = snapshot[39:32];
      4'd6: tx_select = snapshot[47:40];
      4'd7: tx_select = tx_crc[7:0];
      4'd8: tx_select = tx_crc[15:8];
      default: begin
        tx_select_k = 1'b1;
        tx_select = nic_pkg::K28_5_COMMA;
      end
    endcase
    tx_encoded = encode_rules(tx_table, tx_disparity);
    tx_combined = 23'(tx_buffer);
    // a load comes only at a fill below four
    if (tx_load) tx_combined = tx_combined | (23'(tx_char) << tx_fill[1:0]);
    tx_fill_next = (tx_load ? tx_fill + 4'd10 : tx_fill) - 4'd4;
  end

  // The lane leaves the reset pattern only after its last group, the end of the K28.5 of positive disparity, so
  // the first comma of the pipeline follows on the pattern's character boundary with the disparity it needs.
  logic tx_reset, tx_held;

  assign tx_reset = rst_data || (tx_held && credit_bits != 4'b1010);

  always_ff @(posedge clk_link) tx_held <= tx_reset;

  always_ff @(posedge clk_link) begin
    if (tx_reset) begin
      // the characters in the pipeline restart as three commas and the K28.2 of a whole credit word, so the
      // lane leaves reset without an invalid or headless character
      tx_fill <= '0;
      tx_load <= 1'b1;
      tx_index <= '0;
      tx_buffer <= '0;
      {tx_disparity, tx_char} <= encode_8b10b(nic_pkg::K28_5_COMMA, 1'b1, 1'b0);
      tx_value <= nic_pkg::K28_5_COMMA;
      tx_k <= 1'b1;
      tx_chosen <= nic_pkg::K28_2_CREDIT;
      tx_chosen_k <= 1'b1;
      tx_table <= encode_tables(nic_pkg::K28_5_COMMA, 1'b1);
      tx_crc <= '0;
      // in reset the lane repeats K28.5 of both disparities, 20 bits whose five groups each name the next
      case (credit_bits)
        4'b1100: credit_bits <= 4'b0111;
        4'b0111: credit_bits <= 4'b1101;
        4'b1101: credit_bits <= 4'b0000;
        4'b0000: credit_bits <= 4'b1010;
        default: credit_bits <= 4'b1100;
      endcase
    end else begin
      tx_chosen <= tx_select;
      tx_chosen_k <= tx_select_k;
      tx_table <= encode_tables(tx_value, tx_k);

      tx_fill <= tx_fill_next;
      tx_load <= below(16'(tx_fill_next), 16'd4);
      if (tx_load) begin
        tx_index <= tx_index == CREDIT_COMMA ? CREDIT_START : tx_index + 4'd1;
        tx_char <= tx_encoded[9:0];
        tx_disparity <= tx_encoded[10];
        tx_value <= tx_chosen;
        tx_k <= tx_chosen_k;
        if (tx_index == CREDIT_START) tx_crc <= 16'hFFFF;
        else if (below(16'(tx_index), 16'd7)) tx_crc <= crc16_update8(tx_crc, tx_chosen);
      end
      tx_buffer <= tx_combined[16:4];
      credit_bits <= tx_combined[3:0];
    end
  end

  // the snapshot survives a link reset, so held credit stays at the value last sent
  always_ff @(posedge clk_link) begin
    if (rst_kept) begin
      snapshot <= '0;
    end else if (tx_load && tx_index == CREDIT_START) begin
      snapshot[47:24] <= {6'd0, hold, voted.lock == LOCK_LOCKED,
                          hold || !freed_settle[1] ? snapshot[39:24] : freed_blocks};
      snapshot[23:0] <= {voted.replay_count, kept_voted.expected_seq};
    end
  end

endmodule
