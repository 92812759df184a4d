module ebr_512x36 #(
  parameter int WIDTH = 36,
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic             clk_write,
  input  logic             write,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             clk_read,
  input  logic             read,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam int TILES = (WIDTH + 35) / 36;

  logic [TILES*36-1:0] padded;

  // the last tile can have unused columns
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES*36-1:0] out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign padded = (TILES*36)'(write_data);

  for (genvar i = 0; i < TILES; i++) begin : column
    /* verilator lint_off PINCONNECTEMPTY */
    // port A only writes and port B only reads in the 36-bit mode
    ebr_tile #(
      .MODE_WIDTH(36),
      .OUTPUT_REG(OUTPUT_REG)
    ) tile (
      .clk_a(clk_write),
      .enable_a(write),
      .write_a(write),
      .address_a(write_address),
      .write_data_a(padded[i*36 +: 36]),
      .read_data_a(),
      .clk_b(clk_read),
      .enable_b(read),
      .write_b(1'b0),
      .address_b(read_address),
      .write_data_b(36'd0),
      .read_data_b(out[i*36 +: 36])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  assign read_data = out[WIDTH-1:0];

endmodule
