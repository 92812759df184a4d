(* keep_hierarchy *)
module dc_fifo_write_copy #(
  parameter int ADDR_W = 9,
  parameter bit COMMIT = 1'b0,
  parameter bit LEVEL = 1'b1,
  parameter int SYNC_STAGES = 2,
  parameter int COPY = 0,
  localparam int PTR_W = ADDR_W + 1,
  localparam int STATE_W = (COMMIT ? 2 * PTR_W + 1 : PTR_W) + 1
) (
  input  logic                    clk,
  // the sram domain reset also reaches the sram pin registers, which sample it as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic                    rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                    rst_other,

  input  logic [2:0][STATE_W-1:0] state_all,
  output logic [STATE_W-1:0]      state,
  input  logic [2:0]              upset_part_all,
  output logic                    upset_part,

  // pointer to the read copy of the same letter, Gray coded or, with COMMIT, published by handshake
  output logic [PTR_W-1:0]        publish_pointer,
  output logic                    publish_request,
  input  logic                    publish_seen,
  output logic                    seen_sync,
  input  logic [2:0]              seen_sync_all,

  input  logic [PTR_W-1:0]        read_gray,
  output logic [PTR_W-1:0]        read_gray_sync,
  input  logic [2:0][PTR_W-1:0]   read_gray_sync_all,

  input  logic                    valid,
  input  logic                    commit,
  input  logic                    abort,
  output logic                    ready,
  output logic                    push,
  output logic [PTR_W-1:0]        level,
  output logic                    upset,
  output logic                    flushed
);

  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // A reset of either side holds this copy in reset until two clocks after both are released.
  // The upset check waits six clocks more, because the other copies can leave reset up to two
  // clocks of the other side later when the three reset wires are released on different clocks.
  logic       hold_reset, in_reset, settling;
  (* keep *) logic [7:0] hold;
  assign hold_reset = rst | rst_other;
  always_ff @(posedge clk or posedge hold_reset) begin
    if (hold_reset) hold <= '1;
    else hold <= {hold[6:0], 1'b0};
  end
  assign in_reset = hold[1];
  assign settling = hold[7];

  // The flush flag follows the hold through two stages, so a reset of the other side reaches the writer in step
  // with its clock. It falls three clocks after the hold, when ready can already be high, so a writer that drops
  // its record on the flag may drop one record more.
  logic [1:0] flush_stage;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) flush_stage <= '1;
    else flush_stage <= {flush_stage[0], hold[2]};
  end
  assign flushed = flush_stage[1];

  // read pointer, one synchronizer per copy, the three voted in every copy
  sync_bits #(.WIDTH(PTR_W), .STAGES(SYNC_STAGES)) read_sync (
    .clk(clk),
    .rst(in_reset),
    .in(read_gray),
    .out(read_gray_sync)
  );

  logic [PTR_W-1:0] read_gray_voted;
  tmr_vote #(.WIDTH(PTR_W)) read_vote (
    .a(read_gray_sync_all[0]),
    .b(read_gray_sync_all[1]),
    .c(read_gray_sync_all[2]),
    .y(read_gray_voted)
  );

  (* keep *) logic [PTR_W-1:0] read_pointer;
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) read_pointer <= '0;
    else read_pointer <= from_gray(read_gray_voted);
  end

  // own state, voted over the three copies, with the full flag set in reset so that the copies
  // agree on write_ready while their resets are released on different clocks
  localparam logic [STATE_W-1:0] RESET_STATE = {1'b1, (STATE_W - 1)'(0)};
  logic [STATE_W-1:0] voted;
  tmr_vote #(.WIDTH(STATE_W)) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // Each copy compares every third state bit and registers the finding, and every copy
  // reports the three findings, so the copies agree on the flag at a third of the cost.
  localparam logic [STATE_W-1:0] CHECKED = STATE_W'({(STATE_W + 2) / 3{3'b001 << COPY}});

  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) upset_part <= 1'b0;
    else upset_part <= !settling && |(((state_all[0] ^ state_all[1]) | (state_all[0] ^ state_all[2])) & CHECKED);
  end
  assign upset = |upset_part_all;

  logic [PTR_W-1:0] pointer, pointer_step, fill;
  logic             full, full_next, full_hold, full_push;

  assign pointer = voted[PTR_W-1:0];
  assign full = voted[STATE_W-1];
  assign ready = !full;
  assign push = valid && ready;
  assign pointer_step = pointer + PTR_W'(push);

  // The fill is taken from this copy's own pointer and a read pointer that is never ahead of
  // the true one, so the full flag prepared from it can only be late to fall. It is never
  // above DEPTH, so its top bit alone marks a full FIFO.
  assign fill = state[PTR_W-1:0] - read_pointer;
  assign full_hold = fill[PTR_W-1];
  assign full_push = &fill[PTR_W-2:0];

  if (LEVEL) begin : with_level
    assign level = fill;
  end else begin : without_level
    assign level = '0;
  end

  if (COMMIT) begin : with_commit
    logic [PTR_W-1:0] committed, published;
    logic             request, acknowledge, idle;

    assign committed = voted[PTR_W+:PTR_W];
    assign request = voted[2*PTR_W];

    // the read copy's acknowledgment, synchronized and voted like the read pointer
    sync_bits #(.WIDTH(1), .STAGES(SYNC_STAGES)) seen_synchronizer (
      .clk(clk),
      .rst(in_reset),
      .in(publish_seen),
      .out(seen_sync)
    );

    tmr_vote #(.WIDTH(1)) seen_vote (
      .a(seen_sync_all[0]),
      .b(seen_sync_all[1]),
      .c(seen_sync_all[2]),
      .y(acknowledge)
    );

    // an abort sets the full flag for one clock rather than compare the committed pointer
    assign full_next = abort || (push ? full_push : full_hold);
    assign idle = request == acknowledge;

    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state <= RESET_STATE;
      else state <= {full_next, request ^ idle, commit && !abort ? pointer_step : committed,
                     abort ? committed : pointer_step};
    end

    // The published pointer must hold still from the request until the reader has taken it, so it
    // does not reload a voted value. It is loaded from the voted committed pointer at every turn of
    // the handshake, and the reader votes the three copies it takes.
    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) published <= '0;
      else if (idle) published <= committed;
    end

    assign publish_pointer = published;
    assign publish_request = state[2*PTR_W];
  end else begin : without_commit
    // commit and abort have no meaning without the commit option
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = commit | abort | publish_seen | (|seen_sync_all);
    /* verilator lint_on UNUSEDSIGNAL */

    assign full_next = push ? full_push : full_hold;
    assign publish_request = 1'b0;
    assign seen_sync = 1'b0;

    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state <= RESET_STATE;
      else state <= {full_next, pointer_step};
    end

    // the Gray copy trails the voted pointer by one clock, which keeps the adder out of its path
    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) publish_pointer <= '0;
      else publish_pointer <= pointer ^ (pointer >> 1);
    end
  end

endmodule
