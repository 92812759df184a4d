module nic_eth_tx
  import nic_eth_pkg::*;
(
  input  logic              clk_tx,
  input  logic              rst_tx,

  // record fifo read side, one valid and one pop per copy
  input  logic [2:0]        fifo_valid,
  output logic [2:0]        fifo_pop,
  input  logic [71:0]       fifo_data,
  input  logic [2:0][FILL_W-1:0] fifo_level,

  // addresses, voted and resampled here
  input  logic [2:0][31:0]  mac_prefix,
  input  logic [2:0][47:0]  mac_source,

  // rgmii transmit byte and control per clock
  output logic [7:0]        tx_data,
  output logic [1:0]        tx_ctl,

  // stats handshake
  output tx_state_t [2:0]   copy_state,
  input  logic [2:0]        stats_ack
);

  tx_state_t state_a, state_b, state_c;
  tx_ctrl_t  ctrl_a, ctrl_b, ctrl_c, ctrl;
  logic [71:0] check_word;

  (* keep_hierarchy *)
  nic_eth_tx_copy copy_a (
    .clk_tx, .rst_tx,
    .state(state_a), .peer_1(state_b), .peer_2(state_c),
    .fifo_valid(fifo_valid[0]), .fifo_pop(fifo_pop[0]), .fifo_level(fifo_level[0]),
    .fifo_data, .ctrl(ctrl_a), .stats_ack
  );

  (* keep_hierarchy *)
  nic_eth_tx_copy copy_b (
    .clk_tx, .rst_tx,
    .state(state_b), .peer_1(state_c), .peer_2(state_a),
    .fifo_valid(fifo_valid[1]), .fifo_pop(fifo_pop[1]), .fifo_level(fifo_level[1]),
    .fifo_data, .ctrl(ctrl_b), .stats_ack
  );

  (* keep_hierarchy *)
  nic_eth_tx_copy copy_c (
    .clk_tx, .rst_tx,
    .state(state_c), .peer_1(state_a), .peer_2(state_b),
    .fifo_valid(fifo_valid[2]), .fifo_pop(fifo_pop[2]), .fifo_level(fifo_level[2]),
    .fifo_data, .ctrl(ctrl_c), .stats_ack
  );

  assign copy_state = {state_c, state_b, state_a};

  tmr_vote #(.WIDTH($bits(tx_ctrl_t))) ctrl_vote (
    .a(ctrl_a), .b(ctrl_b), .c(ctrl_c), .y(ctrl)
  );

  // addresses
  logic [31:0] prefix_voted;
  logic [47:0] source_voted;
  logic [31:0] prefix_meta, prefix;
  logic [47:0] source_meta, source;

  tmr_vote #(.WIDTH(32)) prefix_vote (
    .a(mac_prefix[0]), .b(mac_prefix[1]), .c(mac_prefix[2]), .y(prefix_voted)
  );

  tmr_vote #(.WIDTH(48)) source_vote (
    .a(mac_source[0]), .b(mac_source[1]), .c(mac_source[2]), .y(source_voted)
  );

  // quasi-static, so a plain two-flop resample is enough; a frame sent during a change goes out with a bad address and is resent
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      prefix_meta <= '0;
      prefix <= '0;
      source_meta <= '0;
      source <= '0;
    end else begin
      prefix_meta <= prefix_voted;
      prefix <= prefix_meta;
      source_meta <= source_voted;
      source <= source_meta;
    end
  end

  // checker register
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) check_word <= '0;
    else if (ctrl.r_load) check_word <= fifo_data;
  end

  // crc and serializer stages read the checker register in the same cycle
  logic [63:0] crc_stage_data, serial_stage_data;
  logic [7:0]  crc_stage_syndrome, serial_stage_syndrome;
  logic [63:0] crc_stage_error, serial_stage_error;
  logic [63:0] crc_fixed, serial_fixed;

  nic_eth_word_stage crc_stage (
    .clk(clk_tx), .rst(rst_tx), .load(ctrl.d_load), .checked(check_word),
    .data(crc_stage_data), .syndrome(crc_stage_syndrome)
  );

  nic_eth_word_stage serial_stage (
    .clk(clk_tx), .rst(rst_tx), .load(ctrl.d_load), .checked(check_word),
    .data(serial_stage_data), .syndrome(serial_stage_syndrome)
  );

  assign crc_stage_error = 64'(secded_pkg::secded64_error(crc_stage_syndrome));
  assign serial_stage_error = 64'(secded_pkg::secded64_error(serial_stage_syndrome));
  assign crc_fixed = crc_stage_data ^ crc_stage_error;
  assign serial_fixed = serial_stage_data ^ serial_stage_error;

  // transport crc, a byte a clock from its own shift register, in step with the serializer
  logic [63:0] crc_word;
  logic [31:0] crc;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      crc_word <= '0;
      crc <= '0;
    end else begin
      if (ctrl.c_load) crc_word <= crc_fixed;
      else if (ctrl.c_shift) crc_word <= {8'h00, crc_word[63:8]};
      if (ctrl.crc_init) crc <= crc32_pkg::CRC32_INIT;
      else if (ctrl.crc_update) crc <= crc32_pkg::crc32_update8(crc, crc_word[7:0]);
      else if (ctrl.crc_shift) crc <= {8'hff, crc[31:8]};
    end
  end

  // preamble and mac header
  logic [15:0] node;
  logic [7:0]  header_byte;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) node <= '0;
    else if (ctrl.hdr_load) node <= {serial_fixed[39:32], serial_fixed[47:40]};
  end

  always @* begin
    case (ctrl.hdr_index)
      5'd7:  header_byte = 8'hd5;
      5'd8:  header_byte = prefix[31:24];
      5'd9:  header_byte = prefix[23:16];
      5'd10: header_byte = prefix[15:8];
      5'd11: header_byte = prefix[7:0];
      5'd12: header_byte = node[15:8];
      5'd13: header_byte = node[7:0];
      5'd14: header_byte = source[47:40];
      5'd15: header_byte = source[39:32];
      5'd16: header_byte = source[31:24];
      5'd17: header_byte = source[23:16];
      5'd18: header_byte = source[15:8];
      5'd19: header_byte = source[7:0];
      5'd20: header_byte = 8'h88;
      5'd21: header_byte = 8'hb5;
      default: header_byte = 8'h55;
    endcase
  end

  // serializer
  logic [63:0] serial;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) serial <= '0;
    else if (ctrl.c_load) serial <= serial_fixed;
    else if (ctrl.c_shift) serial <= {8'h00, serial[63:8]};
  end

  logic [7:0] byte_q;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) byte_q <= '0;
    else case (ctrl.byte_sel)
      BYTE_HDR:  byte_q <= header_byte;
      BYTE_DATA: byte_q <= serial[7:0];
      BYTE_CRC:  byte_q <= ~crc[7:0];
      default:   byte_q <= '0;
    endcase
  end

  // fcs and output, an aborted frame also gets a wrong fcs
  logic [31:0] fcs;
  logic [7:0]  out_data;
  logic        out_en, out_er;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      fcs <= '0;
      out_data <= '0;
      out_en <= 1'b0;
      out_er <= 1'b0;
    end else begin
      if (ctrl.fcs_init) fcs <= crc32_pkg::CRC32_INIT;
      else if (ctrl.fcs_update) fcs <= crc32_pkg::crc32_update8(fcs, byte_q);
      else if (ctrl.fcs_out) fcs <= {8'hff, fcs[31:8]};
      out_data <= ctrl.fcs_out ? (ctrl.tx_er ? fcs[7:0] : ~fcs[7:0]) : byte_q;
      out_en <= ctrl.tx_en;
      out_er <= ctrl.tx_er;
    end
  end

  assign tx_data = out_data;
  assign tx_ctl = {out_en ^ out_er, out_en};

endmodule
