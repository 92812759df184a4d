module nic_eth_port
  import nic_eth_pkg::*;
(
  input  logic                   clk_core,
  input  logic [2:0]             rst_core,
  input  logic                   clk_tag,
  input  logic [2:0]             rst_tag,
  input  logic                   clk_tx,
  input  logic [2:0]             rst_tx,
  input  logic                   clk_rx,
  input  logic [2:0]             rst_rx,

  // transmit records from the buffer manager, core clock
  input  logic [2:0]             record_valid,
  output logic [2:0]             record_ready,
  input  logic [71:0]            record_data,
  input  logic [2:0]             record_commit,
  input  logic [2:0]             record_abort,
  output logic [2:0][FILL_W-1:0] record_level,
  output logic [2:0]             record_flushed,

  // ack records to the tag engine, tag clock
  output logic [2:0]             ack_valid,
  input  logic [2:0]             ack_ready,
  output logic [71:0]            ack_data,
  output logic [2:0]             ack_flushed,

  // request records to the duplicate filter, core clock
  output logic [2:0]             request_valid,
  input  logic [2:0]             request_ready,
  output logic [71:0]            request_data,
  output logic [2:0]             request_flushed,

  // rgmii i/o layer
  input  logic [7:0]             rx_data,
  input  logic [1:0]             rx_ctl,
  output logic [7:0]             tx_data,
  output logic [1:0]             tx_ctl,

  // configuration, core clock, three copies
  input  logic [2:0][31:0]       mac_prefix,
  input  logic [2:0][47:0]       mac_address,
  input  logic [2:0][9:0]        node_id,

  // status, core clock, three copies
  output logic [2:0]             link_up,
  output logic [2:0]             rx_clock_ok,

  // counter increments and upsets of the transmit checker, tx clock
  output logic [2:0][TX_COUNTERS-1:0] tx_increment,
  output logic [2:0]             upset_valid,
  output logic [2:0]             upset_double,
  output logic [7:0]             upset_syndrome,

  // counter increments, rx clock
  output logic [2:0][RX_COUNTERS-1:0] rx_increment,

  // voter disagreements of the fifo pointers, core clock
  output logic [2:0]             fifo_upset
);

  // transmit record fifo
  /* verilator lint_off PINCONNECTEMPTY */
  logic [2:0]             tx_fifo_valid, tx_fifo_pop, tx_fifo_flushed;
  logic [71:0]            tx_fifo_data;
  logic [2:0][FILL_W-1:0] write_level;
  logic [2:0]             record_upset, level_hold;

  dc_fifo #(.WIDTH(72), .DEPTH(TX_FIFO_WORDS), .EBR(1'b1), .COMMIT(1'b1)) tx_fifo (
    .clk_write(clk_core), .rst_write(rst_core),
    .write_valid(record_valid), .write_ready(record_ready), .write_data(record_data),
    .write_commit(record_commit), .write_abort(record_abort),
    .write_level(write_level), .write_upset(record_upset), .write_flushed(record_flushed),
    .clk_read(clk_tx), .rst_read(rst_tx),
    .read_valid(tx_fifo_valid), .read_ready(tx_fifo_pop), .read_data(tx_fifo_data),
    .read_level(), .read_upset(), .read_flushed(tx_fifo_flushed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // transmit mac
  logic [2:0] tx_flushing;

  nic_eth_tx tx (
    .clk_tx, .rst_tx,
    .fifo_valid(tx_fifo_valid), .fifo_pop(tx_fifo_pop), .fifo_data(tx_fifo_data), .fifo_flushed(tx_fifo_flushed),
    .mac_prefix, .mac_source(mac_address),
    .tx_data, .tx_ctl,
    .flushing(tx_flushing), .count_increment(tx_increment),
    .upset_valid, .upset_double, .upset_syndrome
  );

  // receive mac
  logic [71:0]     record_word;
  logic [2:0]      rx_ack_valid, rx_ack_ready, rx_ack_commit, rx_ack_abort;
  logic [2:0]      rx_request_valid, rx_request_ready, rx_request_commit, rx_request_abort;
  logic [2:0]      rx_ack_flushed, rx_request_flushed;
  logic [2:0]      heartbeat, phy_link;

  nic_eth_rx rx (
    .clk_rx, .rst_rx,
    .rx_data, .rx_ctl,
    .mac_address, .node_id,
    .record_word,
    .ack_valid(rx_ack_valid), .ack_ready(rx_ack_ready), .ack_commit(rx_ack_commit), .ack_abort(rx_ack_abort),
    .ack_flushed(rx_ack_flushed),
    .request_valid(rx_request_valid), .request_ready(rx_request_ready),
    .request_commit(rx_request_commit), .request_abort(rx_request_abort), .request_flushed(rx_request_flushed),
    .heartbeat, .phy_link, .count_increment(rx_increment)
  );

  // receive record fifos
  logic [2:0] request_upset;

  /* verilator lint_off PINCONNECTEMPTY */
  dc_fifo #(.WIDTH(72), .DEPTH(ACK_FIFO_WORDS), .EBR(1'b1), .COMMIT(1'b1), .LEVEL(1'b0)) ack_fifo (
    .clk_write(clk_rx), .rst_write(rst_rx),
    .write_valid(rx_ack_valid), .write_ready(rx_ack_ready), .write_data(record_word),
    .write_commit(rx_ack_commit), .write_abort(rx_ack_abort),
    .write_level(), .write_upset(), .write_flushed(rx_ack_flushed),
    .clk_read(clk_tag), .rst_read(rst_tag),
    .read_valid(ack_valid), .read_ready(ack_ready), .read_data(ack_data),
    .read_level(), .read_upset(), .read_flushed(ack_flushed)
  );

  dc_fifo #(.WIDTH(72), .DEPTH(REQ_FIFO_WORDS), .EBR(1'b1), .COMMIT(1'b1), .LEVEL(1'b0)) request_fifo (
    .clk_write(clk_rx), .rst_write(rst_rx),
    .write_valid(rx_request_valid), .write_ready(rx_request_ready), .write_data(record_word),
    .write_commit(rx_request_commit), .write_abort(rx_request_abort),
    .write_level(), .write_upset(), .write_flushed(rx_request_flushed),
    .clk_read(clk_core), .rst_read(rst_core),
    .read_valid(request_valid), .read_ready(request_ready), .read_data(request_data),
    .read_level(), .read_upset(request_upset), .read_flushed(request_flushed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fifo_upset = record_upset | request_upset;

  // status in the core clock; the silence count of the copies runs on one tick, whose upset only moves a step
  core_state_t core_a, core_b, core_c;
  logic              core_reset, silence_tick;
  logic [TICK_W-1:0] tick_count;

  tmr_vote #(.WIDTH(1)) core_reset_vote (
    .a(rst_core[0]), .b(rst_core[1]), .c(rst_core[2]), .y(core_reset)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tick_count <= '0;
      silence_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      silence_tick <= tick_count == '1;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : level
    assign record_level[i] = level_hold[i] ? '1 : write_level[i];
  end

  (* keep_hierarchy *)
  nic_eth_core_copy copy_a (
    .clk_core, .rst_core(rst_core[0]),
    .state(core_a), .peer_1(core_b), .peer_2(core_c),
    .rx_heartbeat(heartbeat), .tx_flushing, .phy_link, .silence_tick,
    .link_up(link_up[0]), .level_hold(level_hold[0]), .rx_clock_ok(rx_clock_ok[0])
  );

  (* keep_hierarchy *)
  nic_eth_core_copy copy_b (
    .clk_core, .rst_core(rst_core[1]),
    .state(core_b), .peer_1(core_c), .peer_2(core_a),
    .rx_heartbeat(heartbeat), .tx_flushing, .phy_link, .silence_tick,
    .link_up(link_up[1]), .level_hold(level_hold[1]), .rx_clock_ok(rx_clock_ok[1])
  );

  (* keep_hierarchy *)
  nic_eth_core_copy copy_c (
    .clk_core, .rst_core(rst_core[2]),
    .state(core_c), .peer_1(core_a), .peer_2(core_b),
    .rx_heartbeat(heartbeat), .tx_flushing, .phy_link, .silence_tick,
    .link_up(link_up[2]), .level_hold(level_hold[2]), .rx_clock_ok(rx_clock_ok[2])
  );

endmodule
