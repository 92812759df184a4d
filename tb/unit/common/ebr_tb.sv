`timescale 1ns / 1ps

module ebr_tb;

  parameter bit OUTPUT_REG = 1'b0;

  localparam int WIDTH = 37;

  logic clk = 1'b0;
  always #5 clk = !clk;

  int errors = 0;

  // true dual port wrappers: port A write-through, port B read-before-write
  logic             enable_a, write_a, enable_b, write_b;
  logic [11:0]      address_a, address_b;
  logic [WIDTH-1:0] data_a, data_b;
  logic [WIDTH-1:0] out4_a, out4_b, out9_a, out9_b, out18_a, out18_b;

  ebr_4kx4 #(.WIDTH(WIDTH), .OUTPUT_REG(OUTPUT_REG), .WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("READBEFOREWRITE")) mem4 (
    .clk_a(clk), .enable_a(enable_a), .write_a(write_a), .address_a(address_a), .write_data_a(data_a), .read_data_a(out4_a),
    .clk_b(clk), .enable_b(enable_b), .write_b(write_b), .address_b(address_b), .write_data_b(data_b), .read_data_b(out4_b)
  );
  ebr_2kx9 #(.WIDTH(WIDTH), .OUTPUT_REG(OUTPUT_REG), .WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("READBEFOREWRITE")) mem9 (
    .clk_a(clk), .enable_a(enable_a), .write_a(write_a), .address_a(address_a[10:0]), .write_data_a(data_a), .read_data_a(out9_a),
    .clk_b(clk), .enable_b(enable_b), .write_b(write_b), .address_b(address_b[10:0]), .write_data_b(data_b), .read_data_b(out9_b)
  );
  ebr_1kx18 #(.WIDTH(WIDTH), .OUTPUT_REG(OUTPUT_REG), .WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("READBEFOREWRITE")) mem18 (
    .clk_a(clk), .enable_a(enable_a), .write_a(write_a), .address_a(address_a[9:0]), .write_data_a(data_a), .read_data_a(out18_a),
    .clk_b(clk), .enable_b(enable_b), .write_b(write_b), .address_b(address_b[9:0]), .write_data_b(data_b), .read_data_b(out18_b)
  );

  logic             write36, read36;
  logic [WIDTH-1:0] out36;
  ebr_512x36 #(.WIDTH(WIDTH), .OUTPUT_REG(OUTPUT_REG)) mem36 (
    .clk_write(clk), .write(write36), .write_address(address_a[8:0]), .write_data(data_a),
    .clk_read(clk), .read(read36), .read_address(address_b[8:0]), .read_data(out36)
  );

  // reference contents per depth
  logic [WIDTH-1:0] ref4 [4096];
  logic [WIDTH-1:0] ref9 [2048];
  logic [WIDTH-1:0] ref18 [1024];
  logic [WIDTH-1:0] ref36 [512];

  function automatic logic [WIDTH-1:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic idle();
    enable_a = 1'b0; write_a = 1'b0; enable_b = 1'b0; write_b = 1'b0; write36 = 1'b0; read36 = 1'b0;
  endtask

  // one clock, then the extra one of the output register
  task automatic settle();
    @(posedge clk);
    #1;
    idle();
    if (OUTPUT_REG) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic compare(string what, logic [WIDTH-1:0] got, logic [WIDTH-1:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 10) $display("ERROR %s: %h, expected %h", what, got, want);
    end
  endtask

  initial begin
    idle();
    address_a = '0; address_b = '0; data_a = '0; data_b = '0;
    for (int i = 0; i < 4096; i++) ref4[i] = '0;
    for (int i = 0; i < 2048; i++) ref9[i] = '0;
    for (int i = 0; i < 1024; i++) ref18[i] = '0;
    for (int i = 0; i < 512; i++) ref36[i] = '0;
    repeat (2) @(posedge clk);
    #1;

    for (int step = 0; step < 3000; step++) begin
      logic [11:0] a, b;
      logic [WIDTH-1:0] old4, old9, old18;
      bit               wrote_b;
      a = 12'($urandom);
      b = 12'($urandom);
      // keep the two ports on different words, a same-address access is undefined
      if (a[8:0] == b[8:0]) b[8:0] = b[8:0] + 9'd1;
      address_a = a;
      address_b = b;
      data_a = random_word();
      data_b = random_word();
      enable_a = 1'b1;
      enable_b = 1'b1;
      write_a = $urandom % 2;
      write_b = $urandom % 3 == 0;
      write36 = write_a;
      read36 = 1'b1;
      wrote_b = write_b;
      old4 = ref4[b];
      old9 = ref9[b[10:0]];
      old18 = ref18[b[9:0]];
      if (write_a) begin
        ref4[a] = data_a;
        ref9[a[10:0]] = data_a;
        ref18[a[9:0]] = data_a;
        ref36[a[8:0]] = data_a;
      end
      if (write_b) begin
        ref4[b] = data_b;
        ref9[b[10:0]] = data_b;
        ref18[b[9:0]] = data_b;
      end
      settle();
      compare("4kx4 port A", out4_a, ref4[a]);
      compare("2kx9 port A", out9_a, ref9[a[10:0]]);
      compare("1kx18 port A", out18_a, ref18[a[9:0]]);
      compare("4kx4 port B", out4_b, wrote_b ? old4 : ref4[b]);
      compare("2kx9 port B", out9_b, wrote_b ? old9 : ref9[b[10:0]]);
      compare("1kx18 port B", out18_b, wrote_b ? old18 : ref18[b[9:0]]);
      compare("512x36 read", out36, ref36[b[8:0]]);
    end

    // the read port holds its word while it is not enabled
    address_b = 12'd5;
    enable_b = 1'b1;
    read36 = 1'b1;
    settle();
    address_b = 12'd9;
    repeat (3) @(posedge clk);
    #1;
    compare("4kx4 hold", out4_b, ref4[5]);
    compare("512x36 hold", out36, ref36[5]);

    $display("ebr wrappers OUTPUT_REG=%0d: 3000 mixed accesses, %0d errors", OUTPUT_REG, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
