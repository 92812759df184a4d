module ebr_1kx18 #(
  parameter int    WIDTH = 18,
  parameter bit    OUTPUT_REG = 1'b0,
  parameter        WRITEMODE_A = "NORMAL",
  parameter        WRITEMODE_B = "NORMAL"
) (
  input  logic             clk_a,
  input  logic             enable_a,
  input  logic             write_a,
  input  logic [9:0]       address_a,
  input  logic [WIDTH-1:0] write_data_a,
  output logic [WIDTH-1:0] read_data_a,
  input  logic             clk_b,
  input  logic             enable_b,
  input  logic             write_b,
  input  logic [9:0]       address_b,
  input  logic [WIDTH-1:0] write_data_b,
  output logic [WIDTH-1:0] read_data_b
);

  localparam int TILES = (WIDTH + 17) / 18;

  logic [TILES*18-1:0] padded_a, padded_b;

  // the last tile can have unused columns
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES*18-1:0] out_a, out_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign padded_a = (TILES*18)'(write_data_a);
  assign padded_b = (TILES*18)'(write_data_b);

  for (genvar i = 0; i < TILES; i++) begin : column
    ebr_tile #(
      .MODE_WIDTH(18),
      .OUTPUT_REG(OUTPUT_REG),
      .WRITEMODE_A(WRITEMODE_A),
      .WRITEMODE_B(WRITEMODE_B)
    ) tile (
      .clk_a(clk_a),
      .enable_a(enable_a),
      .write_a(write_a),
      .address_a(address_a),
      .write_data_a(padded_a[i*18 +: 18]),
      .read_data_a(out_a[i*18 +: 18]),
      .clk_b(clk_b),
      .enable_b(enable_b),
      .write_b(write_b),
      .address_b(address_b),
      .write_data_b(padded_b[i*18 +: 18]),
      .read_data_b(out_b[i*18 +: 18])
    );
  end

  assign read_data_a = out_a[WIDTH-1:0];
  assign read_data_b = out_b[WIDTH-1:0];

endmodule
