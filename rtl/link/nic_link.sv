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
  input  logic                          clk_link,
  input  logic                          rst_link,
  input  logic                          rst_por,

  // lane bits, bit 0 first on the wire
  input  logic [3:0]                    rx_bits,
  output logic [3:0]                    credit_bits,
  output logic                          delay_move,
  output logic                          delay_direction,
  output logic                          delay_loadn,

  // from the core clock, three copies
  input  logic [2:0]                    credit_hold,
  input  logic [2:0]                    counter_request,
  input  logic [2:0][2:0]               counter_select,

  // to the core clock, three copies
  output logic [2:0]                    counter_ack,
  output logic [2:0][COUNT_W-1:0]       counter_value,
  output logic [2:0]                    locked,
  output logic [2:0]                    upset,

  // fragment FIFO read side
  input  logic                          clk_core,
  input  logic                          rst_core,
  output logic [2:0]                    fragment_valid,
  input  logic [2:0]                    fragment_ready,
  output logic [nic_pkg::CODE_W-1:0]    fragment_data,
  output logic [2:0][9:0]               fragment_level,
  output logic [2:0]                    fragment_upset
);

  // data path registers
  logic [9:0]        gear_buffer;
  logic [9:0]        char_reg;
  logic              rx_disparity;
  decoded_char_t     decoded;
  logic [7:0]        byte_reg;
  logic [63:0]       assembly;
  logic [63:0]       word_reg;
  logic [31:0]       crc_reg;
  logic [31:0]       crc_received;
  logic [12:0]       tx_buffer;
  logic              tx_disparity;
  logic [47:0]       snapshot;
  logic [15:0]       tx_crc;

  // three copies of the control
  link_kept_t   [2:0] kept;
  link_state_t  [2:0] state;
  logic [2:0]         write_ready;
  logic [2:0][9:0]    write_level;
  logic [2:0]         copy_upset, fifo_upset;

  (* keep_hierarchy *)
  nic_link_copy #(
    .REPLAY_TIMEOUT(REPLAY_TIMEOUT), .TRAIN_WINDOW(TRAIN_WINDOW), .SETTLE_CYCLES(SETTLE_CYCLES),
    .HUNT_LIMIT(HUNT_LIMIT), .COMMA_LIMIT(COMMA_LIMIT), .UI_TAPS(UI_TAPS)
  ) copy_a (
    .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
    .kept_all(kept), .kept(kept[0]), .state_all(state), .state(state[0]),
    .decoded(decoded), .header(word_reg[63:32]), .crc(crc_reg), .crc_received(crc_received),
    .write_ready(write_ready[0]), .write_level(write_level[0]),
    .credit_hold(credit_hold), .counter_request(counter_request), .counter_select(counter_select),
    .locked(locked[0]), .upset(copy_upset[0])
  );

  (* keep_hierarchy *)
  nic_link_copy #(
    .REPLAY_TIMEOUT(REPLAY_TIMEOUT), .TRAIN_WINDOW(TRAIN_WINDOW), .SETTLE_CYCLES(SETTLE_CYCLES),
    .HUNT_LIMIT(HUNT_LIMIT), .COMMA_LIMIT(COMMA_LIMIT), .UI_TAPS(UI_TAPS)
  ) copy_b (
    .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
    .kept_all(kept), .kept(kept[1]), .state_all(state), .state(state[1]),
    .decoded(decoded), .header(word_reg[63:32]), .crc(crc_reg), .crc_received(crc_received),
    .write_ready(write_ready[1]), .write_level(write_level[1]),
    .credit_hold(credit_hold), .counter_request(counter_request), .counter_select(counter_select),
    .locked(locked[1]), .upset(copy_upset[1])
  );

  (* keep_hierarchy *)
  nic_link_copy #(
    .REPLAY_TIMEOUT(REPLAY_TIMEOUT), .TRAIN_WINDOW(TRAIN_WINDOW), .SETTLE_CYCLES(SETTLE_CYCLES),
    .HUNT_LIMIT(HUNT_LIMIT), .COMMA_LIMIT(COMMA_LIMIT), .UI_TAPS(UI_TAPS)
  ) copy_c (
    .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
    .kept_all(kept), .kept(kept[2]), .state_all(state), .state(state[2]),
    .decoded(decoded), .header(word_reg[63:32]), .crc(crc_reg), .crc_received(crc_received),
    .write_ready(write_ready[2]), .write_level(write_level[2]),
    .credit_hold(credit_hold), .counter_request(counter_request), .counter_select(counter_select),
    .locked(locked[2]), .upset(copy_upset[2])
  );

  assign upset = copy_upset | fifo_upset;

  for (genvar i = 0; i < 3; i++) begin : copy_outputs
    assign counter_ack[i] = state[i].ack;
    assign counter_value[i] = state[i].value;
  end

  // final voters into the single data path
  // the data path reads only some fields, synthesis drops the other voters
  /* verilator lint_off UNUSEDSIGNAL */
  link_kept_t   kept_voted;
  link_state_t  voted;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(link_kept_t))) kept_vote (
    .a(kept[0]), .b(kept[1]), .c(kept[2]), .y(kept_voted)
  );
  tmr_vote #(.WIDTH($bits(link_state_t))) state_vote (
    .a(state[0]), .b(state[1]), .c(state[2]), .y(voted)
  );

  assign delay_move = voted.move;
  assign delay_direction = voted.direction;
  assign delay_loadn = voted.loadn;

  // gearbox and decoder
  logic [13:0] gear_next;
  assign gear_next = {rx_bits, gear_buffer};

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      gear_buffer <= '0;
      char_reg <= '0;
      rx_disparity <= 1'b0;
      decoded <= '0;
      byte_reg <= '0;
    end else begin
      gear_buffer <= gear_next[13:4];
      if (voted.char_load) char_reg <= gear_next[4'(voted.char_offset) +: 10];
      if (voted.char_valid) {rx_disparity, decoded} <= decode_8b10b(char_reg, rx_disparity);
      if (voted.decoded_valid) byte_reg <= decoded.data;
    end
  end

  // word assembly, the word register feeds both the CRC and the FIFO encoder
  logic [63:0] assembly_next;
  always @* begin
    assembly_next = assembly;
    if (voted.byte_write) begin
      if (voted.byte_lane == '0) assembly_next = '0;
      assembly_next[8*voted.byte_lane +: 8] = byte_reg;
    end
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      assembly <= '0;
      word_reg <= '0;
      crc_reg <= '0;
      crc_received <= '0;
    end else begin
      assembly <= assembly_next;
      if (voted.word_load) word_reg <= assembly_next;
      if (voted.crc_init) begin
        crc_reg <= crc32_pkg::CRC32_INIT;
      end else if (voted.crc_remaining != '0) begin
        crc_reg <= crc32_pkg::crc32_update8(crc_reg, word_reg[8*voted.crc_index +: 8]);
      end
      if (voted.crc_write) crc_received[8*voted.crc_lane +: 8] <= byte_reg;
    end
  end

  // fragment FIFO
  logic [nic_pkg::CODE_W-1:0] write_codeword;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(64)) word_encoder (
    .data(word_reg),
    .check(),
    .codeword(write_codeword)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [2:0] write_valid, write_commit, write_abort;
  for (genvar i = 0; i < 3; i++) begin : fifo_control
    assign write_valid[i] = state[i].write_valid;
    assign write_commit[i] = state[i].write_commit;
    assign write_abort[i] = state[i].write_abort;
  end

  // the write side resets only at power-on, a link reset aborts the open fragment instead
  dc_fifo #(
    .WIDTH(nic_pkg::CODE_W),
    .DEPTH(nic_pkg::FRAG_FIFO_WORDS),
    .EBR(1'b1),
    .COMMIT(1'b1)
  ) fragment_fifo (
    .clk_write(clk_link),
    .rst_write(rst_por),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_data(write_codeword),
    .write_commit(write_commit),
    .write_abort(write_abort),
    .write_level(write_level),
    .write_upset(fifo_upset),
    .clk_read(clk_core),
    .rst_read(rst_core),
    .read_valid(fragment_valid),
    .read_ready(fragment_ready),
    .read_data(fragment_data),
    .read_level(fragment_level),
    .read_upset(fragment_upset)
  );

  // credit lane, a character is chosen two characters ahead of the serializer and encoded one
  // ahead, and the CRC-16 is taken from the snapshot bytes as they are chosen
  logic [47:0] credit_fields;
  assign credit_fields = {6'd0, voted.held, voted.lock == LOCK_LOCKED, kept_voted.freed_report,
                          voted.replay_count, kept_voted.expected_seq};

  logic [7:0]  tx_select, tx_value;
  logic        tx_select_k, tx_k;
  logic [10:0] tx_encoded;
  logic [9:0]  tx_char;
  logic [22:0] tx_combined;

  always @* begin
    tx_select_k = 1'b0;
    case (voted.tx_index)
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
    tx_encoded = encode_8b10b(tx_value, tx_k, tx_disparity);
    tx_combined = 23'(tx_buffer);
    if (voted.tx_load) tx_combined = tx_combined | (23'(tx_char) << voted.tx_fill);
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      tx_buffer <= '0;
      tx_char <= '0;
      tx_value <= '0;
      tx_k <= 1'b0;
      tx_disparity <= 1'b0;
      snapshot <= '0;
      tx_crc <= '0;
      credit_bits <= '0;
    end else begin
      if (voted.tx_load) begin
        tx_char <= tx_encoded[9:0];
        tx_disparity <= tx_encoded[10];
        tx_value <= tx_select;
        tx_k <= tx_select_k;
        if (voted.tx_index == CREDIT_START) begin
          snapshot <= credit_fields;
          tx_crc <= 16'hFFFF;
        end else if (voted.tx_index <= 4'd6) begin
          tx_crc <= crc16_update8(tx_crc, tx_select);
        end
      end
      tx_buffer <= tx_combined[16:4];
      credit_bits <= tx_combined[3:0];
    end
  end

endmodule
