module tag_unit
  import tag_pkg::*;
(
  input  logic                               clk_core,
  input  logic [2:0]                         rst_core,
  input  logic                               clk_tag,
  input  logic [2:0]                         rst_tag,

  // ALLOC and RETIRE from the scheduler, core clock
  input  logic [2:0]                         request_valid,
  output logic [2:0]                         request_ready,
  input  logic [REQUEST_W-1:0]               request_word,

  // ACK records from the ports' ACK FIFOs, tag clock
  input  logic [PORTS-1:0][2:0]              ack_valid,
  output logic [PORTS-1:0][2:0]              ack_ready,
  input  logic [PORTS-1:0][DESCRIPTOR_W-1:0] ack_data,
  input  logic [PORTS-1:0][2:0]              ack_flushed,

  // SEND and FREE to the buffer manager, core clock
  output logic [2:0]                         command_valid,
  input  logic [2:0]                         command_ready,
  output logic [COMMAND_W-1:0]               command_word,

  // destination events to the scheduler, core clock
  output logic [2:0]                         event_valid,
  input  logic [2:0]                         event_ready,
  output logic [EVENT_W-1:0]                 event_word,

  // time base, Gray code from tag clock registers
  output logic [2:0][11:0]                   time_gray,

  // scrub port, tag clock
  input  logic [2:0]                         scrub_valid,
  output logic [2:0]                         scrub_ready,
  input  logic [FREE_W-1:0]                  scrub_word,
  output logic [2:0]                         scrub_done,

  // configuration, core clock
  input  logic [2:0][10:0]                   timeout_us,
  input  logic [2:0][4:0]                    resend_limit,

  // counters and upsets, tag clock unless named
  output logic [2:0][COUNTERS-1:0]           counter_increment,
  output logic [2:0][COUNT_W-1:0]            tags_in_use,
  output logic [2:0]                         walk_done,
  output logic [2:0][2:0]                    upset_valid,
  output logic [2:0]                         voter_upset,
  output logic [11:0]                        upset_address,
  output logic [7:0]                         upset_descriptor_syndrome,
  output logic [6:0]                         upset_timer_syndrome,
  output logic [5:0]                         upset_free_syndrome,
  output logic [2:0]                         upset_double,
  output logic [2:0]                         fifo_upset_tag,
  output logic [2:0]                         fifo_upset_core
);

  localparam int FIFO_DEPTH = 16;
  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1;

  logic [2:0]              engine_request_valid, engine_request_ready;
  logic [REQUEST_W-1:0]    engine_request_word;
  logic [2:0]              engine_command_valid, engine_event_valid;
  logic [2:0]              command_write_ready, event_write_ready;
  logic [2:0]              command_room, event_room;
  logic [2:0][LEVEL_W-1:0] command_level, event_level;
  logic [COMMAND_W-1:0]    engine_command_word;
  logic [EVENT_W-1:0]      engine_event_word;
  logic [2:0]              request_upset_core, request_upset_tag;
  logic [2:0]              command_upset_tag, command_upset_core;
  logic [2:0]              event_upset_tag, event_upset_core;

  // alloc and retire, core to tag
  /* verilator lint_off PINCONNECTEMPTY */
  dc_fifo #(.WIDTH(REQUEST_W), .DEPTH(FIFO_DEPTH), .EBR(1'b0), .LEVEL(1'b0)) request_fifo (
    .clk_write(clk_core), .rst_write(rst_core),
    .write_valid(request_valid), .write_ready(request_ready), .write_data(request_word),
    .write_commit(3'b000), .write_abort(3'b000), .write_level(), .write_upset(request_upset_core),
    .clk_read(clk_tag), .rst_read(rst_tag),
    .read_valid(engine_request_valid), .read_ready(engine_request_ready), .read_data(engine_request_word),
    .read_level(), .read_upset(request_upset_tag), .write_flushed(), .read_flushed()
  );

  // send and free, tag to core
  dc_fifo #(.WIDTH(COMMAND_W), .DEPTH(FIFO_DEPTH), .EBR(1'b0)) command_fifo (
    .clk_write(clk_tag), .rst_write(rst_tag),
    .write_valid(engine_command_valid), .write_ready(command_write_ready), .write_data(engine_command_word),
    .write_commit(3'b000), .write_abort(3'b000), .write_level(command_level), .write_upset(command_upset_tag),
    .clk_read(clk_core), .rst_read(rst_core),
    .read_valid(command_valid), .read_ready(command_ready), .read_data(command_word),
    .read_level(), .read_upset(command_upset_core), .write_flushed(), .read_flushed()
  );

  // destination events, tag to core
  dc_fifo #(.WIDTH(EVENT_W), .DEPTH(FIFO_DEPTH), .EBR(1'b0)) event_fifo (
    .clk_write(clk_tag), .rst_write(rst_tag),
    .write_valid(engine_event_valid), .write_ready(event_write_ready), .write_data(engine_event_word),
    .write_commit(3'b000), .write_abort(3'b000), .write_level(event_level), .write_upset(event_upset_tag),
    .clk_read(clk_core), .rst_read(rst_core),
    .read_valid(event_valid), .read_ready(event_ready), .read_data(event_word),
    .read_level(), .read_upset(event_upset_core), .write_flushed(), .read_flushed()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The engine registers room and decides a cycle ahead of the grant, so the level it
  // sees can miss two earlier writes (at least two cycles apart) besides its own.
  for (genvar i = 0; i < 3; i++) begin : room
    assign command_room[i] = command_write_ready[i] && command_level[i] <= LEVEL_W'(FIFO_DEPTH - 3);
    assign event_room[i] = event_write_ready[i] && event_level[i] <= LEVEL_W'(FIFO_DEPTH - 3);
  end

  assign fifo_upset_tag = request_upset_tag | command_upset_tag | event_upset_tag;
  assign fifo_upset_core = request_upset_core | command_upset_core | event_upset_core;

  tag_engine engine (
    .clk_tag(clk_tag), .rst_tag(rst_tag),
    .request_valid(engine_request_valid), .request_ready(engine_request_ready),
    .request_word(engine_request_word),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_word(ack_data), .ack_flushed(ack_flushed),
    .command_valid(engine_command_valid), .command_ready(command_room), .command_word(engine_command_word),
    .event_valid(engine_event_valid), .event_ready(event_room), .event_word(engine_event_word),
    .time_gray(time_gray),
    .scrub_valid(scrub_valid), .scrub_ready(scrub_ready), .scrub_word(scrub_word), .scrub_done(scrub_done),
    .timeout_us(timeout_us), .resend_limit(resend_limit),
    .counter_increment(counter_increment), .tags_in_use(tags_in_use), .walk_done(walk_done),
    .upset_valid(upset_valid), .voter_upset(voter_upset), .upset_address(upset_address),
    .upset_descriptor_syndrome(upset_descriptor_syndrome),
    .upset_timer_syndrome(upset_timer_syndrome), .upset_free_syndrome(upset_free_syndrome),
    .upset_double(upset_double)
  );

endmodule
