module nic_upset_log
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int CHANNELS = 5
) (
  input  logic                                   clk_core,
  input  logic [2:0]                             rst_supervisor,
  input  log_command_t [2:0]                     command,
  input  logic [31:0]                            write_data,

  // report channels of the units, three copies of the handshake
  input  logic [CHANNELS-1:0][2:0]               report_valid,
  output logic [CHANNELS-1:0][2:0]               report_ready,
  input  logic [CHANNELS-1:0][REPORT_CODE_W-1:0] report_data,

  // answer to the register port copies
  output logic [2:0]                             log_done,
  output logic [31:0]                            log_value
);

  // the log's own reports come in on the last channel
  localparam int ALL = CHANNELS + 1;

  logic [ALL-1:0][2:0]               valid, ready;
  logic [ALL-1:0][REPORT_CODE_W-1:0] words;

  assign valid[CHANNELS-1:0] = report_valid;
  assign words[CHANNELS-1:0] = report_data;
  assign report_ready = ready[CHANNELS-1:0];

  log_state_t [2:0]         state;
  logic [2:0]               parity;
  logic [REPORT_CODE_W-1:0] handover;

  (* keep_hierarchy *)
  nic_upset_log_copy #(.CHANNELS(ALL)) copy_a (
    .clk_core(clk_core), .rst(rst_supervisor[0]), .state_all(state), .state(state[0]), .parity(parity[0]),
    .command_all(command), .report_valid(valid), .key_word(handover[KEY_CODE_W-1:0])
  );

  (* keep_hierarchy *)
  nic_upset_log_copy #(.CHANNELS(ALL)) copy_b (
    .clk_core(clk_core), .rst(rst_supervisor[1]), .state_all(state), .state(state[1]), .parity(parity[1]),
    .command_all(command), .report_valid(valid), .key_word(handover[KEY_CODE_W-1:0])
  );

  (* keep_hierarchy *)
  nic_upset_log_copy #(.CHANNELS(ALL)) copy_c (
    .clk_core(clk_core), .rst(rst_supervisor[2]), .state_all(state), .state(state[2]), .parity(parity[2]),
    .command_all(command), .report_valid(valid), .key_word(handover[KEY_CODE_W-1:0])
  );

  for (genvar copy = 0; copy < 3; copy++) begin : outputs
    assign log_done[copy] = state[copy].read_done;
    for (genvar channel = 0; channel < ALL; channel++) begin : channels
      assign ready[channel][copy] = state[copy].ready[channel];
    end
  end

  // the data path takes the majority of the three resets, and votes the control at the memory ports
  logic rst_voted;

  tmr_vote #(.WIDTH(1)) reset_vote (
    .a(rst_supervisor[0]), .b(rst_supervisor[1]), .c(rst_supervisor[2]), .y(rst_voted)
  );

  // only the port, data path and status fields of the vote are used here
  /* verilator lint_off UNUSEDSIGNAL */
  log_state_t   control;
  log_command_t requested;
  /* verilator lint_on UNUSEDSIGNAL */

  tmr_vote #(.WIDTH($bits(log_state_t))) control_vote (
    .a(state[0]), .b(state[1]), .c(state[2]), .y(control)
  );

  tmr_vote #(.WIDTH($bits(log_command_t))) command_vote (
    .a(command[0]), .b(command[1]), .c(command[2]), .y(requested)
  );

  // report hand-over, the copies check its key and the ring stores it as it came
  always_ff @(posedge clk_core) begin
    if (control.report_load) handover <= words[control.channel];
  end

  logic [TIME_CODE_W-1:0] time_code;

  always_ff @(posedge clk_core) time_code <= {secded_pkg::secded16_encode(control.time_stamp), control.time_stamp};

  // log ring, {time, detail, key} in their own codewords
  logic [ENTRY_W-1:0] entry, entry_fixed;

  ebr_512x36 #(.WIDTH(ENTRY_W), .OUTPUT_REG(1'b1)) ring (
    .clk_write(clk_core), .write(control.log_write), .write_address(control.log_address),
    .write_data({control.log_scrub ? entry_fixed[ENTRY_W-1:REPORT_CODE_W] : time_code, entry_fixed[REPORT_CODE_W-1:0]}),
    .clk_read(clk_core), .read(control.log_read), .read_address(control.log_address), .read_data(entry)
  );

  // the decoders correct a report on its way into the ring as well, so an error in transit is not
  // stored and later taken for an error of the ring
  logic [ENTRY_W-1:0] checked;
  logic               from_handover;

  always_ff @(posedge clk_core or posedge rst_voted) begin
    if (rst_voted) from_handover <= 1'b0;
    else from_handover <= control.report_load || (from_handover && control.operation == OP_REPORT);
  end

  assign checked = from_handover ? {entry[ENTRY_W-1:REPORT_CODE_W], handover} : entry;

  logic [KEY_CODE_W-1:0]    key_fixed;
  logic [DETAIL_CODE_W-1:0] detail_fixed;
  logic [TIME_CODE_W-1:0]   stamp_fixed;
  logic [5:0]               key_syndrome, stamp_syndrome;
  logic [6:0]               detail_syndrome;
  logic                     key_double, detail_double, stamp_double;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(12)) key_check (
    .codeword(checked[KEY_CODE_W-1:0]), .data(), .corrected(key_fixed), .single_error(),
    .double_error(key_double), .syndrome(key_syndrome)
  );

  secded_dec #(.DATA_W(30)) detail_check (
    .codeword(checked[REPORT_CODE_W-1:KEY_CODE_W]), .data(), .corrected(detail_fixed), .single_error(),
    .double_error(detail_double), .syndrome(detail_syndrome)
  );

  secded_dec #(.DATA_W(16)) stamp_check (
    .codeword(checked[ENTRY_W-1:REPORT_CODE_W]), .data(), .corrected(stamp_fixed), .single_error(),
    .double_error(stamp_double), .syndrome(stamp_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the corrected entry is registered in step 3 and written back by a scrub
  logic       ring_error, ring_double;
  logic [7:0] ring_syndrome;

  always_ff @(posedge clk_core) begin
    entry_fixed <= {stamp_fixed, detail_fixed, key_fixed};
    ring_error <= key_syndrome != '0 || detail_syndrome != '0 || stamp_syndrome != '0;
    ring_double <= key_double || detail_double || stamp_double;
    ring_syndrome <= key_syndrome != '0 ? 8'(key_syndrome) : detail_syndrome != '0 ? 8'(detail_syndrome) :
                     8'(stamp_syndrome);
  end

  // upset counters and the words of the register port
  logic [38:0] counter_word, counter_fixed, counter_data;
  logic [6:0]  counter_syndrome;
  logic        counter_double;

  ebr_512x36 #(.WIDTH(39), .OUTPUT_REG(1'b1)) counters (
    .clk_write(clk_core), .write(control.counter_write), .write_address({2'd0, control.counter_address}),
    .write_data(counter_data),
    .clk_read(clk_core), .read(control.counter_read), .read_address({2'd0, control.counter_address}),
    .read_data(counter_word)
  );

  logic [38:0] counter_corrected;
  logic [6:0]  counter_syndrome_now;
  logic        counter_double_now;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(32)) counter_check (
    .codeword(counter_word), .data(), .corrected(counter_corrected), .single_error(),
    .double_error(counter_double_now), .syndrome(counter_syndrome_now)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // a word with a double error is set to zero
  always_ff @(posedge clk_core) begin
    counter_fixed <= counter_double_now ? '0 : counter_corrected;
    counter_syndrome <= counter_syndrome_now;
    counter_double <= counter_double_now;
  end

  // the word written back: a count changes its check bits by the encoding of the change
  logic [31:0] written, count_plus;

  always_ff @(posedge clk_core) begin
    if (requested.log_write) written <= write_data;
  end

  assign count_plus = counter_fixed[31:0] + 32'd1;

  always_ff @(posedge clk_core) begin
    case (control.counter_mode)
      MODE_INCREMENT: counter_data <= {counter_fixed[38:32] ^ secded_pkg::secded32_encode(counter_fixed[31:0] ^ count_plus),
                                       count_plus};
      MODE_KEEP:      counter_data <= counter_fixed;
      MODE_WRITE:     counter_data <= {secded_pkg::secded32_encode(written), written};
      default:        counter_data <= '0;
    endcase
  end

  // answer to the register port
  report_key_t    key;
  report_detail_t detail;
  logic [15:0]    stamp;
  logic [31:0]    value;

  assign key = entry_fixed[11:0];
  assign detail = entry_fixed[KEY_CODE_W +: 30];
  assign stamp = entry_fixed[REPORT_CODE_W +: 16];

  logic unused_spare;
  assign unused_spare = ^{key.lost, key.spare, detail.spare};

  always @* begin
    case (control.value_source)
      VALUE_STATUS: value = {control.lost, 6'd0, control.count};
      VALUE_HIGH:   value = {key.unit, key.memory, 4'd0, detail.address};
      VALUE_LOW:    value = {stamp, detail.syndrome, 5'd0, key.voter, key.uncorrectable, 1'b1};
      VALUE_WORD:   value = counter_fixed[31:0];
      default:      value = '0;
    endcase
  end

  always_ff @(posedge clk_core or posedge rst_voted) begin
    if (rst_voted) log_value <= '0;
    else if (control.value_load) log_value <= value;
  end

  // own upsets: errors in the two memories and disagreeing copies
  // copies that leave reset a clock apart differ for a few clocks, which is not an upset
  logic       any_reset;
  logic [3:0] settled;

  assign any_reset = |rst_supervisor;

  always_ff @(posedge clk_core or posedge any_reset) begin
    if (any_reset) settled <= '0;
    else settled <= {settled[2:0], 1'b1};
  end

  logic [4:0][2:0]          own_valid;
  upset_report_t [4:0]      own_report;
  logic [2:0]               check_strobe;

  always_ff @(posedge clk_core or posedge rst_voted) begin
    if (rst_voted) check_strobe <= '0;
    else check_strobe <= {control.check_counter, control.check_log, parity[0] != parity[1] || parity[1] != parity[2]};
  end

  always @* begin
    own_report = '0;
    own_report[0].unit = UNIT_LOG;
    own_report[0].memory = MEMORY_LOG;
    own_report[0].address = 20'(control.log_address);
    own_report[0].syndrome = ring_syndrome;
    own_report[0].uncorrectable = ring_double;
    own_report[1].unit = UNIT_LOG;
    own_report[1].memory = MEMORY_COUNTERS;
    own_report[1].address = 20'(control.counter_address);
    own_report[1].syndrome = 8'(counter_syndrome);
    own_report[1].uncorrectable = counter_double;
    own_report[2].unit = UNIT_LOG;
    own_report[2].voter = 1'b1;
    own_report[3].unit = UNIT_REGS;
    own_report[3].memory = GROUP_REGISTERS;
    own_report[3].voter = 1'b1;
    own_report[4].unit = UNIT_REGS;
    own_report[4].memory = GROUP_CLOCKS;
    own_report[4].voter = 1'b1;
  end

  assign own_valid[0] = {3{check_strobe[1] && ring_error}};
  assign own_valid[1] = {3{check_strobe[2] && counter_syndrome != '0}};
  assign own_valid[2] = {3{check_strobe[0] && settled[3]}};
  assign own_valid[3] = {3{requested.registers_upset && settled[3]}};
  assign own_valid[4] = {3{requested.clocks_upset && settled[3]}};

  nic_upset_channel #(.EVENTS(5), .CROSSING(1'b0)) own_channel (
    .clk_source(clk_core), .rst_source(rst_supervisor), .event_valid(own_valid), .event_report(own_report),
    .clk_core(clk_core), .rst_core(rst_supervisor),
    .report_valid(valid[CHANNELS]), .report_ready(ready[CHANNELS]), .report_data(words[CHANNELS])
  );

endmodule
