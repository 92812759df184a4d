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
  input  logic       tx_unlocked,

  output logic [7:0] rx_data,
  output logic [1:0] rx_ctl,
  input  logic [7:0] tx_data,
  input  logic [1:0] tx_ctl
);

  assign clk_rx = rgmii_rxc;

  // receive, low nibble on the rising edge; rxd and rx_ctl are delayed so that the capture window sits
  // behind the primary clock insertion of rxc, the tap count is derived in the rgmii budget
  localparam int RX_DELAY_TAPS = 49;

  logic [4:0] rx_pins, rx_delayed;

  assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : rx_delays
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DELAY_TAPS)
    ) delay (
      .A (rx_pins[bit_index]),
      .Z (rx_delayed[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rxd
    IDDRX1F data_in (
      .D    (rx_delayed[bit_index]),
      .SCLK (clk_rx),
      .RST  (rst_rx),
      .Q0   (rx_data[bit_index]),
      .Q1   (rx_data[bit_index+4])
    );
  end

  IDDRX1F control_in (
    .D    (rx_delayed[4]),
    .SCLK (clk_rx),
    .RST  (rst_rx),
    .Q0   (rx_ctl[0]),
    .Q1   (rx_ctl[1])
  );

  // transmit, reset only while pll c is unlocked; a tx reset reaches the pins through the port's own
  // synchronous reset, so they change only at clk_tx edges
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : txd
    ODDRX1F data_out (
      .SCLK (clk_tx),
      .RST  (tx_unlocked),
      .D0   (tx_data[bit_index]),
      .D1   (tx_data[bit_index+4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  ODDRX1F control_out (
    .SCLK (clk_tx),
    .RST  (tx_unlocked),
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
