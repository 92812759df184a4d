// synchronous pipelined no-turnaround SRAM, 1M x 72, as the SRAM I/O budget assumes:
// a command is sampled at a clock edge, read data is driven from the next edge to the one after,
// write data is sampled two edges after its command
module zbt_sram #(
  parameter int ADDR_W = 20,
  parameter int WIDTH = 72
) (
  input  logic              clk,
  input  logic [ADDR_W-1:0] addr,
  input  logic              cen_n,
  input  logic              ce_n,
  input  logic              we_n,
  input  logic              adv_ld,
  input  logic              oe_n,
  inout  wire  [WIDTH-1:0]  dq,
  input  logic              fpga_drives,
  input  logic              quiet
);

  logic [WIDTH-1:0] memory [0:(1 << ADDR_W)-1];

  logic              read1, write1, write2;
  logic [ADDR_W-1:0] address1, address2;
  logic [WIDTH-1:0]  out;
  logic              out_enable;
  int                errors;
  longint            writes, reads;

  initial begin
    errors = 0;
    writes = 0;
    reads = 0;
    read1 = 1'b0;
    write1 = 1'b0;
    write2 = 1'b0;
    out_enable = 1'b0;
  end

  always @(posedge clk) begin
    if (cen_n !== 1'b0) begin
      $display("ERROR zbt_sram: CEN not asserted at %0t", $time);
      errors++;
    end
    if (ce_n === 1'b0 && adv_ld !== 1'b0) begin
      $display("ERROR zbt_sram: burst advance is not used by the controller at %0t", $time);
      errors++;
    end

    // write data of the command two edges back, which the controller must drive
    // (verilator resolves an undriven bus to zero, so the check follows the output enable)
    if (write2 && !quiet && !fpga_drives) begin
      $display("ERROR zbt_sram: write data for %05x not driven at %0t", address2, $time);
      errors++;
    end
    if (write2) begin
      memory[address2] <= dq;
      writes++;
    end

    // read data of the command one edge back
    out_enable <= read1 && oe_n === 1'b0;
    if (read1) begin
      out <= memory[address1];
      reads++;
    end

    // a read of a word whose write data has not arrived returns the old word
    if (ce_n === 1'b0 && we_n === 1'b1 && write1 && address1 == addr) begin
      $display("ERROR zbt_sram: read of %05x while its write is in flight at %0t", addr, $time);
      errors++;
    end

    read1 <= ce_n === 1'b0 && we_n === 1'b1;
    write1 <= ce_n === 1'b0 && we_n === 1'b0;
    address1 <= addr;
    write2 <= write1;
    address2 <= address1;
  end

  always @(negedge clk) begin
    if (out_enable && fpga_drives) begin
      $display("ERROR zbt_sram: bus driven from both sides at %0t", $time);
      errors++;
    end
  end

  assign dq = out_enable ? out : 'z;

  task automatic flip(input logic [ADDR_W-1:0] address, input int bit_index);
    memory[address][bit_index] = !memory[address][bit_index];
  endtask

endmodule
