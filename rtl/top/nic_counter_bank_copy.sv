(* keep_hierarchy *)
module nic_counter_bank_copy #(
  parameter int                                 COUNTERS = 1,
  parameter int                                 INCREMENT_W = 1,
  parameter int                                 LEVELS = 0,
  parameter logic [16*(COUNTERS+LEVELS)-1:0]    ADDRESSES = '0,
  parameter int                                 OWNERS = 1,
  parameter logic [4*(COUNTERS+LEVELS)-1:0]     OWNER = '0,
  parameter int                                 WIDE_COUNTERS = COUNTERS,
  parameter int                                 NARROW_W = INCREMENT_W,
  localparam int                                WORDS = (COUNTERS + 1) / 2,
  localparam int                                SPAN = WORDS < 8 ? 8 : WORDS,
  localparam int                                INDEX_W = $clog2(SPAN),
  localparam int                                SUM_W = $clog2(SPAN * (2 ** INCREMENT_W - 1) + 1),
  localparam int                                HOLD_W = $clog2(SPAN + 1),
  localparam int                                OWNER_W = OWNERS > 1 ? $clog2(OWNERS) : 1,
  localparam int                                STATE_W = 1 + INDEX_W + OWNERS * (2 + HOLD_W) + 2 + OWNER_W + HOLD_W,
  localparam int                                SLOT_W = LEVELS > 1 ? $clog2(LEVELS) : 1
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [2:0][STATE_W-1:0]               state_all,
  output logic [STATE_W-1:0]                    state,
  input  logic [2:0][2*OWNERS-1:0]              synced_all,
  output logic [2*OWNERS-1:0]                   synced,
  output logic                                  parity,

  input  logic [COUNTERS-1:0][INCREMENT_W-1:0]  increment,
  input  logic [OWNERS-1:0]                     clear,
  input  logic [15:0]                           bus_address,
  input  logic [OWNERS-1:0]                     bus_request,
  output logic [OWNERS-1:0]                     bus_ack,
  output logic                                  answer_load,
  output logic [SLOT_W+1:0]                     answer_select,

  // sweep and data path
  output logic [INDEX_W-1:0]                    read_word,
  output logic [INDEX_W-1:0]                    write_word,
  output logic                                  write_enable,
  output logic [1:0][SUM_W-1:0]                 taken,
  output logic [1:0]                            taken_zero
);

  // votes
  logic [STATE_W-1:0]      voted;
  logic [2*OWNERS-1:0]     inputs;
  logic [OWNERS-1:0]       request_voted, clear_voted;

  tmr_vote #(.WIDTH(STATE_W)) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );

  // the request toggles and the owner resets come from other clocks
  sync_bits #(.WIDTH(2 * OWNERS), .STAGES(2)) synchronizer (
    .clk(clk), .rst(rst), .in({clear, bus_request}), .out(synced)
  );

  tmr_vote #(.WIDTH(2 * OWNERS)) synced_vote (
    .a(synced_all[0]), .b(synced_all[1]), .c(synced_all[2]), .y(inputs)
  );

  assign {clear_voted, request_voted} = inputs;

  logic                           running;
  logic [INDEX_W-1:0]             sweep;
  logic [OWNERS-1:0]              seen, ack;
  logic [OWNERS-1:0][HOLD_W-1:0]  hold;
  logic                           serving, loading;
  logic [OWNER_W-1:0]             serving_owner;
  logic [HOLD_W-1:0]              search;

  assign {running, sweep, seen, ack, hold, serving, loading, serving_owner, search} = voted;

  // sweep pipeline: read and take in stage 0, new word in stage 6, written in stage 7.
  // Registers without a vote are kept by name, so that the netlist check can pair the copies.
  (* keep *) logic [7:1][INDEX_W-1:0] stage_word;
  (* keep *) logic [7:1]              stage_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage_word <= '0;
      stage_valid <= '0;
    end else begin
      stage_word <= {stage_word[6:1], sweep};
      stage_valid <= {stage_valid[6:1], running};
    end
  end

  assign read_word = sweep;
  assign write_word = stage_word[7];
  assign write_enable = stage_valid[7];

  logic [INDEX_W-1:0] sweep_next;

  assign sweep_next = !running || sweep == INDEX_W'(SPAN - 1) ? '0 : sweep + 1'b1;

  // take strobes, all set in reset so that the pending counts stay at zero; a word is taken in the clock of
  // its read, so a pending count holds at most SPAN - 1 increments besides the one of the take
  (* keep *) logic [WORDS-1:0] take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) take <= '1;
    else begin
      for (int word = 0; word < WORDS; word++) take[word] <= sweep_next == INDEX_W'(word);
    end
  end

  // increments are dropped while the bank sees the reset of their owner
  logic [15:0] owner_clear;
  assign owner_clear = 16'(clear_voted);

  // pending counts, cleared by the take and never voted: the take votes the three sums, so a flipped
  // copy lasts until the next visit of its word and never reaches the stored count
  logic [2*SPAN-1:0][SUM_W-1:0] sum;

  for (genvar index = 0; index < 2 * SPAN; index++) begin : pending
    if (index < COUNTERS) begin : counter
      localparam int STEP_W = index < WIDE_COUNTERS ? INCREMENT_W : NARROW_W;
      localparam int HELD_W = $clog2((SPAN - 1) * (2 ** STEP_W - 1) + 1);
      localparam int OWN_SUM_W = $clog2(SPAN * (2 ** STEP_W - 1) + 1);

      logic [HELD_W-1:0]    held;
      logic [OWN_SUM_W-1:0] next;

      assign next = OWN_SUM_W'(held) + OWN_SUM_W'(increment[index][STEP_W-1:0]);
      assign sum[index] = SUM_W'(next);

      always_ff @(posedge clk) begin
        if (take[index / 2] || owner_clear[OWNER[4*index +: 4]]) held <= '0;
        else held <= HELD_W'(next);
      end

      if (STEP_W < INCREMENT_W) begin : narrow
        logic unused;
        assign unused = ^increment[index][INCREMENT_W-1:STEP_W];
      end
    end else begin : spare
      assign sum[index] = '0;
    end
  end

  // owner resets: the counters of an owner are zeroed while its reset is seen and at the next visit
  // of each word after it, so increments after the release are kept
  logic [OWNERS-1:0]              zeroing;
  logic [OWNERS-1:0][HOLD_W-1:0]  hold_next;

  for (genvar owner = 0; owner < OWNERS; owner++) begin : owners
    assign zeroing[owner] = clear_voted[owner] || hold[owner] != '0;
    assign hold_next[owner] = clear_voted[owner] && hold[owner] < HOLD_W'(SPAN) ? HOLD_W'(SPAN - 1) :
                              hold[owner] != '0 && running ? hold[owner] - 1'b1 : hold[owner];
  end

  function automatic logic zero_for(logic [OWNERS-1:0] active, int index);
    logic [15:0] padded;
    padded = 16'(active);
    if (index >= COUNTERS) return 1'b0;
    return padded[OWNER[4*index +: 4]];
  endfunction

  logic [SPAN-1:0][1:0] word_zero;

  for (genvar word = 0; word < SPAN; word++) begin : words
    assign word_zero[word] = {zero_for(zeroing, 2 * word + 1), zero_for(zeroing, 2 * word)};
  end

  // the sums taken wait five clocks for the corrected word, the zero flags four
  (* keep *) logic [5:1][1:0][SUM_W-1:0] taken_delay;
  (* keep *) logic [4:1][1:0]            zero_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      taken_delay <= '0;
      zero_delay <= '0;
    end else begin
      taken_delay <= {taken_delay[4:1], sum[2 * sweep + 1], sum[2 * sweep]};
      zero_delay <= {zero_delay[3:1], word_zero[sweep]};
    end
  end

  assign taken = taken_delay[5];
  assign taken_zero = zero_delay[4];

  // register bus: the address is held from one request to the next, so it is compared without a
  // synchronizer with the two addresses of the word in stage 4, and with every level
  function automatic logic [31:0] word_addresses(logic [INDEX_W-1:0] word);
    logic [31:0] pair;
    pair = '0;
    for (int index = 0; index < 2 * SPAN; index++) begin
      if (index < COUNTERS && INDEX_W'(index / 2) == word) pair[16 * (index % 2) +: 16] = ADDRESSES[16*index +: 16];
    end
    return pair;
  endfunction

  logic [31:0]           pair;
  (* keep *) logic [1:0] word_hit;
  (* keep *) logic       level_hit;
  (* keep *) logic [SLOT_W-1:0] level_slot;

  assign pair = word_addresses(stage_word[4]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_hit <= '0;
      level_hit <= 1'b0;
      level_slot <= '0;
    end else begin
      word_hit[0] <= stage_valid[4] && 32'(stage_word[4]) * 2 < COUNTERS && bus_address == pair[15:0];
      word_hit[1] <= stage_valid[4] && 32'(stage_word[4]) * 2 + 1 < COUNTERS && bus_address == pair[31:16];
      level_hit <= 1'b0;
      level_slot <= '0;
      for (int slot = 0; slot < LEVELS; slot++) begin
        if (bus_address == ADDRESSES[16*(COUNTERS+slot) +: 16]) begin
          level_hit <= 1'b1;
          level_slot <= SLOT_W'(slot);
        end
      end
    end
  end

  // a request is served when its word passes stage 6, a level at once, and an address of no counter
  // after a whole sweep without a hit
  logic               start;
  logic [OWNER_W-1:0] start_owner;

  always_comb begin
    start = 1'b0;
    start_owner = '0;
    for (int owner = OWNERS - 1; owner >= 0; owner--) begin
      if (request_voted[owner] != seen[owner] && !clear_voted[owner]) begin
        start = 1'b1;
        start_owner = OWNER_W'(owner);
      end
    end
  end

  assign bus_ack = ack;

  logic hit_low, hit_high, searching;

  assign {hit_high, hit_low} = word_hit;
  assign searching = stage_valid[5];

  // next state
  logic [OWNERS-1:0]              seen_next, ack_next;
  logic                           serving_next, loading_next;
  logic [OWNER_W-1:0]             serving_owner_next;
  logic [HOLD_W-1:0]              search_next;
  logic [SLOT_W+1:0]              select_next;
  (* keep *) logic [SLOT_W+1:0]   select;

  always_comb begin
    seen_next = seen;
    ack_next = ack;
    serving_next = serving;
    loading_next = 1'b0;
    serving_owner_next = serving_owner;
    search_next = search;
    select_next = '0;

    if (!serving) begin
      if (start) begin
        serving_next = 1'b1;
        serving_owner_next = start_owner;
        seen_next[start_owner] = request_voted[start_owner];
        search_next = HOLD_W'(SPAN);
      end
    end else if (loading) begin
      serving_next = 1'b0;
      ack_next[serving_owner] = seen[serving_owner];
    end else if (level_hit) begin
      loading_next = 1'b1;
      select_next = {2'b01, level_slot};
    end else if (hit_low || hit_high) begin
      loading_next = 1'b1;
      select_next = {1'b1, hit_high, SLOT_W'(0)};
    end else if (search == '0) begin
      loading_next = 1'b1;
    end else if (searching) begin
      search_next = search - 1'b1;
    end

    // an owner in reset has no request and holds its acknowledge at zero
    for (int owner = 0; owner < OWNERS; owner++) begin
      if (clear_voted[owner]) begin
        seen_next[owner] = 1'b0;
        ack_next[owner] = 1'b0;
        if (serving && serving_owner == OWNER_W'(owner)) begin
          serving_next = 1'b0;
          loading_next = 1'b0;
        end
      end
    end
  end

  // the select is loaded with the loading bit and feeds only the answer multiplexer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) select <= '0;
    else select <= select_next;
  end

  assign answer_select = select;

  // the answer registers load while the copy's own loading bit is set, and the acknowledge follows
  assign answer_load = state[OWNER_W + HOLD_W];

  // a reset zeroes every word in the first sweep after it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= '0;
      for (int owner = 0; owner < OWNERS; owner++)
        state[owner * HOLD_W + 2 + OWNER_W + HOLD_W +: HOLD_W] <= HOLD_W'(SPAN);
      parity <= 1'b0;
    end else begin
      state <= {1'b1, sweep_next, seen_next, ack_next, hold_next, serving_next, loading_next, serving_owner_next,
                search_next};
      parity <= ^state;
    end
  end

endmodule
