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
  parameter bit UPSETS = 1'b0;

  localparam int PTR_W = $clog2(DEPTH) + 1;
  localparam int WRITE_STATE_W = (COMMIT ? 2 * PTR_W + 1 : PTR_W) + 1;
  localparam int READ_STATE_W = (COMMIT ? 2 * PTR_W + 1 : PTR_W) + 3;

  logic       clk_write = 1'b0, clk_read = 1'b0;
  logic [2:0] rst_write = 3'b111, rst_read = 3'b111;

  always #(WRITE_PERIOD_PS / 2000.0) clk_write = !clk_write;
  always #(READ_PERIOD_PS / 2000.0) clk_read = !clk_read;

  logic                  write_valid = 1'b0, write_commit = 1'b0, write_abort = 1'b0;
  logic [WIDTH-1:0]      write_data = '0;
  logic                  read_ready = 1'b0;
  logic [2:0]            write_ready, read_valid, write_upset, read_upset, write_flushed, read_flushed;
  logic [WIDTH-1:0]      read_data;
  logic [2:0][PTR_W-1:0] write_level, read_level;

  dc_fifo #(
    .WIDTH(WIDTH), .DEPTH(DEPTH), .EBR(EBR), .COMMIT(COMMIT), .OUTPUT_REG(OUTPUT_REG), .LEVEL(LEVEL)
  ) dut (
    .clk_write(clk_write), .rst_write(rst_write),
    .write_valid({3{write_valid}}), .write_ready(write_ready), .write_data(write_data),
    .write_commit({3{write_commit}}), .write_abort({3{write_abort}}),
    .write_level(write_level), .write_upset(write_upset), .write_flushed(write_flushed),
    .clk_read(clk_read), .rst_read(rst_read),
    .read_valid(read_valid), .read_ready({3{read_ready}}), .read_data(read_data),
    .read_level(read_level), .read_upset(read_upset), .read_flushed(read_flushed)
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
  int write_upset_clocks = 0;
  int read_upset_clocks = 0;
  int flush_quiet_write = 0;
  int flush_quiet_read = 0;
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

  function automatic logic [PTR_W-1:0] majority(logic [2:0][PTR_W-1:0] level);
    return (level[0] & level[1]) | (level[0] & level[2]) | (level[1] & level[2]);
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

    if (write_upset != 3'b000) write_upset_clocks++;
    if (write_ready[0] != write_ready[1] || write_ready[0] != write_ready[2]) fail("write_ready copies differ");
    // with upsets one copy's level may be wrong for a clock, so the vote of the three is checked
    if ((UPSETS ? majority(write_level) : write_level[0]) > PTR_W'(DEPTH)) fail("write level above depth");
    if (!LEVEL && write_level !== '0) fail("write level without the level option");
    flush_quiet_write = rst_write != 3'b000 || rst_read != 3'b000 ? 0 : flush_quiet_write + 1;
    if (flush_quiet_write > 6 && write_flushed !== 3'b000) fail("write_flushed high without a reset");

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
    if (read_upset != 3'b000) read_upset_clocks++;
    if (read_valid[0] != read_valid[1] || read_valid[0] != read_valid[2]) fail("read_valid copies differ");
    if ((UPSETS ? majority(read_level) : read_level[0]) > PTR_W'(DEPTH + 2)) fail("read level above depth");
    if (!LEVEL && read_level !== '0) fail("read level without the level option");
    flush_quiet_read = rst_write != 3'b000 || rst_read != 3'b000 ? 0 : flush_quiet_read + 1;
    if (flush_quiet_read > 6 && read_flushed !== 3'b000) fail("read_flushed high without a reset");
    // a reader that restarts its record on the flag must not lose the first word after the reset
    if (read_valid != 3'b000 && read_flushed != 3'b000) fail("read_valid high while read_flushed is high");
    read_ready <= reading_enabled && next_random(3) != 0;
  end

  // Upsets: one state bit of one copy is flipped between two clock edges, every bit of every
  // copy in turn, and the side's upset flag must rise within two clocks. The published pointer
  // of the handshake is flipped as well, which only the scoreboard sees. Two upsets in different
  // copies within one turn of the handshake are not masked, so they are spaced by 50 write clocks.
  logic [WRITE_STATE_W-1:0] write_flipped;
  logic [READ_STATE_W-1:0]  read_flipped;
  logic [PTR_W-1:0]         published_flipped;
  int write_injected = 0, read_injected = 0, published_injected = 0, missed = 0;
  int write_quiet = 0;
  bit injecting = 1'b1;
  int write_watch = 0, read_watch = 0;

  task automatic flip_write(int copy, int position);
    case (copy)
      0: begin write_flipped = dut.write_side.copy_a.state ^ (WRITE_STATE_W'(1) << position); force dut.write_side.copy_a.state = write_flipped; end
      1: begin write_flipped = dut.write_side.copy_b.state ^ (WRITE_STATE_W'(1) << position); force dut.write_side.copy_b.state = write_flipped; end
      default: begin write_flipped = dut.write_side.copy_c.state ^ (WRITE_STATE_W'(1) << position); force dut.write_side.copy_c.state = write_flipped; end
    endcase
    #(0.2);
    release dut.write_side.copy_a.state;
    release dut.write_side.copy_b.state;
    release dut.write_side.copy_c.state;
  endtask

  task automatic flip_read(int copy, int position);
    case (copy)
      0: begin read_flipped = dut.read_side.copy_a.state ^ (READ_STATE_W'(1) << position); force dut.read_side.copy_a.state = read_flipped; end
      1: begin read_flipped = dut.read_side.copy_b.state ^ (READ_STATE_W'(1) << position); force dut.read_side.copy_b.state = read_flipped; end
      default: begin read_flipped = dut.read_side.copy_c.state ^ (READ_STATE_W'(1) << position); force dut.read_side.copy_c.state = read_flipped; end
    endcase
    #(0.2);
    release dut.read_side.copy_a.state;
    release dut.read_side.copy_b.state;
    release dut.read_side.copy_c.state;
  endtask

  // the published pointer only exists with COMMIT, so it is flipped in a generate branch
  event flip_published;
  int   published_copy, published_position;

  if (COMMIT) begin : published_upsets
    always @(flip_published) begin
      case (published_copy)
        0: begin published_flipped = dut.write_side.copy_a.with_commit.published ^ (PTR_W'(1) << published_position); force dut.write_side.copy_a.with_commit.published = published_flipped; end
        1: begin published_flipped = dut.write_side.copy_b.with_commit.published ^ (PTR_W'(1) << published_position); force dut.write_side.copy_b.with_commit.published = published_flipped; end
        default: begin published_flipped = dut.write_side.copy_c.with_commit.published ^ (PTR_W'(1) << published_position); force dut.write_side.copy_c.with_commit.published = published_flipped; end
      endcase
      #(0.2);
      release dut.write_side.copy_a.with_commit.published;
      release dut.write_side.copy_b.with_commit.published;
      release dut.write_side.copy_c.with_commit.published;
    end
  end

  always @(negedge clk_write) write_quiet = rst_write != 3'b000 || rst_read != 3'b000 ? 0 : write_quiet + 1;

  if (UPSETS) begin : upsets
    initial forever begin
      repeat (50) @(negedge clk_write);
      if (write_quiet > 60 && injecting) begin
        case ((write_injected + read_injected + published_injected) % 3)
          0: begin
            flip_write((write_injected / WRITE_STATE_W) % 3, write_injected % WRITE_STATE_W);
            write_injected++;
            write_watch = 2;
          end
          1: begin
            @(negedge clk_read);
            flip_read((read_injected / READ_STATE_W) % 3, read_injected % READ_STATE_W);
            read_injected++;
            read_watch = 2;
          end
          default: begin
            published_copy = published_injected % 3;
            published_position = published_injected % PTR_W;
            if (COMMIT) -> flip_published;
            published_injected++;
          end
        endcase
      end
    end

    always @(negedge clk_write) begin
      if (write_watch > 0) begin
        if (write_upset !== 3'b000) write_watch = 0;
        else if (--write_watch == 0) begin
          missed++;
          fail("write-side upset not flagged");
        end
      end
    end

    always @(negedge clk_read) begin
      if (read_watch > 0) begin
        if (read_upset !== 3'b000) read_watch = 0;
        else if (--read_watch == 0) begin
          missed++;
          fail("read-side upset not flagged");
        end
      end
    end
  end

  // Handshake of the published pointer: it changes only with a toggle of the request, and a read
  // copy takes it only after it has held still for SYNC_STAGES read clocks.
  if (COMMIT && !UPSETS) begin : handshake
    logic [2:0][PTR_W-1:0] published, published_before, taken, taken_before;
    logic [2:0]            request, request_before;
    realtime               changed [3];
    realtime               write_edge, read_edge;

    assign published = dut.publish_pointer;
    assign request = dut.publish_request;
    for (genvar i = 0; i < 3; i++) begin : copy
      assign taken[i] = dut.read_state[i][2*PTR_W-1:PTR_W];
    end

    always @(posedge clk_write) write_edge = $realtime;
    always @(posedge clk_read) read_edge = $realtime;

    // the checks start a few clocks after a reset, which clears both sides without a turn
    int write_clocks = 0, read_clocks = 0;

    always @(negedge clk_write) begin
      write_clocks = rst_write != 3'b000 || rst_read != 3'b000 ? 0 : write_clocks + 1;
      for (int i = 0; i < 3; i++) begin
        if (published[i] != published_before[i]) changed[i] = write_edge;
        if (write_clocks > 4 && published[i] != published_before[i] && request[i] == request_before[i])
          fail($sformatf("published pointer of copy %0d changed without a request", i));
      end
      published_before = published;
      request_before = request;
    end

    always @(negedge clk_read) begin
      read_clocks = rst_write != 3'b000 || rst_read != 3'b000 ? 0 : read_clocks + 1;
      for (int i = 0; i < 3; i++)
        if (read_clocks > 4 && taken[i] != taken_before[i] && read_edge - changed[i] < 2 * READ_PERIOD_PS / 1000.0 - 0.01)
          fail($sformatf("read copy %0d took the published pointer %0.3f ns after it changed", i, read_edge - changed[i]));
      taken_before = taken;
    end
  end

  // release the three reset copies on three successive clocks of their side
  task automatic staggered_release(bit write_side);
    for (int i = 0; i < 3; i++) begin
      if (write_side) @(posedge clk_write);
      else @(posedge clk_read);
      #(0.5);
      if (write_side) rst_write[i] = 1'b0;
      else rst_read[2 - i] = 1'b0;
    end
  endtask

  // a reset of one side empties the FIFO, so the words in it are written off
  task automatic side_reset(bit write_side, int length_ns, bit staggered);
    #(1.3);
    if (write_side) rst_write = 3'b111;
    else rst_read = 3'b111;
    #(0.1);
    if (read_valid !== 3'b000) fail("read_valid high during a reset");
    if (write_ready !== 3'b000) fail("write_ready high during a reset");
    lost += expected.size() + pending.size();
    expected.delete();
    pending.delete();
    #(length_ns);
    if (write_flushed !== 3'b111 || read_flushed !== 3'b111)
      fail($sformatf("flushed %b on the write side and %b on the read side in a reset", write_flushed, read_flushed));
    if (staggered) staggered_release(write_side);
    else begin
      if (write_side) @(posedge clk_write);
      else @(posedge clk_read);
      #(0.5);
      if (write_side) rst_write = 3'b000;
      else rst_read = 3'b000;
    end
  endtask

  initial begin
    random_state = SEED;
    #(100);
    @(posedge clk_write) rst_write <= 3'b000;
    @(posedge clk_read) rst_read <= 3'b000;
    #(50);
    writing_enabled = 1'b1;
    reading_enabled = 1'b1;

    // traffic with a reset of each side alone in the middle
    wait (sequence_number >= WORDS / 3);
    side_reset(1'b1, 40, 1'b0);
    wait (sequence_number >= 2 * WORDS / 3);
    side_reset(1'b0, 40, 1'b1);

    // a full FIFO before draining, with the last upset well before the end
    wait (sequence_number >= WORDS - 1);
    reading_enabled = 1'b0;
    #(DEPTH * READ_PERIOD_PS / 200.0 + DEPTH * WRITE_PERIOD_PS / 200.0);
    injecting = 1'b0;
    reading_enabled = 1'b1;
    #(DEPTH * READ_PERIOD_PS / 100.0 + 2000);

    if (expected.size() != 0) fail($sformatf("%0d words never arrived", expected.size()));
    if (write_upset !== 3'b000 || read_upset !== 3'b000) fail("copies disagree at the end");
    if (!UPSETS && (write_upset_clocks != 0 || read_upset_clocks != 0)) fail("upset flag raised without an upset");
    if (UPSETS && (write_injected < 3 * WRITE_STATE_W || read_injected < 3 * READ_STATE_W))
      fail("too few upsets to flip every state bit of every copy");
    $display("dc_fifo_tb DEPTH=%0d EBR=%0d COMMIT=%0d OUTPUT_REG=%0d: written %0d, received %0d, aborted %0d, lost to resets %0d, errors %0d",
             DEPTH, EBR, COMMIT, OUTPUT_REG, written, received, aborted, lost, errors);
    $display("upset flags: %0d write clocks, %0d read clocks", write_upset_clocks, read_upset_clocks);
    if (UPSETS) $display("upsets flipped: %0d write state, %0d read state, %0d published pointer, %0d not flagged",
                         write_injected, read_injected, COMMIT ? published_injected : 0, missed);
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
