module nic_upset_channel
  import regs_pkg::*;
#(
  parameter int EVENTS = 1
) (
  input  logic                            clk_source,
  input  logic                            rst_source,
  input  logic [EVENTS-1:0][2:0]          event_valid,
  input  upset_report_t [EVENTS-1:0]      event_report,

  input  logic                            clk_core,
  input  logic                            rst_core,
  output logic [2:0]                      report_valid,
  input  logic [2:0]                      report_ready,
  output logic [REPORT_CODE_W-1:0]        report_data
);

  // one report a clock, the lowest event number wins and the others of that clock are lost
  logic [2:0]        write_valid;
  logic [EVENTS-1:0] event_voted;
  upset_report_t     chosen;

  for (genvar copy = 0; copy < 3; copy++) begin : copies
    logic [EVENTS-1:0] any;
    for (genvar index = 0; index < EVENTS; index++) begin : events
      assign any[index] = event_valid[index][copy];
    end
    assign write_valid[copy] = |any;
  end

  for (genvar index = 0; index < EVENTS; index++) begin : votes
    tmr_vote #(.WIDTH(1)) vote (
      .a(event_valid[index][0]), .b(event_valid[index][1]), .c(event_valid[index][2]), .y(event_voted[index])
    );
  end

  always_comb begin
    chosen = '0;
    for (int index = EVENTS - 1; index >= 0; index--) begin
      if (event_voted[index]) chosen = event_report[index];
    end
  end

  // the holding register is the fifo entry, encoded once from the unit's fields
  logic [REPORT_CODE_W-1:0] word;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_enc #(.DATA_W(REPORT_W)) encoder (
    .data(chosen), .check(), .codeword(word)
  );

  dc_fifo #(.WIDTH(REPORT_CODE_W), .DEPTH(4), .EBR(1'b0), .LEVEL(1'b0)) holding (
    .clk_write(clk_source), .rst_write(rst_source),
    .write_valid(write_valid), .write_ready(), .write_data(word),
    .write_commit(3'b000), .write_abort(3'b000), .write_level(), .write_upset(),
    .clk_read(clk_core), .rst_read(rst_core),
    .read_valid(report_valid), .read_ready(report_ready), .read_data(report_data),
    .read_level(), .read_upset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
