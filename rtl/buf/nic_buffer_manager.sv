module nic_buffer_manager
  import buf_pkg::*;
(
  input  logic                                clk_core,
  input  logic [2:0]                          rst_core,

  // configuration and port state, three copies
  input  logic [2:0][nic_pkg::NODE_W-1:0]     node_id,
  input  logic [2:0][PORTS-1:0]               port_enable,
  input  logic [2:0][PORTS-1:0]               port_up,

  // microsecond time base, three copies in tag clock
  input  logic [2:0][11:0]                    time_gray,

  // free slot stream to the packetizer
  output logic [2:0]                          free_slot_valid,
  input  logic [2:0]                          free_slot_ready,
  output logic [SLOT_CODE_W-1:0]              free_slot_data,

  // slot writes and releases from the packetizer
  input  logic [2:0]                          write_valid,
  output logic [2:0]                          write_ready,
  input  logic [ADDRESS_CODE_W-1:0]           write_address,
  input  logic [CODE_W-1:0]                   write_data,
  input  logic [2:0]                          release_valid,
  output logic [2:0]                          release_ready,
  input  logic [SLOT_CODE_W-1:0]              release_data,

  // send and free commands from the tag engine FIFO
  input  logic [2:0]                          command_valid,
  output logic [2:0]                          command_ready,
  input  logic [COMMAND_W-1:0]                command_data,

  // control frames from the duplicate filter
  input  logic [2:0]                          control_valid,
  output logic [2:0]                          control_ready,
  input  logic [2:0][1:0]                     control_port,
  input  logic [2:0][CODE_W-1:0]              control_words,

  // transmit FIFOs of the ports, the record words come from the read buffer with the age added to them
  output logic [PORTS-1:0][2:0]               record_valid,
  input  logic [PORTS-1:0][2:0]               record_ready,
  output logic [PORTS-1:0][2:0]               record_commit,
  output logic [PORTS-1:0][2:0]               record_abort,
  input  logic [PORTS-1:0][2:0][LEVEL_W-1:0]  record_level,
  output logic [CODE_W-1:0]                   record_stamp,

  // write ring and command ring, written here and read by the sram side
  output logic                                ring_write,
  output logic [8:0]                          ring_write_address,
  output logic [CODE_W-1:0]                   ring_write_data,
  output logic                                entry_write,
  output logic [4:0]                          entry_write_address,
  output logic [ENTRY_CODE_W-1:0]             entry_write_data,
  output logic [2:0][ENTRY_PTR_W-1:0]         entry_head_gray,
  input  logic [2:0][ENTRY_PTR_W-1:0]         entry_done_gray,
  input  logic [2:0][RING_PTR_W-1:0]          data_done_gray,
  input  logic [2:0][READ_COUNT_W-1:0]        reads_done_gray,
  input  logic [2:0]                          initialised,

  // read buffer, core port: header words are written, records are read
  output logic                                buffer_enable,
  output logic                                buffer_write,
  output logic [RECORD_PTR_W+REGION_W-1:0]    buffer_address,
  output logic [CODE_W-1:0]                   buffer_write_data,

  // status, three copies
  output logic [2:0][15:0]                    slots_in_use,
  output logic [2:0]                          ready,
  output logic [2:0]                          voter_upset,
  output upset_report_t                       upset
);

  core_state_t [2:0]    state;
  core_pipe_t [2:0]     pipe;
  core_datapath_t [2:0] datapath;
  logic [2:0]           parity, slot_error;
  logic [ADDRESS_CODE_W-1:0] next_address;
  logic [2:0][PORTS-1:0] copy_record_valid, copy_record_commit, copy_record_abort;
  logic [BITMAP_CODE_W-1:0] bitmap_data;
  command_fields_t      command_fields;
  release_fields_t      release_fields;
  bitmap_fields_t       bitmap_fields;

  for (genvar i = 0; i < 3; i++) begin : parity_bits
    assign parity[i] = pipe[i].parity;
  end

  (* keep_hierarchy *)
  nic_buffer_manager_copy #(.COPY(0)) copy_a (
    .clk_core, .rst_core(rst_core[0]),
    .state_all(state), .state(state[0]), .pipe(pipe[0]), .datapath(datapath[0]),
    .parity_all(parity), .upset(voter_upset[0]),
    .entry_done_gray, .data_done_gray, .reads_done_gray, .initialised, .bitmap_fields,
    .free_slot_valid(free_slot_valid[0]), .free_slot_ready,
    .write_valid, .write_ready(write_ready[0]), .write_address, .next_address,
    .release_valid, .release_ready(release_ready[0]), .release_fields,
    .command_valid, .command_ready(command_ready[0]), .command_fields,
    .control_valid, .control_ready(control_ready[0]), .control_port,
    .port_up, .port_enable, .record_ready, .record_level,
    .record_valid(copy_record_valid[0]), .record_commit(copy_record_commit[0]), .record_abort(copy_record_abort[0]),
    .slot_error(slot_error[0])
  );

  (* keep_hierarchy *)
  nic_buffer_manager_copy #(.COPY(1)) copy_b (
    .clk_core, .rst_core(rst_core[1]),
    .state_all(state), .state(state[1]), .pipe(pipe[1]), .datapath(datapath[1]),
    .parity_all(parity), .upset(voter_upset[1]),
    .entry_done_gray, .data_done_gray, .reads_done_gray, .initialised, .bitmap_fields,
    .free_slot_valid(free_slot_valid[1]), .free_slot_ready,
    .write_valid, .write_ready(write_ready[1]), .write_address, .next_address,
    .release_valid, .release_ready(release_ready[1]), .release_fields,
    .command_valid, .command_ready(command_ready[1]), .command_fields,
    .control_valid, .control_ready(control_ready[1]), .control_port,
    .port_up, .port_enable, .record_ready, .record_level,
    .record_valid(copy_record_valid[1]), .record_commit(copy_record_commit[1]), .record_abort(copy_record_abort[1]),
    .slot_error(slot_error[1])
  );

  (* keep_hierarchy *)
  nic_buffer_manager_copy #(.COPY(2)) copy_c (
    .clk_core, .rst_core(rst_core[2]),
    .state_all(state), .state(state[2]), .pipe(pipe[2]), .datapath(datapath[2]),
    .parity_all(parity), .upset(voter_upset[2]),
    .entry_done_gray, .data_done_gray, .reads_done_gray, .initialised, .bitmap_fields,
    .free_slot_valid(free_slot_valid[2]), .free_slot_ready,
    .write_valid, .write_ready(write_ready[2]), .write_address, .next_address,
    .release_valid, .release_ready(release_ready[2]), .release_fields,
    .command_valid, .command_ready(command_ready[2]), .command_fields,
    .control_valid, .control_ready(control_ready[2]), .control_port,
    .port_up, .port_enable, .record_ready, .record_level,
    .record_valid(copy_record_valid[2]), .record_commit(copy_record_commit[2]), .record_abort(copy_record_abort[2]),
    .slot_error(slot_error[2])
  );

  for (genvar i = 0; i < 3; i++) begin : copy_outputs
    assign entry_head_gray[i] = pipe[i].entry_gray;
    assign slots_in_use[i] = state[i].slots_in_use;
    assign ready[i] = !state[i].init_walk && pipe[i].sram_ready;

    for (genvar p = 0; p < PORTS; p++) begin : port_copy
      assign record_valid[p][i] = copy_record_valid[i][p];
      assign record_commit[p][i] = copy_record_commit[i][p];
      assign record_abort[p][i] = copy_record_abort[i][p];
    end
  end

  // registers of the data path take the vote of the three resets
  logic rst;
  assign rst = (rst_core[0] & rst_core[1]) | (rst_core[0] & rst_core[2]) | (rst_core[1] & rst_core[2]);

  // memory ports and data path, driven by the vote of the three copies
  localparam int PORT_W = 3 + WORD_W + BIT_W + 1 + 3 + 1 + 9 + 1 + 5 + 2 + RECORD_PTR_W + REGION_W + 4 + RECORD_PTR_W +
                          4 + 7 + 1;
  logic [2:0][PORT_W-1:0] port_all;
  logic [PORT_W-1:0]      port_voted;
  logic                   bitmap_read, bitmap_write, bitmap_clear, op_apply;
  logic [WORD_W-1:0]      op_word;
  logic [BIT_W-1:0]       op_bit;
  logic [2:0]             op_state_bits;
  logic [1:0]             offer_head, offer_tail;
  logic [RECORD_PTR_W-1:0] record_tail;
  logic                   header_load, header_control, entry_build, entry_build_read, word_stamp;
  logic [4:0]             entry_build_words;
  logic [1:0]             header_step;

  for (genvar i = 0; i < 3; i++) begin : port_fields
    assign port_all[i] = {pipe[i].bitmap_read, pipe[i].bitmap_write, pipe[i].bitmap_clear, state[i].op_word,
                          state[i].op_bit, state[i].op_apply, 3'(state[i].op_state),
                          pipe[i].ring_write, state[i].data_head[8:0], pipe[i].entry_write, state[i].entry_head[4:0],
                          pipe[i].buffer_enable, pipe[i].buffer_write, pipe[i].buffer_address,
                          state[i].offer_head, state[i].offer_tail, state[i].record_tail,
                          state[i].building, state[i].build_control, state[i].build_step,
                          pipe[i].entry_build, pipe[i].entry_build_read, pipe[i].entry_build_words,
                          pipe[i].word_stamp};
  end

  tmr_vote #(.WIDTH(PORT_W)) port_vote (.a(port_all[0]), .b(port_all[1]), .c(port_all[2]), .y(port_voted));

  assign {bitmap_read, bitmap_write, bitmap_clear, op_word, op_bit, op_apply, op_state_bits,
          ring_write, ring_write_address, entry_write, entry_write_address,
          buffer_enable, buffer_write, buffer_address, offer_head, offer_tail, record_tail,
          header_load, header_control, header_step, entry_build, entry_build_read, entry_build_words,
          word_stamp} = port_voted;

  core_datapath_t dp;
  tmr_vote #(.WIDTH($bits(core_datapath_t))) datapath_vote (
    .a(datapath[0]), .b(datapath[1]), .c(datapath[2]), .y(dp)
  );

  // lowest clear bit of a bitmap word, in groups of four so that the priority logic stays shallow
  function automatic logic [1:0] first_clear4(logic [2:0] value);
    if (!value[0]) return 2'd0;
    if (!value[1]) return 2'd1;
    if (!value[2]) return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [4:0] first_clear32(logic [31:0] value);
    logic [7:0]       full4;
    logic [7:0][1:0]  index4;
    logic [1:0][3:0]  low16;
    logic             half;
    for (int i = 0; i < 8; i++) begin
      full4[i] = &value[i*4 +: 4];
      index4[i] = first_clear4(value[i*4 +: 3]);
    end
    for (int i = 0; i < 2; i++) begin
      logic [1:0] group;
      group = first_clear4(full4[i*4 +: 3]);
      low16[i] = {group, index4[i*4 + int'(group)]};
    end
    half = &full4[3:0];
    return {half, low16[half]};
  endfunction

  // a nonzero syndrome that names no column is a double error whatever its weight, because three flipped bits
  // can give an odd syndrome that no single bit has
  function automatic logic uncorrectable(int data_width, logic [7:0] syndrome);
    logic column;
    case (data_width)
      15: column = |secded_pkg::secded15_error(syndrome[5:0]);
      24: column = |secded_pkg::secded24_error(syndrome[5:0]);
      30: column = |secded_pkg::secded30_error(syndrome[6:0]);
      32: column = |secded_pkg::secded32_error(syndrome[6:0]);
      default: column = |secded_pkg::secded64_error(syndrome);
    endcase
    return syndrome != '0 && !column;
  endfunction

  // slot bitmap, a set bit is an allocated slot
  // the word read is corrected every clock and waits here for its write, the read port holds it meanwhile
  logic [BITMAP_CODE_W-1:0] bitmap_corrected, bitmap_kept, bitmap_write_data;
  logic [6:0]               bitmap_syndrome;
  logic [31:0]              bitmap_change;

  assign bitmap_syndrome = secded_pkg::secded32_syndrome(bitmap_data);

  buf_correct #(.DATA_W(32)) bitmap_correct (
    .codeword(bitmap_data), .syndrome(bitmap_syndrome), .corrected(bitmap_corrected)
  );

  // the word as read is searched for the copies, which act on it only when it has no error
  bitmap_fields_t bitmap_check;
  logic [31:0]    bitmap_bits;

  assign bitmap_bits = bitmap_data[31:0];

  always @* begin
    bitmap_check = '0;
    bitmap_check.double_error = uncorrectable(32, 8'(bitmap_syndrome));
    bitmap_check.single_error = bitmap_syndrome != '0 && !bitmap_check.double_error;
    bitmap_check.full = &bitmap_bits;
    bitmap_check.bit_set = bitmap_bits[op_bit];
    bitmap_check.free_bit = first_clear32(bitmap_bits);
    bitmap_check.parity = ^bitmap_check;
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      bitmap_kept <= '0;
      bitmap_fields <= '0;
    end else begin
      bitmap_kept <= bitmap_corrected;
      bitmap_fields <= bitmap_check;
    end
  end

  // the changed bit updates the check bits, the word is never encoded again
  assign bitmap_change = op_apply ? 32'd1 << op_bit : 32'd0;
  assign bitmap_write_data = bitmap_clear ? '0
                           : bitmap_kept ^ {secded_pkg::secded32_encode(bitmap_change), bitmap_change};

  /* verilator lint_off PINCONNECTEMPTY */
  ebr_1kx18 #(.WIDTH(BITMAP_CODE_W), .OUTPUT_REG(1'b1)) bitmap (
    .clk_a(clk_core),
    .enable_a(bitmap_write),
    .write_a(bitmap_write),
    .address_a(op_word),
    .write_data_a(bitmap_write_data),
    .read_data_a(),
    .clk_b(clk_core),
    .enable_b(bitmap_read),
    .write_b(1'b0),
    .address_b(op_word),
    .write_data_b('0),
    .read_data_b(bitmap_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // offered slots, encoded from the voted word and bit of the allocation
  logic [OFFERS-1:0][SLOT_CODE_W-1:0] offers;
  logic [SLOT_W-1:0]                  offer_slot;

  assign offer_slot = {op_word, op_bit};

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) offers <= '0;
    else if (dp.offer_load) offers[offer_tail] <= {secded_pkg::secded15_encode(offer_slot), offer_slot};
  end

  assign free_slot_data = offers[offer_head];

  // write ring words, the first address of the open burst and the codeword of the address that continues it
  // after the last word of a slot and after a word with a double error the expected codeword gets a nonzero
  // reserved field, which no slot address has, so that no word can follow them
  logic [ADDRESS_CODE_W-1:0] start_code, write_corrected;
  logic [5:0]                write_syndrome;
  logic [23:0]               following;
  logic                      write_double;

  assign write_syndrome = secded_pkg::secded24_syndrome(write_address);
  assign write_double = uncorrectable(24, 8'(write_syndrome));
  buf_correct #(.DATA_W(24), .MASK(30'h000F_FFFF)) write_correct (
    .codeword(write_address), .syndrome(write_syndrome), .corrected(write_corrected)
  );
  assign following = write_double || &write_corrected[4:0] ? 24'hF0_0000
                   : {4'd0, write_corrected[ADDR_W-1:5], write_corrected[4:0] + 5'd1};

  // the first address of the open burst is corrected in every clock, and a closing entry is encoded from it in the
  // next clock, which is the only clock in which the register is used
  // the register keeps the entry check bits of the corrected address and discard bit, so an upset in it is
  // a correctable error of the entry and never a wrong address under good check bits
  logic [ADDRESS_CODE_W-1:0] start_corrected;
  logic [5:0]                start_syndrome;
  entry_t                    closing_entry;
  logic [ADDR_W-1:0]         closing_address;
  logic                      closing_discard;
  logic [6:0]                closing_check;

  assign start_syndrome = secded_pkg::secded24_syndrome(start_code);
  buf_correct #(.DATA_W(24), .MASK(30'h000F_FFFF)) start_correct (
    .codeword(start_code), .syndrome(start_syndrome), .corrected(start_corrected)
  );

  always @* begin
    closing_entry = '0;
    closing_entry.discard = uncorrectable(24, 8'(start_syndrome));
    closing_entry.address = start_corrected[ADDR_W-1:0];
  end

  // the ring word is loaded every clock, because the ring is written only in the clock after a word is taken
  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      start_code <= '0;
      closing_address <= '0;
      closing_discard <= 1'b0;
      closing_check <= '0;
      next_address <= '0;
      ring_write_data <= '0;
    end else begin
      ring_write_data <= write_data;
      if (dp.start_load) start_code <= write_address;
      closing_address <= closing_entry.address;
      closing_discard <= closing_entry.discard;
      closing_check <= secded_pkg::secded30_encode(closing_entry);
      if (dp.ring_load) next_address <= {secded_pkg::secded24_encode(following), following};
    end
  end

  // command ring entries: a write burst from its corrected first address, or the read of a send's slot
  // the read takes the descriptor as it came, because any error in it poisons the record's header
  nic_pkg::tag_desc_t  descriptor;
  nic_pkg::send_word_t send;
  entry_t              entry;
  logic [6:0]          entry_check;

  assign descriptor = nic_pkg::tag_desc_t'(command_data[63:0]);
  assign send = nic_pkg::send_word_t'(command_data[CODE_W +: 30]);

  // the address and discard bit of a write entry bring their own check bits
  always @* begin
    entry = '0;
    entry.region = record_tail;
    entry.read = entry_build_read;
    entry.words_minus_one = entry_build_read ? descriptor.words_minus_one : entry_build_words;
    if (entry_build_read) entry.address = {descriptor.slot, 5'd0};
    entry_check = secded_pkg::secded30_encode(entry) ^ (entry_build_read ? 7'd0 : closing_check);
    if (!entry_build_read) begin
      entry.discard = closing_discard;
      entry.address = closing_address;
    end
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) entry_write_data <= '0;
    else if (entry_build) entry_write_data <= {entry_check, entry};
  end

  // header words, built from the command fields and encoded in one step into the header register
  // an error in the descriptor or the send word gives every header word a double error, so the port drops the frame
  logic [7:0]             descriptor_syndrome;
  logic [6:0]             send_syndrome;
  logic                   poison;
  logic [9:0]             own_node;
  logic [5:0]             payload_words;
  nic_pkg::record_head_t  head;
  logic [63:0]            header_word;

  assign descriptor_syndrome = secded_pkg::secded64_syndrome(command_data[CODE_W-1:0]);
  assign send_syndrome = secded_pkg::secded30_syndrome(command_data[COMMAND_W-1 -: SEND_CODE_W]);
  assign poison = !header_control && (descriptor_syndrome != '0 || send_syndrome != '0);
  assign payload_words = 6'(descriptor.words_minus_one) + 6'd1;

  // the fields that the copies act on, corrected, reach the copies a clock after their stream word
  logic [CODE_W-1:0]      descriptor_corrected;
  logic [SLOT_CODE_W-1:0] release_corrected;
  logic [5:0]             release_syndrome;
  nic_pkg::tag_desc_t     descriptor_fields;
  command_fields_t        command_decoded;
  release_fields_t        release_decoded;

  buf_correct #(.DATA_W(64), .MASK(72'h00_007F_FFF8_0000_0001)) descriptor_correct (
    .codeword(command_data[CODE_W-1:0]), .syndrome(descriptor_syndrome), .corrected(descriptor_corrected)
  );

  assign release_syndrome = secded_pkg::secded15_syndrome(release_data);
  buf_correct #(.DATA_W(15), .MASK(21'h007FFF)) release_correct (
    .codeword(release_data), .syndrome(release_syndrome), .corrected(release_corrected)
  );

  assign descriptor_fields = nic_pkg::tag_desc_t'(descriptor_corrected[63:0]);

  always @* begin
    command_decoded.double_error = uncorrectable(64, descriptor_syndrome);
    command_decoded.outstanding = descriptor_fields.outstanding;
    command_decoded.words_minus_one = descriptor_fields.words_minus_one;
    command_decoded.slot = descriptor_fields.slot;
    command_decoded.parity = 1'b0;
    command_decoded.parity = ^command_decoded;

    release_decoded.double_error = uncorrectable(15, 8'(release_syndrome));
    release_decoded.slot = release_corrected[SLOT_W-1:0];
    release_decoded.parity = 1'b0;
    release_decoded.parity = ^release_decoded;
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      command_fields <= '0;
      release_fields <= '0;
    end else begin
      command_fields <= command_decoded;
      release_fields <= release_decoded;
    end
  end

  tmr_vote #(.WIDTH(10)) node_vote (.a(node_id[0]), .b(node_id[1]), .c(node_id[2]), .y(own_node));

  always @* begin
    head = '0;
    head.mark = nic_pkg::RECORD_MARK;
    if (header_control) begin
      head.kind = nic_pkg::RECORD_CONTROL;
    end else begin
      head.kind = nic_pkg::RECORD_DATA;
      head.payload_words = payload_words;
      head.tag = send.tag;
    end

    case (header_step)
      2'd0: header_word = head;
      2'd1: header_word = {8'd0, descriptor.incarnation, descriptor.dest[7:0], 6'd0, descriptor.dest[9:8],
                           own_node[7:0], 6'd0, own_node[9:8], descriptor.syn, send.retry, 6'd0,
                           nic_pkg::TRANSPORT_VERSION, 4'(nic_pkg::MSG_DATA)};
      2'd2: header_word = {16'd0, send.tag[7:0], 4'd0, send.tag[11:8], 8'd0,
                           descriptor.seq[7:0], descriptor.seq[15:8], descriptor.seq[23:16]};
      default: header_word = {32'd0, payload_words[4:0], 3'd0, 7'd0, payload_words[5], 16'd0};
    endcase
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) buffer_write_data <= '0;
    else if (header_load) begin
      if (header_control && header_step != 2'd0) buffer_write_data <= control_words[header_step - 2'd1];
      else buffer_write_data <= {secded_pkg::secded64_encode(header_word) ^ {6'd0, poison, poison}, header_word};
    end
  end

  // age of a DATA record, taken when its last header word is read for the port FIFO
  // the send word's age field carries the slot's arrival time, which each region keeps as an (18,12) codeword
  logic [2:0][11:0]         time_sync;
  logic [11:0]              time_voted, now;
  logic [RECORDS-1:0][17:0] region_arrival;
  logic [17:0]              arrival_selected;
  logic [11:0]              arrival, age;
  logic                     arrival_double;
  logic [63:0]              stamp_data;
  logic [11:0]              stamp_age;
  logic [7:0]               stamp_check;

  for (genvar i = 0; i < 3; i++) begin : time_synchronizer
    sync_bits #(.WIDTH(12), .STAGES(2)) gray (
      .clk(clk_core),
      .rst(rst_core[i]),
      .in(time_gray[i]),
      .out(time_sync[i])
    );
  end

  tmr_vote #(.WIDTH(12)) time_vote (.a(time_sync[0]), .b(time_sync[1]), .c(time_sync[2]), .y(time_voted));

  always @* begin
    for (int i = 0; i < 12; i++) now[i] = ^(time_voted >> i);
  end

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(12)) arrival_check (
    .codeword(arrival_selected), .data(arrival), .corrected(), .single_error(), .double_error(arrival_double),
    .syndrome()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign age = now - arrival;
  assign stamp_data = {48'd0, age[7:0], 4'd0, age[11:8]};

  // the age and its check bits are registered side by side, so an upset of either is a single error of the
  // word, and a double error of the arrival time poisons the word like an error of the send word
  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      region_arrival <= '0;
      arrival_selected <= '0;
      stamp_age <= '0;
      stamp_check <= '0;
    end else begin
      if (header_load && !header_control && header_step == 2'd3)
        region_arrival[record_tail] <= {secded_pkg::secded12_encode(send.age[11:0]), send.age[11:0]};
      arrival_selected <= region_arrival[buffer_address[RECORD_PTR_W+REGION_W-1 -: RECORD_PTR_W]];
      stamp_age <= word_stamp ? age : '0;
      stamp_check <= word_stamp ? secded_pkg::secded64_encode(stamp_data) ^ {6'd0, {2{arrival_double}}} : '0;
    end
  end

  assign record_stamp = {stamp_check, 48'd0, stamp_age[7:0], 4'd0, stamp_age[11:8]};

  // upset report, slot accounting first
  logic slot_error_voted;

  tmr_vote #(.WIDTH(1)) slot_error_vote (.a(slot_error[0]), .b(slot_error[1]), .c(slot_error[2]), .y(slot_error_voted));

  // every event is registered with its syndrome first, so that the decisions of the copies stay off the report path
  logic       slot_event, bitmap_event, command_event, release_event, write_event, send_event;
  logic [SLOT_W-1:0] event_slot;
  logic [6:0] bitmap_event_syndrome, send_event_syndrome;
  logic [7:0] command_event_syndrome;
  logic [5:0] release_event_syndrome, write_event_syndrome;
  logic       bitmap_event_double, command_event_double, release_event_double, write_event_double;
  logic       send_event_double;

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      {slot_event, bitmap_event, command_event, release_event, write_event, send_event} <= '0;
      event_slot <= '0;
      {bitmap_event_syndrome, send_event_syndrome, command_event_syndrome} <= '0;
      {release_event_syndrome, write_event_syndrome} <= '0;
      {bitmap_event_double, command_event_double, release_event_double, write_event_double} <= '0;
      send_event_double <= 1'b0;
    end else begin
      slot_event <= slot_error_voted;
      bitmap_event <= op_state_t'(op_state_bits) == OP_CHECK && bitmap_syndrome != '0;
      command_event <= dp.command_report && descriptor_syndrome != '0;
      release_event <= dp.release_report && release_syndrome != '0;
      write_event <= dp.ring_load && write_syndrome != '0;
      send_event <= entry_build && entry_build_read && send_syndrome != '0;
      event_slot <= {op_word, op_bit};
      bitmap_event_syndrome <= bitmap_syndrome;
      command_event_syndrome <= descriptor_syndrome;
      release_event_syndrome <= release_syndrome;
      write_event_syndrome <= write_syndrome;
      send_event_syndrome <= send_syndrome;
      bitmap_event_double <= bitmap_check.double_error;
      command_event_double <= command_decoded.double_error;
      release_event_double <= release_decoded.double_error;
      write_event_double <= write_double;
      send_event_double <= uncorrectable(30, 8'(send_syndrome));
    end
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) upset <= '0;
    else begin
      upset <= '0;
      upset.valid <= slot_event || bitmap_event || command_event || release_event || write_event || send_event;
      if (slot_event) begin
        upset.double_error <= 1'b1;
        upset.memory <= MEMORY_SLOT_STATE;
        upset.address <= ADDR_W'(event_slot);
      end else if (bitmap_event) begin
        upset.double_error <= bitmap_event_double;
        upset.memory <= MEMORY_BITMAP;
        upset.address <= ADDR_W'(event_slot[SLOT_W-1:BIT_W]);
        upset.syndrome <= 8'(bitmap_event_syndrome);
      end else if (command_event) begin
        upset.double_error <= command_event_double;
        upset.memory <= MEMORY_STREAM;
        upset.syndrome <= command_event_syndrome;
      end else if (release_event) begin
        upset.double_error <= release_event_double;
        upset.memory <= MEMORY_STREAM;
        upset.syndrome <= 8'(release_event_syndrome);
      end else if (write_event) begin
        upset.double_error <= write_event_double;
        upset.memory <= MEMORY_STREAM;
        upset.syndrome <= 8'(write_event_syndrome);
      end else if (send_event) begin
        upset.double_error <= send_event_double;
        upset.memory <= MEMORY_STREAM;
        upset.syndrome <= 8'(send_event_syndrome);
      end
    end
  end

  logic unused;
  assign unused = ^{start_corrected[29:20], write_corrected[29:20], descriptor[63:55], descriptor.outstanding,
                    send.reserved, send.age[15:12],
                    descriptor_corrected[71:64], descriptor_fields[63:55],
                    descriptor_fields[34:1], release_corrected[20:15]};

endmodule
