(* keep_hierarchy *)
module nic_eth_rx_copy
  import nic_eth_pkg::*;
(
  input  logic                   clk_rx,
  input  logic                   rst_rx,

  // voted feedback
  output rx_state_t              state,
  input  rx_state_t              peer_1,
  input  rx_state_t              peer_2,

  // this copy's own address, quasi-static
  input  logic [47:0]            mac_address,
  input  logic [9:0]             node_id,

  // pins, registered by this copy for its own decode
  input  logic [7:0]             raw_data,
  input  logic [1:0]             raw_ctl,

  // the data path's heartbeat tick, one clock in eight
  input  logic                   heartbeat_tick,

  // residue compares of the data path checkers, one set per copy
  input  logic                   fcs_match,
  input  logic                   crc_match,

  // record fifos, this copy's side
  output logic                   ack_valid,
  input  logic                   ack_ready,
  output logic                   ack_commit,
  output logic                   ack_abort,
  input  logic                   ack_flushed,
  output logic                   request_valid,
  input  logic                   request_ready,
  output logic                   request_commit,
  output logic                   request_abort,
  input  logic                   request_flushed,

  output rx_ctrl_t               ctrl,
  output logic                   heartbeat,
  output logic                   phy_link,
  output logic [RX_COUNTERS-1:0] count_increment
);

  rx_state_t v, n;

  tmr_vote #(.WIDTH($bits(rx_state_t))) state_vote (
    .a(state), .b(peer_1), .c(peer_2), .y(v)
  );

  // control pins, in step with the data path's input register; every header field waits for the frame byte
  // decision, so it is registered a clock ahead from the pin
  logic in_valid, in_error, frame_byte, frame_next, status_good;

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
      status_good <= 1'b0;
    end else begin
      in_valid <= raw_ctl[0];
      in_error <= raw_ctl[0] ^ raw_ctl[1];
      status_good <= raw_data[3:0] == STATUS_GIGABIT_FULL;
    end
  end

  // header fields are compared whole when their last byte is in, from this copy's own history of the pins.
  // the compares are registered, so they line up with the input register
  logic [39:0] recent;
  logic [47:0] bytes;
  logic        preamble_byte, sfd_byte, address_match, type_match, version_match, source_match, dest_match;
  logic        ack_type, request_type, length_high_zero, length_zero, length_four, length_eight;
  logic [1:0]  body_type;

  assign bytes = {recent, raw_data};

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      recent <= '0;
      {preamble_byte, sfd_byte, address_match, type_match, version_match, source_match, dest_match} <= '0;
      {ack_type, request_type, length_high_zero, length_zero, length_four, length_eight} <= '0;
      body_type <= '0;
    end else begin
      recent <= bytes[39:0];
      preamble_byte <= raw_data == 8'h55;
      sfd_byte <= raw_data == 8'hd5;

      // frame bytes 0 to 5, 12 and 13
      address_match <= bytes == mac_address;
      type_match <= bytes[15:0] == 16'h88b5;

      // transport bytes 0 to 5
      version_match <= bytes[47:44] == nic_pkg::TRANSPORT_VERSION;
      source_match <= bytes[31:26] == 6'd0;
      dest_match <= bytes[15:0] == {6'd0, node_id};
      ack_type <= bytes[43:40] == nic_pkg::MSG_ACK;
      request_type <= bytes[43:40] == nic_pkg::MSG_CREDIT || bytes[43:40] == nic_pkg::MSG_ASSIGN
                      || bytes[43:40] == nic_pkg::MSG_NAK || bytes[43:40] == nic_pkg::MSG_HELLO;
      // body length of the message type: none, 4 or 8 bytes, or no message the port takes
      case (bytes[43:40])
        nic_pkg::MSG_ACK, nic_pkg::MSG_NAK, nic_pkg::MSG_HELLO: body_type <= 2'd0;
        nic_pkg::MSG_CREDIT: body_type <= 2'd1;
        nic_pkg::MSG_ASSIGN: body_type <= 2'd2;
        default: body_type <= 2'd3;
      endcase

      // body length, transport bytes 18 and 19
      length_high_zero <= bytes[15:8] == 8'd0;
      length_zero <= bytes[7:0] == 8'd0;
      length_four <= bytes[7:0] == 8'd4;
      length_eight <= bytes[7:0] == 8'd8;
    end
  end

  // checks of the data path registers, one clock behind so that the end of frame reads them registered.
  // the byte count stops one above the longest frame, which marks a frame too long. the short frame check
  // reads only the bits above the shortest frame, which is a power of two
  logic fcs_good, crc_good, size_good, frame_long;

  assign frame_long = v.pos == 11'(MAX_FRAME + 1);

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      fcs_good <= 1'b0;
      crc_good <= 1'b0;
      size_good <= 1'b0;
    end else begin
      fcs_good <= fcs_match;
      crc_good <= crc_match;
      size_good <= v.pos[10:$clog2(MIN_FRAME)] != '0 && !frame_long;
    end
  end

  // positions of the byte after this one; bytes of a frame come on every clock
  // every header position lies in the first 64 bytes
  function automatic rx_position_t position_after(logic [10:0] pos);
    rx_position_t at;
    logic [5:0] low;
    low = pos[10:6] == '0 ? pos[5:0] : 6'd63;
    at.address_end = low == 6'd4;
    at.type_end = low == 6'd12;
    at.fields_end = low == 6'd18;
    at.length_end = low == 6'd32;
    at.word_end = low == 6'd20 || low == 6'd28 || low == 6'd36 || low == 6'd44;
    at.crc_start = low == 6'd20;
    at.crc_end_0 = low == 6'd44;
    at.crc_end_4 = low == 6'd48;
    at.crc_end_8 = low == 6'd52;
    return at;
  endfunction

  // pipeline registers of this copy, recomputed every clock from the voted state
  rx_position_t at;
  logic         word_done, ack_write, request_write, closing, ack_close, request_close;

  logic start, word_end, crc_next, keep_low, keep_high;
  logic routed, accepted, commit;
  logic [RX_COUNTERS-1:0] events;

  assign word_end = frame_byte && at.word_end;
  assign routed = v.ours && v.format_ok && (v.to_ack || v.to_request);
  assign accepted = routed && crc_good && v.addressed && !v.overflow;
  assign commit = accepted && fcs_good && size_good && !v.error_seen;

  // the crc takes transport bytes 0 to 23, 27 or 31 as they leave the word register, eight bytes behind the input
  assign crc_next = frame_byte && (v.crc_on || at.crc_start)
                    && !(v.crc_on && (v.body == 2'd2 ? at.crc_end_8 : v.body == 2'd1 ? at.crc_end_4 : at.crc_end_0));

  // halves of a record word beyond the body are zero
  assign keep_low = v.word_index != 2'd3 || v.body == 2'd2;
  assign keep_high = !v.word_index[1] || (v.word_index == 2'd2 && v.body != 2'd0);

  always_comb begin
    n = v;
    start = 1'b0;
    n.heartbeat = v.heartbeat ^ heartbeat_tick;
    n.crc_on = crc_next;

    // phy link from the in-band status, which only idle clocks carry
    if (!in_valid && !in_error) begin
      if (status_good == v.phy_link) n.status_run = '0;
      else n.status_run = v.status_run + 1'b1;
      if (status_good != v.phy_link && v.status_run == '1) n.phy_link = status_good;
    end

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
      n.error_seen = 1'b0;
      n.ours = 1'b0;
      n.format_ok = 1'b0;
      n.addressed = 1'b0;
      n.to_ack = 1'b0;
      n.to_request = 1'b0;
      n.overflow = 1'b0;
      n.word_index = 2'd0;
    end

    // header fields
    if (frame_byte) begin
      n.pos = v.pos + {10'd0, !frame_long};
      if (in_error) n.error_seen = 1'b1;
      if (at.address_end) n.ours = address_match;
      if (at.type_end) n.ours = v.ours && type_match;
      if (at.fields_end) begin
        n.format_ok = version_match;
        n.to_ack = ack_type;
        n.to_request = request_type;
        n.body = body_type;
        n.addressed = source_match && dest_match;
      end
      if (at.length_end) begin
        case (v.body)
          2'd0: n.format_ok = v.format_ok && length_high_zero && length_zero;
          2'd1: n.format_ok = v.format_ok && length_high_zero && length_four;
          2'd2: n.format_ok = v.format_ok && length_high_zero && length_eight;
          default: n.format_ok = 1'b0;
        endcase
      end
    end

    // a completed word goes to the crc and to the encoder in the same cycle, and to its fifo one clock later
    if (word_done) n.word_index = v.word_index + 2'd1;
    ack_valid = ack_write;
    request_valid = request_write;
    if ((ack_valid && !ack_ready) || (request_valid && !request_ready)) n.overflow = 1'b1;

    // a reset of the reader empties the fifo under a record being written, so the frame is dropped as if the fifo
    // had been full and the next record starts at its head
    if ((ack_flushed && n.to_ack) || (request_flushed && n.to_request)) n.overflow = 1'b1;

    // end of frame, decided one clock after the last byte and closed in the fifos one clock later
    ack_commit = closing && ack_close;
    request_commit = closing && request_close;
    ack_abort = closing && !ack_close;
    request_abort = closing && !request_close;

    frame_next = n.mode == RX_FRAME && raw_ctl[0];

    events = '0;
    if (v.mode == RX_END) begin
      if (!fcs_good || v.error_seen) events[RX_FCS_ERRORS] = 1'b1;
      else if (!v.ours) events[RX_IGNORED] = 1'b1;
      else if (!routed || !size_good) events[RX_REJECTED] = 1'b1;
      else if (!crc_good) events[RX_CRC_ERRORS] = 1'b1;
      else if (!v.addressed) events[RX_REJECTED] = 1'b1;
      else if (v.overflow) events[RX_OVERFLOWS] = 1'b1;
      else begin
        events[RX_RECEIVED] = 1'b1;
        events[RX_ACK_RECORDS] = v.to_ack;
      end
    end
  end

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      state <= '0;
      at <= '0;
      {word_done, ack_write, request_write, closing, ack_close, request_close, frame_byte} <= '0;
      ctrl <= '0;
      count_increment <= '0;
    end else begin
      state <= n;
      at <= start ? '0 : position_after(v.pos);
      word_done <= word_end;
      frame_byte <= frame_next;
      ack_write <= word_done && v.to_ack && !v.word_index[1];
      request_write <= word_done && v.to_request;
      closing <= v.mode == RX_END;
      ack_close <= v.to_ack && commit;
      request_close <= v.to_request && commit;
      ctrl.fcs_init <= !(start || frame_byte);
      ctrl.crc_init <= start;
      ctrl.crc_update <= crc_next;
      ctrl.record_load <= word_end;
      ctrl.keep_low <= keep_low;
      ctrl.keep_high <= keep_high;
      count_increment <= events;
    end
  end

  // taken from this copy's own register, so that the core copies' synchronizers share no vote
  assign heartbeat = state.heartbeat;
  assign phy_link = state.phy_link;

endmodule
