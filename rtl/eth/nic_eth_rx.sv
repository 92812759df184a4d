module nic_eth_rx
  import nic_eth_pkg::*;
(
  input  logic             clk_rx,
  input  logic             rst_rx,

  // rgmii receive byte and control per clock
  input  logic [7:0]       rx_data,
  input  logic [1:0]       rx_ctl,

  input  logic [2:0][47:0] mac_address,
  input  logic [2:0][9:0]  node_id,

  // record fifos, write sides
  output logic [71:0]      record_word,
  output logic [2:0]       ack_valid,
  input  logic [2:0]       ack_ready,
  output logic [2:0]       ack_commit,
  output logic [2:0]       ack_abort,
  output logic [2:0]       request_valid,
  input  logic [2:0]       request_ready,
  output logic [2:0]       request_commit,
  output logic [2:0]       request_abort,

  output logic [2:0]       heartbeat,
  output rx_state_t [2:0]  copy_state,
  input  logic [2:0]       stats_ack
);

  // input register
  logic [7:0] in_data;
  logic       in_valid, in_error;

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_data <= rx_data;
      in_valid <= rx_ctl[0];
      in_error <= rx_ctl[0] ^ rx_ctl[1];
    end
  end

  rx_state_t state_a, state_b, state_c;
  rx_ctrl_t  ctrl_a, ctrl_b, ctrl_c, ctrl;
  logic [31:0] fcs, crc;

  (* keep_hierarchy *)
  nic_eth_rx_copy copy_a (
    .clk_rx, .rst_rx,
    .state(state_a), .peer_1(state_b), .peer_2(state_c),
    .mac_address, .node_id, .raw_data(rx_data), .in_valid, .in_error, .fcs, .crc,
    .ack_valid(ack_valid[0]), .ack_ready(ack_ready[0]), .ack_commit(ack_commit[0]), .ack_abort(ack_abort[0]),
    .request_valid(request_valid[0]), .request_ready(request_ready[0]),
    .request_commit(request_commit[0]), .request_abort(request_abort[0]),
    .ctrl(ctrl_a), .heartbeat(heartbeat[0]), .stats_ack
  );

  (* keep_hierarchy *)
  nic_eth_rx_copy copy_b (
    .clk_rx, .rst_rx,
    .state(state_b), .peer_1(state_c), .peer_2(state_a),
    .mac_address, .node_id, .raw_data(rx_data), .in_valid, .in_error, .fcs, .crc,
    .ack_valid(ack_valid[1]), .ack_ready(ack_ready[1]), .ack_commit(ack_commit[1]), .ack_abort(ack_abort[1]),
    .request_valid(request_valid[1]), .request_ready(request_ready[1]),
    .request_commit(request_commit[1]), .request_abort(request_abort[1]),
    .ctrl(ctrl_b), .heartbeat(heartbeat[1]), .stats_ack
  );

  (* keep_hierarchy *)
  nic_eth_rx_copy copy_c (
    .clk_rx, .rst_rx,
    .state(state_c), .peer_1(state_a), .peer_2(state_b),
    .mac_address, .node_id, .raw_data(rx_data), .in_valid, .in_error, .fcs, .crc,
    .ack_valid(ack_valid[2]), .ack_ready(ack_ready[2]), .ack_commit(ack_commit[2]), .ack_abort(ack_abort[2]),
    .request_valid(request_valid[2]), .request_ready(request_ready[2]),
    .request_commit(request_commit[2]), .request_abort(request_abort[2]),
    .ctrl(ctrl_c), .heartbeat(heartbeat[2]), .stats_ack
  );

  assign copy_state = {state_c, state_b, state_a};

  tmr_vote #(.WIDTH($bits(rx_ctrl_t))) ctrl_vote (
    .a(ctrl_a), .b(ctrl_b), .c(ctrl_c), .y(ctrl)
  );

  // word register, read by the transport crc and the encoder in the same cycle
  logic [63:0] word;
  logic [7:0]  check_low, check_high;

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      word <= '0;
      fcs <= '0;
      crc <= '0;
    end else begin
      if (ctrl.word_shift) word <= {in_data, word[63:8]};
      if (ctrl.fcs_update) fcs <= crc32_pkg::crc32_update8(ctrl.fcs_first ? crc32_pkg::CRC32_INIT : fcs, in_data);
      if (ctrl.crc_init) crc <= crc32_pkg::CRC32_INIT;
      else if (ctrl.crc_update && ctrl.crc_half) crc <= crc32_pkg::crc32_update32(crc, word[31:0]);
      else if (ctrl.crc_update) crc <= crc32_pkg::crc32_update64(crc, word);
    end
  end

  // the code is linear, so each half is encoded alone and a dropped half drops its share of the check bits
  assign check_low = secded_pkg::secded64_encode({32'd0, word[31:0]});
  assign check_high = secded_pkg::secded64_encode({word[63:32], 32'd0});

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) record_word <= '0;
    else if (ctrl.record_load) record_word <= {
      (ctrl.keep_high ? check_high : 8'd0) ^ (ctrl.keep_low ? check_low : 8'd0),
      ctrl.keep_high ? word[63:32] : 32'd0,
      ctrl.keep_low ? word[31:0] : 32'd0
    };
  end

endmodule
