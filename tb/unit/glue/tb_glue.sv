`timescale 1ns/1ps
module tb_glue;
  import regs_pkg::*;

  logic clk = 0, clk_source = 0;
  always #6.25 clk = !clk;
  always #4.1 clk_source = !clk_source;

  integer failed = 0, passed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++; else begin failed++; $display("FAIL %0t %s", $time, what); end
  endtask

  // a channel that crosses from another clock and one in the core clock, two events each
  logic [2:0]                   rst = '1, rst_source = '1;
  logic [1:0][2:0]              cross_valid = '0, local_valid = '0;
  upset_report_t [1:0]          event_report;
  logic [2:0]                   cross_out, cross_ready = '0, local_out, local_ready = '0;
  logic [REPORT_CODE_W-1:0]     cross_data, local_data;

  nic_upset_channel #(.EVENTS(2), .CROSSING(1'b1)) crossing (
    .clk_source(clk_source), .rst_source(rst_source), .event_valid(cross_valid), .event_report(event_report),
    .clk_core(clk), .rst_core(rst), .report_valid(cross_out), .report_ready(cross_ready), .report_data(cross_data));

  nic_upset_channel #(.EVENTS(2), .CROSSING(1'b0)) same_clock (
    .clk_source(clk), .rst_source(rst), .event_valid(local_valid), .event_report(event_report),
    .clk_core(clk), .rst_core(rst), .report_valid(local_out), .report_ready(local_ready), .report_data(local_data));

  // both codewords of a report are decoded as the log does
  function automatic logic [39:0] fields(logic [REPORT_CODE_W-1:0] word);
    logic [5:0] key_syndrome;
    logic [6:0] detail_syndrome;
    report_key_t    key;
    report_detail_t detail;
    key_syndrome = secded_pkg::secded12_syndrome(word[17:0]);
    detail_syndrome = secded_pkg::secded30_syndrome(word[54:18]);
    key = word[11:0];
    detail = word[47:18];
    return {key_syndrome != '0 || detail_syndrome != '0, key.lost, key.voter, key.uncorrectable, key.memory, key.unit,
            detail.syndrome, detail.address};
  endfunction

  task automatic take(input bit use_cross, output logic [38:0] value, output bit bad);
    if (use_cross) begin
      {bad, value} = fields(cross_data);
      @(negedge clk) cross_ready = 3'b111;
      @(negedge clk) cross_ready = 3'b000;
    end else begin
      {bad, value} = fields(local_data);
      @(negedge clk) local_ready = 3'b111;
      @(negedge clk) local_ready = 3'b000;
    end
  endtask

  logic [38:0] value;
  bit          bad;

  initial begin
    event_report[0] = '0;
    event_report[0].unit = 5'd11;
    event_report[0].memory = 3'd2;
    event_report[0].address = 20'h00abc;
    event_report[0].syndrome = 8'h13;
    event_report[1] = '0;
    event_report[1].unit = 5'd11;
    event_report[1].voter = 1'b1;

    // the copies leave reset a clock apart
    repeat (5) @(posedge clk);
    #1 rst = 3'b110; rst_source = 3'b011;
    @(posedge clk) #1 rst = 3'b100; rst_source = 3'b001;
    @(posedge clk) #1 rst = 3'b000; rst_source = 3'b000;
    repeat (10) @(posedge clk);

    // crossing channel: two events in one clock give one report, the next carries the lost flag
    @(negedge clk_source) cross_valid = {3'b111, 3'b111};
    @(negedge clk_source) cross_valid = '0;
    @(negedge clk_source) cross_valid = {3'b111, 3'b000};
    @(negedge clk_source) cross_valid = '0;
    @(negedge clk_source) cross_valid = {3'b000, 3'b001};
    @(negedge clk_source) cross_valid = '0;
    repeat (10) @(posedge clk);
    check(cross_out == 3'b111, "crossing: report waiting");
    take(1, value, bad);
    check(!bad && value == {1'b0, 1'b0, 1'b0, 3'd2, 5'd11, 8'h13, 20'h00abc}, $sformatf("crossing: first report is event 0, %h", value));
    repeat (2) @(posedge clk);
    check(cross_out == 3'b111, "crossing: second report waiting");
    take(1, value, bad);
    check(!bad && value[37] && value[32:28] == 5'd11, $sformatf("crossing: second report is the voter event, %h", value));
    repeat (4) @(posedge clk);
    check(cross_out == 3'b000, "crossing: a single copy's event is outvoted");

    // fill the crossing fifo, the event that finds it full raises the lost flag of the next report
    for (int k = 0; k < 6; k++) begin
      @(negedge clk_source) cross_valid = {3'b000, 3'b111};
      @(negedge clk_source) cross_valid = '0;
    end
    repeat (10) @(posedge clk);
    for (int k = 0; k < 4; k++) take(1, value, bad);
    check(!value[38], "crossing: no lost flag while the fifo had room");
    @(negedge clk_source) cross_valid = {3'b000, 3'b111};
    @(negedge clk_source) cross_valid = '0;
    repeat (10) @(posedge clk);
    take(1, value, bad);
    check(value[38], $sformatf("crossing: the report after a full fifo carries the lost flag, %h", value));

    // core clock channel: the holding register keeps the first report until the log takes it
    @(negedge clk) local_valid = {3'b111, 3'b111};
    @(negedge clk) local_valid = '0;
    @(negedge clk) local_valid = {3'b111, 3'b000};
    @(negedge clk) local_valid = '0;
    repeat (2) @(posedge clk);
    check(local_out == 3'b111, "core clock: report waiting");
    take(0, value, bad);
    check(!bad && value[19:0] == 20'h00abc && !value[38], $sformatf("core clock: first report kept, %h", value));
    @(negedge clk) local_valid = {3'b111, 3'b000};
    @(negedge clk) local_valid = '0;
    repeat (2) @(posedge clk);
    take(0, value, bad);
    check(!bad && value[37] && value[38], $sformatf("core clock: next report carries the lost flag, %h", value));
    repeat (2) @(posedge clk);
    check(local_out == 3'b000, "core clock: empty after the reports were taken");
    @(negedge clk) local_valid = {3'b000, 3'b100};
    @(negedge clk) local_valid = '0;
    repeat (3) @(posedge clk);
    check(local_out == 3'b000, "core clock: a single copy's event is outvoted");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
