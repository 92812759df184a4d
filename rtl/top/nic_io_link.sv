module nic_io_link (
  input  logic       eclk,
  input  logic       clk_link,
  input  logic       rst_link,

  input  logic       lvds_data_p,
  output logic       lvds_credit_p,
  output logic       lvds_clk_p,

  output logic [3:0] rx_bits,
  input  logic [3:0] tx_bits,
  input  logic       delay_move,
  input  logic       delay_direction,
  input  logic       delay_loadn,
  output logic       delay_cflag
);

  logic data_delayed;

  // data lane
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) data_delay (
    .A         (lvds_data_p),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (data_delayed),
    .CFLAG     (delay_cflag)
  );

  IDDRX2F data_in (
    .D       (data_delayed),
    .SCLK    (clk_link),
    .ECLK    (eclk),
    .RST     (rst_link),
    .ALIGNWD (1'b0),
    .Q0      (rx_bits[0]),
    .Q1      (rx_bits[1]),
    .Q2      (rx_bits[2]),
    .Q3      (rx_bits[3])
  );

  // credit lane
  ODDRX2F credit_out (
    .SCLK (clk_link),
    .ECLK (eclk),
    .RST  (rst_link),
    .D0   (tx_bits[0]),
    .D1   (tx_bits[1]),
    .D2   (tx_bits[2]),
    .D3   (tx_bits[3]),
    .Q    (lvds_credit_p)
  );

  // forwarded clock, the same gearing as the credit lane so both leave with one delay
  ODDRX2F clock_out (
    .SCLK (clk_link),
    .ECLK (eclk),
    .RST  (rst_link),
    .D0   (1'b1),
    .D1   (1'b1),
    .D2   (1'b0),
    .D3   (1'b0),
    .Q    (lvds_clk_p)
  );

endmodule
