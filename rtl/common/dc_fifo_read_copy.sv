(* keep_hierarchy *)
module dc_fifo_read_copy #(
  parameter int ADDR_W = 9,
  parameter bit COMMIT = 1'b0,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit LEVEL = 1'b1,
  parameter int SYNC_STAGES = 2,
  parameter int COPY = 0,
  localparam int PTR_W = ADDR_W + 1,
  localparam int STATE_W = (COMMIT ? 2 * PTR_W + 1 : PTR_W) + 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_other,

  input  logic [2:0][STATE_W-1:0] state_all,
  output logic [STATE_W-1:0]      state,
  input  logic [2:0]              upset_part_all,
  output logic                    upset_part,

  // pointer from the write copy of the same letter, Gray coded or, with COMMIT, published by handshake
  input  logic [PTR_W-1:0]        publish_pointer,
  input  logic                    publish_request,
  output logic                    publish_seen,
  output logic [PTR_W-1:0]        pointer_sync,
  input  logic [2:0][PTR_W-1:0]   pointer_sync_all,
  output logic                    request_sync,
  input  logic [2:0]              request_sync_all,

  output logic [PTR_W-1:0]        gray,

  output logic                    valid,
  input  logic                    ready,
  output logic                    fetch,
  output logic                    load,
  output logic [PTR_W-1:0]        level,
  output logic                    upset,
  output logic                    flushed
);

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

  // The flush flag follows the hold through two stages, so a reset of the other side reaches the reader in step
  // with its clock. It falls three clocks after the hold, before the read side can show a word again.
  logic [1:0] flush_stage;
  always_ff @(posedge clk or posedge rst) begin
    if (rst) flush_stage <= '1;
    else flush_stage <= {flush_stage[0], hold[2]};
  end
  assign flushed = flush_stage[1];

  // own state, voted over the three copies
  logic [STATE_W-1:0] voted;
  tmr_vote #(.WIDTH(STATE_W)) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // each copy checks every third state bit, as on the write side
  localparam logic [STATE_W-1:0] CHECKED = STATE_W'({(STATE_W + 2) / 3{3'b001 << COPY}});

  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) upset_part <= 1'b0;
    else upset_part <= !settling && |(((state_all[0] ^ state_all[1]) | (state_all[0] ^ state_all[2])) & CHECKED);
  end
  assign upset = |upset_part_all;

  logic [PTR_W-1:0] pointer, pointer_next, write_pointer, stored_words;
  logic             memory_valid, output_valid, memory_valid_next, output_valid_next;
  logic             stored, stored_next;

  localparam int FLAGS = STATE_W - 3;
  assign pointer = voted[PTR_W-1:0];
  assign memory_valid = voted[FLAGS];
  assign output_valid = voted[FLAGS+1];
  assign stored = voted[FLAGS+2];

  // stage one is the memory output, stage two the optional output register
  if (OUTPUT_REG) begin : with_register
    logic pop;
    assign valid = output_valid;
    assign pop = output_valid && ready;
    assign load = memory_valid && (!output_valid || pop);
    assign fetch = stored && (!memory_valid || load);
    assign memory_valid_next = fetch || (memory_valid && !load);
    assign output_valid_next = load || (output_valid && !pop);
  end else begin : without_register
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = output_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    assign valid = memory_valid;
    assign load = 1'b0;
    assign fetch = stored && (!memory_valid || ready);
    assign memory_valid_next = fetch || (memory_valid && !ready);
    assign output_valid_next = 1'b0;
  end

  // The stored words are counted from this copy's own state and a write pointer that is never
  // ahead of the true one, so the stored flag prepared from them can only be late to rise.
  assign pointer_next = pointer + PTR_W'(fetch);
  assign stored_words = write_pointer - state[PTR_W-1:0];
  assign stored_next = fetch ? |stored_words[PTR_W-1:1] : |stored_words;

  if (LEVEL) begin : with_level
    assign level = stored_words + PTR_W'(state[FLAGS]) + PTR_W'(state[FLAGS+1]);
  end else begin : without_level
    assign level = '0;
  end

  if (COMMIT) begin : with_commit
    logic request, seen, take;

    // the write copy's request toggle, synchronized in each copy and voted
    sync_bits #(.WIDTH(1), .STAGES(SYNC_STAGES)) request_synchronizer (
      .clk(clk),
      .rst(in_reset),
      .in(publish_request),
      .out(request_sync)
    );

    tmr_vote #(.WIDTH(1)) request_vote (
      .a(request_sync_all[0]),
      .b(request_sync_all[1]),
      .c(request_sync_all[2]),
      .y(request)
    );

    // The published pointer has held still since the request toggled, at least SYNC_STAGES
    // clocks before it is taken here, so it is sampled without a synchronizer.
    assign seen = voted[FLAGS-1];
    assign take = request != seen;
    assign write_pointer = state[FLAGS-2:PTR_W];
    assign publish_seen = state[FLAGS-1];
    assign pointer_sync = '0;

    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state <= '0;
      else state <= {stored_next, output_valid_next, memory_valid_next, request,
                     take ? publish_pointer : voted[FLAGS-2:PTR_W], pointer_next};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0][PTR_W-1:0] unused;
    assign unused = pointer_sync_all;
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : without_commit
    function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] value);
      logic [PTR_W-1:0] result;
      result[PTR_W-1] = value[PTR_W-1];
      for (int i = PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
      return result;
    endfunction

    // write pointer, one synchronizer per copy, the three voted in every copy
    sync_bits #(.WIDTH(PTR_W), .STAGES(SYNC_STAGES)) write_sync (
      .clk(clk),
      .rst(in_reset),
      .in(publish_pointer),
      .out(pointer_sync)
    );

    logic [PTR_W-1:0] write_gray_voted;
    tmr_vote #(.WIDTH(PTR_W)) write_vote (
      .a(pointer_sync_all[0]),
      .b(pointer_sync_all[1]),
      .c(pointer_sync_all[2]),
      .y(write_gray_voted)
    );

    (* keep *) logic [PTR_W-1:0] write_pointer_q;
    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) write_pointer_q <= '0;
      else write_pointer_q <= from_gray(write_gray_voted);
    end
    assign write_pointer = write_pointer_q;
    assign publish_seen = 1'b0;
    assign request_sync = 1'b0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = publish_request | (|request_sync_all);
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state <= '0;
      else state <= {stored_next, output_valid_next, memory_valid_next, pointer_next};
    end
  end

  // the Gray copy trails the voted pointer by one clock, which keeps the adder out of its path
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) gray <= '0;
    else gray <= pointer ^ (pointer >> 1);
  end

endmodule
