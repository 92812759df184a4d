`timescale 1ns / 1ps

module dc_fifo_tb;

  parameter int WIDTH = 72;
  parameter int DEPTH = 512;
  parameter bit EBR = 1'b1;
  parameter bit COMMIT = 1'b0;
  parameter bit OUTPUT_REG = 1'b0;
  parameter bit LEVEL = 1'b1;
  parameter int WRITE_PERIOD_PS = 6667;
  parameter int READ_PERIOD_PS = 12500;
  parameter int WORDS = 6000;
  parameter int SEED = 1;

  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic clk_write = 1'b0, clk_read = 1'b0;
  logic rst_write = 1'b1, rst_read = 1'b1;

  always #(WRITE_PERIOD_PS / 2000.0) clk_write = !clk_write;
  always #(READ_PERIOD_PS / 2000.0) clk_read = !clk_read;

  logic                  write_valid = 1'b0, write_commit = 1'b0, write_abort = 1'b0;
  logic [WIDTH-1:0]      write_data = '0;
  logic                  read_ready = 1'b0;
  logic [2:0]            write_ready, read_valid, write_upset, read_upset;
  logic [WIDTH-1:0]      read_data;
  logic [2:0][PTR_W-1:0] write_level, read_level;

  dc_fifo #(
    .WIDTH(WIDTH), .DEPTH(DEPTH), .EBR(EBR), .COMMIT(COMMIT), .OUTPUT_REG(OUTPUT_REG), .LEVEL(LEVEL)
  ) dut (
    .clk_write(clk_write), .rst_write(rst_write),
    .write_valid({3{write_valid}}), .write_ready(write_ready), .write_data(write_data),
    .write_commit({3{write_commit}}), .write_abort({3{write_abort}}),
    .write_level(write_level), .write_upset(write_upset),
    .clk_read(clk_read), .rst_read(rst_read),
    .read_valid(read_valid), .read_ready({3{read_ready}}), .read_data(read_data),
    .read_level(read_level), .read_upset(read_upset)
  );

  // scoreboard: committed words in order, and the words of the open fragment
  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] pending [$];
  int errors = 0;
  int received = 0;
  int written = 0;
  int aborted = 0;
  int lost = 0;
  int sequence_number = 0;
  int fragment_left = 0;
  bit writing_enabled = 1'b0;
  bit reading_enabled = 1'b0;
  int random_state;

  function automatic int next_random(int range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % range;
  endfunction

  function automatic logic [WIDTH-1:0] pattern(int number);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = number * 32'h9e3779b9 + i;
    return word;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  // writer
  always @(posedge clk_write) begin
    if (write_valid && write_ready[0]) begin
      if (COMMIT) pending.push_back(write_data);
      else expected.push_back(write_data);
      written++;
    end
    if (COMMIT && write_abort) begin
      aborted += pending.size();
      pending.delete();
    end else if (COMMIT && write_commit) begin
      while (pending.size() > 0) expected.push_back(pending.pop_front());
    end

    if (write_ready[0] != write_ready[1] || write_ready[0] != write_ready[2]) fail("write_ready copies differ");
    if (write_level[0] > PTR_W'(DEPTH)) fail("write level above depth");
    if (!LEVEL && write_level !== '0) fail("write level without the level option");

    write_commit <= 1'b0;
    write_abort <= 1'b0;
    if (write_valid && !write_ready[0]) begin
      // hold the word until it is taken
    end else if (writing_enabled && sequence_number < WORDS && next_random(4) != 0) begin
      write_valid <= 1'b1;
      write_data <= pattern(sequence_number);
      sequence_number <= sequence_number + 1;
      if (COMMIT) begin
        if (fragment_left == 0) fragment_left = 1 + next_random(DEPTH < 48 ? DEPTH / 2 : 24);
        fragment_left--;
        if (fragment_left == 0 || sequence_number == WORDS - 1) begin
          if (next_random(5) == 0) write_abort <= 1'b1;
          else write_commit <= 1'b1;
        end
      end
    end else begin
      write_valid <= 1'b0;
    end
  end

  // reader
  always @(posedge clk_read) begin
    if (read_valid[0] && read_ready) begin
      if (expected.size() == 0) fail("word read from an empty FIFO");
      else begin
        logic [WIDTH-1:0] want;
        want = expected.pop_front();
        if (read_data !== want) fail($sformatf("read %h, expected %h", read_data, want));
      end
      received++;
    end
    if (read_valid[0] != read_valid[1] || read_valid[0] != read_valid[2]) fail("read_valid copies differ");
    if (read_level[0] > PTR_W'(DEPTH + 2)) fail("read level above depth");
    if (!LEVEL && read_level !== '0) fail("read level without the level option");
    read_ready <= reading_enabled && next_random(3) != 0;
  end

  // a reset of one side empties the FIFO, so the words in it are written off
  task automatic side_reset(bit write_side, int length_ns);
    #(1.3);
    if (write_side) rst_write = 1'b1;
    else rst_read = 1'b1;
    #(0.1);
    if (read_valid !== 3'b000) fail("read_valid high during a reset");
    if (write_ready !== 3'b000) fail("write_ready high during a reset");
    lost += expected.size() + pending.size();
    expected.delete();
    pending.delete();
    #(length_ns);
    if (write_side) @(posedge clk_write);
    else @(posedge clk_read);
    #(0.5);
    if (write_side) rst_write = 1'b0;
    else rst_read = 1'b0;
  endtask

  initial begin
    random_state = SEED;
    #(100);
    @(posedge clk_write) rst_write <= 1'b0;
    @(posedge clk_read) rst_read <= 1'b0;
    #(50);
    writing_enabled = 1'b1;
    reading_enabled = 1'b1;

    // traffic with a reset of each side alone in the middle
    wait (sequence_number >= WORDS / 3);
    side_reset(1'b1, 40);
    wait (sequence_number >= 2 * WORDS / 3);
    side_reset(1'b0, 40);

    // a full FIFO before draining
    wait (sequence_number >= WORDS - 1);
    reading_enabled = 1'b0;
    #(DEPTH * READ_PERIOD_PS / 200.0 + DEPTH * WRITE_PERIOD_PS / 200.0);
    reading_enabled = 1'b1;
    #(DEPTH * READ_PERIOD_PS / 100.0 + 2000);

    if (expected.size() != 0) fail($sformatf("%0d words never arrived", expected.size()));
    if (write_upset !== 3'b000 || read_upset !== 3'b000) fail("copies disagree at the end");
    $display("dc_fifo_tb DEPTH=%0d EBR=%0d COMMIT=%0d OUTPUT_REG=%0d: written %0d, received %0d, aborted %0d, lost to resets %0d, errors %0d",
             DEPTH, EBR, COMMIT, OUTPUT_REG, written, received, aborted, lost, errors);
    if (errors == 0 && received > WORDS / 2) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #(WORDS * (WRITE_PERIOD_PS + READ_PERIOD_PS) / 100.0 + 200000);
    $display("FAIL time-out");
    $finish;
  end

endmodule
