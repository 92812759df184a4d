(* keep_hierarchy *)
module dc_fifo_read_copy #(
  parameter int ADDR_W = 9,
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit LEVEL = 1'b1,
  parameter int SYNC_STAGES = 2,
  localparam int PTR_W = ADDR_W + 1,
  localparam int STATE_W = PTR_W + 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_other,

  input  logic [2:0][STATE_W-1:0] state_all,
  output logic [STATE_W-1:0]      state,
  output logic [PTR_W-1:0]        gray,
  input  logic [PTR_W-1:0]        write_gray,
  output logic [PTR_W-1:0]        write_gray_sync,
  input  logic [2:0][PTR_W-1:0]   write_gray_sync_all,

  output logic                    valid,
  input  logic                    ready,
  output logic                    fetch,
  output logic                    load,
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

  // write pointer, one synchronizer per copy, the three voted in every copy
  sync_bits #(.WIDTH(PTR_W), .STAGES(SYNC_STAGES)) write_sync (
    .clk(clk),
    .rst(in_reset),
    .in(write_gray),
    .out(write_gray_sync)
  );

  logic [PTR_W-1:0] write_gray_voted;
  tmr_vote #(.WIDTH(PTR_W)) write_vote (
    .a(write_gray_sync_all[0]),
    .b(write_gray_sync_all[1]),
    .c(write_gray_sync_all[2]),
    .y(write_gray_voted)
  );

  // write_before is the write pointer less one, taken a clock later than the write pointer
  (* keep *) logic [PTR_W-1:0] write_pointer, write_before;
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) begin
      write_pointer <= '0;
      write_before <= '1;
    end else begin
      write_pointer <= from_gray(write_gray_voted);
      write_before <= write_pointer - 1'b1;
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

  logic [PTR_W-1:0] pointer, pointer_next, pointer_step;
  logic             memory_valid, output_valid, memory_valid_next, output_valid_next;
  logic             stored, stored_next;

  assign pointer = voted[PTR_W-1:0];
  assign memory_valid = voted[PTR_W];
  assign output_valid = voted[PTR_W+1];
  assign stored = voted[PTR_W+2];

  // stage one is the memory output, stage two the optional output register
  if (OUTPUT_REG) begin : with_register
    logic pop;
    assign valid = output_valid;
    assign pop = output_valid && ready;
    assign load = memory_valid && (!output_valid || pop);
    assign fetch = stored && (!memory_valid || load) && !in_reset;
    assign memory_valid_next = fetch || (memory_valid && !load);
    assign output_valid_next = load || (output_valid && !pop);
  end else begin : without_register
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = output_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    assign valid = memory_valid;
    assign load = 1'b0;
    assign fetch = stored && (!memory_valid || ready) && !in_reset;
    assign memory_valid_next = fetch || (memory_valid && !ready);
    assign output_valid_next = 1'b0;
  end

  // the stored flag is prepared a clock ahead from write pointers that are never ahead of the true one, so it can only be late to rise
  assign pointer_step = pointer + 1'b1;
  assign pointer_next = fetch ? pointer_step : pointer;
  assign stored_next = fetch ? write_before != pointer : write_pointer != pointer;

  if (LEVEL) begin : with_level
    // the level is taken from this copy's own state, so that synthesis cannot share the stored compare with its carry chain
    assign level = write_pointer - state[PTR_W-1:0] + PTR_W'(state[PTR_W]) + PTR_W'(state[PTR_W+1]);
  end else begin : without_level
    assign level = '0;
  end

  // the Gray copy is taken from the voted pointer and trails it by one clock, which keeps the adder out of its path
  always_ff @(posedge clk or posedge in_reset) begin
    if (in_reset) begin
      state <= '0;
      gray <= '0;
    end else begin
      state <= {stored_next, output_valid_next, memory_valid_next, pointer_next};
      gray <= to_gray(pointer);
    end
  end

endmodule
