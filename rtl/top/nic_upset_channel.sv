module nic_upset_channel
  import regs_pkg::*;
#(
  parameter int EVENTS = 1,
  parameter bit CROSSING = 1'b1
) (
  input  logic                            clk_source,
  input  logic [2:0]                      rst_source,
  input  logic [EVENTS-1:0][2:0]          event_valid,
  input  upset_report_t [EVENTS-1:0]      event_report,

  input  logic                            clk_core,
  input  logic [2:0]                      rst_core,
  output logic [2:0]                      report_valid,
  input  logic [2:0]                      report_ready,
  output logic [REPORT_CODE_W-1:0]        report_data
);

  // one report a clock, the lowest event number wins; events that find no room raise the lost flag,
  // which the next report carries to the log
  logic [EVENTS-1:0] event_voted;
  upset_report_t     chosen;
  logic              any;

  for (genvar index = 0; index < EVENTS; index++) begin : votes
    tmr_vote #(.WIDTH(1)) vote (
      .a(event_valid[index][0]), .b(event_valid[index][1]), .c(event_valid[index][2]), .y(event_voted[index])
    );
  end

  always @* begin
    chosen = '0;
    for (int index = EVENTS - 1; index >= 0; index--) begin
      if (event_voted[index]) chosen = event_report[index];
    end
  end

  assign any = |event_voted;

  // reserved report bits are not carried
  logic unused;
  assign unused = ^chosen.reserved;

  // each copy of the handshake follows the valid bits of its own letter and votes for itself
  logic [2:0] any_copy, several_copy;

  for (genvar copy = 0; copy < 3; copy++) begin : sources
    logic [EVENTS-1:0] letter;
    for (genvar index = 0; index < EVENTS; index++) begin : events
      assign letter[index] = event_valid[index][copy];
    end
    assign any_copy[copy] = |letter;
    assign several_copy[copy] = (letter & (letter - 1'b1)) != '0;
  end

  if (CROSSING) begin : crossing
    logic [2:0] write_ready, lost;

    for (genvar copy = 0; copy < 3; copy++) begin : copies
      logic lost_voted;

      logic lost_q;

      tmr_vote #(.WIDTH(1)) lost_vote (.a(lost[0]), .b(lost[1]), .c(lost[2]), .y(lost_voted));

      always_ff @(posedge clk_source or posedge rst_source[copy]) begin
        if (rst_source[copy]) lost_q <= 1'b0;
        else lost_q <= any_copy[copy] ? !write_ready[copy] || several_copy[copy] : lost_voted;
      end

      assign lost[copy] = lost_q;
    end

    // the word is encoded once from the unit's fields
    logic                     lost_word;
    logic [REPORT_CODE_W-1:0] word;

    tmr_vote #(.WIDTH(1)) word_lost_vote (.a(lost[0]), .b(lost[1]), .c(lost[2]), .y(lost_word));
    assign word = encode_report(chosen, lost_word);

    /* verilator lint_off PINCONNECTEMPTY */
    dc_fifo #(.WIDTH(REPORT_CODE_W), .DEPTH(4), .EBR(1'b0), .LEVEL(1'b0)) holding (
      .clk_write(clk_source), .rst_write(rst_source),
      .write_valid(any_copy), .write_ready(write_ready), .write_data(word),
      .write_commit(3'b000), .write_abort(3'b000), .write_level(), .write_upset(),
      .clk_read(clk_core), .rst_read(rst_core),
      .read_valid(report_valid), .read_ready(report_ready), .read_data(report_data),
      .read_level(), .read_upset(), .write_flushed(), .read_flushed()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic unused_any;
    assign unused_any = any;
  end else begin : same_clock
    // a holding register, full until the log takes it
    logic [2:0] full, lost;

    for (genvar copy = 0; copy < 3; copy++) begin : copies
      logic full_voted, lost_voted, taken, room;

      tmr_vote #(.WIDTH(2)) state_vote (
        .a({full[0], lost[0]}), .b({full[1], lost[1]}), .c({full[2], lost[2]}), .y({full_voted, lost_voted})
      );

      tmr_vote #(.WIDTH(1)) ready_vote (.a(report_ready[0]), .b(report_ready[1]), .c(report_ready[2]), .y(taken));

      assign room = !full_voted || taken;

      logic full_q, lost_q;

      always_ff @(posedge clk_source or posedge rst_source[copy]) begin
        if (rst_source[copy]) begin
          full_q <= 1'b0;
          lost_q <= 1'b0;
        end else begin
          full_q <= any_copy[copy] || (full_voted && !taken);
          lost_q <= any_copy[copy] ? !room || several_copy[copy] : lost_voted;
        end
      end

      assign full[copy] = full_q;
      assign lost[copy] = lost_q;
    end

    // the data path register takes the chosen event when there is room for it
    logic full_word, lost_word, taken_word;

    tmr_vote #(.WIDTH(3)) word_vote (
      .a({full[0], lost[0], report_ready[0]}), .b({full[1], lost[1], report_ready[1]}),
      .c({full[2], lost[2], report_ready[2]}), .y({full_word, lost_word, taken_word})
    );

    always_ff @(posedge clk_source) begin
      if (any && (!full_word || taken_word)) report_data <= encode_report(chosen, lost_word);
    end

    assign report_valid = full;

    logic unused_core;
    assign unused_core = ^{clk_core, rst_core};
  end

endmodule
