(* keep_hierarchy *)
module nic_eth_core_copy
  import nic_eth_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core,

  output core_state_t       state,
  input  core_state_t       peer_1,
  input  core_state_t       peer_2,

  // the three copies of each other domain
  input  logic [2:0]        tx_req,
  input  tx_stats_t [2:0]   tx_xfer,
  input  logic [2:0]        rx_req,
  input  rx_stats_t [2:0]   rx_xfer,
  input  logic [2:0]        rx_heartbeat,
  input  logic [2:0]        tx_flushing,
  input  logic              phy_link,

  output logic              link_up,
  output logic              level_hold,
  output logic              tx_stats_valid,
  output tx_stats_t         tx_stats,
  output logic              rx_stats_valid,
  output rx_stats_t         rx_stats,
  output logic              upset_valid,
  output logic              upset_double,
  output logic [7:0]        upset_syndrome
);

  core_state_t v, n;

  tmr_vote #(.WIDTH($bits(core_state_t))) state_vote (
    .a(state), .b(peer_1), .c(peer_2), .y(v)
  );

  // synchronize every copy, then vote
  logic [2:0] tx_req_sync, rx_req_sync, heartbeat_sync, flushing_sync;
  logic       link_sync;

  sync_bits #(.WIDTH(13)) synchronizer (
    .clk(clk_core), .rst(rst_core),
    .in({tx_flushing, phy_link, rx_heartbeat, rx_req, tx_req}),
    .out({flushing_sync, link_sync, heartbeat_sync, rx_req_sync, tx_req_sync})
  );

  function automatic logic majority(logic [2:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
  endfunction

  logic tx_req_voted, rx_req_voted, heartbeat_voted;

  assign tx_req_voted = majority(tx_req_sync);
  assign rx_req_voted = majority(rx_req_sync);
  assign heartbeat_voted = majority(heartbeat_sync);

  // transfer words are held still while their request is pending, so they are voted without resampling
  tx_stats_t tx_voted;
  rx_stats_t rx_voted;

  tmr_vote #(.WIDTH($bits(tx_stats_t))) tx_xfer_vote (
    .a(tx_xfer[0]), .b(tx_xfer[1]), .c(tx_xfer[2]), .y(tx_voted)
  );

  tmr_vote #(.WIDTH($bits(rx_stats_t))) rx_xfer_vote (
    .a(rx_xfer[0]), .b(rx_xfer[1]), .c(rx_xfer[2]), .y(rx_voted)
  );

  logic tx_new, rx_new;
  assign tx_new = tx_req_voted != v.tx_ack;
  assign rx_new = rx_req_voted != v.rx_ack;

  always @* begin
    n = v;
    if (tx_new) n.tx_ack = tx_req_voted;
    if (rx_new) n.rx_ack = rx_req_voted;

    // receive clock monitor
    n.heartbeat_seen = heartbeat_voted;
    if (heartbeat_voted != v.heartbeat_seen) n.silence = '0;
    else if (v.silence != '1) n.silence = v.silence + 1'b1;
    n.rx_clock_ok = v.silence != '1;
  end

  assign tx_stats_valid = tx_new;
  assign tx_stats = tx_voted;
  assign rx_stats_valid = rx_new;
  assign rx_stats = rx_voted;
  assign link_up = v.rx_clock_ok && link_sync;

  // while the transmitter flushes, the port reports a full fifo so that no new record is started on it
  assign level_hold = majority(flushing_sync);
  assign upset_valid = tx_new && (tx_voted.ecc_corrected != 2'd0 || tx_voted.ecc_uncorrectable != 2'd0);
  assign upset_double = tx_voted.ecc_uncorrectable != 2'd0;
  assign upset_syndrome = tx_voted.syndrome;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) state <= '0;
    else state <= n;
  end

endmodule
