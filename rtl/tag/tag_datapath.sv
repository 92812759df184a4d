module tag_datapath
  import tag_pkg::*;
(
  input  logic                          clk_tag,
  input  logic                          rst_tag,
  input  control_t                      control,

  // table reads
  input  logic [DESCRIPTOR_W-1:0]       descriptor_out,
  input  logic [TIMER_W-1:0]            timer_out,
  input  logic [3:0][FREE_W-1:0]        free_out_all,

  // inputs
  input  logic [REQUEST_W-1:0]          request_word,
  input  logic [PORTS-1:0][DESCRIPTOR_W-1:0] ack_word,

  // held words for the control copies
  output logic [1:0][DESCRIPTOR_W-1:0]  ack_words,
  output logic [1:0][FREE_W-1:0]        prefetch,
  output logic [FREE_W-1:0]             free_word,

  // table writes
  output logic [DESCRIPTOR_W-1:0]       descriptor_in,
  output logic [TIMER_W-1:0]            timer_in,
  output logic [FREE_W-1:0]             free_in,

  // outputs
  output logic [COMMAND_W-1:0]          command_word,
  output logic [EVENT_W-1:0]            event_word,
  output logic [11:0]                   upset_address,
  output logic [7:0]                    upset_descriptor_syndrome,
  output logic [6:0]                    upset_timer_syndrome,
  output logic [5:0]                    upset_free_syndrome,
  output logic [2:0]                    upset_double
);

  // constant check-bit changes of the outstanding bit
  logic [7:0] descriptor_free_check;
  logic [6:0] timer_free_check;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(64)) descriptor_free_code (
    .data(64'd1), .check(descriptor_free_check), .codeword()
  );

  secded_enc #(.DATA_W(30)) timer_free_code (
    .data(30'd1), .check(timer_free_check), .codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  localparam logic [63:0] OUTSTANDING = 64'd1;

  // ack holder, emptied when the copies have decoded it
  always_ff @(posedge clk_tag) begin
    if (control.ack_words == 2'd0) ack_words[0] <= ack_word[control.ack_port];
    if (control.ack_words == 2'd1) ack_words[1] <= ack_word[control.ack_port];
  end

  // request hold, taken on the grant edge
  logic [REQUEST_W-1:0] request_hold;
  logic [DESCRIPTOR_W-1:0] request_corrected;
  logic [11:0] first_send;

  always_ff @(posedge clk_tag) begin
    if (request_stage_open(control)) request_hold <= request_word;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) request_check (
    .codeword(request_hold[DESCRIPTOR_W-1:0]), .data(), .corrected(request_corrected),
    .single_error(), .double_error(), .syndrome()
  );

  secded_dec #(.DATA_W(12)) first_send_check (
    .codeword(request_hold[REQUEST_W-1:DESCRIPTOR_W]), .data(first_send), .corrected(),
    .single_error(), .double_error(), .syndrome()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // table words of the current operation
  logic [DESCRIPTOR_W-1:0] descriptor_corrected, descriptor_fixed;
  logic [TIMER_W-1:0] timer_corrected, timer_fixed;
  logic [FREE_W-1:0] free_fixed;
  logic [7:0] descriptor_syndrome;
  logic [6:0] timer_syndrome;
  logic [5:0] free_syndrome;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) descriptor_check (
    .codeword(descriptor_out), .data(), .corrected(descriptor_fixed),
    .single_error(), .double_error(), .syndrome(descriptor_syndrome)
  );

  secded_dec #(.DATA_W(30)) timer_check (
    .codeword(timer_out), .data(), .corrected(timer_fixed),
    .single_error(), .double_error(), .syndrome(timer_syndrome)
  );

  secded_dec #(.DATA_W(12)) free_check (
    .codeword(free_word), .data(), .corrected(free_fixed),
    .single_error(), .double_error(), .syndrome(free_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [1:0] free_select;
  logic [FREE_W-1:0] free_out, free_corrected;

  // free list depth multiplexer, selected by the address of the last read
  assign free_out = free_out_all[free_select];

  always_ff @(posedge clk_tag) begin
    free_select <= control.free_read_address[11:10];
    if (control.free_capture) free_word <= free_out;
    if (control.stage == 3'd3) begin
      descriptor_corrected <= descriptor_fixed;
      timer_corrected <= timer_fixed;
      free_corrected <= free_fixed;
      upset_descriptor_syndrome <= descriptor_syndrome;
      upset_timer_syndrome <= timer_syndrome;
      upset_free_syndrome <= free_syndrome;
      upset_double <= {DOUBLE12[free_syndrome], DOUBLE30[timer_syndrome], DOUBLE64[descriptor_syndrome]};
      upset_address <= control.tag;
    end
  end

  // prefetch queue, written at the slot after the last valid entry
  always_ff @(posedge clk_tag or posedge rst_tag) begin
    if (rst_tag) begin
      prefetch <= '0;
    end else if (control.queue_load) begin
      prefetch[control.queue_read ^ control.queue_count[0]] <= free_out;
    end
  end

  // new timer words, and the first-send time that the send word carries for the age
  logic [29:0] alloc_data, moved_delta;
  logic [6:0] alloc_check, moved_check;
  logic [TIMER_W-1:0] alloc_timer, moved_timer;
  logic [DESCRIPTOR_W-1:0] alloc_descriptor;
  logic [4:0] retries, retries_next;
  logic [11:0] arrival;
  logic [15:0] send_arrival;

  assign alloc_data = {5'd0, first_send, control.now, 1'b1};
  assign retries = timer_corrected[29:25];
  assign retries_next = retries == 5'd31 ? retries : retries + 5'd1;
  assign moved_delta = {retries ^ retries_next, 12'd0, timer_corrected[12:1] ^ control.now, 1'b0};

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(30)) alloc_code (
    .data(alloc_data), .check(alloc_check), .codeword()
  );

  secded_enc #(.DATA_W(30)) moved_code (
    .data(moved_delta), .check(moved_check), .codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the buffer manager takes the age from this time when the record enters the port FIFO
  assign arrival = control.op == OP_ALLOC ? first_send : timer_corrected[24:13];

  always_ff @(posedge clk_tag) begin
    if (control.op == OP_ALLOC && control.stage == 3'd1) begin
      alloc_timer <= {alloc_check, alloc_data};
      alloc_descriptor <= request_corrected;
      send_arrival <= {4'd0, arrival};
    end
    if (control.stage == 3'd5 && control.op != OP_ALLOC) begin
      moved_timer <= timer_corrected ^ {moved_check, moved_delta};
      send_arrival <= {4'd0, arrival};
    end
  end

  // table write data
  logic changing;
  assign changing = control.stage == 3'd5 && control.action != ACTION_KEEP;

  always_comb begin
    if (control.walking) begin
      descriptor_in = '0;
      timer_in = '0;
    end else if (control.op == OP_ALLOC) begin
      descriptor_in = alloc_descriptor;
      timer_in = alloc_timer;
    end else if (changing) begin
      descriptor_in = descriptor_corrected ^ {descriptor_free_check, OUTSTANDING};
      timer_in = timer_corrected ^ {timer_free_check, 30'd1};
    end else if (control.stage == 3'd6) begin
      descriptor_in = descriptor_corrected;
      timer_in = moved_timer;
    end else begin
      descriptor_in = descriptor_corrected;
      timer_in = timer_corrected;
    end
  end

  logic [5:0] free_tag_check;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(12)) free_tag_code (
    .data(control.free_write_tag), .check(free_tag_check), .codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign free_in = control.free_write_scrub ? free_corrected : {free_tag_check, control.free_write_tag};

  // send and free command, one word for both
  logic [29:0] send_data;
  logic [6:0] send_check;

  assign send_data = {1'b0, control.op != OP_ALLOC, send_arrival, control.tag};

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(30)) send_code (
    .data(send_data), .check(send_check), .codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_comb begin
    if (control.op == OP_ALLOC)
      command_word = {send_check, send_data, alloc_descriptor};
    else if (control.command_free)
      command_word = {{SEND_W{1'b0}}, descriptor_corrected ^ {descriptor_free_check, OUTSTANDING}};
    else
      command_word = {send_check, send_data, descriptor_corrected};
  end

  // destination event
  logic [15:0] event_data;
  logic [5:0] event_check;

  assign event_data = {3'd0, control.event_type, descriptor_corrected[10:1]};

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(16)) event_code (
    .data(event_data), .check(event_check), .codeword()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign event_word = {event_check, event_data};

endmodule
