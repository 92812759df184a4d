// placeholder body that keeps every pin and clock in use until the units are integrated
module nic_core #(
  parameter int NUM_LINKS = 8,
  parameter int NUM_PORTS = 4
) (
  input  logic                           rst_n,
  input  logic                           clk_core,
  input  logic [2:0]                     rst_core,
  input  logic                           clk_tag,
  input  logic [2:0]                     rst_tag,
  input  logic                           clk_sram,
  input  logic [2:0]                     rst_sram,
  input  logic                           clk_link_l,
  input  logic [2:0]                     rst_link_l,
  input  logic                           clk_link_r,
  input  logic [2:0]                     rst_link_r,
  input  logic                           clk_tx,
  input  logic [2:0]                     rst_tx,
  input  logic [NUM_PORTS-1:0]           clk_rx,
  input  logic [NUM_PORTS-1:0][2:0]      rst_rx,

  // link lanes, bit 0 first on the wire
  input  logic [NUM_LINKS-1:0][3:0]      link_rx_bits,
  output logic [NUM_LINKS-1:0][3:0]      link_tx_bits,
  output logic [NUM_LINKS-1:0]           link_delay_move,
  output logic [NUM_LINKS-1:0]           link_delay_direction,
  output logic [NUM_LINKS-1:0]           link_delay_loadn,
  input  logic [NUM_LINKS-1:0]           link_delay_cflag,

  // rgmii bytes, one per clock, control bit 0 from the rising edge
  input  logic [NUM_PORTS-1:0][7:0]      eth_rx_data,
  input  logic [NUM_PORTS-1:0][1:0]      eth_rx_ctl,
  output logic [NUM_PORTS-1:0][7:0]      eth_tx_data,
  output logic [NUM_PORTS-1:0][1:0]      eth_tx_ctl,

  // sram at the i/o registers, address and control as three copies
  output logic [2:0][19:0]               sram_addr,
  output logic [2:0]                     sram_cen_n,
  output logic [2:0]                     sram_ce_n,
  output logic [2:0]                     sram_we_n,
  output logic [2:0]                     sram_adv_ld,
  output logic [2:0]                     sram_oe_n,
  output logic [2:0]                     sram_dq_oe,
  output logic [71:0]                    sram_dq_out,
  input  logic [71:0]                    sram_dq_in,

  // register port and phy management
  input  logic                           spi_sck,
  input  logic                           spi_cs_n,
  input  logic                           spi_mosi,
  output logic                           spi_miso,
  output logic [1:0]                     mdc,
  output logic [1:0]                     mdio_out,
  output logic [1:0]                     mdio_oe,
  input  logic [1:0]                     mdio_in,
  output logic [NUM_PORTS-1:0]           phy_rst_n,

  // clock and reset supervision
  output logic [2:0][NUM_PORTS+5:0]      reset_request,
  input  logic [2:0]                     pll_locked,
  input  logic [NUM_PORTS+7:0]           clock_vote_disagree,
  input  logic                           sram_vote_disagree
);

  // links loop back in their own clock
  logic [NUM_LINKS-1:0][3:0] link_loop;
  logic [NUM_LINKS-1:0]      link_parity;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : links
    logic clk_link, rst_link;
    logic [3:0] loop;

    assign clk_link = link < NUM_LINKS / 2 ? clk_link_l : clk_link_r;
    assign rst_link = link < NUM_LINKS / 2 ? rst_link_l[0] : rst_link_r[0];

    always_ff @(posedge clk_link or posedge rst_link) begin
      if (rst_link) loop <= '0;
      else loop <= link_rx_bits[link];
    end

    assign link_loop[link] = loop;

    sync_bits #(.WIDTH(1), .STAGES(2)) parity_sync (
      .clk (clk_core),
      .rst (rst_core[0]),
      .in  (^{link_loop[link], link_delay_cflag[link]}),
      .out (link_parity[link])
    );
  end

  assign link_tx_bits = link_loop;
  assign link_delay_move = '0;
  assign link_delay_direction = '0;
  assign link_delay_loadn = '1;

  // ports send an idle pattern and fold what they receive
  logic [NUM_PORTS-1:0] port_parity;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
    logic       rx_fold;
    logic [7:0] tx_count;

    always_ff @(posedge clk_rx[port] or posedge rst_rx[port][0]) begin
      if (rst_rx[port][0]) rx_fold <= 1'b0;
      else rx_fold <= ^{eth_rx_data[port], eth_rx_ctl[port]};
    end

    sync_bits #(.WIDTH(1), .STAGES(2)) parity_sync (
      .clk (clk_core),
      .rst (rst_core[0]),
      .in  (rx_fold),
      .out (port_parity[port])
    );

    always_ff @(posedge clk_tx or posedge rst_tx[0]) begin
      if (rst_tx[0]) tx_count <= '0;
      else tx_count <= tx_count + 8'd1;
    end

    assign eth_tx_data[port] = tx_count;
    assign eth_tx_ctl[port] = '0;
  end

  // sram walks its address and writes it back
  logic [19:0] sram_count;
  logic        sram_fold, sram_parity;

  always_ff @(posedge clk_sram or posedge rst_sram[0]) begin
    if (rst_sram[0]) begin
      sram_count <= '0;
      sram_fold <= 1'b0;
    end else begin
      sram_count <= sram_count + 20'd1;
      sram_fold <= ^sram_dq_in;
    end
  end

  assign sram_addr = {3{sram_count}};
  assign sram_cen_n = '0;
  assign sram_ce_n = '0;
  assign sram_we_n = {3{sram_count[0]}};
  assign sram_adv_ld = '0;
  assign sram_oe_n = {3{!sram_count[0]}};
  assign sram_dq_oe = {3{!sram_count[0]}};
  assign sram_dq_out = {52'd0, sram_count};

  sync_bits #(.WIDTH(1), .STAGES(2)) sram_sync (
    .clk (clk_core),
    .rst (rst_core[0]),
    .in  (sram_fold),
    .out (sram_parity)
  );

  // tag clock
  logic tag_toggle, tag_parity;

  always_ff @(posedge clk_tag or posedge rst_tag[0]) begin
    if (rst_tag[0]) tag_toggle <= 1'b0;
    else tag_toggle <= !tag_toggle;
  end

  sync_bits #(.WIDTH(1), .STAGES(2)) tag_sync (
    .clk (clk_core),
    .rst (rst_core[0]),
    .in  (tag_toggle),
    .out (tag_parity)
  );

  // core
  logic [2:0] spi_sync;
  logic [1:0] mdio_sync;
  logic [7:0] mdc_count;
  logic [NUM_PORTS+11:0] status_sync;

  sync_bits #(.WIDTH(NUM_PORTS + 12), .STAGES(2)) status_in_sync (
    .clk (clk_core),
    .rst (rst_core[0]),
    .in  ({pll_locked, clock_vote_disagree, sram_vote_disagree}),
    .out (status_sync)
  );

  sync_bits #(.WIDTH(3), .STAGES(2)) spi_in_sync (
    .clk (clk_core),
    .rst (rst_core[0]),
    .in  ({spi_sck, spi_cs_n, spi_mosi}),
    .out (spi_sync)
  );

  sync_bits #(.WIDTH(2), .STAGES(2)) mdio_in_sync (
    .clk (clk_core),
    .rst (rst_core[0]),
    .in  (mdio_in),
    .out (mdio_sync)
  );

  always_ff @(posedge clk_core or posedge rst_core[0]) begin
    if (rst_core[0]) begin
      spi_miso <= 1'b0;
      mdc_count <= '0;
    end else begin
      spi_miso <= ^{spi_sync, mdio_sync, link_parity, port_parity, sram_parity, tag_parity, status_sync};
      mdc_count <= mdc_count + 8'd1;
    end
  end

  assign mdc = {2{mdc_count[7]}};
  assign mdio_out = '0;
  assign mdio_oe = '0;
  assign phy_rst_n = {NUM_PORTS{!rst_core[0]}};
  // the testbench sets reset requests here, as the register port would
  logic [2:0][NUM_PORTS+5:0] request = '0;

  assign reset_request = request;

endmodule
