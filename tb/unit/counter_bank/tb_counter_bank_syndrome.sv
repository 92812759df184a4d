`timescale 1ns/1ps
module tb_counter_bank_syndrome;
  logic clk = 0;
  always #3.333 clk = !clk;

  integer failed = 0, passed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++; else begin failed++; $display("FAIL %0t %s", $time, what); end
  endtask

  localparam int LINK = 32;
  localparam logic [7:0] SYNDROME = 8'hCE;

  function automatic logic [16*LINK-1:0] link_addresses();
    logic [16*LINK-1:0] list;
    for (int i = 0; i < LINK; i++) list[16*i +: 16] = 16'h0100 + 16'(16 * (i / 8)) + 16'(i % 8);
    return list;
  endfunction

  logic [2:0]                   rst = '1;
  logic [2:0][LINK-1:0][0:0]    increment = '0;
  logic [2:0][15:0]             address = '0;
  logic [2:0]                   request = '0, ack;
  logic [2:0][31:0]             data;
  logic [2:0]                   upset;
  regs_pkg::upset_report_t      report;

  nic_counter_bank #(.COUNTERS(LINK), .INCREMENT_W(1), .ADDRESSES(link_addresses())) bank (
    .clk(clk), .rst(rst), .clear('0), .increment(increment), .level('0),
    .bus_address(address), .bus_request(request), .bus_ack(ack), .bus_data(data),
    .upset_valid(upset), .upset_report(report));

  int reports = 0, uncorrectable = 0, corrected = 0;
  logic [7:0] syndrome_seen;
  always @(posedge clk) begin
    if (upset == 3'b111) begin
      reports++;
      syndrome_seen = report.syndrome;
      if (report.uncorrectable) uncorrectable++;
      else corrected++;
    end
  end

  task automatic read(input int index, output logic [31:0] value);
    int clocks;
    address = {3{16'h0100 + 16'(16 * (index / 8)) + 16'(index % 8)}};
    repeat (2) @(posedge clk);
    request = ~request;
    clocks = 0;
    while (ack != request && clocks < 80) begin @(posedge clk); clocks++; end
    check(ack == request, $sformatf("counter %0d answered", index));
    value = data[1];
  endtask

  // three columns whose syndromes add up to one that names no column
  logic [7:0] column_code [72];
  int columns [3];
  bit found;

  task automatic find_columns();
    found = 0;
    for (int a = 0; a < 72 && !found; a++)
      for (int b = a + 1; b < 72 && !found; b++)
        for (int c = b + 1; c < 72 && !found; c++)
          if ((column_code[a] ^ column_code[b] ^ column_code[c]) == SYNDROME) begin
            columns[0] = a;
            columns[1] = b;
            columns[2] = c;
            found = 1;
          end
  endtask

  // flips one stored bit of word 3 right after the word was written
  task automatic flip(input int column);
    int tile, bit_in_tile, index;
    tile = column / 36;
    bit_in_tile = column % 36;
    index = 9 * (4 * 3 + bit_in_tile / 9) + bit_in_tile % 9;
    if (tile == 0) bank.counts.column[0].tile.tile.array[index] = !bank.counts.column[0].tile.tile.array[index];
    else bank.counts.column[1].tile.tile.array[index] = !bank.counts.column[1].tile.tile.array[index];
  endtask

  logic [31:0] value;
  bit named;

  initial begin
    named = 0;
    for (int column = 0; column < 72; column++) begin
      logic [71:0] word;
      word = '0;
      word[column] = 1'b1;
      column_code[column] = secded_pkg::secded64_syndrome(word);
      if (column_code[column] == SYNDROME) named = 1;
    end
    check(!named, $sformatf("syndrome %02x names no column", SYNDROME));
    find_columns();
    check(found, $sformatf("three columns give syndrome %02x", SYNDROME));

    repeat (5) @(posedge clk);
    #1 rst = 3'b110;
    @(posedge clk) #1 rst = 3'b100;
    @(posedge clk) #1 rst = 3'b000;

    // counts in word 3 before the error
    repeat (10) @(posedge clk);
    repeat (20) @(negedge clk) begin
      increment[0][6] = 1'b1;
      increment[0][7] = 1'b1;
      increment[2:1] = {2{increment[0]}};
    end
    @(negedge clk) increment = '0;
    repeat (100) @(posedge clk);
    read(6, value);
    check(value == 20, $sformatf("counter 6 reads %0d before the error", value));

    do @(posedge clk); while (!(bank.write && bank.write_address == 3));
    #1;
    for (int i = 0; i < 3; i++) flip(columns[i]);

    // many sweeps of the bank
    repeat (3000) @(posedge clk);
    check(reports == 1, $sformatf("the word with syndrome %02x reported %0d times", SYNDROME, reports));
    check(uncorrectable == 1 && corrected == 0, $sformatf("reported as %0d uncorrectable and %0d corrected errors",
                                                          uncorrectable, corrected));
    check(reports == 0 || syndrome_seen == SYNDROME, $sformatf("report carries syndrome %02x", syndrome_seen));
    read(6, value);
    check(value == 0, $sformatf("counter 6 restarts from zero, reads %0d", value));
    read(7, value);
    check(value == 0, $sformatf("counter 7 restarts from zero, reads %0d", value));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL timeout");
    $finish;
  end
endmodule
