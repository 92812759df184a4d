module nic_eth_tx
  import nic_eth_pkg::*;
(
  input  logic                        clk_tx,
  input  logic [2:0]                  rst_tx,

  // record fifo read side, one valid and one pop per copy
  input  logic [2:0]                  fifo_valid,
  output logic [2:0]                  fifo_pop,
  input  logic [71:0]                 fifo_data,
  input  logic [2:0]                  fifo_flushed,

  // addresses, voted and resampled here
  input  logic [2:0][31:0]            mac_prefix,
  input  logic [2:0][47:0]            mac_source,

  // rgmii transmit byte and control per clock
  output logic [7:0]                  tx_data,
  output logic [1:0]                  tx_ctl,

  output logic [2:0]                  flushing,
  output logic [2:0][TX_COUNTERS-1:0] count_increment,
  output logic [2:0]                  upset_valid,
  output logic [2:0]                  upset_double,
  output logic [7:0]                  upset_syndrome
);

  tx_state_t   state_a, state_b, state_c;
  logic [2:0]  take;
  tx_ctrl_t    ctrl_a, ctrl_b, ctrl_c, ctrl;
  logic [71:0] word;
  logic [7:0]  syndrome;
  logic        single_late, double_late;
  logic [15:0] low_hot, high_hot;

  (* keep_hierarchy *)
  nic_eth_tx_copy copy_a (
    .clk_tx, .rst_tx(rst_tx[0]),
    .state(state_a), .peer_1(state_b), .peer_2(state_c),
    .fifo_valid(fifo_valid[0]), .fifo_ready(fifo_pop[0]), .fifo_take(take[0]), .word(word[63:12]), .syndrome, .single_late,
    .double_late, .low_hot, .high_hot, .fifo_flushed(fifo_flushed[0]),
    .ctrl(ctrl_a), .flushing(flushing[0]), .count_increment(count_increment[0]),
    .upset_valid(upset_valid[0]), .upset_double(upset_double[0])
  );

  (* keep_hierarchy *)
  nic_eth_tx_copy copy_b (
    .clk_tx, .rst_tx(rst_tx[1]),
    .state(state_b), .peer_1(state_c), .peer_2(state_a),
    .fifo_valid(fifo_valid[1]), .fifo_ready(fifo_pop[1]), .fifo_take(take[1]), .word(word[63:12]), .syndrome, .single_late,
    .double_late, .low_hot, .high_hot, .fifo_flushed(fifo_flushed[1]),
    .ctrl(ctrl_b), .flushing(flushing[1]), .count_increment(count_increment[1]),
    .upset_valid(upset_valid[1]), .upset_double(upset_double[1])
  );

  (* keep_hierarchy *)
  nic_eth_tx_copy copy_c (
    .clk_tx, .rst_tx(rst_tx[2]),
    .state(state_c), .peer_1(state_a), .peer_2(state_b),
    .fifo_valid(fifo_valid[2]), .fifo_ready(fifo_pop[2]), .fifo_take(take[2]), .word(word[63:12]), .syndrome, .single_late,
    .double_late, .low_hot, .high_hot, .fifo_flushed(fifo_flushed[2]),
    .ctrl(ctrl_c), .flushing(flushing[2]), .count_increment(count_increment[2]),
    .upset_valid(upset_valid[2]), .upset_double(upset_double[2])
  );

  // final voters of the data path
  logic reset, load;

  tmr_vote #(.WIDTH(1)) reset_vote (
    .a(rst_tx[0]), .b(rst_tx[1]), .c(rst_tx[2]), .y(reset)
  );

  tmr_vote #(.WIDTH(1)) load_vote (
    .a(take[0]), .b(take[1]), .c(take[2]), .y(load)
  );

  tmr_vote #(.WIDTH($bits(tx_ctrl_t))) ctrl_vote (
    .a(ctrl_a), .b(ctrl_b), .c(ctrl_c), .y(ctrl)
  );

  // addresses
  logic [31:0] prefix_voted, prefix;
  logic [47:0] source_voted, source;

  tmr_vote #(.WIDTH(32)) prefix_vote (
    .a(mac_prefix[0]), .b(mac_prefix[1]), .c(mac_prefix[2]), .y(prefix_voted)
  );

  tmr_vote #(.WIDTH(48)) source_vote (
    .a(mac_source[0]), .b(mac_source[1]), .c(mac_source[2]), .y(source_voted)
  );

  // the data path resets synchronously, so that the crc and fcs seeds use the flip-flops' own set input
  // quasi-static, so one resample is enough; a frame sent during a change goes out with a bad address and is resent
  always_ff @(posedge clk_tx) begin
    if (reset) begin
      prefix <= '0;
      source <= '0;
    end else begin
      prefix <= prefix_voted;
      source <= source_voted;
    end
  end

  // checker register, its syndrome, the syndrome's weight and its two nibbles decoded
  logic [7:0]  next_syndrome;
  logic        single;
  logic [15:0] low_next, high_next;

  assign next_syndrome = secded_pkg::secded64_syndrome(word);

  for (genvar i = 0; i < 16; i++) begin : decode
    assign low_next[i] = next_syndrome[3:0] == 4'(i);
    assign high_next[i] = next_syndrome[7:4] == 4'(i);
  end

  always_ff @(posedge clk_tx) begin
    if (reset) begin
      word <= '0;
      syndrome <= '0;
      single <= 1'b0;
      low_hot <= '0;
      high_hot <= '0;
    end else begin
      if (load) word <= fifo_data;
      syndrome <= next_syndrome;
      single <= ^next_syndrome;
      low_hot <= low_next;
      high_hot <= high_next;
    end
  end

  // error class of the syndrome register, a clock later, because the column table does not fit behind the syndrome
  // tree in one clock
  always_ff @(posedge clk_tx) begin
    if (reset) begin
      single_late <= 1'b0;
      double_late <= 1'b0;
    end else begin
      single_late <= syndrome_column(syndrome);
      double_late <= syndrome_double(syndrome, syndrome_column(syndrome));
    end
  end

  // a data bit is flipped when the syndrome is its column and has odd weight; the weight is registered on its
  // own, because taken from the syndrome register it lets synthesis rebuild a nine-input function for every bit
  logic [63:0] corrected;

  for (genvar j = 0; j < 64; j++) begin : correct
    localparam logic [7:0] COLUMN = secded_pkg::secded64_encode(64'd1 << j);
    localparam int LOW = int'(COLUMN[3:0]);
    localparam int HIGH = int'(COLUMN[7:4]);
    assign corrected[j] = word[j] ^ (single & low_hot[LOW] & high_hot[HIGH]);
  end

  // the crc side takes the corrected word a clock before the serializer does, so that an upset of the checker
  // register that the registered syndrome has not yet seen reaches only one of them and fails the transport crc
  logic [63:0] crc_word, serial_word;
  logic [7:0]  crc_byte;
  logic [2:0]  crc_index, serial_index;
  tx_ctrl_t    serial_ctrl;

  // byte counts run down, so the byte index in a word is the inverted count
  assign crc_index = ~ctrl.count[2:0];
  assign serial_index = ~serial_ctrl.count[2:0];

  always_ff @(posedge clk_tx) begin
    if (reset) begin
      crc_word <= '0;
      crc_byte <= '0;
      serial_ctrl <= '0;
      serial_word <= '0;
    end else begin
      if (ctrl.c_load) crc_word <= corrected;
      crc_byte <= crc_word[8 * crc_index +: 8];
      serial_ctrl <= ctrl;
      if (serial_ctrl.c_load) serial_word <= corrected;
    end
  end

  // mac header bytes, the destination node id is taken from the first header word in the serializer
  logic [7:0] header_byte;

  always_comb begin
    case (serial_ctrl.count[3:0])
      4'd13: header_byte = prefix[31:24];
      4'd12: header_byte = prefix[23:16];
      4'd11: header_byte = prefix[15:8];
      4'd10: header_byte = prefix[7:0];
      4'd9:  header_byte = serial_word[39:32];
      4'd8:  header_byte = serial_word[47:40];
      4'd7:  header_byte = source[47:40];
      4'd6:  header_byte = source[39:32];
      4'd5:  header_byte = source[31:24];
      4'd4:  header_byte = source[23:16];
      4'd3:  header_byte = source[15:8];
      4'd2:  header_byte = source[7:0];
      4'd1:  header_byte = 8'h88;
      default: header_byte = 8'hb5;
    endcase
  end

  // serializer and transport crc, both on the same byte in this clock; the crc is read out by byte, not shifted
  logic [7:0]  byte_q;
  logic [31:0] crc;
  logic [1:0]  crc_out_index;

  assign crc_out_index = ~serial_ctrl.count[1:0];

  // pad and idle bytes are zero, cleared through the reset input
  logic byte_clear;
  assign byte_clear = reset || serial_ctrl.phase == PH_IDLE || serial_ctrl.phase == PH_PAD
                      || serial_ctrl.phase == PH_FCS || serial_ctrl.phase == PH_GAP;

  always_ff @(posedge clk_tx) begin
    if (byte_clear) byte_q <= '0;
    else case (serial_ctrl.phase)
      PH_PRE: byte_q <= serial_ctrl.count == 5'd0 ? 8'hd5 : 8'h55;
      PH_MAC: byte_q <= header_byte;
      PH_DATA: byte_q <= serial_word[8 * serial_index +: 8];
      default: byte_q <= ~crc[8 * crc_out_index +: 8];
    endcase
  end

  always_ff @(posedge clk_tx) begin
    if (reset || serial_ctrl.phase == PH_PRE) crc <= crc32_pkg::CRC32_INIT;
    else if (serial_ctrl.phase == PH_DATA) crc <= crc32_pkg::crc32_update8(crc, crc_byte);
  end

  // fcs and output, an aborted frame also gets a wrong fcs
  tx_phase_t   out_phase;
  logic [1:0]  out_index;
  logic        out_aborting;
  logic [31:0] fcs;
  logic [7:0]  out_data;
  logic        out_en, out_er;

  always_ff @(posedge clk_tx) begin
    if (reset) begin
      out_phase <= PH_IDLE;
      out_index <= '0;
      out_aborting <= 1'b0;
      out_data <= '0;
      out_en <= 1'b0;
      out_er <= 1'b0;
    end else begin
      out_phase <= serial_ctrl.phase;
      out_index <= ~serial_ctrl.count[1:0];
      out_aborting <= serial_ctrl.aborting;
      if (out_phase == PH_FCS) out_data <= fcs[8 * out_index +: 8] ^ {8{!out_aborting}};
      else out_data <= byte_q;
      out_en <= out_phase != PH_IDLE && out_phase != PH_GAP;
      out_er <= out_phase != PH_IDLE && out_phase != PH_GAP && out_aborting;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (reset || out_phase == PH_PRE) fcs <= crc32_pkg::CRC32_INIT;
    else if (out_phase == PH_MAC || out_phase == PH_DATA || out_phase == PH_CRC || out_phase == PH_PAD)
      fcs <= crc32_pkg::crc32_update8(fcs, byte_q);
  end

  assign tx_data = out_data;
  assign tx_ctl = {out_en ^ out_er, out_en};

  // the copies register their upset events a clock after the syndrome they read
  always_ff @(posedge clk_tx) begin
    if (reset) upset_syndrome <= '0;
    else upset_syndrome <= syndrome;
  end

endmodule
