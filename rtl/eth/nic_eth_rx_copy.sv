(* keep_hierarchy *)
module nic_eth_rx_copy
  import nic_eth_pkg::*;
(
  input  logic             clk_rx,
  input  logic             rst_rx,

  // voted feedback
  output rx_state_t        state,
  input  rx_state_t        peer_1,
  input  rx_state_t        peer_2,

  // own address, three quasi-static copies
  input  logic [2:0][47:0] mac_address,
  input  logic [2:0][9:0]  node_id,

  // pins, registered by this copy for its own decode
  input  logic [7:0]       raw_data,
  input  logic [1:0]       raw_ctl,

  // residue compares of the data path checkers, one set per copy
  input  logic             fcs_match,
  input  logic             crc_match,

  // record fifos, this copy's side
  output logic             ack_valid,
  input  logic             ack_ready,
  output logic             ack_commit,
  output logic             ack_abort,
  output logic             request_valid,
  input  logic             request_ready,
  output logic             request_commit,
  output logic             request_abort,

  output rx_ctrl_t         ctrl,
  output logic             heartbeat,

  input  logic [2:0]       stats_ack
);

  rx_state_t v, n;

  tmr_vote #(.WIDTH($bits(rx_state_t))) state_vote (
    .a(state), .b(peer_1), .c(peer_2), .y(v)
  );

  // own address, voted then resampled because it changes only while the port is idle
  logic [47:0] mac_voted, mac_meta, mac;
  logic [9:0]  node_voted, node_meta, node;

  tmr_vote #(.WIDTH(58)) address_vote (
    .a({mac_address[0], node_id[0]}),
    .b({mac_address[1], node_id[1]}),
    .c({mac_address[2], node_id[2]}),
    .y({mac_voted, node_voted})
  );

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      mac_meta <= '0;
      mac <= '0;
      node_meta <= '0;
      node <= '0;
    end else begin
      mac_meta <= mac_voted;
      mac <= mac_meta;
      node_meta <= node_voted;
      node <= node_meta;
    end
  end

  // stats acknowledge from the core side
  logic [2:0] ack_sync;
  logic       ack;

  sync_bits #(.WIDTH(3)) ack_synchronizer (
    .clk(clk_rx), .rst(rst_rx), .in(stats_ack), .out(ack_sync)
  );

  assign ack = (ack_sync[0] & ack_sync[1]) | (ack_sync[0] & ack_sync[2]) | (ack_sync[1] & ack_sync[2]);

  // control pins, in step with the data path's input register
  logic in_valid, in_error;

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
    end else begin
      in_valid <= raw_ctl[0];
      in_error <= raw_ctl[0] ^ raw_ctl[1];
    end
  end

  // compares of the next byte, registered so that they line up with the input register
  logic [2:0] next_index;
  logic [7:0] mac_next;
  logic       mac_match, preamble_byte, sfd_byte, zero_byte, four_byte, eight_byte;
  logic       type_high_byte, type_low_byte, version_byte, source_byte, node_high_byte, node_low_byte;
  logic       ack_byte, request_byte;
  logic [3:0] message_byte;

  assign next_index = v.mode == RX_FRAME && in_valid ? v.pos[2:0] + 3'd1 : 3'd0;

  always @* begin
    case (next_index)
      3'd0: mac_next = mac[47:40];
      3'd1: mac_next = mac[39:32];
      3'd2: mac_next = mac[31:24];
      3'd3: mac_next = mac[23:16];
      3'd4: mac_next = mac[15:8];
      default: mac_next = mac[7:0];
    endcase
  end

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      {mac_match, preamble_byte, sfd_byte, zero_byte, four_byte, eight_byte} <= '0;
      {type_high_byte, type_low_byte, version_byte, source_byte, node_high_byte, node_low_byte} <= '0;
      {ack_byte, request_byte} <= '0;
      message_byte <= '0;
    end else begin
      mac_match <= raw_data == mac_next;
      preamble_byte <= raw_data == 8'h55;
      sfd_byte <= raw_data == 8'hd5;
      zero_byte <= raw_data == 8'h00;
      four_byte <= raw_data == 8'h04;
      eight_byte <= raw_data == 8'h08;
      type_high_byte <= raw_data == 8'h88;
      type_low_byte <= raw_data == 8'hb5;
      version_byte <= raw_data[7:4] == nic_pkg::TRANSPORT_VERSION;
      source_byte <= raw_data[7:2] == 6'd0;
      node_high_byte <= raw_data == {6'd0, node[9:8]};
      node_low_byte <= raw_data == node[7:0];
      message_byte <= raw_data[3:0];
      ack_byte <= raw_data[3:0] == nic_pkg::MSG_ACK;
      request_byte <= raw_data[3:0] == nic_pkg::MSG_CREDIT || raw_data[3:0] == nic_pkg::MSG_ASSIGN
                      || raw_data[3:0] == nic_pkg::MSG_HELLO;
    end
  end

  // checks of the data path registers, one clock behind so that the end of frame reads them registered
  logic fcs_good, crc_good, size_good;

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      fcs_good <= 1'b0;
      crc_good <= 1'b0;
      size_good <= 1'b0;
    end else begin
      fcs_good <= fcs_match;
      crc_good <= crc_match;
      size_good <= v.pos >= 11'(MIN_FRAME) && v.pos <= 11'(MAX_FRAME);
    end
  end

  // positions of the byte after this one; bytes of a frame come on every clock
  function automatic rx_position_t position_after(logic [10:0] pos);
    rx_position_t at;
    at.mac = pos < 11'd5;
    at.type_high = pos == 11'd11;
    at.type_low = pos == 11'd12;
    at.version = pos == 11'd13;
    at.source = pos == 11'd15;
    at.dest_high = pos == 11'd17;
    at.dest_low = pos == 11'd18;
    at.length_high = pos == 11'd31;
    at.length_low = pos == 11'd32;
    at.word_end = pos == 11'd20 || pos == 11'd28 || pos == 11'd36 || pos == 11'd44;
    at.crc_start = pos == 11'd20;
    at.crc_end_0 = pos == 11'd44;
    at.crc_end_4 = pos == 11'd48;
    at.crc_end_8 = pos == 11'd52;
    return at;
  endfunction

  // word moves for the data path, registered from the next state so that they leave a flop
  // the decode reads only the word fields of the state, and the byte moves stay combinational
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic rx_ctrl_t word_moves(rx_state_t s);
    rx_ctrl_t m;
    m = '0;
    m.fcs_first = s.first;
    m.crc_init = s.first;
    m.crc_update = s.crc_on;
    if (s.word_done) begin
      m.record_load = 1'b1;
      m.keep_low = s.keep_low;
      m.keep_high = s.keep_high;
    end
    return m;
  endfunction

  rx_ctrl_t moves_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) moves_q <= '0;
    else moves_q <= word_moves(n);
  end

  logic frame_byte, start, accepted, routed, commit;
  logic ev_frame, ev_fcs, ev_crc, ev_dropped;
  rx_stats_t events, sum;
  logic [13:0] bytes_sum;

  assign frame_byte = v.mode == RX_FRAME && in_valid;
  assign routed = v.mac_ok && v.type_ok && v.version_ok && v.length_ok && (v.to_ack || v.to_request);
  assign accepted = routed && crc_good && v.source_ok && v.dest_ok && !v.overflow;
  assign commit = accepted && fcs_good && size_good && !v.error_seen;

  always @* begin
    n = v;
    ctrl = '0;
    ack_valid = 1'b0;
    ack_commit = 1'b0;
    ack_abort = 1'b0;
    request_valid = 1'b0;
    request_commit = 1'b0;
    request_abort = 1'b0;
    ev_frame = 1'b0;
    ev_fcs = 1'b0;
    ev_crc = 1'b0;
    ev_dropped = 1'b0;
    start = 1'b0;
    n.heartbeat = v.heartbeat + 4'd1;
    n.word_done = 1'b0;
    n.crc_on = 1'b0;

    // preamble and start of frame
    case (v.mode)
      RX_IDLE, RX_PRE, RX_END: begin
        if (!in_valid) n.mode = RX_IDLE;
        else if (preamble_byte) n.mode = RX_PRE;
        else if (sfd_byte) start = 1'b1;
        else n.mode = RX_DROP;
      end
      RX_DROP: begin
        if (!in_valid) n.mode = RX_IDLE;
      end
      RX_FRAME: begin
        if (!in_valid) n.mode = RX_END;
      end
      default: n.mode = RX_DROP;
    endcase

    if (start) begin
      n.mode = RX_FRAME;
      n.pos = '0;
      n.at = '0;
      n.at.mac = 1'b1;
      n.error_seen = 1'b0;
      n.mac_ok = 1'b1;
      n.type_ok = 1'b1;
      n.version_ok = 1'b0;
      n.source_ok = 1'b0;
      n.dest_ok = 1'b0;
      n.length_ok = 1'b0;
      n.to_ack = 1'b0;
      n.to_request = 1'b0;
      n.overflow = 1'b0;
      n.word_index = 2'd0;
    end
    n.first = start;

    // header fields
    if (frame_byte) begin
      ctrl.fcs_update = 1'b1;
      ctrl.word_shift = 1'b1;
      n.pos = v.pos + {10'd0, !(v.pos[10] && v.pos[9])};
      n.at = position_after(v.pos);
      if (in_error) n.error_seen = 1'b1;
      if (v.at.mac && !mac_match) n.mac_ok = 1'b0;
      if (v.at.type_high && !type_high_byte) n.type_ok = 1'b0;
      if (v.at.type_low && !type_low_byte) n.type_ok = 1'b0;
      if (v.at.version) begin
        n.version_ok = version_byte;
        n.message = message_byte;
        n.to_ack = ack_byte;
        n.to_request = request_byte;
      end
      if (v.at.source) n.source_ok = source_byte;
      if (v.at.dest_high) n.high_ok = node_high_byte;
      if (v.at.dest_low) n.dest_ok = v.high_ok && node_low_byte;
      if (v.at.length_high) n.high_ok = zero_byte;
      if (v.at.length_low) begin
        n.length_code = !v.high_ok ? 2'd0 : eight_byte ? 2'd2 : four_byte ? 2'd1 : 2'd0;
        case (v.message)
          nic_pkg::MSG_ACK, nic_pkg::MSG_HELLO: n.length_ok = v.high_ok && zero_byte;
          nic_pkg::MSG_CREDIT: n.length_ok = v.high_ok && four_byte;
          nic_pkg::MSG_ASSIGN: n.length_ok = v.high_ok && eight_byte;
          default: n.length_ok = 1'b0;
        endcase
      end
      n.word_done = v.at.word_end;

      // the crc takes transport bytes 0 to 23, 27 or 31 as they leave the word register, eight bytes behind the input
      n.crc_on = (v.crc_on || v.at.crc_start)
                 && !(v.crc_on && (v.length_code == 2'd2 ? v.at.crc_end_8 :
                                   v.length_code == 2'd1 ? v.at.crc_end_4 : v.at.crc_end_0));
      if (v.at.word_end) begin
        n.keep_low = v.word_index != 2'd3 || v.length_code == 2'd2;
        n.keep_high = !v.word_index[1] || (v.word_index == 2'd2 && v.length_code != 2'd0);
      end
    end

    // a completed word goes to the crc and to the encoder in the same cycle, and to its fifo one clock later
    n.ack_write = 1'b0;
    n.request_write = 1'b0;
    if (v.word_done) begin
      n.word_index = v.word_index + 2'd1;
      n.ack_write = v.to_ack && !v.word_index[1];
      n.request_write = v.to_request;
    end
    ctrl.fcs_first = moves_q.fcs_first;
    ctrl.crc_init = moves_q.crc_init;
    ctrl.crc_update = moves_q.crc_update;
    ctrl.record_load = moves_q.record_load;
    ctrl.keep_low = moves_q.keep_low;
    ctrl.keep_high = moves_q.keep_high;
    ack_valid = v.ack_write;
    request_valid = v.request_write;
    if ((ack_valid && !ack_ready) || (request_valid && !request_ready)) n.overflow = 1'b1;

    // end of frame, decided one clock after the last byte and closed in the fifos one clock later
    n.closing = v.mode == RX_END;
    n.ack_close = v.to_ack && commit;
    n.request_close = v.to_request && commit;
    ack_commit = v.closing && v.ack_close;
    request_commit = v.closing && v.request_close;
    ack_abort = v.closing && !v.ack_close;
    request_abort = v.closing && !v.request_close;
    if (v.mode == RX_END) begin
      if (!fcs_good) ev_fcs = 1'b1;
      else if (!size_good || v.error_seen || !routed) ev_dropped = 1'b1;
      else if (!crc_good) ev_crc = 1'b1;
      else if (!accepted) ev_dropped = 1'b1;
      else ev_frame = 1'b1;
    end

    // stats, handed over when the previous transfer is acknowledged
    events = '0;
    events.frames = {1'b0, ev_frame};
    events.fcs_errors = {1'b0, ev_fcs};
    events.crc_errors = {1'b0, ev_crc};
    events.dropped = {1'b0, ev_dropped};
    events.bytes = ev_frame ? 13'(v.pos) : 13'd0;
    n.events = events;
    n.events_any = ev_frame || ev_fcs || ev_crc || ev_dropped;
    bytes_sum = {1'b0, v.pending.bytes} + {1'b0, v.events.bytes};
    sum.frames = add_event(v.pending.frames, v.events.frames[0]);
    sum.fcs_errors = add_event(v.pending.fcs_errors, v.events.fcs_errors[0]);
    sum.crc_errors = add_event(v.pending.crc_errors, v.events.crc_errors[0]);
    sum.dropped = add_event(v.pending.dropped, v.events.dropped[0]);
    sum.bytes = bytes_sum[13] ? '1 : bytes_sum[12:0];
    // a flag kept beside the counts stands for a nonzero pending word, to keep the wide compare off the handshake
    if (v.req == ack && v.pending_any) begin
      n.xfer = v.pending;
      n.pending = v.events;
      n.pending_any = v.events_any;
      n.req = !v.req;
    end else begin
      n.pending = sum;
      n.pending_any = v.pending_any || v.events_any;
    end
  end

  // taken from this copy's own register, so that the core copies' synchronizers share no vote
  assign heartbeat = state.heartbeat[3];

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) state <= '0;
    else state <= n;
  end

endmodule
