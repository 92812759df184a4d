(* keep_hierarchy *)
module dc_fifo_write_copy #(
  parameter int ADDR_W = 9,
  parameter bit COMMIT = 1'b0,
  parameter bit LEVEL = 1'b1,
  parameter int SYNC_STAGES = 2,
  localparam int PTR_W = ADDR_W + 1,
  localparam int STATE_W = (COMMIT ? 3 * PTR_W : PTR_W) + 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_other,

  input  logic [2:0][STATE_W-1:0] state_all,
  output logic [STATE_W-1:0]      state,
  output logic [PTR_W-1:0]        gray,
  input  logic [PTR_W-1:0]        read_gray,
  output logic [PTR_W-1:0]        read_gray_sync,
  input  logic [2:0][PTR_W-1:0]   read_gray_sync_all,

  input  logic                    valid,
  input  logic                    commit,
  input  logic                    abort,
  output logic                    ready,
  output logic                    push,
  output logic [PTR_W-1:0]        level,
  output logic                    upset
);

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] value);
    logic [PTR_W-1:0] result;
    result[PTR_W-1] = value[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // a reset of either side holds this copy in reset until two clocks after both are released
  logic hold_reset, hold, in_reset;
  assign hold_reset = rst | rst_other;
  always_ff @(posedge clk or posedge hold_reset) begin
    if (hold_reset) {in_reset, hold} <= 2'b11;
    else {in_reset, hold} <= {hold, 1'b0};
  end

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

  // limit_before is the last pointer that leaves room for one word, taken a clock later than the read pointer
  (* keep *) logic [PTR_W-1:0] read_pointer, limit_before;
  logic [PTR_W-1:0]            limit;
  assign limit = {!read_pointer[PTR_W-1], read_pointer[PTR_W-2:0]};

  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) begin
      read_pointer <= '0;
      limit_before <= PTR_W'(2 ** ADDR_W - 1);
    end else begin
      read_pointer <= from_gray(read_gray_voted);
      limit_before <= limit - 1'b1;
    end
  end

  // own state, voted over the three copies
  logic [STATE_W-1:0] voted;
  tmr_vote #(.WIDTH(STATE_W)) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  assign upset = |(state_all[0] ^ state_all[1]) || |(state_all[0] ^ state_all[2]);

  logic [PTR_W-1:0] pointer, pointer_next, pointer_step, published;
  logic             full, full_next;

  assign full = voted[STATE_W-1];
  assign pointer = voted[PTR_W-1:0];
  assign ready = !full && !in_reset;
  assign push = valid && ready;
  assign pointer_step = pointer + 1'b1;

  // the full flag is prepared a clock ahead from read pointers that are never ahead of the true one, so it can only be late to fall
  logic full_hold, full_push;
  assign full_hold = pointer == limit;
  assign full_push = pointer == limit_before;

  if (LEVEL) begin : with_level
    // the level is taken from this copy's own pointer, so that synthesis cannot share the full compare with its carry chain
    assign level = state[PTR_W-1:0] - read_pointer;
  end else begin : without_level
    assign level = '0;
  end

  if (COMMIT) begin : with_commit
    logic [PTR_W-1:0] committed, committed_next, published_next;

    assign committed = voted[2*PTR_W-1:PTR_W];
    assign published = voted[3*PTR_W-1:2*PTR_W];

    always_comb begin
      if (abort) begin
        pointer_next = committed;
        committed_next = committed;
        full_next = committed == limit;
      end else begin
        pointer_next = push ? pointer_step : pointer;
        committed_next = commit ? pointer_next : committed;
        full_next = push ? full_push : full_hold;
      end
    end

    // the published pointer steps by one so that its Gray code changes one bit at a time
    assign published_next = published != committed ? published + 1'b1 : published;

    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state <= '0;
      else state <= {full_next, published_next, committed_next, pointer_next};
    end
  end else begin : without_commit
    // commit and abort have no meaning without the commit option
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = commit | abort;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pointer_next = push ? pointer_step : pointer;
    assign full_next = push ? full_push : full_hold;
    assign published = pointer;

    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state <= '0;
      else state <= {full_next, pointer_next};
    end
  end

  // the Gray copy is taken from the voted state and trails it by one clock, which keeps the adder out of its path
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) gray <= '0;
    else gray <= to_gray(published);
  end

endmodule
