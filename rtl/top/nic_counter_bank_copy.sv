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
  localparam int                                WIDE_SUM_W = $clog2((SPAN + 2) * (2 ** INCREMENT_W - 1) + 1),
  localparam int                                HOLD_W = $clog2(SPAN + 4),
  localparam int                                OWNER_W = OWNERS > 1 ? $clog2(OWNERS) : 1,
  localparam int                                STATE_W = 1 + INDEX_W + OWNERS * (2 + HOLD_W) + 2 + OWNER_W,
  localparam int                                ENTRIES = COUNTERS + LEVELS,
  localparam int                                ENTRY_W = ENTRIES > 1 ? $clog2(ENTRIES) : 1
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
  output logic [ENTRY_W:0]                      answer_select,

  // sweep and data path
  output logic [INDEX_W-1:0]                    read_word,
  output logic [INDEX_W-1:0]                    write_word,
  output logic                                  write_enable,
  output logic [1:0][WIDE_SUM_W-1:0]            taken,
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

  assign {running, sweep, seen, ack, hold, serving, loading, serving_owner} = voted;

  // sweep pipeline: read in stage 0, pending counts taken in stage 3, new word in stage 6, written in stage 7.
  // It starts from the voted running bit, so copies that leave reset a clock apart still take together.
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

  // take strobes, all set in reset so that the pending counts stay at zero
  (* keep *) logic [WORDS-1:0] take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) take <= '1;
    else begin
      for (int word = 0; word < WORDS; word++)
        take[word] <= !running || (stage_valid[2] && stage_word[2] == INDEX_W'(word));
    end
  end

  // increments are dropped while the bank sees the reset of their owner
  logic [15:0] owner_clear;
  assign owner_clear = 16'(clear_voted);

  // pending counts, cleared by the take and never voted: the take votes the three sums, so a flipped
  // copy lasts until the next visit of its word and never reaches the stored count
  logic [2*SPAN-1:0][WIDE_SUM_W-1:0]  kept;
  logic [2*SPAN-1:0][INCREMENT_W-1:0] step;

  for (genvar index = 0; index < 2 * SPAN; index++) begin : pending
    if (index < COUNTERS) begin : counter
      localparam int STEP_W = index < WIDE_COUNTERS ? INCREMENT_W : NARROW_W;
      localparam int HELD_W = $clog2((SPAN + 1) * (2 ** STEP_W - 1) + 1);

      logic [HELD_W-1:0] held;

      assign kept[index] = WIDE_SUM_W'(held);
      assign step[index] = INCREMENT_W'(increment[index][STEP_W-1:0]);

      always_ff @(posedge clk) begin
        if (take[index / 2] || owner_clear[OWNER[4*index +: 4]]) held <= '0;
        else held <= held + HELD_W'(increment[index][STEP_W-1:0]);
      end

      if (STEP_W < INCREMENT_W) begin : narrow
        logic unused;
        assign unused = ^increment[index][INCREMENT_W-1:STEP_W];
      end
    end else begin : spare
      assign kept[index] = '0;
      assign step[index] = '0;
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

  // pending counts of the word in stage 3: the count held and the increment of that clock are taken apart
  // and added in stage 4, so that no adder sits ahead of the multiplexer
  logic [SPAN-1:0][1:0]                     word_zero;
  (* keep *) logic [1:0][WIDE_SUM_W-1:0]    taken_held;
  (* keep *) logic [1:0][INCREMENT_W-1:0]   taken_step;

  for (genvar word = 0; word < SPAN; word++) begin : words
    assign word_zero[word] = {zero_for(zeroing, 2 * word + 1), zero_for(zeroing, 2 * word)};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      taken_held <= '0;
      taken_step <= '0;
      taken_zero <= '0;
      taken <= '0;
    end else begin
      taken_held <= {kept[2 * stage_word[3] + 1], kept[2 * stage_word[3]]};
      taken_step <= {step[2 * stage_word[3] + 1], step[2 * stage_word[3]]};
      taken_zero <= word_zero[stage_word[3]];
      taken[0] <= taken_held[0] + WIDE_SUM_W'(taken_step[0]);
      taken[1] <= taken_held[1] + WIDE_SUM_W'(taken_step[1]);
    end
  end

  // register bus: the address is held from one request to the next, so its lookup is registered
  // without a synchronizer and is settled before the request toggle passes the synchronizer
  (* keep *) logic               target_hit;
  (* keep *) logic [ENTRY_W-1:0] target;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      target_hit <= 1'b0;
      target <= '0;
    end else begin
      target_hit <= 1'b0;
      target <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (bus_address == ADDRESSES[16*entry +: 16]) begin
          target_hit <= 1'b1;
          target <= ENTRY_W'(entry);
        end
      end
    end
  end

  logic                target_level;
  logic [INDEX_W-1:0]  target_word;

  assign target_level = target_hit && 32'(target) >= COUNTERS;
  assign target_word = INDEX_W'(target >> 1);
  assign answer_select = {target_hit, target};

  // a request is served when the new value of its word passes stage 6, decided a stage earlier so that the
  // answer registers are loaded from a registered strobe
  logic               start, counter_ready;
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

  assign counter_ready = stage_valid[5] && stage_word[5] == target_word;
  assign bus_ack = ack;

  // next state
  logic [INDEX_W-1:0]             sweep_next;
  logic [OWNERS-1:0]              seen_next, ack_next;
  logic                           serving_next, loading_next;
  logic [OWNER_W-1:0]             serving_owner_next;

  always_comb begin
    sweep_next = !running || sweep == INDEX_W'(SPAN - 1) ? '0 : sweep + 1'b1;
    seen_next = seen;
    ack_next = ack;
    serving_next = serving;
    loading_next = 1'b0;
    serving_owner_next = serving_owner;

    if (!serving) begin
      if (start) begin
        serving_next = 1'b1;
        serving_owner_next = start_owner;
        seen_next[start_owner] = request_voted[start_owner];
      end
    end else if (loading) begin
      serving_next = 1'b0;
      ack_next[serving_owner] = seen[serving_owner];
    end else if (!target_hit || target_level || counter_ready) begin
      loading_next = 1'b1;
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

  // the answer registers load while the copy's own loading bit is set, and the acknowledge follows
  assign answer_load = state[OWNER_W];

  // a reset zeroes every word in the first sweep after it, whose last take comes SPAN + 2 clocks after running
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= '0;
      for (int owner = 0; owner < OWNERS; owner++)
        state[owner * HOLD_W + 2 + OWNER_W +: HOLD_W] <= HOLD_W'(SPAN + 3);
      parity <= 1'b0;
    end else begin
      state <= {1'b1, sweep_next, seen_next, ack_next, hold_next, serving_next, loading_next, serving_owner_next};
      parity <= ^state;
    end
  end

endmodule
