`timescale 1ps / 1fs

// four-state run of the whole top: after reset no control output at the pins may be x or z
module tb_four_state;

  localparam real OSC_PS = 40000.0;

  logic        osc_25m = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  lvds_data_p = '0;
  wire  [7:0]  lvds_credit_p, lvds_clk_p;
  logic [3:0]  rgmii_rxc = '0;
  logic [3:0]  rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = {4{4'hD}};
  wire  [3:0]  rgmii_txc, rgmii_tx_ctl;
  wire  [15:0] rgmii_txd;
  wire  [1:0]  mdc;
  wire  [1:0]  mdio;
  wire  [3:0]  phy_rst_n;
  wire  [71:0] sram_dq;
  wire  [19:0] sram_addr;
  wire         sram_clk, sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire         spi_miso;

  // board pulls: mdio up, an idle sram bus reads as zero codewords
  pullup (mdio[0]);
  pullup (mdio[1]);
  for (genvar i = 0; i < 72; i++) begin : dq_pull
    pulldown (sram_dq[i]);
  end

  nic_top dut (.*);

  always #(OSC_PS / 2.0) osc_25m = !osc_25m;
  for (genvar port = 0; port < 4; port++) begin : rx_clocks
    always #(4000.0 + 0.3 * port) rgmii_rxc[port] = !rgmii_rxc[port];
  end

  // control outputs at the pins
  wire [97:0] controls = {lvds_credit_p, lvds_clk_p, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_rst_n, sram_addr,
                          sram_clk, sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, spi_miso, mdio,
                          sram_dq[0]};

  integer checked = 0;
  integer unknown = 0;
  bit     watching = 0;
  real    settle_ps = 2000000.0;
  real    watch_ps = 20000000.0;

  always @(posedge osc_25m or negedge osc_25m) begin
    if (watching) begin
      checked++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 10) $display("FAIL %.3f us: unknown control output %b", $realtime / 1.0e6, controls);
      end
    end
  end

  // a planted unknown, to show that the check can fail
  initial begin
    if ($test$plusargs("plant")) begin
      wait (watching);
      #(1000000.0);
      force dut.spi_miso = 1'bx;
    end
  end

  initial begin
    void'($value$plusargs("watch_ps=%f", watch_ps));
    #(OSC_PS);
    rst_n = 1'b0;
    #(20 * OSC_PS);
    rst_n = 1'b1;
    wait (dut.pll_locked === 3'b111);
    wait (dut.rst_core === 3'b000 && dut.rst_tag === 3'b000 && dut.rst_sram === 3'b000 && dut.rst_tx === 3'b000);
    wait (dut.rst_link_l === 3'b000 && dut.rst_link_r === 3'b000 && dut.rst_rx === 12'h000);
    #(settle_ps);
    watching = 1;
    #(watch_ps);
    watching = 0;
    $display("%0d samples of %0d control outputs, %0d with an unknown value", checked, $bits(controls), unknown);
    $display("%0d passed, %0d failed", unknown == 0 && checked > 0 ? 1 : 0, unknown == 0 && checked > 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #(200000000.0);
    $display("FAIL time-out before the resets were released");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
