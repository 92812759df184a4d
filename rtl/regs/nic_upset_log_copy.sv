(* keep_hierarchy *)
module nic_upset_log_copy
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int SCRUB_CLOCKS = 1024,
  parameter int CLOCKS_PER_US = 80
) (
  input  logic                            clk_core,
  input  logic                            rst_supervisor,

  input  log_state_t [2:0]                state_all,
  output log_state_t                      state,
  input  logic [2:0]                      parity_all,
  output logic                            parity,
  input  regs_state_t [2:0]               regs_all,

  // report channels, the valid of every source copy
  input  logic [NUM_REPORTS-1:0][2:0]     report_valid,

  // data path registers
  input  logic [REPORT_CODE_W-1:0]        report_word,
  input  logic [71:0]                     log_raw,
  input  logic [38:0]                     counter_raw
);

  // votes
  // only the log fields of the register port state are used here
  log_state_t  voted;
  /* verilator lint_off UNUSEDSIGNAL */
  regs_state_t regs;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_REPORTS-1:0] valid;

  tmr_vote #(.WIDTH($bits(log_state_t))) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );

  tmr_vote #(.WIDTH($bits(regs_state_t))) regs_vote (
    .a(regs_all[0]), .b(regs_all[1]), .c(regs_all[2]), .y(regs)
  );

  for (genvar s = 0; s < NUM_REPORTS; s++) begin : channels
    assign valid[s] = (report_valid[s][0] & report_valid[s][1]) | (report_valid[s][0] & report_valid[s][2]) |
                      (report_valid[s][1] & report_valid[s][2]);
  end

  // each copy takes the data path words into its own registers and checks them there
  (* keep *) logic [REPORT_CODE_W-1:0] report_copy;
  (* keep *) logic [71:0]              log_copy;
  (* keep *) logic [38:0]              counter_copy;

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) begin
      report_copy <= '0;
      log_copy <= '0;
      counter_copy <= '0;
    end else begin
      report_copy <= report_word;
      log_copy <= log_raw;
      counter_copy <= counter_raw;
    end
  end

  logic [45:0] report_data;
  logic        report_double;
  logic [63:0] log_data;
  logic        log_single, log_double;
  logic [7:0]  log_syndrome;
  logic [31:0] counter_data;
  logic        counter_single, counter_double;
  logic [6:0]  counter_syndrome;

  // registers without a vote keep their names, so that the netlist check can pair the copies
  (* keep *) logic [63:0] log_data_q;
  (* keep *) logic        log_single_q, log_double_q;
  (* keep *) logic [7:0]  log_syndrome_q;
  (* keep *) logic [31:0] counter_data_q;
  (* keep *) logic        counter_single_q, counter_double_q;
  (* keep *) logic [6:0]  counter_syndrome_q;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(46)) report_check (
    .codeword(report_copy), .data(report_data), .corrected(),
    .single_error(), .double_error(report_double), .syndrome()
  );

  secded_dec #(.DATA_W(64)) log_check (
    .codeword(log_copy), .data(log_data), .corrected(),
    .single_error(log_single), .double_error(log_double), .syndrome(log_syndrome)
  );

  secded_dec #(.DATA_W(32)) counter_check (
    .codeword(counter_copy), .data(counter_data), .corrected(),
    .single_error(counter_single), .double_error(counter_double), .syndrome(counter_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the check results are registered before the state machine acts on them
  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) begin
      log_data_q <= '0;
      log_single_q <= 1'b0;
      log_double_q <= 1'b0;
      log_syndrome_q <= '0;
      counter_data_q <= '0;
      counter_single_q <= 1'b0;
      counter_double_q <= 1'b0;
      counter_syndrome_q <= '0;
    end else begin
      log_data_q <= log_data;
      log_single_q <= log_single;
      log_double_q <= log_double;
      log_syndrome_q <= log_syndrome;
      counter_data_q <= counter_data;
      counter_single_q <= counter_single;
      counter_double_q <= counter_double;
      counter_syndrome_q <= counter_syndrome;
    end
  end

  // the reserved bits of a report are not used
  /* verilator lint_off UNUSEDSIGNAL */
  upset_report_t report;
  /* verilator lint_on UNUSEDSIGNAL */
  assign report = report_data;

  function automatic upset_report_t make_report(logic [2:0] memory, logic [8:0] address, logic [7:0] syndrome,
                                                 logic uncorrectable);
    upset_report_t r;
    r = '0;
    r.unit = UNIT_LOG;
    r.memory = memory;
    r.address = 20'(address);
    r.syndrome = syndrome;
    r.uncorrectable = uncorrectable;
    return r;
  endfunction

  function automatic logic in_use(logic [8:0] head, logic [9:0] count, logic [8:0] address);
    logic [8:0] offset;
    offset = address - head;
    return {1'b0, offset} < count;
  endfunction

  function automatic logic clear_entry(logic all, logic [NUM_DOMAINS-1:0] active, logic [4:0] unit);
    logic [15:0] padded;
    padded = 16'(active);
    return all || padded[unit_domain(unit)];
  endfunction

  // own upsets, the first of a clock is kept and the others are counted as lost
  logic          own_event, own_extra, lose, lost_clear;
  upset_report_t own_next;

  // next state
  log_state_t next;
  logic [4:0] pick;
  logic       any_valid;

  always @* begin
    any_valid = 1'b0;
    pick = '0;
    for (int i = NUM_REPORTS - 1; i >= 0; i--) begin
      if (valid[i] && 5'(i) > voted.source) begin
        pick = 5'(i);
        any_valid = 1'b1;
      end
    end
    if (!any_valid) begin
      for (int i = NUM_REPORTS - 1; i >= 0; i--) begin
        if (valid[i]) begin
          pick = 5'(i);
          any_valid = 1'b1;
        end
      end
    end
  end

  always @* begin
    next = voted;
    next.log_read = 1'b0;
    next.log_write = 1'b0;
    next.counter_read = 1'b0;
    next.counter_write = 1'b0;
    next.ready = '0;
    next.report_load = 1'b0;
    next.report_own = 1'b0;
    next.read_done = 1'b0;
    own_event = 1'b0;
    own_extra = 1'b0;
    lose = 1'b0;
    lost_clear = 1'b0;
    own_next = '0;

    // time stamp
    if (voted.prescale == 7'(CLOCKS_PER_US - 1)) begin
      next.prescale = '0;
      next.time_stamp = voted.time_stamp + 16'd1;
    end else begin
      next.prescale = voted.prescale + 7'd1;
    end

    // scrub schedule
    next.scrub_timer = voted.scrub_timer + 10'd1;
    if (voted.scrub_timer == 10'(SCRUB_CLOCKS - 1)) next.scrub_due = 1'b1;

    // requests from the register port and domain resets
    if (regs.log_request) begin
      next.read_pending = 1'b1;
      next.read_select = regs.log_select;
      next.read_index = regs.log_index;
    end
    next.clear_pending = voted.clear_pending | regs.counter_clear;

    // decisions of the idle state, taken a clock ahead
    next.report_waiting = any_valid;
    next.next_source = pick;
    next.scrub_hit = in_use(voted.head, voted.count, voted.scrub_log);
    next.clear_waiting = voted.clear_all || voted.clear_active != '0 || voted.clear_pending != '0;

    case (voted.operation)
      OP_IDLE: begin
        next.step = 3'd0;
        if (voted.read_pending) begin
          if (voted.read_select == LOG_READ_STATUS) begin
            next.read_pending = 1'b0;
            next.read_done = 1'b1;
            next.read_value = {voted.lost, 6'd0, voted.count};
            lost_clear = 1'b1;
          end else if (voted.read_select == LOG_READ_COUNTER) begin
            next.operation = OP_READ_COUNTER;
          end else if (voted.count == '0) begin
            next.read_pending = 1'b0;
            next.read_done = 1'b1;
            next.read_value = '0;
          end else begin
            next.operation = OP_READ_LOG;
          end
        end else if (voted.own_pending) begin
          next.operation = OP_REPORT;
          next.own_pending = 1'b0;
          next.report_own = 1'b1;
          next.slot = voted.slot + 4'd1;
        end else if (voted.clear_waiting) begin
          if (voted.clear_active == '0 && !voted.clear_all) begin
            next.clear_active = voted.clear_pending;
            next.clear_pending = regs.counter_clear;
            next.clear_pointer = '0;
          end
          next.operation = OP_CLEAR;
          next.counter_mode = MODE_ZERO;
        end else if (voted.report_waiting && valid[voted.next_source]) begin
          next.operation = OP_REPORT;
          next.slot = voted.slot + 4'd1;
          next.source = voted.next_source;
          next.report_load = 1'b1;
          next.ready = NUM_REPORTS'(1) << voted.next_source;
        end else if (voted.scrub_due) begin
          next.scrub_due = 1'b0;
          if (voted.scrub_hit) begin
            next.operation = OP_SCRUB_LOG;
          end else begin
            next.scrub_log = voted.scrub_log + 9'd1;
            next.operation = OP_SCRUB_COUNTER;
          end
        end
      end

      // register port reads, the word is checked in step 5
      OP_READ_LOG, OP_READ_COUNTER: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd0) begin
          next.log_read = voted.operation == OP_READ_LOG;
          next.log_address = voted.head;
          next.counter_read = voted.operation == OP_READ_COUNTER;
          next.counter_address = voted.read_index;
        end
        if (voted.step == 3'd5) begin
          next.operation = OP_IDLE;
          next.read_pending = 1'b0;
          next.read_done = 1'b1;
          if (voted.operation == OP_READ_COUNTER) begin
            next.read_value = counter_data_q;
            if (counter_single_q || counter_double_q) begin
              own_event = 1'b1;
              own_next = make_report(MEMORY_COUNTERS, 9'(voted.counter_address), {1'b0, counter_syndrome_q}, counter_double_q);
            end
          end else begin
            next.read_value = voted.read_select == LOG_READ_HIGH ? log_data_q[63:32] : log_data_q[31:0];
            if (voted.read_select == LOG_READ_LOW) begin
              next.head = voted.head + 9'd1;
              next.count = voted.count - 10'd1;
            end
            if (log_single_q || log_double_q) begin
              own_event = 1'b1;
              own_next = make_report(MEMORY_LOG, voted.log_address, log_syndrome_q, log_double_q);
            end
          end
        end
      end

      // the hand-over word is written in step 0, checked in step 2 and acted on in step 3
      OP_REPORT: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd2) begin
          next.report_unit = report.unit;
          next.report_kind = {report.voter, report.uncorrectable && !report.voter};
          next.report_bad = report_double;
        end
        if (voted.step == 3'd3) begin
          next.operation = OP_IDLE;
          if (voted.report_bad) begin
            lose = 1'b1;
          end else begin
            if (voted.count == 10'd512) begin
              lose = 1'b1;
            end else begin
              next.log_write = 1'b1;
              next.log_write_fixed = 1'b0;
              next.log_address = voted.tail;
              next.tail = voted.tail + 9'd1;
              next.count = voted.count + 10'd1;
            end
            if (voted.report_unit < 5'(NUM_UNITS)) begin
              next.operation = OP_INCREMENT;
              next.step = 3'd0;
            end
          end
        end
      end

      // counter read, check in step 5, new word in step 6, write in step 7
      OP_INCREMENT, OP_SCRUB_COUNTER: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd0) begin
          next.counter_read = 1'b1;
          next.counter_address = voted.operation == OP_INCREMENT ? {voted.report_unit, voted.report_kind}
                                                                  : voted.scrub_counter;
        end
        if (voted.step == 3'd5) begin
          if (counter_double_q) next.counter_mode = MODE_ZERO;
          else if (voted.operation == OP_INCREMENT) next.counter_mode = MODE_INCREMENT;
          else next.counter_mode = MODE_KEEP;
          if (counter_single_q || counter_double_q) begin
            own_event = 1'b1;
            own_next = make_report(MEMORY_COUNTERS, 9'(voted.counter_address), {1'b0, counter_syndrome_q}, counter_double_q);
          end else if (voted.operation == OP_SCRUB_COUNTER) begin
            next.operation = OP_IDLE;
          end
          if (voted.operation == OP_SCRUB_COUNTER)
            next.scrub_counter = voted.scrub_counter == 7'(COUNTER_ENTRIES - 1) ? '0 : voted.scrub_counter + 7'd1;
        end
        if (voted.step == 3'd6) next.counter_write = 1'b1;
        if (voted.step == 3'd7) next.operation = OP_IDLE;
      end

      // log scrub, check in step 5, write-back of the corrected word in step 6, then a counter scrub
      OP_SCRUB_LOG: begin
        next.step = voted.step + 3'd1;
        if (voted.step == 3'd0) begin
          next.log_read = 1'b1;
          next.log_address = voted.scrub_log;
        end
        if (voted.step == 3'd5) begin
          next.scrub_log = voted.scrub_log + 9'd1;
          if (log_single_q) begin
            next.log_write = 1'b1;
            next.log_write_fixed = 1'b1;
          end else begin
            next.operation = OP_SCRUB_COUNTER;
            next.step = 3'd0;
          end
          if (log_single_q || log_double_q) begin
            own_event = 1'b1;
            own_next = make_report(MEMORY_LOG, voted.log_address, log_syndrome_q, log_double_q);
          end
        end
        if (voted.step == 3'd6) begin
          next.operation = OP_SCRUB_COUNTER;
          next.step = 3'd0;
        end
      end

      // zero walk over the counters of the domains that were reset, a register port read interrupts it
      OP_CLEAR: begin
        next.step = 3'd2;
        if (voted.step == 3'd2) begin
          if (clear_entry(voted.clear_all, voted.clear_active, voted.clear_pointer[6:2])) begin
            next.counter_write = 1'b1;
            next.counter_address = voted.clear_pointer;
          end
          next.clear_pointer = voted.clear_pointer + 7'd1;
          if (voted.clear_pointer == 7'(COUNTER_ENTRIES - 1)) begin
            next.operation = OP_IDLE;
            next.clear_all = 1'b0;
            next.clear_active = '0;
            next.clear_waiting = voted.clear_pending != '0;
          end
        end
        if (voted.read_pending) next.operation = OP_IDLE;
      end

      default: next.operation = OP_IDLE;
    endcase

    // own upsets from the register port and from these copies
    if (regs.registers_upset || regs.clocks_upset || voted.copies_upset) begin
      if (own_event) own_extra = 1'b1;
      else begin
        own_event = 1'b1;
        own_next = '0;
        own_next.voter = 1'b1;
        own_next.unit = voted.copies_upset ? UNIT_LOG : UNIT_REGS;
        own_next.memory = regs.clocks_upset && !regs.registers_upset ? GROUP_CLOCKS : GROUP_REGISTERS;
      end
    end
    if (own_event) begin
      if (next.own_pending) own_extra = 1'b1;
      else begin
        next.own_pending = 1'b1;
        next.own_report = own_next;
      end
    end
    // entries lost, saturating, cleared when read, counted a clock after the loss
    next.lose_count = 2'(lose) + 2'(own_extra);
    if (lost_clear) next.lost = 16'(voted.lose_count);
    else if (voted.lost >= 16'hFFFE) next.lost = voted.lost | {15'h7FFF, voted.lose_count != 2'd0};
    else next.lost = voted.lost + 16'(voted.lose_count);

    // a copy that was upset shows a parity that differs from the others
    next.copies_upset = parity_all[0] != parity_all[1] || parity_all[1] != parity_all[2];

  end

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) begin
      state <= '0;
      state.clear_all <= 1'b1;
      parity <= 1'b0;
    end else begin
      state <= next;
      parity <= ^state;
    end
  end

endmodule
