module nic_upset_log
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int SCRUB_CLOCKS = 1024,
  parameter int CLOCKS_PER_US = 80
) (
  input  logic                                      clk_core,
  input  logic                                      rst_supervisor,
  input  regs_state_t [2:0]                         regs_state,

  // one report channel a unit, three copies of the handshake
  input  logic [NUM_REPORTS-1:0][2:0]               report_valid,
  output logic [NUM_REPORTS-1:0][2:0]               report_ready,
  input  logic [NUM_REPORTS-1:0][REPORT_CODE_W-1:0] report_data,

  // answers to the register port copies
  output logic [2:0]                                log_done,
  output logic [2:0][31:0]                          log_value
);

  log_state_t [2:0]         state;
  logic [2:0]               parity;
  logic [REPORT_CODE_W-1:0] report_word;
  logic [71:0]              log_raw, log_fixed, entry_word;
  logic [38:0]              counter_raw, counter_fixed, counter_next;

  (* keep_hierarchy *)
  nic_upset_log_copy #(.SCRUB_CLOCKS(SCRUB_CLOCKS), .CLOCKS_PER_US(CLOCKS_PER_US)) copy_a (
    .clk_core(clk_core), .rst_supervisor(rst_supervisor),
    .state_all(state), .state(state[0]), .parity_all(parity), .parity(parity[0]), .regs_all(regs_state),
    .report_valid(report_valid), .report_word(report_word), .log_raw(log_raw), .counter_raw(counter_raw)
  );

  (* keep_hierarchy *)
  nic_upset_log_copy #(.SCRUB_CLOCKS(SCRUB_CLOCKS), .CLOCKS_PER_US(CLOCKS_PER_US)) copy_b (
    .clk_core(clk_core), .rst_supervisor(rst_supervisor),
    .state_all(state), .state(state[1]), .parity_all(parity), .parity(parity[1]), .regs_all(regs_state),
    .report_valid(report_valid), .report_word(report_word), .log_raw(log_raw), .counter_raw(counter_raw)
  );

  (* keep_hierarchy *)
  nic_upset_log_copy #(.SCRUB_CLOCKS(SCRUB_CLOCKS), .CLOCKS_PER_US(CLOCKS_PER_US)) copy_c (
    .clk_core(clk_core), .rst_supervisor(rst_supervisor),
    .state_all(state), .state(state[2]), .parity_all(parity), .parity(parity[2]), .regs_all(regs_state),
    .report_valid(report_valid), .report_word(report_word), .log_raw(log_raw), .counter_raw(counter_raw)
  );

  for (genvar k = 0; k < 3; k++) begin : outputs
    assign log_done[k] = state[k].read_done;
    assign log_value[k] = state[k].read_value;
    for (genvar s = 0; s < NUM_REPORTS; s++) begin : channels
      assign report_ready[s][k] = state[k].ready[s];
    end
  end

  // final votes, at the memory ports and the data path registers
  // only the port and data path fields of the vote are used here
  /* verilator lint_off UNUSEDSIGNAL */
  log_state_t control;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(log_state_t))) control_vote (
    .a(state[0]), .b(state[1]), .c(state[2]), .y(control)
  );

  // report hand-over, a distributed memory that every copy reads for itself
  upset_report_t            own;
  logic [REPORT_CODE_W-1:0] channel_word;
  logic [REPORT_CODE_W-1:0] handover [16];

  assign own = control.own_report;

  always @* begin
    channel_word = '0;
    for (int s = 0; s < NUM_REPORTS; s++)
      if (control.source == 5'(s)) channel_word = report_data[s];
  end

  always_ff @(posedge clk_core) begin
    if (control.report_load) handover[control.slot] <= channel_word;
    else if (control.report_own) handover[control.slot] <= {secded_pkg::secded46_encode(own), own};
  end

  assign report_word = handover[control.slot];

  // the log word is encoded from the corrected report, with the correction applied on both sides of the xor
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic log_entry_t to_entry(upset_report_t r, logic [15:0] time_stamp, logic valid);
    log_entry_t e;
    e = '0;
    e.unit = r.unit;
    e.memory = r.memory;
    e.address = r.address;
    e.time_stamp = time_stamp;
    e.syndrome = r.syndrome;
    e.voter = r.voter;
    e.uncorrectable = r.uncorrectable;
    e.valid = valid;
    return e;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  logic [REPORT_CODE_W-1:0] report_error;
  /* verilator lint_on UNUSEDSIGNAL */
  log_entry_t entry_raw, entry_error;

  // the data path takes the hand-over word into its own register ahead of the encoder
  logic [REPORT_CODE_W-1:0] report_hold;

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) report_hold <= '0;
    else report_hold <= report_word;
  end

  assign report_error = secded_pkg::secded46_error(secded_pkg::secded46_syndrome(report_hold));
  assign entry_raw = to_entry(report_hold[REPORT_W-1:0], control.time_stamp, 1'b1);
  assign entry_error = to_entry(report_error[REPORT_W-1:0], 16'd0, 1'b0);

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) entry_word <= '0;
    else entry_word <= {secded_pkg::secded64_encode(entry_raw) ^ secded_pkg::secded64_encode(entry_error),
                   entry_raw ^ entry_error};
  end

  // log memory, 512 entries, read through the output register
  ebr_512x36 #(.WIDTH(72), .OUTPUT_REG(1'b1)) log_memory (
    .clk_write(clk_core),
    .write(control.log_write),
    .write_address(control.log_address),
    .write_data(control.log_write_fixed ? log_fixed : entry_word),
    .clk_read(clk_core),
    .read(control.log_read),
    .read_address(control.log_address),
    .read_data(log_raw)
  );

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) log_fixed <= '0;
    else log_fixed <= log_raw ^ secded_pkg::secded64_error(secded_pkg::secded64_syndrome(log_raw));
  end

  // upset counters, unit u at 4 u + kind
  ebr_512x36 #(.WIDTH(39), .OUTPUT_REG(1'b1)) counter_memory (
    .clk_write(clk_core),
    .write(control.counter_write),
    .write_address({2'd0, control.counter_address}),
    .write_data(counter_next),
    .clk_read(clk_core),
    .read(control.counter_read),
    .read_address({2'd0, control.counter_address}),
    .read_data(counter_raw)
  );

  // a count changes its check bits by the encoding of the change
  logic [31:0] count_plus;
  assign count_plus = counter_fixed[31:0] + 32'd1;

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) begin
      counter_fixed <= '0;
      counter_next <= '0;
    end else begin
      counter_fixed <= counter_raw ^ secded_pkg::secded32_error(secded_pkg::secded32_syndrome(counter_raw));
      case (control.counter_mode)
        MODE_INCREMENT: counter_next <= {counter_fixed[38:32] ^ secded_pkg::secded32_encode(counter_fixed[31:0] ^ count_plus),
                                         count_plus};
        MODE_KEEP:      counter_next <= counter_fixed;
        default:        counter_next <= '0;
      endcase
    end
  end

endmodule
