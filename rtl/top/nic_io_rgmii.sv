module nic_io_rgmii (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic       clk_rx,
  input  logic       rst_rx,
  input  logic       clk_tx,
  input  logic       clk_tx_90,
  input  logic       rst_tx,

  output logic [7:0] rx_data,
  output logic [1:0] rx_ctl,
  input  logic [7:0] tx_data,
  input  logic [1:0] tx_ctl
);

  assign clk_rx = rgmii_rxc;

  // receive, low nibble on the rising edge
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rxd
    IDDRX1F data_in (
      .D    (rgmii_rxd[bit_index]),
      .SCLK (clk_rx),
      .RST  (rst_rx),
      .Q0   (rx_data[bit_index]),
      .Q1   (rx_data[bit_index+4])
    );
  end

  IDDRX1F control_in (
    .D    (rgmii_rx_ctl),
    .SCLK (clk_rx),
    .RST  (rst_rx),
    .Q0   (rx_ctl[0]),
    .Q1   (rx_ctl[1])
  );

  // transmit
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : txd
    ODDRX1F data_out (
      .SCLK (clk_tx),
      .RST  (rst_tx),
      .D0   (tx_data[bit_index]),
      .D1   (tx_data[bit_index+4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  ODDRX1F control_out (
    .SCLK (clk_tx),
    .RST  (rst_tx),
    .D0   (tx_ctl[0]),
    .D1   (tx_ctl[1]),
    .Q    (rgmii_tx_ctl)
  );

  // the clock pin runs through reset, so the phy keeps its clock while the port restarts
  ODDRX1F clock_out (
    .SCLK (clk_tx_90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
