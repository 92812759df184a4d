`timescale 1ns / 1ps

module pulse_sync_tb;

  parameter int SOURCE_PERIOD_PS = 6667;
  parameter int DESTINATION_PERIOD_PS = 11111;
  parameter int EVENTS = 400;

  logic       clk_source = 1'b0, clk_destination = 1'b0;
  logic [2:0] rst_source = 3'b111, rst_destination = 3'b111;

  always #(SOURCE_PERIOD_PS / 2000.0) clk_source = !clk_source;
  always #(DESTINATION_PERIOD_PS / 2000.0) clk_destination = !clk_destination;

  logic       pulse = 1'b0;
  logic [2:0] busy, source_upset, destination_pulse, destination_upset;

  pulse_sync dut (
    .clk_source(clk_source), .rst_source(rst_source), .source_pulse({3{pulse}}),
    .source_busy(busy), .source_upset(source_upset),
    .clk_destination(clk_destination), .rst_destination(rst_destination),
    .destination_pulse(destination_pulse), .destination_upset(destination_upset)
  );

  int sent = 0, received = 0, errors = 0, upset_clocks = 0;
  bit sending = 1'b0;

  always @(posedge clk_source) begin
    if (pulse && !busy[0]) sent++;
    if (source_upset != 3'b000) upset_clocks++;
    if (busy[0] != busy[1] || busy[0] != busy[2]) errors++;
    pulse <= sending && ($urandom % 3 == 0) && sent < EVENTS;
  end

  always @(posedge clk_destination) begin
    if (destination_pulse[0]) received++;
    if (destination_upset != 3'b000) upset_clocks++;
    if (destination_pulse[0] != destination_pulse[1] || destination_pulse[0] != destination_pulse[2]) errors++;
    if (received > sent) begin
      errors++;
      $display("ERROR %0t more pulses out than in", $time);
    end
  end

  initial begin
    // the source copies leave reset on three successive clocks
    #100;
    @(negedge clk_destination) rst_destination = 3'b000;
    for (int i = 0; i < 3; i++) @(negedge clk_source) rst_source[i] = 1'b0;
    sending = 1'b1;
    wait (sent == EVENTS);
    #200;

    // a reset of the destination alone does not make a pulse on either side
    @(negedge clk_destination) rst_destination = 3'b111;
    #1;
    if (busy !== 3'b111) begin
      errors++;
      $display("ERROR source not busy while the destination is in reset");
    end
    #299;
    for (int i = 0; i < 3; i++) @(negedge clk_destination) rst_destination[2 - i] = 1'b0;
    #300;
    if (received != sent) begin
      errors++;
      $display("ERROR %0d pulses sent, %0d received", sent, received);
    end
    if (upset_clocks != 0) begin
      errors++;
      $display("ERROR upset flags raised on %0d clocks", upset_clocks);
    end
    $display("pulse_sync: %0d pulses sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(EVENTS * 200.0 * (SOURCE_PERIOD_PS + DESTINATION_PERIOD_PS) / 1000.0 + 100000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
