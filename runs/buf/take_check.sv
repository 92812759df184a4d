// one sram copy voting its own state, with every input free
module take_check
  import buf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_sram,
  input  logic                   rst_ring,
  input  logic                   rst_por,
  input  logic [ENTRY_PTR_W-1:0] head_gray,
  input  entry_fields_t          entry_fields,
  input  logic [7:0]             read_syndrome
);

  sram_state_t    state;
  // the proof reads a few fields of the copy's outputs only
  /* verilator lint_off UNUSEDSIGNAL */
  sram_pipe_t     pipe;
  sram_datapath_t datapath;
  logic           upset;
  /* verilator lint_on UNUSEDSIGNAL */

  nic_sram_ctrl_copy copy (
    .clk_sram(clk), .rst_sram, .rst_ring, .rst_por,
    .state_all({state, state, state}), .state, .pipe, .datapath,
    .parity_all(3'b000), .upset,
    .entry_head_gray({head_gray, head_gray, head_gray}), .entry_fields, .read_syndrome
  );

  // the registered take acts alone: no earlier choice of the idle state is pending with it
  always @* begin
    if (state.fsm == SRAM_IDLE && pipe.entry_take)
      assert (!(state.restart || !state.initialised || state.writeback_valid || state.scrub_advance ||
                state.scrub_due || (pipe.entry_halt && !state.halted)));
  end

  // the registered end of a burst matches its length
  always @* begin
    if (state.fsm == SRAM_WRITE_LEAD || state.fsm == SRAM_WRITE || state.fsm == SRAM_READ || state.fsm == SRAM_SCRUB)
      assert (pipe.left_last == (state.left == '0));
  end

endmodule
