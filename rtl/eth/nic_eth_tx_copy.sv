(* keep_hierarchy *)
module nic_eth_tx_copy
  import nic_eth_pkg::*;
(
  input  logic            clk_tx,
  input  logic            rst_tx,

  // voted feedback
  output tx_state_t       state,
  input  tx_state_t       peer_1,
  input  tx_state_t       peer_2,

  // record fifo, this copy's side
  input  logic            fifo_valid,
  output logic            fifo_pop,
  input  logic [FILL_W-1:0] fifo_level,

  // fifo output, captured by this copy on its own pops
  input  logic [71:0]     fifo_data,

  // data path control, voted in the wrapper
  output tx_ctrl_t        ctrl,

  // stats handshake with the three core copies
  input  logic [2:0]      stats_ack
);

  tx_state_t v, n;

  tmr_vote #(.WIDTH($bits(tx_state_t))) state_vote (
    .a(state), .b(peer_1), .c(peer_2), .y(v)
  );

  // stats acknowledge from the core side
  logic [2:0] ack_sync;
  logic       ack;

  sync_bits #(.WIDTH(3)) ack_synchronizer (
    .clk(clk_tx), .rst(rst_tx), .in(stats_ack), .out(ack_sync)
  );

  assign ack = (ack_sync[0] & ack_sync[1]) | (ack_sync[0] & ack_sync[2]) | (ack_sync[1] & ack_sync[2]);

  // own copy of the word that enters the checker register, so that no data path register feeds the three copies
  logic [71:0] word;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) word <= '0;
    else if (ctrl.r_load) word <= fifo_data;
  end

  // head check, own decode of the word in two stages
  logic [7:0]  cap_syndrome;
  logic [7:0]  fix_mark, fix_low;
  logic        head_double, head_single, head_mark_ok, head_reserved_ok;
  logic [1:0]  head_kind;
  logic [5:0]  head_words;

  // only mark, kind and word count are corrected; a head with an upset reserved bit is refused and its record resent
  assign fix_mark = word[63:56] ^ 8'(secded_pkg::secded64_error(cap_syndrome) >> 56);
  assign fix_low = word[19:12] ^ 8'(secded_pkg::secded64_error(cap_syndrome) >> 12);

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      cap_syndrome <= '0;
      head_double <= 1'b0;
      head_single <= 1'b0;
      head_mark_ok <= 1'b0;
      head_reserved_ok <= 1'b0;
      head_kind <= '0;
      head_words <= '0;
    end else begin
      cap_syndrome <= secded_pkg::secded64_syndrome(word);
      head_double <= syndrome_double(cap_syndrome);
      head_single <= syndrome_single(cap_syndrome);
      head_mark_ok <= fix_mark == nic_pkg::RECORD_MARK;
      head_reserved_ok <= word[55:20] == '0;
      head_kind <= fix_low[7:6];
      head_words <= fix_low[5:0];
    end
  end

  // the record is visible in full; a stale answer is safe because the level only grows while this copy waits
  logic level_ok;

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) level_ok <= 1'b0;
    else level_ok <= fifo_level >= FILL_W'(v.fetch_left);
  end

  logic head_good, head_skip;
  assign head_good = !head_double && head_mark_ok && head_reserved_ok && head_kind <= 2'd1
                     && head_words <= 6'(MAX_PAYLOAD_WORDS);
  assign head_skip = !head_double && head_mark_ok && head_words <= 6'(MAX_PAYLOAD_WORDS) && !head_good;

  // the decode reads only the fields of the state that it needs
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic tx_moves_t serial_moves(tx_state_t s);
    tx_moves_t m;
    m = '0;
    case (s.phase)
      PH_PRE: begin
        m.byte_sel = BYTE_HDR;
        m.hdr_index = s.hdr_index;
        m.hdr_load = s.hdr_index == 5'd0;
        m.crc_init = s.hdr_index == 5'd0;
      end
      PH_MAC: begin
        m.byte_sel = BYTE_HDR;
        m.hdr_index = s.hdr_index;
        m.c_load = s.count == 5'd0;
      end
      PH_DATA: begin
        m.byte_sel = BYTE_DATA;
        m.crc_update = 1'b1;
        m.c_shift = s.c_left != 4'd1;
        m.c_load = s.c_left == 4'd1 && s.c_remaining != 6'd0;
      end
      PH_CRC: begin
        m.byte_sel = BYTE_CRC;
        m.crc_shift = 1'b1;
      end
      default: ;
    endcase
    m.d_load = (s.mode == TX_LOAD || s.mode == TX_SEND) && s.r_full && (!s.d_full || m.c_load);

    // out stage, one byte behind the serializer
    m.fcs_init = s.phase2 == PH_PRE;
    m.fcs_update = s.phase2 == PH_MAC || s.phase2 == PH_DATA || s.phase2 == PH_CRC || s.phase2 == PH_PAD;
    m.fcs_out = s.phase2 == PH_FCS;
    m.tx_en = s.phase2 != PH_IDLE && s.phase2 != PH_GAP;
    m.tx_er = m.tx_en && s.aborting;
    return m;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the data path gets its moves from a register decoded from the next state, one level behind the vote
  tx_moves_t moves_q;
  /* verilator lint_off UNUSEDSIGNAL */
  tx_moves_t moves;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) moves_q <= '0;
    else moves_q <= serial_moves(n);
  end

  // next state
  logic ev_frame, ev_aborted, ev_bad_head, ev_single, ev_double;
  tx_stats_t events, sum;
  logic [13:0] bytes_sum;

  always @* begin
    n = v;
    ctrl = '0;
    fifo_pop = 1'b0;
    ev_frame = 1'b0;
    ev_aborted = 1'b0;
    ev_bad_head = 1'b0;
    ev_single = 1'b0;
    ev_double = 1'b0;
    n.moved = 1'b0;
    n.phase2 = v.phase;
    n.hdr_index = v.hdr_index + 5'd1;
    moves = serial_moves(v);

    // serializer
    case (v.phase)
      PH_PRE: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) begin
          n.phase = PH_MAC;
          n.count = 5'(MAC_HDR_BYTES - 1);
        end
      end
      PH_MAC: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) begin
          n.aborting = v.aborting || !v.d_full;
          n.c_index = 2'd1;
          n.c_remaining = v.c_remaining - 6'd1;
          n.c_left = 4'd8;
          n.phase = PH_DATA;
        end
      end
      PH_DATA: begin
        if (v.c_left != 4'd1) begin
          n.c_left = v.c_left - 4'd1;
        end else if (v.c_remaining != 6'd0) begin
          n.aborting = v.aborting || !v.d_full;
          n.c_index = v.c_index + {1'b0, v.c_index != 2'd3};
          n.c_remaining = v.c_remaining - 6'd1;
          n.c_left = v.c_index == 2'd2 ? 4'd4 : 4'd8;
        end else begin
          n.phase = PH_CRC;
          n.count = 5'd3;
        end
      end
      PH_CRC: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) begin
          n.phase = tx_phase_t'(v.pad != 5'd0 ? PH_PAD : PH_FCS);
          n.count = v.pad != 5'd0 ? v.pad - 5'd1 : 5'd3;
        end
      end
      PH_PAD: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) begin
          n.phase = PH_FCS;
          n.count = 5'd3;
        end
      end
      PH_FCS: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) begin
          n.phase = PH_GAP;
          n.count = 5'(GAP_BYTES - 1);
          ev_frame = !v.aborting;
          ev_aborted = v.aborting;
        end
      end
      PH_GAP: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) n.phase = PH_IDLE;
      end
      default: ;
    endcase

    // words of the record through the checker, d and c registers
    if (v.mode == TX_LOAD || v.mode == TX_SEND) begin
      ctrl.r_load = v.pop_ok && fifo_valid;
      n.r_full = ctrl.r_load || (v.r_full && !moves.d_load);
      n.d_full = moves.d_load || (v.d_full && !moves.c_load);
      n.fetch_left = v.fetch_left - {5'd0, ctrl.r_load};
      if (ctrl.r_load) begin
        n.fetch_more = !v.fetch_last;
        n.fetch_last = v.fetch_left == 6'd2;
      end
      n.moved = moves.d_load;
      if (v.moved) begin
        ev_single = syndrome_single(cap_syndrome);
        ev_double = syndrome_double(cap_syndrome);
        if (syndrome_double(cap_syndrome)) n.aborting = 1'b1;
      end
    end

    case (v.mode)
      TX_IDLE: begin
        ctrl.r_load = v.pop_ok && fifo_valid;
        if (ctrl.r_load) begin
          n.mode = TX_HEAD;
          n.r_full = 1'b1;
          n.wait_count = 2'd0;
        end
      end
      TX_HEAD: begin
        n.wait_count = v.wait_count + 2'd1;
        if (v.wait_count == 2'd2) begin
          n.r_full = 1'b0;
          ev_single = head_single;
          ev_double = head_double;
          ev_bad_head = !head_good;
          n.fetch_left = head_words + 6'd3;
          n.fetch_more = 1'b1;
          n.fetch_last = 1'b0;
          n.c_remaining = head_words + 6'd3;
          n.frame_bytes = head_words <= 6'd2 ? 9'(MIN_FRAME) : 9'd42 + {head_words, 3'd0};
          n.quiet = '0;
          if (head_good) begin
            n.mode = TX_LOAD;
            n.aborting = 1'b0;
            n.pad = head_words == 6'd0 ? 5'd22 : head_words == 6'd1 ? 5'd14 :
                    head_words == 6'd2 ? 5'd6 : 5'd0;
          end else if (head_skip) begin
            n.mode = TX_SKIP;
          end else begin
            n.mode = TX_FLUSH;
          end
        end
      end
      TX_FLUSH: begin
        // a head that cannot be trusted gives no length, so every visible word is dropped until the fifo has
        // stayed empty long enough that its published pointer must have reached the writer's committed one
        n.r_full = 1'b0;
        n.d_full = 1'b0;
        n.quiet = fifo_valid ? 5'd0 : v.quiet + 5'd1;
        if (v.quiet == 5'd31) n.mode = TX_IDLE;
      end
      TX_SKIP: begin
        n.fetch_left = v.fetch_left - {5'd0, v.pop_ok && fifo_valid};
        if (v.pop_ok && fifo_valid) begin
          n.fetch_more = !v.fetch_last;
          n.fetch_last = v.fetch_left == 6'd2;
        end
        n.r_full = 1'b0;
        n.d_full = 1'b0;
        if (v.fetch_left == 6'd0) n.mode = TX_IDLE;
      end
      TX_LOAD: begin
        // start only once the whole record is visible, so the serializer never runs dry
        if (v.d_full && v.phase == PH_IDLE && level_ok) begin
          n.mode = TX_SEND;
          n.phase = PH_PRE;
          n.count = 5'(PREAMBLE_BYTES - 1);
          n.hdr_index = 5'd0;
        end
      end
      TX_SEND: begin
        if (v.phase == PH_FCS && v.count == 5'd0) begin
          n.r_full = 1'b0;
          n.d_full = 1'b0;
          n.mode = tx_mode_t'(v.fetch_left != 6'd0 ? TX_SKIP : TX_IDLE);
        end
      end
      default: n.mode = TX_FLUSH;
    endcase

    fifo_pop = v.pop_ok && fifo_valid;

    // the pop decision is prepared a clock ahead to keep it off the fifo pointer path
    n.flushing = n.mode == TX_FLUSH;
    // the last quiet clock pops nothing, because a word that shows up then is the next record's head
    case (n.mode)
      TX_IDLE: n.pop_ok = 1'b1;
      TX_FLUSH: n.pop_ok = v.mode != TX_FLUSH || fifo_valid || v.quiet != 5'd30;
      TX_LOAD, TX_SEND: n.pop_ok = n.fetch_more && !n.r_full;
      TX_SKIP: n.pop_ok = n.fetch_more;
      default: n.pop_ok = 1'b0;
    endcase

    ctrl.byte_sel = moves_q.byte_sel;
    ctrl.hdr_index = moves_q.hdr_index;
    ctrl.hdr_load = moves_q.hdr_load;
    ctrl.crc_init = moves_q.crc_init;
    ctrl.c_shift = moves_q.c_shift;
    ctrl.c_load = moves_q.c_load;
    ctrl.crc_shift = moves_q.crc_shift;
    ctrl.d_load = moves_q.d_load;

    ctrl.crc_update = moves_q.crc_update;
    ctrl.fcs_init = moves_q.fcs_init;
    ctrl.fcs_update = moves_q.fcs_update;
    ctrl.fcs_out = moves_q.fcs_out;
    ctrl.tx_en = moves_q.tx_en;
    ctrl.tx_er = moves_q.tx_er;

    // stats, handed over when the previous transfer is acknowledged
    events = '0;
    events.frames = {1'b0, ev_frame};
    events.aborted = {1'b0, ev_aborted};
    events.bad_heads = {1'b0, ev_bad_head};
    events.ecc_corrected = {1'b0, ev_single};
    events.ecc_uncorrectable = {1'b0, ev_double};
    events.bytes = ev_frame ? 13'(v.frame_bytes) : 13'd0;
    events.syndrome = (ev_single || ev_double) ? cap_syndrome : 8'd0;
    n.events = events;
    n.events_any = ev_frame || ev_aborted || ev_bad_head || ev_single || ev_double;
    bytes_sum = {1'b0, v.pending.bytes} + {1'b0, v.events.bytes};
    sum.frames = add_event(v.pending.frames, v.events.frames[0]);
    sum.aborted = add_event(v.pending.aborted, v.events.aborted[0]);
    sum.bad_heads = add_event(v.pending.bad_heads, v.events.bad_heads[0]);
    sum.ecc_corrected = add_event(v.pending.ecc_corrected, v.events.ecc_corrected[0]);
    sum.ecc_uncorrectable = add_event(v.pending.ecc_uncorrectable, v.events.ecc_uncorrectable[0]);
    sum.bytes = bytes_sum[13] ? '1 : bytes_sum[12:0];
    sum.syndrome = v.events.syndrome != 8'd0 ? v.events.syndrome : v.pending.syndrome;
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

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) state <= '0;
    else state <= n;
  end

endmodule
