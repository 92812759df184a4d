(* keep_hierarchy *)
module nic_eth_tx_copy
  import nic_eth_pkg::*;
(
  input  logic                   clk_tx,
  input  logic                   rst_tx,

  // voted feedback
  output tx_state_t              state,
  input  tx_state_t              peer_1,
  input  tx_state_t              peer_2,

  // record fifo, this copy's side; ready is the prepared pop decision alone, so the fifo's valid does not
  // return to it through this copy, and take is the word that moved
  input  logic                   fifo_valid,
  output logic                   fifo_ready,
  output logic                   fifo_take,
  input  logic                   fifo_flushed,

  // checker register, its syndrome and the syndrome's decoded nibbles, read by every copy for the head decision,
  // and the error class of the syndrome a clock later
  input  logic [63:12]           word,
  input  logic [7:0]             syndrome,
  input  logic                   single_late,
  input  logic                   double_late,
  input  logic [15:0]            low_hot,
  input  logic [15:0]            high_hot,

  output tx_ctrl_t               ctrl,
  output logic                   flushing,
  output logic [TX_COUNTERS-1:0] count_increment,
  output logic                   upset_valid,
  output logic                   upset_double
);

  tx_state_t v, n;

  tmr_vote #(.WIDTH($bits(tx_state_t))) state_vote (
    .a(state), .b(peer_1), .c(peer_2), .y(v)
  );

  // head decode, recomputed every clock from the checker register
  logic [7:0]  fixed_mark, fixed_low;
  logic        head_mark_ok, head_reserved_ok;
  logic [1:0]  head_kind;
  logic [5:0]  head_words;

  // only mark, kind and word count are corrected; a head with an upset reserved bit is refused and its record resent.
  // the position comes from the decoded nibbles and the error class from the syndrome, two registers that a single
  // upset cannot both change, so an upset with a clean word never flips a field bit
  function automatic logic flip(logic [7:0] syndrome_now, logic [15:0] low, logic [15:0] high, int bit_index);
    logic [7:0] column;
    column = secded_pkg::secded64_encode(64'd1 << bit_index);
    return ^syndrome_now && low[column[3:0]] && high[column[7:4]];
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      fixed_mark[i] = word[56 + i] ^ flip(syndrome, low_hot, high_hot, 56 + i);
      fixed_low[i] = word[12 + i] ^ flip(syndrome, low_hot, high_hot, 12 + i);
    end
  end

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      head_mark_ok <= 1'b0;
      head_reserved_ok <= 1'b0;
      head_kind <= '0;
      head_words <= '0;
    end else begin
      head_mark_ok <= fixed_mark == nic_pkg::RECORD_MARK;
      head_reserved_ok <= word[55:20] == '0;
      head_kind <= fixed_low[7:6];
      head_words <= fixed_low[5:0];
    end
  end

  logic head_good, head_skip;
  assign head_good = !double_late && head_mark_ok && head_reserved_ok && !head_kind[1]
                     && head_words <= 6'(MAX_PAYLOAD_WORDS);
  assign head_skip = !double_late && head_mark_ok && head_words <= 6'(MAX_PAYLOAD_WORDS) && !head_good;

  // byte positions inside a header or payload word, the third header word has four bytes
  logic short_word, last_byte, next_last;
  assign short_word = v.header_word == 2'd2;
  assign last_byte = v.count[1:0] == 2'd0 && (!v.count[2] || short_word);
  assign next_last = v.count[1:0] == 2'd1 && (!v.count[2] || short_word);

  logic ev_data, ev_control, ev_aborted, ev_bad_head, ev_single, ev_double;

  // the fifo's valid arrives late, so the count after a pop is formed without it and the pop only selects
  (* keep *) logic [5:0] counter_less;
  logic                  more_now, more_after;
  assign counter_less = v.counter - 6'd1;
  assign more_now = v.counter != 6'd0;
  assign more_after = v.counter != 6'd1;

  always_comb begin
    n = v;
    n.c_load = 1'b0;
    fifo_take = v.pop_ok && fifo_valid;
    fifo_ready = v.pop_ok;
    ev_data = 1'b0;
    ev_control = 1'b0;
    ev_aborted = 1'b0;
    ev_bad_head = 1'b0;
    ev_single = 1'b0;
    ev_double = 1'b0;

    // serializer phases, counted in the time of the crc side of the data path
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
          n.phase = PH_DATA;
          n.count = 5'd7;
          n.header_word = 2'd0;
        end
      end
      PH_DATA: begin
        n.count = v.count - 5'd1;
        if (next_last && v.mode == TX_SEND) begin
          if (v.word_full) begin
            n.c_load = 1'b1;
            n.word_full = 1'b0;
          end else if (v.counter != 6'd0) begin
            // the next word is late, so the frame ends here with TX_ER and the rest of the record is skipped
            n.aborting = 1'b1;
            n.mode = TX_SKIP;
          end
        end
        if (last_byte) begin
          if (v.c_load) begin
            n.count = 5'd7;
            n.header_word = v.header_word + {1'b0, v.header_word != 2'd3};
          end else begin
            n.phase = PH_CRC;
            n.count = 5'd3;
          end
        end
      end
      PH_CRC: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) begin
          n.phase = tx_phase_t'(v.frame_short != 2'd0 ? PH_PAD : PH_FCS);
          case (v.frame_short)
            2'd1: n.count = 5'd21;
            2'd2: n.count = 5'd13;
            2'd3: n.count = 5'd5;
            default: n.count = 5'd3;
          endcase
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
          ev_data = !v.aborting && !v.frame_kind;
          ev_control = !v.aborting && v.frame_kind;
          ev_aborted = v.aborting;
        end
      end
      PH_GAP: begin
        n.count = v.count - 5'd1;
        if (v.count == 5'd0) n.phase = PH_IDLE;
      end
      default: ;
    endcase

    // a word taken by the crc side is checked in the next clock, which is still eight clocks ahead of the frame's end
    n.c_loaded = v.c_load;
    if (v.c_loaded) begin
      ev_single = single_late;
      ev_double = double_late;
      if (double_late) n.aborting = 1'b1;
    end

    // records
    case (v.mode)
      TX_IDLE: begin
        if (fifo_take) begin
          n.mode = TX_HEAD;
          n.word_full = 1'b1;
          n.counter = '0;
        end
      end
      TX_HEAD: begin
        // the decode registers hold the head two clocks after it entered the checker register
        n.counter = v.counter + 6'd1;
        if (v.counter == 6'd2) begin
          n.word_full = 1'b0;
          ev_single = single_late;
          ev_double = double_late;
          n.counter = head_words + 6'd3;
          n.head_kind = head_kind[0];
          case (head_words)
            6'd0: n.head_short = 2'd1;
            6'd1: n.head_short = 2'd2;
            6'd2: n.head_short = 2'd3;
            default: n.head_short = 2'd0;
          endcase
          if (head_good) begin
            n.mode = TX_LOAD;
          end else if (head_skip) begin
            n.mode = TX_SKIP;
            ev_bad_head = 1'b1;
          end else begin
            n.mode = TX_FLUSH;
            n.flushing = 1'b1;
            n.counter = '0;
            ev_bad_head = 1'b1;
          end
        end
      end
      TX_LOAD: begin
        if (fifo_take) begin
          n.word_full = 1'b1;
          n.counter = counter_less;
        end
        if (v.word_full && v.phase == PH_IDLE) begin
          n.mode = TX_SEND;
          n.phase = PH_PRE;
          n.count = 5'(PREAMBLE_BYTES - 1);
          n.c_load = 1'b1;
          n.word_full = 1'b0;
          n.aborting = 1'b0;
          n.frame_kind = v.head_kind;
          n.frame_short = v.head_short;
        end
      end
      TX_SEND: begin
        if (fifo_take) begin
          n.word_full = 1'b1;
          n.counter = counter_less;
        end
        if (v.counter == 6'd0 && !v.word_full && !v.c_load) n.mode = TX_IDLE;
      end
      TX_SKIP: begin
        n.word_full = 1'b0;
        if (fifo_take) n.counter = counter_less;
        if (v.counter == 6'd0) n.mode = TX_IDLE;
      end
      TX_FLUSH: begin
        // a head that cannot be trusted gives no length, so every visible word is dropped until the fifo has
        // stayed empty long enough that its published pointer must have reached the writer's committed one
        n.word_full = 1'b0;
        n.counter = fifo_valid ? 6'd0 : v.counter + 6'd1;
        if (v.counter == 6'd31) begin
          n.mode = TX_IDLE;
          n.flushing = 1'b0;
        end
      end
      default: begin
        n.mode = TX_FLUSH;
        n.flushing = 1'b1;
        n.counter = '0;
      end
    endcase

    // a reset of either side empties the fifo, so the next word is a head. a frame that still needs words, or starts
    // in this clock, ends aborted, and one whose words are all taken is sent whole. the idle mode reads neither the
    // word count nor the word flags, so they are left as they are
    if (fifo_flushed && (v.mode != TX_SEND || v.counter != 6'd0)) begin
      if (v.mode == TX_SEND || (v.mode == TX_LOAD && v.phase == PH_IDLE)) n.aborting = 1'b1;
      n.mode = TX_IDLE;
      n.flushing = 1'b0;
    end

    // the pop decision is prepared a clock ahead to keep it off the fifo pointer path. it is written from the
    // present mode, so that the late valid of the fifo only selects at the end. the checker register holds still
    // in the clock when the crc side takes it, because the serializer takes it a clock later
    case (v.mode)
      TX_IDLE: n.pop_ok = !fifo_take;
      // every outcome of the head decision pops next: word 1, a skipped word or a flushed one
      TX_HEAD: n.pop_ok = v.counter == 6'd2;
      TX_LOAD: n.pop_ok = !fifo_take && !v.word_full && more_now;
      // a pop in the clock of a late word leaves for the skip
      TX_SEND: n.pop_ok = fifo_take ? v.phase == PH_DATA && next_last && more_after
                                   : !v.word_full && (more_now || !v.c_load);
      TX_SKIP: n.pop_ok = !fifo_take || more_after;
      // the last quiet clock pops nothing, because a word that shows up then is the next record's head
      TX_FLUSH: n.pop_ok = fifo_valid || v.counter != 6'd30;
      default: n.pop_ok = 1'b1;
    endcase
  end

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) state <= '0;
    else state <= n;
  end

  // events leave as registered increments, outside the voted state
  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      count_increment <= '0;
      upset_valid <= 1'b0;
      upset_double <= 1'b0;
    end else begin
      count_increment[TX_DATA_SENT] <= ev_data;
      count_increment[TX_CONTROL_SENT] <= ev_control;
      count_increment[TX_ABORTED] <= ev_aborted;
      count_increment[TX_FLUSHES] <= ev_bad_head;
      upset_valid <= ev_single || ev_double;
      upset_double <= ev_double;
    end
  end

  assign ctrl.phase = state.phase;
  assign ctrl.count = state.count;
  assign ctrl.c_load = state.c_load;
  assign ctrl.aborting = state.aborting;
  assign flushing = state.flushing;

endmodule
