module nic_buffer_manager
  import buf_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core,

  // configuration and port state, three copies
  input  logic [2:0][nic_pkg::NODE_W-1:0]     node_id,
  input  logic [2:0][PORTS-1:0]               port_enable,
  input  logic [2:0][PORTS-1:0]               port_up,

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

  // transmit FIFOs of the ports
  output logic [PORTS-1:0][2:0]               record_valid,
  input  logic [PORTS-1:0][2:0]               record_ready,
  output logic [CODE_W-1:0]                   record_data,
  output logic [PORTS-1:0][2:0]               record_commit,
  output logic [PORTS-1:0][2:0]               record_abort,
  input  logic [PORTS-1:0][2:0][LEVEL_W-1:0]  record_level,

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
  input  logic [2:0]                          initialised,

  // read buffer, core side
  input  logic [2:0]                          read_valid,
  output logic [2:0]                          read_ready,
  input  logic [CODE_W-1:0]                   read_data,

  // status, three copies
  output logic [2:0][15:0]                    slots_in_use,
  output logic [2:0]                          ready,
  output logic [2:0]                          voter_upset,
  output upset_report_t                       upset
);

  core_state_t [2:0]    state;
  core_datapath_t [2:0] datapath;
  logic [2:0]           slot_error, slot_error_double_free, stream_upset, stream_double;
  logic [2:0][SLOT_W-1:0] slot_error_slot;
  logic [2:0][7:0]      stream_syndrome;
  logic [2:0][PORTS-1:0] copy_record_valid, copy_record_commit, copy_record_abort;

  logic [CODE_W-1:0]    bitmap_data;

  (* keep_hierarchy *)
  nic_buffer_manager_copy #(.COPY(0)) copy_a (
    .clk_core, .rst_core,
    .state_all(state), .state(state[0]), .datapath(datapath[0]), .upset(voter_upset[0]),
    .entry_done_gray, .data_done_gray, .initialised, .bitmap_data,
    .free_slot_valid(free_slot_valid[0]), .free_slot_ready,
    .write_valid, .write_ready(write_ready[0]), .write_address,
    .release_valid, .release_ready(release_ready[0]), .release_data,
    .command_valid, .command_ready(command_ready[0]), .command_data,
    .control_valid, .control_ready(control_ready[0]), .control_port,
    .read_valid, .read_ready(read_ready[0]),
    .port_up, .port_enable, .record_ready, .record_level,
    .record_valid(copy_record_valid[0]), .record_commit(copy_record_commit[0]), .record_abort(copy_record_abort[0]),
    .slot_error(slot_error[0]), .slot_error_double_free(slot_error_double_free[0]),
    .slot_error_slot(slot_error_slot[0]), .stream_upset(stream_upset[0]),
    .stream_double(stream_double[0]), .stream_syndrome(stream_syndrome[0])
  );

  (* keep_hierarchy *)
  nic_buffer_manager_copy #(.COPY(1)) copy_b (
    .clk_core, .rst_core,
    .state_all(state), .state(state[1]), .datapath(datapath[1]), .upset(voter_upset[1]),
    .entry_done_gray, .data_done_gray, .initialised, .bitmap_data,
    .free_slot_valid(free_slot_valid[1]), .free_slot_ready,
    .write_valid, .write_ready(write_ready[1]), .write_address,
    .release_valid, .release_ready(release_ready[1]), .release_data,
    .command_valid, .command_ready(command_ready[1]), .command_data,
    .control_valid, .control_ready(control_ready[1]), .control_port,
    .read_valid, .read_ready(read_ready[1]),
    .port_up, .port_enable, .record_ready, .record_level,
    .record_valid(copy_record_valid[1]), .record_commit(copy_record_commit[1]), .record_abort(copy_record_abort[1]),
    .slot_error(slot_error[1]), .slot_error_double_free(slot_error_double_free[1]),
    .slot_error_slot(slot_error_slot[1]), .stream_upset(stream_upset[1]),
    .stream_double(stream_double[1]), .stream_syndrome(stream_syndrome[1])
  );

  (* keep_hierarchy *)
  nic_buffer_manager_copy #(.COPY(2)) copy_c (
    .clk_core, .rst_core,
    .state_all(state), .state(state[2]), .datapath(datapath[2]), .upset(voter_upset[2]),
    .entry_done_gray, .data_done_gray, .initialised, .bitmap_data,
    .free_slot_valid(free_slot_valid[2]), .free_slot_ready,
    .write_valid, .write_ready(write_ready[2]), .write_address,
    .release_valid, .release_ready(release_ready[2]), .release_data,
    .command_valid, .command_ready(command_ready[2]), .command_data,
    .control_valid, .control_ready(control_ready[2]), .control_port,
    .read_valid, .read_ready(read_ready[2]),
    .port_up, .port_enable, .record_ready, .record_level,
    .record_valid(copy_record_valid[2]), .record_commit(copy_record_commit[2]), .record_abort(copy_record_abort[2]),
    .slot_error(slot_error[2]), .slot_error_double_free(slot_error_double_free[2]),
    .slot_error_slot(slot_error_slot[2]), .stream_upset(stream_upset[2]),
    .stream_double(stream_double[2]), .stream_syndrome(stream_syndrome[2])
  );

  for (genvar i = 0; i < 3; i++) begin : copy_outputs
    assign entry_head_gray[i] = state[i].entry_gray;
    assign slots_in_use[i] = state[i].slots_in_use;
    assign ready[i] = !state[i].init_walk && state[i].sram_ready;

    for (genvar p = 0; p < PORTS; p++) begin : port_copy
      assign record_valid[p][i] = copy_record_valid[i][p];
      assign record_commit[p][i] = copy_record_commit[i][p];
      assign record_abort[p][i] = copy_record_abort[i][p];
    end
  end

  // memory ports and data path, driven by the vote of the three copies
  localparam int PORT_W = 1 + 1 + 9 + 6 + 1 + 1 + 1 + 9 + 1 + 5 + 1 + PENDING_PTR_W + 3 + 2 * OFFER_PTR_W + 3;
  logic [2:0][PORT_W-1:0] port_all;
  logic [PORT_W-1:0]      port_voted;
  logic                   bitmap_read, bitmap_write, bitmap_apply, bitmap_clear, record_control;
  logic [8:0]             bitmap_word;
  logic [5:0]             bitmap_bit;
  logic                   bitmap_check;
  logic [PENDING_PTR_W-1:0] pending_head;
  logic [OFFER_PTR_W-1:0] offer_head, offer_tail;
  logic [2:0]             bitmap_state_bits, record_state_bits;

  for (genvar i = 0; i < 3; i++) begin : port_fields
    assign port_all[i] = {state[i].bitmap_read, state[i].bitmap_write, state[i].bitmap_word, state[i].bitmap_bit,
                          state[i].bitmap_apply, state[i].bitmap_clear, state[i].ring_write, state[i].ring_address,
                          state[i].entry_write, state[i].entry_address, state[i].record_control,
                          state[i].pending_head, 3'(state[i].bitmap_state), state[i].offer_head, state[i].offer_tail,
                          3'(state[i].record_state)};
  end

  tmr_vote #(.WIDTH(PORT_W)) port_vote (.a(port_all[0]), .b(port_all[1]), .c(port_all[2]), .y(port_voted));

  assign {bitmap_read, bitmap_write, bitmap_word, bitmap_bit, bitmap_apply, bitmap_clear, ring_write,
          ring_write_address, entry_write, entry_write_address, record_control, pending_head,
          bitmap_state_bits, offer_head, offer_tail, record_state_bits} = port_voted;
  assign bitmap_check = bitmap_state_bits == 3'(BITMAP_DECIDE);

  core_datapath_t dp;
  tmr_vote #(.WIDTH($bits(core_datapath_t))) datapath_vote (
    .a(datapath[0]), .b(datapath[1]), .c(datapath[2]), .y(dp)
  );

  // slot bitmap, one word of 64 slots a row, a set bit is an allocated slot
  logic [CODE_W-1:0] bitmap_corrected, bitmap_kept, bitmap_write_data;
  logic              bitmap_single, bitmap_double, bitmap_kept_single, bitmap_kept_double;
  logic [7:0]        bitmap_syndrome, bitmap_kept_syndrome, change_check;
  logic [63:0]       bitmap_change;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) bitmap_decoder (
    .codeword(bitmap_data), .data(), .corrected(bitmap_corrected),
    .single_error(bitmap_single), .double_error(bitmap_double), .syndrome(bitmap_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the corrected word waits here for its write, the read port holds its word meanwhile
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      bitmap_kept <= '0;
      bitmap_kept_single <= 1'b0;
      bitmap_kept_double <= 1'b0;
      bitmap_kept_syndrome <= '0;
    end else begin
      bitmap_kept <= bitmap_corrected;
      bitmap_kept_single <= bitmap_single;
      bitmap_kept_double <= bitmap_double;
      bitmap_kept_syndrome <= bitmap_syndrome;
    end
  end

  // the changed bit updates the check bits, the word is never encoded again
  always @* begin
    change_check = '0;
    for (int i = 0; i < 64; i++) if (bitmap_bit == 6'(i)) change_check = secded_pkg::secded64_encode(64'd1 << i);
  end

  assign bitmap_change = 64'd1 << bitmap_bit;
  assign bitmap_write_data = bitmap_clear ? '0
                           : bitmap_apply ? bitmap_kept ^ {change_check, bitmap_change} : bitmap_kept;

  ebr_512x36 #(.WIDTH(CODE_W), .OUTPUT_REG(1'b1)) bitmap (
    .clk_write(clk_core),
    .write(bitmap_write),
    .write_address(bitmap_word),
    .write_data(bitmap_write_data),
    .clk_read(clk_core),
    .read(bitmap_read),
    .read_address(bitmap_word),
    .read_data(bitmap_data)
  );

  // offered slots, encoded from the voted word and bit of the allocation
  logic [OFFERS-1:0][SLOT_CODE_W-1:0] offers;
  logic [SLOT_W-1:0]                  offer_slot;

  assign offer_slot = {bitmap_word, bitmap_bit};

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) offers <= '0;
    else if (dp.offer_load) offers[offer_tail] <= {secded_pkg::secded15_encode(offer_slot), offer_slot};
  end

  assign free_slot_data = offers[offer_head];

  // write ring words and the first address of the open burst
  logic [ADDRESS_CODE_W-1:0] start_code;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      start_code <= '0;
      ring_write_data <= '0;
    end else begin
      if (dp.start_load) start_code <= write_address;
      if (dp.ring_load) ring_write_data <= write_data;
    end
  end

  // command ring entries, built from decoded fields and encoded once
  logic [23:0]               start_data;
  logic [63:0]               command_decoded;
  logic                      command_double;
  nic_pkg::tag_desc_t        command_descriptor;
  entry_t                    entry;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(24)) start_decoder (
    .codeword(start_code), .data(start_data), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(64)) command_decoder (
    .codeword(command_data[CODE_W-1:0]), .data(command_decoded), .corrected(),
    .single_error(), .double_error(command_double), .syndrome()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign command_descriptor = nic_pkg::tag_desc_t'(command_decoded);

  always @* begin
    entry = '0;
    if (dp.entry_read) begin
      entry.read = 1'b1;
      entry.words_minus_one = command_descriptor.words_minus_one;
      entry.address = {command_descriptor.slot, 5'd0};
    end else begin
      entry.words_minus_one = dp.entry_words;
      entry.address = start_data[ADDR_W-1:0];
    end
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) entry_write_data <= '0;
    else if (dp.entry_load) entry_write_data <= {secded_pkg::secded30_encode(entry), entry};
  end

  // sends waiting for their payload, kept as codewords
  logic [PENDING-1:0][CODE_W-1:0]         pending_descriptor;
  logic [PENDING-1:0][SEND_CODE_W-1:0]    pending_send;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pending_descriptor <= '0;
      pending_send <= '0;
    end else begin
      if (dp.pending_load) begin
        pending_descriptor[dp.pending_slot] <= command_data[CODE_W-1:0];
        pending_send[dp.pending_slot] <= command_data[COMMAND_W-1 -: SEND_CODE_W];
      end
    end
  end

  // header words, decoded and encoded again in one step into the record register
  logic [63:0]               head_descriptor_data;
  logic [29:0]               head_send_data;
  logic                      head_descriptor_double, head_send_double, head_poison;
  nic_pkg::tag_desc_t        head_descriptor;
  nic_pkg::send_word_t       head_send;
  nic_pkg::record_head_t     data_head, control_head;
  logic [9:0]                own_node;
  logic [15:0]               body_bytes;
  logic [63:0]               header0, header1, header2;

  logic [63:0]               head_descriptor_decoded;
  logic [29:0]               head_send_decoded;
  logic                      head_descriptor_error, head_send_error;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) head_descriptor_decoder (
    .codeword(pending_descriptor[pending_head]), .data(head_descriptor_decoded), .corrected(),
    .single_error(), .double_error(head_descriptor_error), .syndrome()
  );

  secded_dec #(.DATA_W(30)) head_send_decoder (
    .codeword(pending_send[pending_head]), .data(head_send_decoded), .corrected(),
    .single_error(), .double_error(head_send_error), .syndrome()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // decoded fields of the queue head, registered a clock ahead of the record
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      head_descriptor_data <= '0;
      head_send_data <= '0;
      head_descriptor_double <= 1'b0;
      head_send_double <= 1'b0;
    end else begin
      head_descriptor_data <= head_descriptor_decoded;
      head_send_data <= head_send_decoded;
      head_descriptor_double <= head_descriptor_error;
      head_send_double <= head_send_error;
    end
  end

  tmr_vote #(.WIDTH(10)) node_vote (.a(node_id[0]), .b(node_id[1]), .c(node_id[2]), .y(own_node));

  assign head_descriptor = nic_pkg::tag_desc_t'(head_descriptor_data);
  assign head_send = nic_pkg::send_word_t'(head_send_data);
  assign head_poison = head_descriptor_double || head_send_double;
  assign body_bytes = {8'd0, 3'(0), head_descriptor.words_minus_one} * 16'd8 + 16'd8;

  always @* begin
    data_head = '0;
    data_head.mark = nic_pkg::RECORD_MARK;
    data_head.kind = nic_pkg::RECORD_DATA;
    data_head.payload_words = 6'(head_descriptor.words_minus_one) + 6'd1;
    data_head.tag = head_send.tag;

    control_head = '0;
    control_head.mark = nic_pkg::RECORD_MARK;
    control_head.kind = nic_pkg::RECORD_CONTROL;

    header0 = {8'd0, head_descriptor.incarnation,
               head_descriptor.dest[7:0], 6'd0, head_descriptor.dest[9:8],
               own_node[7:0], 6'd0, own_node[9:8],
               head_descriptor.syn, head_send.retry, 6'd0,
               nic_pkg::TRANSPORT_VERSION, 4'(nic_pkg::MSG_DATA)};
    header1 = {16'd0, head_send.tag[7:0], 4'd0, head_send.tag[11:8], 8'd0,
               head_descriptor.seq[7:0], head_descriptor.seq[15:8], head_descriptor.seq[23:16]};
    header2 = {32'd0, body_bytes[7:0], body_bytes[15:8], head_send.age[7:0], head_send.age[15:8]};
  end

  // payload words are corrected on the way, with their check bits
  logic [CODE_W-1:0] read_corrected;
  logic              read_single, read_double;
  logic [7:0]        read_syndrome;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) read_decoder (
    .codeword(read_data), .data(), .corrected(read_corrected),
    .single_error(read_single), .double_error(read_double), .syndrome(read_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the header word that follows the voted record state, so that its encoder does not wait for the decision
  logic [63:0]       header_word;
  logic [CODE_W-1:0] header_code, control_code, next_word;

  always @* begin
    case (record_state_t'(record_state_bits))
      RECORD_IDLE:    header_word = data_head;
      RECORD_HEAD:    header_word = header0;
      RECORD_HEADER0: header_word = header1;
      default:        header_word = header2;
    endcase
  end

  // a decoded double error leaves the word with a double error, so the port drops the frame
  assign header_code = {secded_pkg::secded64_encode(header_word) ^ {6'd0, head_poison, head_poison}, header_word};
  assign control_code = {secded_pkg::secded64_encode(control_head), control_head};

  always @* begin
    case (dp.word_source)
      WORD_DATA_HEAD:    next_word = header_code;
      WORD_CONTROL_HEAD: next_word = control_code;
      WORD_HEADER0:      next_word = record_control ? control_words[0] : header_code;
      WORD_HEADER1:      next_word = record_control ? control_words[1] : header_code;
      WORD_HEADER2:      next_word = record_control ? control_words[2] : header_code;
      default:      next_word = read_corrected;
    endcase
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) record_data <= '0;
    else if (dp.word_load) record_data <= next_word;
  end

  // upset report, slot accounting first
  logic [2:0] slot_error_voted;
  logic [SLOT_W-1:0] slot_error_slot_voted;
  logic [9:0] stream_voted;
  logic [2:0][9:0] stream_all;

  for (genvar i = 0; i < 3; i++) begin : report_fields
    assign stream_all[i] = {stream_upset[i], stream_double[i], stream_syndrome[i]};
  end

  tmr_vote #(.WIDTH(3)) slot_error_vote (
    .a({slot_error[0], slot_error_double_free[0], 1'b0}),
    .b({slot_error[1], slot_error_double_free[1], 1'b0}),
    .c({slot_error[2], slot_error_double_free[2], 1'b0}),
    .y(slot_error_voted)
  );
  tmr_vote #(.WIDTH(SLOT_W)) slot_vote (.a(slot_error_slot[0]), .b(slot_error_slot[1]), .c(slot_error_slot[2]), .y(slot_error_slot_voted));
  tmr_vote #(.WIDTH(10)) stream_vote (.a(stream_all[0]), .b(stream_all[1]), .c(stream_all[2]), .y(stream_voted));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) upset <= '0;
    else begin
      upset <= '0;
      if (slot_error_voted[2]) begin
        upset.valid <= 1'b1;
        upset.double_error <= slot_error_voted[1];
        upset.memory <= MEMORY_SLOT_STATE;
        upset.address <= ADDR_W'(slot_error_slot_voted);
      end else if (bitmap_check && (bitmap_kept_single || bitmap_kept_double)) begin
        upset.valid <= 1'b1;
        upset.double_error <= bitmap_kept_double;
        upset.memory <= MEMORY_BITMAP;
        upset.address <= ADDR_W'(bitmap_word);
        upset.syndrome <= bitmap_kept_syndrome;
      end else if (dp.word_load && dp.word_source == WORD_PAYLOAD && (read_single || read_double)) begin
        upset.valid <= 1'b1;
        upset.double_error <= read_double;
        upset.memory <= MEMORY_READ_BUFFER;
        upset.syndrome <= read_syndrome;
      end else if (stream_voted[9]) begin
        upset.valid <= 1'b1;
        upset.double_error <= stream_voted[8];
        upset.memory <= MEMORY_STREAM;
        upset.syndrome <= stream_voted[7:0];
      end
    end
  end

  // unused decoded bits
  logic unused;
  assign unused = ^{start_data[23:20], command_double, command_descriptor[63:55], command_descriptor[34:0], head_send.reserved, head_descriptor.outstanding,
                    head_descriptor.slot, slot_error_voted[0], bitmap_state_bits};

endmodule
