`timescale 1ns/1ps
module tb_glue;
  logic clk = 0, rst = 1, clk_src = 0;
  always #6.25 clk = !clk;
  always #4.1 clk_src = !clk_src;

  integer failed = 0, passed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++; else begin failed++; $display("FAIL %s", what); end
  endtask

  // counter bank, two counters and one level
  logic clear = 0;
  logic [2:0][1:0][1:0] increment = '0;
  logic [2:0][0:0][15:0] level;
  logic [2:0][15:0] bus_address = '0;
  logic [2:0] bus_request = '0, bus_ack;
  logic [2:0][31:0] bus_data;

  nic_counter_bank #(.COUNTERS(2), .INCREMENT_W(2), .LEVELS(1), .LEVEL_W(16),
                     .ADDRESSES({16'h0317, 16'h0301, 16'h0300})) bank (
    .clk(clk), .rst(rst), .clear(clear), .increment(increment), .level(level),
    .bus_address(bus_address), .bus_request(bus_request), .bus_ack(bus_ack), .bus_data(bus_data));

  assign level = {3{16'h1234}};

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    bus_address = {3{address}};
    @(posedge clk);
    bus_request = ~bus_request;
    repeat (48) begin
      @(posedge clk);
      if (bus_ack == bus_request) break;
    end
    check(bus_ack == bus_request, $sformatf("answer for %h", address));
    check(bus_data[0] == bus_data[1] && bus_data[1] == bus_data[2], "copies answer alike");
    value = bus_data[1];
  endtask

  // upset channel, two events in the source clock
  logic rst_src = 1;
  logic [1:0][2:0] event_valid = '0;
  regs_pkg::upset_report_t [1:0] event_report;
  logic [2:0] report_valid, report_ready = '0;
  logic [52:0] report_data;

  nic_upset_channel #(.EVENTS(2)) channel (
    .clk_source(clk_src), .rst_source(rst_src), .event_valid(event_valid), .event_report(event_report),
    .clk_core(clk), .rst_core(rst), .report_valid(report_valid), .report_ready(report_ready),
    .report_data(report_data));

  logic [45:0] decoded;
  logic single, double;
  secded_dec #(.DATA_W(46)) decoder (.codeword(report_data), .data(decoded), .corrected(),
                                     .single_error(single), .double_error(double), .syndrome());

  logic [31:0] value;
  initial begin
    event_report[0] = '0; event_report[0].unit = 5'd11; event_report[0].address = 20'h00abc; event_report[0].syndrome = 8'h13;
    event_report[1] = '0; event_report[1].unit = 5'd11; event_report[1].voter = 1'b1;
    repeat (5) @(posedge clk);
    rst = 0; rst_src = 0;
    repeat (10) @(posedge clk);

    // counting
    repeat (100) begin
      @(negedge clk);
      increment = {3{2'd1, 2'd2}};
    end
    @(negedge clk);
    increment = '0;
    repeat (3) @(posedge clk);
    read(16'h0300, value); check(value == 200, $sformatf("counter 0 is %0d", value));
    read(16'h0301, value); check(value == 100, $sformatf("counter 1 is %0d", value));
    read(16'h0317, value); check(value == 32'h1234, $sformatf("level is %h", value));
    read(16'h0302, value); check(value == 0, $sformatf("unmapped is %h", value));

    // a flipped copy is repaired by the vote
    bank.copy_b.state[34 + 5] = !bank.copy_b.state[34 + 5];
    repeat (2) @(posedge clk);
    read(16'h0300, value); check(value == 200, $sformatf("counter 0 after upset is %0d", value));

    // clear from another domain's reset
    clear = 1; bus_request = '0; repeat (6) @(posedge clk); clear = 0; repeat (4) @(posedge clk);
    check(bank.bus_ack == 3'b000, "clear drops the acknowledge");
    read(16'h0300, value); check(value == 0, $sformatf("counter 0 after clear is %0d", value));

    // reports
    @(negedge clk_src); event_valid = {3'b111, 3'b111}; @(negedge clk_src); event_valid = '0;
    @(negedge clk_src); event_valid = {3'b111, 3'b000}; @(negedge clk_src); event_valid = '0;
    @(negedge clk_src); event_valid = {3'b000, 3'b001}; @(negedge clk_src); event_valid = '0;
    repeat (10) @(posedge clk);
    check(report_valid == 3'b111, "report waiting");
    check(!single && !double && decoded[27:8] == 20'h00abc && decoded[35:28] == 8'h13 && !decoded[37], "first report is event 0");
    report_ready = 3'b111; @(posedge clk); #1 report_ready = 0;
    repeat (2) @(posedge clk);
    check(report_valid == 3'b111 && decoded[37] && decoded[4:0] == 5'd11, "second report is the voter event");
    report_ready = 3'b111; @(posedge clk); #1 report_ready = 0;
    repeat (4) @(posedge clk);
    check(report_valid == 3'b000, "a single copy's event is outvoted");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
