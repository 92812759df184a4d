module nic_top #(
  parameter int NUM_LINKS = 8,
  parameter int NUM_PORTS = 4
) (
  input  logic                   osc_25m,
  input  logic                   rst_n,

  input  logic [NUM_LINKS-1:0]   lvds_data_p,
  output logic [NUM_LINKS-1:0]   lvds_credit_p,
  output logic [NUM_LINKS-1:0]   lvds_clk_p,

  input  logic [NUM_PORTS-1:0]   rgmii_rxc,
  input  logic [NUM_PORTS-1:0]   rgmii_rx_ctl,
  input  logic [4*NUM_PORTS-1:0] rgmii_rxd,
  output logic [NUM_PORTS-1:0]   rgmii_txc,
  output logic [NUM_PORTS-1:0]   rgmii_tx_ctl,
  output logic [4*NUM_PORTS-1:0] rgmii_txd,
  output logic [1:0]             mdc,
  inout  wire  [1:0]             mdio,
  output logic [NUM_PORTS-1:0]   phy_rst_n,

  inout  wire  [71:0]            sram_dq,
  output logic [19:0]            sram_addr,
  output logic                   sram_clk,
  output logic                   sram_cen_n,
  output logic                   sram_ce_n,
  output logic                   sram_we_n,
  output logic                   sram_adv_ld,
  output logic                   sram_oe_n,

  input  logic                   spi_sck,
  input  logic                   spi_cs_n,
  input  logic                   spi_mosi,
  output logic                   spi_miso
);

  logic clk_core, clk_tag, clk_sram, clk_sram_out;
  logic eclk_bank7, eclk_bank6, eclk_right;
  logic clk_link_l, clk_link_r, clk_tx, clk_tx_90;
  logic [NUM_PORTS-1:0] clk_rx;
  logic [2:0] rst_core, rst_tag, rst_sram, rst_link_l, rst_link_r, rst_tx;
  logic [2:0] rst_sram_power, rst_gearing_l, rst_gearing_r;
  logic [NUM_PORTS-1:0][2:0] rst_rx;
  logic [2:0][NUM_PORTS+5:0] reset_request;
  logic [2:0] pll_locked;
  logic [NUM_PORTS+7:0] clock_vote_disagree;

  nic_clocks #(.NUM_PORTS(NUM_PORTS)) clocks (
    .osc_25m       (osc_25m),
    .rst_n         (rst_n),
    .clk_rx        (clk_rx),
    .reset_request (reset_request),
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .clk_tag       (clk_tag),
    .rst_tag       (rst_tag),
    .clk_sram      (clk_sram),
    .rst_sram      (rst_sram),
    .rst_sram_power(rst_sram_power),
    .clk_sram_out  (clk_sram_out),
    .eclk_bank7    (eclk_bank7),
    .eclk_bank6    (eclk_bank6),
    .eclk_right    (eclk_right),
    .clk_link_l    (clk_link_l),
    .rst_link_l    (rst_link_l),
    .rst_gearing_l (rst_gearing_l),
    .clk_link_r    (clk_link_r),
    .rst_link_r    (rst_link_r),
    .rst_gearing_r (rst_gearing_r),
    .clk_tx        (clk_tx),
    .clk_tx_90     (clk_tx_90),
    .rst_tx        (rst_tx),
    .rst_rx        (rst_rx),
    .pll_locked    (pll_locked),
    .vote_disagree (clock_vote_disagree)
  );

  // the i/o cells are single, so each takes the vote of its reset's three wires; the link gearing is reset
  // only by the edge clock start-up, so a link reset leaves the forwarded clock and the credit lane running
  logic rst_io_gearing_l, rst_io_gearing_r;
  logic [NUM_PORTS-1:0] rst_io_rx;

  tmr_vote #(.WIDTH(2)) io_reset_vote (
    .a ({rst_gearing_r[0], rst_gearing_l[0]}),
    .b ({rst_gearing_r[1], rst_gearing_l[1]}),
    .c ({rst_gearing_r[2], rst_gearing_l[2]}),
    .y ({rst_io_gearing_r, rst_io_gearing_l})
  );

  for (genvar port = 0; port < NUM_PORTS; port++) begin : rx_io_resets
    tmr_vote #(.WIDTH(1)) vote (.a(rst_rx[port][0]), .b(rst_rx[port][1]), .c(rst_rx[port][2]), .y(rst_io_rx[port]));
  end

  // links 0 and 1 sit in bank 7, 2 and 3 in bank 6, 4 to 7 on the right edge clock
  logic [NUM_LINKS-1:0][3:0] link_rx_bits, link_tx_bits;
  logic [NUM_LINKS-1:0] link_delay_move, link_delay_direction, link_delay_loadn, link_delay_cflag;

  for (genvar index = 0; index < NUM_LINKS; index++) begin : links
    logic eclk, clk_link, rst_gearing;

    assign eclk = index < 2 ? eclk_bank7 : index < NUM_LINKS / 2 ? eclk_bank6 : eclk_right;
    assign clk_link = index < NUM_LINKS / 2 ? clk_link_l : clk_link_r;
    assign rst_gearing = index < NUM_LINKS / 2 ? rst_io_gearing_l : rst_io_gearing_r;

    nic_io_link io (
      .eclk            (eclk),
      .clk_link        (clk_link),
      .rst_link        (rst_gearing),
      .lvds_data_p     (lvds_data_p[index]),
      .lvds_credit_p   (lvds_credit_p[index]),
      .lvds_clk_p      (lvds_clk_p[index]),
      .rx_bits         (link_rx_bits[index]),
      .tx_bits         (link_tx_bits[index]),
      .delay_move      (link_delay_move[index]),
      .delay_direction (link_delay_direction[index]),
      .delay_loadn     (link_delay_loadn[index]),
      .delay_cflag     (link_delay_cflag[index])
    );
  end

  // rgmii ports
  logic [NUM_PORTS-1:0][7:0] eth_rx_data, eth_tx_data;
  logic [NUM_PORTS-1:0][1:0] eth_rx_ctl, eth_tx_ctl;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
    nic_io_rgmii io (
      .rgmii_rxc    (rgmii_rxc[port]),
      .rgmii_rx_ctl (rgmii_rx_ctl[port]),
      .rgmii_rxd    (rgmii_rxd[4*port +: 4]),
      .rgmii_txc    (rgmii_txc[port]),
      .rgmii_tx_ctl (rgmii_tx_ctl[port]),
      .rgmii_txd    (rgmii_txd[4*port +: 4]),
      .clk_rx       (clk_rx[port]),
      .rst_rx       (rst_io_rx[port]),
      .clk_tx       (clk_tx),
      .clk_tx_90    (clk_tx_90),
      .tx_unlocked  (!pll_locked[2]),
      .rx_data      (eth_rx_data[port]),
      .rx_ctl       (eth_rx_ctl[port]),
      .tx_data      (eth_tx_data[port]),
      .tx_ctl       (eth_tx_ctl[port])
    );
  end

  // sram
  logic [2:0][19:0] sram_addr_copy;
  logic [2:0] sram_cen_n_copy, sram_ce_n_copy, sram_we_n_copy, sram_adv_ld_copy, sram_oe_n_copy, sram_dq_oe_copy;
  logic [71:0] sram_dq_out, sram_dq_in;
  logic sram_vote_disagree;

  nic_io_sram sram (
    .clk_sram      (clk_sram),
    .rst_sram      (rst_sram),
    .rst_power     (rst_sram_power),
    .clk_sram_out  (clk_sram_out),
    .sram_dq       (sram_dq),
    .sram_addr     (sram_addr),
    .sram_clk      (sram_clk),
    .sram_cen_n    (sram_cen_n),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld   (sram_adv_ld),
    .sram_oe_n     (sram_oe_n),
    .addr          (sram_addr_copy),
    .cen_n         (sram_cen_n_copy),
    .ce_n          (sram_ce_n_copy),
    .we_n          (sram_we_n_copy),
    .adv_ld        (sram_adv_ld_copy),
    .oe_n          (sram_oe_n_copy),
    .dq_oe         (sram_dq_oe_copy),
    .dq_out        (sram_dq_out),
    .dq_in         (sram_dq_in),
    .vote_disagree (sram_vote_disagree)
  );

  // phy management, mdio drives low or floats
  logic [1:0] mdio_out, mdio_oe, mdio_in;

  for (genvar side = 0; side < 2; side++) begin : management
    assign mdio[side] = mdio_oe[side] ? mdio_out[side] : 1'bz;
  end

  assign mdio_in = mdio;

  nic_core #(.NUM_LINKS(NUM_LINKS), .NUM_PORTS(NUM_PORTS)) core (
    .rst_n                (rst_n),
    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .clk_tag              (clk_tag),
    .rst_tag              (rst_tag),
    .clk_sram             (clk_sram),
    .rst_sram             (rst_sram),
    .clk_link_l           (clk_link_l),
    .rst_link_l           (rst_link_l),
    .clk_link_r           (clk_link_r),
    .rst_link_r           (rst_link_r),
    .clk_tx               (clk_tx),
    .rst_tx               (rst_tx),
    .clk_rx               (clk_rx),
    .rst_rx               (rst_rx),
    .link_rx_bits         (link_rx_bits),
    .link_tx_bits         (link_tx_bits),
    .link_delay_move      (link_delay_move),
    .link_delay_direction (link_delay_direction),
    .link_delay_loadn     (link_delay_loadn),
    .link_delay_cflag     (link_delay_cflag),
    .eth_rx_data          (eth_rx_data),
    .eth_rx_ctl           (eth_rx_ctl),
    .eth_tx_data          (eth_tx_data),
    .eth_tx_ctl           (eth_tx_ctl),
    .sram_addr            (sram_addr_copy),
    .sram_cen_n           (sram_cen_n_copy),
    .sram_ce_n            (sram_ce_n_copy),
    .sram_we_n            (sram_we_n_copy),
    .sram_adv_ld          (sram_adv_ld_copy),
    .sram_oe_n            (sram_oe_n_copy),
    .sram_dq_oe           (sram_dq_oe_copy),
    .sram_dq_out          (sram_dq_out),
    .sram_dq_in           (sram_dq_in),
    .spi_sck              (spi_sck),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_oe              (mdio_oe),
    .mdio_in              (mdio_in),
    .phy_rst_n            (phy_rst_n),
    .reset_request        (reset_request),
    .pll_locked           (pll_locked),
    .clock_vote_disagree  (clock_vote_disagree),
    .sram_vote_disagree   (sram_vote_disagree)
  );

endmodule
