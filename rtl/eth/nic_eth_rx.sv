module nic_eth_rx
  import nic_eth_pkg::*;
(
  input  logic             clk_rx,
  input  logic [2:0]       rst_rx,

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
  input  logic [2:0]       ack_flushed,
  output logic [2:0]       request_valid,
  input  logic [2:0]       request_ready,
  output logic [2:0]       request_commit,
  output logic [2:0]       request_abort,
  input  logic [2:0]       request_flushed,

  output logic [2:0]       heartbeat,
  output logic [2:0]       phy_link,
  output logic [2:0][RX_COUNTERS-1:0] count_increment
);

  logic reset;

  tmr_vote #(.WIDTH(1)) reset_vote (
    .a(rst_rx[0]), .b(rst_rx[1]), .c(rst_rx[2]), .y(reset)
  );

  // input register of the data path; each copy samples the control pins itself
  logic [7:0] in_data;

  always_ff @(posedge clk_rx) begin
    if (reset) in_data <= '0;
    else in_data <= rx_data;
  end

  // heartbeat tick for the copies; an upset of the single counter only moves one toggle of the heartbeat
  logic [2:0] tick_count;
  logic       heartbeat_tick;

  always_ff @(posedge clk_rx) begin
    if (reset) begin
      tick_count <= '0;
      heartbeat_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 3'd1;
      heartbeat_tick <= tick_count == '1;
    end
  end

  rx_state_t state_a, state_b, state_c;
  rx_ctrl_t  ctrl_a, ctrl_b, ctrl_c, ctrl;
  logic [31:0] fcs, crc;
  logic [2:0]  fcs_match, crc_match;

  // residue compares, one per copy so that the copies share no cell
  (* keep_hierarchy *)
  nic_eth_residue residue_a (.fcs, .crc, .fcs_match(fcs_match[0]), .crc_match(crc_match[0]));

  (* keep_hierarchy *)
  nic_eth_residue residue_b (.fcs, .crc, .fcs_match(fcs_match[1]), .crc_match(crc_match[1]));

  (* keep_hierarchy *)
  nic_eth_residue residue_c (.fcs, .crc, .fcs_match(fcs_match[2]), .crc_match(crc_match[2]));

  (* keep_hierarchy *)
  nic_eth_rx_copy copy_a (
    .clk_rx, .rst_rx(rst_rx[0]),
    .state(state_a), .peer_1(state_b), .peer_2(state_c),
    .mac_address(mac_address[0]), .node_id(node_id[0]), .raw_data(rx_data), .raw_ctl(rx_ctl),
    .heartbeat_tick, .fcs_match(fcs_match[0]), .crc_match(crc_match[0]),
    .ack_valid(ack_valid[0]), .ack_ready(ack_ready[0]), .ack_commit(ack_commit[0]), .ack_abort(ack_abort[0]),
    .ack_flushed(ack_flushed[0]),
    .request_valid(request_valid[0]), .request_ready(request_ready[0]),
    .request_commit(request_commit[0]), .request_abort(request_abort[0]), .request_flushed(request_flushed[0]),
    .ctrl(ctrl_a), .heartbeat(heartbeat[0]), .phy_link(phy_link[0]),
    .count_increment(count_increment[0])
  );

  (* keep_hierarchy *)
  nic_eth_rx_copy copy_b (
    .clk_rx, .rst_rx(rst_rx[1]),
    .state(state_b), .peer_1(state_c), .peer_2(state_a),
    .mac_address(mac_address[1]), .node_id(node_id[1]), .raw_data(rx_data), .raw_ctl(rx_ctl),
    .heartbeat_tick, .fcs_match(fcs_match[1]), .crc_match(crc_match[1]),
    .ack_valid(ack_valid[1]), .ack_ready(ack_ready[1]), .ack_commit(ack_commit[1]), .ack_abort(ack_abort[1]),
    .ack_flushed(ack_flushed[1]),
    .request_valid(request_valid[1]), .request_ready(request_ready[1]),
    .request_commit(request_commit[1]), .request_abort(request_abort[1]), .request_flushed(request_flushed[1]),
    .ctrl(ctrl_b), .heartbeat(heartbeat[1]), .phy_link(phy_link[1]),
    .count_increment(count_increment[1])
  );

  (* keep_hierarchy *)
  nic_eth_rx_copy copy_c (
    .clk_rx, .rst_rx(rst_rx[2]),
    .state(state_c), .peer_1(state_a), .peer_2(state_b),
    .mac_address(mac_address[2]), .node_id(node_id[2]), .raw_data(rx_data), .raw_ctl(rx_ctl),
    .heartbeat_tick, .fcs_match(fcs_match[2]), .crc_match(crc_match[2]),
    .ack_valid(ack_valid[2]), .ack_ready(ack_ready[2]), .ack_commit(ack_commit[2]), .ack_abort(ack_abort[2]),
    .ack_flushed(ack_flushed[2]),
    .request_valid(request_valid[2]), .request_ready(request_ready[2]),
    .request_commit(request_commit[2]), .request_abort(request_abort[2]), .request_flushed(request_flushed[2]),
    .ctrl(ctrl_c), .heartbeat(heartbeat[2]), .phy_link(phy_link[2]),
    .count_increment(count_increment[2])
  );

  tmr_vote #(.WIDTH($bits(rx_ctrl_t))) ctrl_vote (
    .a(ctrl_a), .b(ctrl_b), .c(ctrl_c), .y(ctrl)
  );

  // word register, read by the encoder when a word is complete and by the transport crc a byte a clock
  // as the bytes leave it, so every byte reaches the crc from the register the encoder read, and no earlier.
  // the fcs runs on every clock from its seed, because the copies read its residue one clock after the last byte.
  // the data path resets synchronously, so that both seeds use the flip-flops' own set input
  logic [63:0] word;
  logic [7:0]  check_low, check_high;

  always_ff @(posedge clk_rx) begin
    if (reset) word <= '0;
    else word <= {in_data, word[63:8]};
  end

  always_ff @(posedge clk_rx) begin
    if (reset || ctrl.fcs_init) fcs <= crc32_pkg::CRC32_INIT;
    else fcs <= crc32_pkg::crc32_update8(fcs, in_data);
  end

  always_ff @(posedge clk_rx) begin
    if (reset || ctrl.crc_init) crc <= crc32_pkg::CRC32_INIT;
    else if (ctrl.crc_update) crc <= crc32_pkg::crc32_update8(crc, word[7:0]);
  end

  // the code is linear, so each half is encoded alone and a dropped half drops its share of the check bits
  assign check_low = secded_pkg::secded64_encode({32'd0, word[31:0]});
  assign check_high = secded_pkg::secded64_encode({word[63:32], 32'd0});

  // a dropped half is cleared through the flip-flops' reset input instead of a gate on every bit
  logic clear_low, clear_high;
  assign clear_low = reset || (ctrl.record_load && !ctrl.keep_low);
  assign clear_high = reset || (ctrl.record_load && !ctrl.keep_high);

  always_ff @(posedge clk_rx) begin
    if (reset) record_word[71:64] <= '0;
    else if (ctrl.record_load)
      record_word[71:64] <= (ctrl.keep_high ? check_high : 8'd0) ^ (ctrl.keep_low ? check_low : 8'd0);
  end

  always_ff @(posedge clk_rx) begin
    if (clear_high) record_word[63:32] <= '0;
    else if (ctrl.record_load) record_word[63:32] <= word[63:32];
  end

  always_ff @(posedge clk_rx) begin
    if (clear_low) record_word[31:0] <= '0;
    else if (ctrl.record_load) record_word[31:0] <= word[31:0];
  end

endmodule
