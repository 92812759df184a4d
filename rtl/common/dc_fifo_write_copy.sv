(* keep_hierarchy *)
module dc_fifo_write_copy #(
  parameter int ADDR_W = 9,
  parameter bit COMMIT = 1'b0,
  parameter int SYNC_STAGES = 2,
  localparam int PTR_W = ADDR_W + 1,
  localparam int STATE_W = COMMIT ? 3 * PTR_W : PTR_W
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_other,

  input  logic [2:0][STATE_W-1:0] state_all,
  output logic [STATE_W-1:0]      state,
  output logic [PTR_W-1:0]        gray,
  input  logic [2:0][PTR_W-1:0]   read_gray,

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

  // read pointer copies, synchronized and voted
  logic [2:0][PTR_W-1:0] read_gray_sync;
  for (genvar i = 0; i < 3; i++) begin : sync
    sync_bits #(.WIDTH(PTR_W), .STAGES(SYNC_STAGES)) pointer (
      .clk(clk),
      .rst(in_reset),
      .in(read_gray[i]),
      .out(read_gray_sync[i])
    );
  end

  logic [PTR_W-1:0] read_gray_voted;
  tmr_vote #(.WIDTH(PTR_W)) read_vote (
    .a(read_gray_sync[0]),
    .b(read_gray_sync[1]),
    .c(read_gray_sync[2]),
    .y(read_gray_voted)
  );

  (* keep *) logic [PTR_W-1:0] read_pointer;
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) read_pointer <= '0;
    else read_pointer <= from_gray(read_gray_voted);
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

  logic [PTR_W-1:0] pointer, pointer_next, published;

  assign pointer = voted[PTR_W-1:0];
  assign level = pointer - read_pointer;

  logic full;
  assign full = pointer[ADDR_W] != read_pointer[ADDR_W] && pointer[ADDR_W-1:0] == read_pointer[ADDR_W-1:0];
  assign ready = !full && !in_reset;
  assign push = valid && ready;

  if (COMMIT) begin : with_commit
    logic [PTR_W-1:0] committed, committed_next, published_next;

    assign committed = voted[2*PTR_W-1:PTR_W];
    assign published = voted[3*PTR_W-1:2*PTR_W];

    always_comb begin
      if (abort) begin
        pointer_next = committed;
        committed_next = committed;
      end else begin
        pointer_next = pointer + PTR_W'(push);
        committed_next = commit ? pointer_next : committed;
      end
    end

    // the published pointer steps by one so that its Gray code changes one bit at a time
    assign published_next = published + PTR_W'(published != committed);

    logic [STATE_W-1:0] state_q;
    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state_q <= '0;
      else state_q <= {published_next, committed_next, pointer_next};
    end
    assign state = state_q;
  end else begin : without_commit
    // commit and abort have no meaning without the commit option
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = commit | abort;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pointer_next = pointer + PTR_W'(push);
    assign published = pointer;

    logic [STATE_W-1:0] state_q;
    always_ff @(posedge clk or posedge in_reset) begin
      if (in_reset) state_q <= '0;
      else state_q <= pointer_next;
    end
    assign state = state_q;
  end

  // the Gray copy is taken from the voted state and trails it by one clock, which keeps the adder out of its path
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) gray <= '0;
    else gray <= to_gray(published);
  end

endmodule
