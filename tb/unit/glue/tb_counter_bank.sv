`timescale 1ns/1ps
module tb_counter_bank;
  logic clk = 0;
  always #3.333 clk = !clk;

  integer failed = 0, passed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) passed++; else begin failed++; $display("FAIL %0t %s", $time, what); end
  endtask

  // link side: 32 counters with one-bit increments
  localparam int LINK = 32;

  function automatic logic [16*LINK-1:0] link_addresses();
    logic [16*LINK-1:0] list;
    for (int i = 0; i < LINK; i++) list[16*i +: 16] = 16'h0100 + 16'(16 * (i / 8)) + 16'(i % 8);
    return list;
  endfunction

  logic [2:0]                   link_rst = '1;
  logic [2:0][LINK-1:0][0:0]    link_increment = '0;
  logic [2:0][15:0]             link_address = '0;
  logic [2:0]                   link_request = '0, link_ack;
  logic [2:0][31:0]             link_data;
  logic [2:0]                   link_upset;
  regs_pkg::upset_report_t      link_report;

  nic_counter_bank #(.COUNTERS(LINK), .INCREMENT_W(1), .ADDRESSES(link_addresses())) link_bank (
    .clk(clk), .rst(link_rst), .clear('0), .increment(link_increment), .level('0),
    .bus_address(link_address), .bus_request(link_request), .bus_ack(link_ack), .bus_data(link_data),
    .upset_valid(link_upset), .upset_report(link_report));

  // core clock: 7 counters with 6-bit increments, 9 with 2-bit increments of the core owner, then two
  // owners with 4 counters each, and two levels
  localparam int CORE = 17;
  localparam int OWNERS = 3;

  function automatic logic [16*(CORE+2)-1:0] core_addresses();
    logic [16*(CORE+2)-1:0] list;
    for (int i = 0; i < CORE + 2; i++) list[16*i +: 16] = 16'h0300 + 16'(i);
    return list;
  endfunction

  function automatic logic [4*(CORE+2)-1:0] core_owners();
    logic [4*(CORE+2)-1:0] list;
    list = '0;
    for (int i = 9; i < 13; i++) list[4*i +: 4] = 4'd1;
    for (int i = 13; i < 17; i++) list[4*i +: 4] = 4'd2;
    return list;
  endfunction

  logic [2:0]                   core_rst = '1;
  logic [2:0][OWNERS-1:0]       core_clear = '0;
  logic [2:0][CORE-1:0][5:0]    core_increment = '0;
  logic [2:0][1:0][15:0]        core_level;
  logic [2:0][15:0]             core_address = '0;
  logic [2:0][OWNERS-1:0]       core_request = '0, core_ack;
  logic [2:0][31:0]             core_data;
  logic [2:0]                   core_upset;
  regs_pkg::upset_report_t      core_report;

  assign core_level = {3{16'hBEEF, 16'h1234}};

  nic_counter_bank #(.COUNTERS(CORE), .INCREMENT_W(6), .LEVELS(2), .LEVEL_W(16), .ADDRESSES(core_addresses()),
                     .OWNERS(OWNERS), .OWNER(core_owners()), .WIDE_COUNTERS(7), .NARROW_W(2)) core_bank (
    .clk(clk), .rst(core_rst), .clear(core_clear), .increment(core_increment), .level(core_level),
    .bus_address(core_address), .bus_request(core_request), .bus_ack(core_ack), .bus_data(core_data),
    .upset_valid(core_upset), .upset_report(core_report));

  // reference counts, raised at the clock edge that the bank samples
  longint link_count [LINK];
  longint core_count [CORE];

  // a bank counts from the third clock after two of its copies have left reset
  function automatic bit out_of_reset(logic [2:0] rst);
    return (!rst[0] && !rst[1]) || (!rst[0] && !rst[2]) || (!rst[1] && !rst[2]);
  endfunction

  bit [1:0] link_active = 0, core_active = 0;

  always @(posedge clk) begin
    for (int i = 0; i < LINK; i++) if (link_active[1]) link_count[i] += link_increment[0][i];
    for (int i = 0; i < CORE; i++) if (core_active[1]) core_count[i] += core_increment[0][i];
    link_active <= {link_active[0], out_of_reset(link_rst)};
    core_active <= {core_active[0], out_of_reset(core_rst)};
  end

  // upset reports seen
  int link_reports = 0, link_double = 0, link_voter = 0, core_reports = 0;
  always @(posedge clk) begin
    if (link_upset == 3'b111) begin
      link_reports++;
      if (link_report.uncorrectable) link_double++;
      if (link_report.voter) link_voter++;
    end
    if (core_upset == 3'b111) core_reports++;
  end

  // register bus reads as the register port makes them: the value must lie between the counts at the
  // request and at the answer
  task automatic link_read(input int index, output logic [31:0] value);
    longint count_first, count_last;
    int clocks;
    link_address = {3{16'h0100 + 16'(16 * (index / 8)) + 16'(index % 8)}};
    repeat (2) @(posedge clk);
    #0.1 count_first = link_count[index];
    link_request = ~link_request;
    clocks = 0;
    while (link_ack != link_request && clocks < 80) begin @(posedge clk); clocks++; end
    #0.1 count_last = link_count[index];
    check(link_ack == link_request, $sformatf("link counter %0d answered", index));
    check(link_data[0] == link_data[1] && link_data[1] == link_data[2], "link answer copies agree");
    value = link_data[1];
    check(value >= 32'(count_first) && value <= 32'(count_last),
          $sformatf("link counter %0d reads %0d, between %0d and %0d", index, value, count_first, count_last));
  endtask

  task automatic core_read(input int owner, input logic [15:0] address, output logic [31:0] value);
    int clocks;
    core_address = {3{address}};
    repeat (2) @(posedge clk);
    core_request = core_request ^ {3{OWNERS'(1) << owner}};
    clocks = 0;
    while (core_ack != core_request && clocks < 80) begin @(posedge clk); clocks++; end
    check(core_ack == core_request, $sformatf("core address %h answered", address));
    value = core_data[2];
  endtask

  task automatic link_exact(input string what);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < LINK; i++) begin
      link_read(i, value);
      if (value != 32'(link_count[i])) begin
        wrong++;
        $display("  link counter %0d reads %0d, expected %0d", i, value, link_count[i]);
      end
    end
    check(wrong == 0, $sformatf("%s: every link counter exact", what));
  endtask

  task automatic core_exact(input string what);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int i = 0; i < CORE; i++) begin
      core_read(i < 9 ? 0 : i < 13 ? 1 : 2, 16'h0300 + 16'(i), value);
      if (value != 32'(core_count[i])) begin
        wrong++;
        $display("  core counter %0d reads %0d, expected %0d", i, value, core_count[i]);
      end
    end
    check(wrong == 0, $sformatf("%s: every core counter exact", what));
  endtask

  // flips one stored bit of word 3 of the link bank
  task automatic flip_stored(input int column);
    int tile, bit_in_tile, index;
    // right after the word was written, so that its own write-back cannot hide the flip
    do @(posedge clk); while (!(link_bank.write && link_bank.write_address == 3));
    #1;
    tile = column / 36;
    bit_in_tile = column % 36;
    index = 9 * (4 * 3 + bit_in_tile / 9) + bit_in_tile % 9;
    if (tile == 0) link_bank.counts.column[0].tile.tile.array[index] = !link_bank.counts.column[0].tile.tile.array[index];
    else link_bank.counts.column[1].tile.tile.array[index] = !link_bank.counts.column[1].tile.tile.array[index];
  endtask

  // flips three stored bits of word 3 of the link bank in the same clock
  int triple [3];

  task automatic flip_three();
    int tile, bit_in_tile, index;
    do @(posedge clk); while (!(link_bank.write && link_bank.write_address == 3));
    #1;
    for (int k = 0; k < 3; k++) begin
      tile = triple[k] / 36;
      bit_in_tile = triple[k] % 36;
      index = 9 * (4 * 3 + bit_in_tile / 9) + bit_in_tile % 9;
      if (tile == 0) link_bank.counts.column[0].tile.tile.array[index] = !link_bank.counts.column[0].tile.tile.array[index];
      else link_bank.counts.column[1].tile.tile.array[index] = !link_bank.counts.column[1].tile.tile.array[index];
    end
  endtask

  // three columns whose syndromes add up to 8'hCE, an odd syndrome that names no column
  logic [7:0] column_code [72];
  bit         triple_found = 0, ce_names_column = 0;

  initial begin
    for (int column = 0; column < 72; column++) begin
      column_code[column] = secded_pkg::secded64_syndrome(72'(1) << column);
      if (column_code[column] == 8'hCE) ce_names_column = 1;
    end
    for (int a = 0; a < 72; a++)
      for (int b = a + 1; b < 72; b++)
        for (int c = b + 1; c < 72; c++)
          if (!triple_found && (column_code[a] ^ column_code[b] ^ column_code[c]) == 8'hCE) begin
            triple[0] = a;
            triple[1] = b;
            triple[2] = c;
            triple_found = 1;
          end
  end

`ifdef QUICK
  localparam int LONG = 600;
`else
  localparam int LONG = 3000;
`endif

  logic [31:0] value;
  bit running = 0, full_rate = 0, quiet_owner = 0, quiet_second = 0;

  // random increments while running, every counter at its maximum with full_rate
  always @(negedge clk) begin
    if (running) begin
      for (int i = 0; i < LINK; i++) link_increment[0][i] = full_rate ? 1'b1 : 1'($urandom % 3 == 0);
      for (int i = 0; i < CORE; i++) begin
        logic [5:0] step;
        step = full_rate ? (i < 7 ? 6'd63 : 6'd3) : (i < 7 ? 6'($urandom % 64) : 6'($urandom % 4));
        if (i >= 9 && i < 13 && quiet_owner) step = '0;
        if (i >= 13 && quiet_second) step = '0;
        core_increment[0][i] = step;
      end
      link_increment[2:1] = {2{link_increment[0]}};
      core_increment[2:1] = {2{core_increment[0]}};
    end else begin
      link_increment = '0;
      core_increment = '0;
    end
  end

  initial begin
    for (int i = 0; i < LINK; i++) link_count[i] = 0;
    for (int i = 0; i < CORE; i++) core_count[i] = 0;

    // the three copies leave reset one clock apart
    repeat (5) @(posedge clk);
    #1 link_rst = 3'b110; core_rst = 3'b110;
    @(posedge clk) #1 link_rst = 3'b100; core_rst = 3'b100;
    @(posedge clk) #1 link_rst = 3'b000; core_rst = 3'b000;

    // counting from the first clock after the reset, with reads in between
    running = 1;
    repeat (200) @(posedge clk);
    for (int k = 0; k < 12; k++) link_read($urandom % LINK, value);
    for (int k = 0; k < 4; k++) begin
      longint count_first;
      count_first = core_count[k];
      core_read(0, 16'h0300 + 16'(k), value);
      check(value >= 32'(count_first) && value <= 32'(core_count[k]), $sformatf("core counter %0d in range", k));
    end
    core_read(0, 16'h0311, value);
    check(value == 32'h1234, $sformatf("level 0 reads %h", value));
    core_read(0, 16'h0312, value);
    check(value == 32'hBEEF, $sformatf("level 1 reads %h", value));
    core_read(0, 16'h0320, value);
    check(value == 0, $sformatf("an address of no counter reads %h", value));

    // every counter at its largest increment for a long time
    full_rate = 1;
    repeat (LONG) @(posedge clk);
    full_rate = 0;
    running = 0;
    repeat (20) @(posedge clk);
    link_exact("full rate");
    core_exact("full rate");
    check(link_reports == 0 && core_reports == 0, "no upset reported without a fault");

    // one flipped stored bit is corrected and reported once, a double error restarts the word and is reported
    running = 1;
    flip_stored(5);
    repeat (100) @(posedge clk);
    running = 0;
    repeat (20) @(posedge clk);
    check(link_reports == 1 && link_double == 0, $sformatf("single error reported once (%0d reports)", link_reports));
    link_exact("after a single stored error");
    fork
      flip_stored(40);
      begin #0.5; flip_stored(41); end
    join
    link_count[6] = 0;
    link_count[7] = 0;
    repeat (40) @(posedge clk);
    check(link_reports == 2 && link_double == 1, $sformatf("double error reported (%0d reports, %0d double)",
                                                           link_reports, link_double));
    link_read(6, value);
    check(value == 0, $sformatf("counter 6 restarts after a double error, reads %0d", value));
    link_read(7, value);
    check(value == 0, $sformatf("counter 7 restarts after a double error, reads %0d", value));

    // three flipped bits with an odd syndrome that names no column are a double error as well, reported once,
    // and the word restarts instead of being corrected on every sweep
    begin
      check(triple_found && !ce_names_column, "syndrome CE is odd and names no column");
      flip_three();
      link_count[6] = 0;
      link_count[7] = 0;
      repeat (400) @(posedge clk);
      check(link_reports == 3 && link_double == 2,
            $sformatf("an odd syndrome of no column is one uncorrectable report (%0d reports, %0d double)",
                      link_reports, link_double));
      link_read(6, value);
      check(value == 0, $sformatf("counter 6 restarts after the odd syndrome, reads %0d", value));
      link_read(7, value);
      check(value == 0, $sformatf("counter 7 restarts after the odd syndrome, reads %0d", value));
    end

    // upsets in one copy: a pending count and the sweep pointer
    running = 1;
    repeat (50) @(posedge clk);
    #1 link_bank.copy_b.pending[9].counter.held[2] = !link_bank.copy_b.pending[9].counter.held[2];
    core_bank.copy_c.pending[1].counter.held[7] = !core_bank.copy_c.pending[1].counter.held[7];
    repeat (50) @(posedge clk);
    #1 link_bank.copy_a.state[link_bank.STATE_W-2] = !link_bank.copy_a.state[link_bank.STATE_W-2];
    repeat (50) @(posedge clk);
    running = 0;
    repeat (20) @(posedge clk);
    link_exact("after upsets in one copy");
    core_exact("after upsets in one copy");
    check(link_voter >= 2, $sformatf("voter disagreements reported (%0d)", link_voter));

    // a reset of owner 1 zeroes its counters and leaves the others
    running = 1;
    repeat (100) @(posedge clk);
    quiet_owner = 1;
    @(posedge clk);
    core_clear[0][1] = 1; core_clear[1][1] = 1; core_clear[2][1] = 1;
    repeat (3) @(posedge clk);
    begin
      int clocks;
      core_request = core_request ^ {3{OWNERS'(2)}};
      repeat (20) @(posedge clk);
      check(core_ack[0][1] == 0 && core_ack[1][1] == 0 && core_ack[2][1] == 0, "an owner in reset holds its acknowledge at zero");
      core_request = core_request & ~{3{OWNERS'(2)}};
    end
    for (int i = 9; i < 13; i++) core_count[i] = 0;
    #1 core_clear[1][1] = 0;
    @(posedge clk) #1 core_clear[0][1] = 0;
    @(posedge clk) #1 core_clear[2][1] = 0;
    repeat (5) @(posedge clk);
    quiet_owner = 0;
    repeat (300) @(posedge clk);
    running = 0;
    repeat (20) @(posedge clk);
    core_exact("after a reset of owner 1");

    // a reset of owner 2 shorter than a sweep drops the increments that were still pending
    running = 1;
    repeat (100) @(posedge clk);
    @(negedge clk);
    quiet_second = 1;
    core_clear[0][2] = 1; core_clear[1][2] = 1; core_clear[2][2] = 1;
    for (int i = 13; i < 17; i++) core_count[i] = 0;
    @(negedge clk);
    @(negedge clk);
    core_clear[0][2] = 0; core_clear[1][2] = 0; core_clear[2][2] = 0;
    repeat (8) @(posedge clk);
    quiet_second = 0;
    repeat (300) @(posedge clk);
    running = 0;
    repeat (20) @(posedge clk);
    core_exact("after a short reset of owner 2");

    // a bank reset zeroes everything, the copies released one clock apart again
    running = 1;
    #1 link_rst = 3'b111; core_rst = 3'b111;
    repeat (10) @(posedge clk);
    for (int i = 0; i < LINK; i++) link_count[i] = 0;
    for (int i = 0; i < CORE; i++) core_count[i] = 0;
    link_request = '0;
    core_request = '0;
    #1 link_rst = 3'b011; core_rst = 3'b011;
    @(posedge clk) #1 link_rst = 3'b001; core_rst = 3'b001;
    @(posedge clk) #1 link_rst = 3'b000; core_rst = 3'b000;
    full_rate = 1;
    repeat (400) @(posedge clk);
    full_rate = 0;
    running = 0;
    repeat (20) @(posedge clk);
    link_exact("after a bank reset");
    core_exact("after a bank reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $finish;
  end
endmodule
