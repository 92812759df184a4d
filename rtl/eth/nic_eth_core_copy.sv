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
  input  logic [2:0]        rx_heartbeat,
  input  logic [2:0]        tx_flushing,
  input  logic [2:0]        phy_link,
  input  logic              silence_tick,

  output logic              link_up,
  output logic              level_hold,
  output logic              rx_clock_ok
);

  core_state_t v, n;

  tmr_vote #(.WIDTH($bits(core_state_t))) state_vote (
    .a(state), .b(peer_1), .c(peer_2), .y(v)
  );

  // synchronize every copy, then vote
  logic [2:0] heartbeat_sync, flushing_sync, link_sync;

  sync_bits #(.WIDTH(9)) synchronizer (
    .clk(clk_core), .rst(rst_core),
    .in({tx_flushing, phy_link, rx_heartbeat}),
    .out({flushing_sync, link_sync, heartbeat_sync})
  );

  function automatic logic majority(logic [2:0] bits);
    return (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
  endfunction

  logic heartbeat_voted;
  assign heartbeat_voted = majority(heartbeat_sync);

  // receive clock monitor
  always_comb begin
    n = v;
    n.heartbeat_seen = heartbeat_voted;
    if (heartbeat_voted != v.heartbeat_seen) n.silence = '0;
    else if (v.silence != '1 && silence_tick) n.silence = v.silence + 1'b1;
    n.rx_clock_ok = v.silence != '1;
  end

  assign link_up = v.rx_clock_ok && majority(link_sync);
  assign rx_clock_ok = state.rx_clock_ok;

  // while the transmitter flushes, the port reports a full fifo so that no new record is started on it
  assign level_hold = majority(flushing_sync);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) state <= '0;
    else state <= n;
  end

endmodule
