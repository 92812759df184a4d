module nic_clocks #(
  parameter int NUM_PORTS = 4
) (
  input  logic                                osc_25m,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0]                clk_rx,
  input  logic [2:0][NUM_PORTS+5:0]           reset_request,

  output logic                                clk_core,
  output logic [2:0]                          rst_core,
  output logic                                clk_tag,
  output logic [2:0]                          rst_tag,
  output logic                                clk_sram,
  output logic [2:0]                          rst_sram,
  output logic [2:0]                          rst_sram_power,
  output logic                                clk_sram_out,
  output logic                                eclk_bank7,
  output logic                                eclk_bank6,
  output logic                                eclk_right,
  output logic                                clk_link_l,
  output logic [2:0]                          rst_link_l,
  output logic [2:0]                          rst_gearing_l,
  output logic                                clk_link_r,
  output logic [2:0]                          rst_link_r,
  output logic [2:0]                          rst_gearing_r,
  output logic                                clk_tx,
  output logic                                clk_tx_90,
  output logic [2:0]                          rst_tx,
  output logic [NUM_PORTS-1:0][2:0]           rst_rx,
  output logic [2:0]                          pll_locked,
  output logic [NUM_PORTS+7:0]                vote_disagree
);

  localparam int DOMAIN_CORE   = 0;
  localparam int DOMAIN_TAG    = 1;
  localparam int DOMAIN_SRAM   = 2;
  localparam int DOMAIN_LINK_L = 3;
  localparam int DOMAIN_LINK_R = 4;
  localparam int DOMAIN_TX     = 5;
  localparam int DOMAIN_RX     = 6;

  logic lock_a, lock_b, lock_c;
  logic eclk_pll, eclk_bridge;

  // unused pll outputs are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */

  // pll a: 720 MHz vco, core 80, tag 90, sram 120, sram pin clock 120 at 217.5 degrees
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (16),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (9),
    .CLKOP_CPHASE  (8),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (8),
    .CLKOS_CPHASE  (7),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (5),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (6),
    .CLKOS3_CPHASE (8),
    .CLKOS3_FPHASE (5)
  ) pll_a (
    .CLKI         (osc_25m),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (clk_tag),
    .CLKOS2       (clk_sram),
    .CLKOS3       (clk_sram_out),
    .LOCK         (lock_a),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll b: 600 MHz vco, 300 MHz edge clock for both sides
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (12),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0)
  ) pll_b (
    .CLKI         (osc_25m),
    .CLKFB        (eclk_pll),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eclk_pll),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock_b),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll c: 625 MHz vco, rgmii transmit 125 MHz and its 90 degree copy
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (5),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (5),
    .CLKOP_CPHASE (4),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (5),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (2)
  ) pll_c (
    .CLKI         (osc_25m),
    .CLKFB        (clk_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_tx_90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock_c),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_locked = {lock_c, lock_b, lock_a};

  // oscillator domain reset, for the edge clock start-up sequence
  logic [2:0] rst_osc;
  logic       osc_disagree;

  nic_reset_sync osc_reset (
    .clk          (osc_25m),
    .assert_low   (rst_n),
    .assert_reset (3'b000),
    .rst          (rst_osc),
    .disagree     (osc_disagree)
  );

  // edge clocks, left banks 7 and 6 direct, right banks 2 and 3 through the bridge
  logic stop_l, stop_r, divider_reset_l, divider_reset_r;
  logic [2:0] done_l, done_r;
  logic sync_l_disagree, sync_r_disagree;

  nic_ddr_sync ddr_sync_l (
    .clk           (osc_25m),
    .rst           (rst_osc),
    .locked        (lock_b),
    .divider_reset (divider_reset_l),
    .stop          (stop_l),
    .done          (done_l),
    .disagree      (sync_l_disagree)
  );

  nic_ddr_sync ddr_sync_r (
    .clk           (osc_25m),
    .rst           (rst_osc),
    .locked        (lock_b),
    .divider_reset (divider_reset_r),
    .stop          (stop_r),
    .done          (done_r),
    .disagree      (sync_r_disagree)
  );

  ECLKSYNCB eclk_sync_bank7 (
    .ECLKI (eclk_pll),
    .STOP  (stop_l),
    .ECLKO (eclk_bank7)
  );

  ECLKSYNCB eclk_sync_bank6 (
    .ECLKI (eclk_pll),
    .STOP  (stop_l),
    .ECLKO (eclk_bank6)
  );

  CLKDIVF #(.DIV("2.0")) link_divider_l (
    .CLKI    (eclk_bank6),
    .RST     (divider_reset_l),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_l)
  );

  // both bridge inputs take the pll, because the router needs a dedicated source on each
  ECLKBRIDGECS eclk_bridge_r (
    .CLK0   (eclk_pll),
    .CLK1   (eclk_pll),
    .SEL    (1'b0),
    .ECSOUT (eclk_bridge)
  );

  ECLKSYNCB eclk_sync_right (
    .ECLKI (eclk_bridge),
    .STOP  (stop_r),
    .ECLKO (eclk_right)
  );

  CLKDIVF #(.DIV("2.0")) link_divider_r (
    .CLKI    (eclk_right),
    .RST     (divider_reset_r),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_r)
  );

  // domain resets
  logic [NUM_PORTS+5:0] domain_clock;
  logic [NUM_PORTS+5:0][2:0] domain_reset;
  logic [NUM_PORTS+5:0] domain_disagree;
  logic [2:0][NUM_PORTS+5:0] source_down;

  assign domain_clock = {clk_rx, clk_tx, clk_link_r, clk_link_l, clk_sram, clk_tag, clk_core};

  // the reset pin and the pll locks are shared nets, so they enter every chain copy as active-low sources and
  // each copy makes its own assert; the receive domains have no pll, the phy clock monitor requests their reset
  logic [NUM_PORTS+5:0] domain_lock;

  assign domain_lock = {{NUM_PORTS{1'b1}}, lock_c, 1'b1, 1'b1, lock_a, lock_a, lock_a};

  for (genvar copy = 0; copy < 3; copy++) begin : sources
    assign source_down[copy] = {{NUM_PORTS{1'b0}}, 1'b0, !done_r[copy], !done_l[copy], 3'b000};
  end

  for (genvar domain = 0; domain < NUM_PORTS + 6; domain++) begin : domains
    nic_reset_sync #(.LOW(2)) domain_sync (
      .clk          (domain_clock[domain]),
      .assert_low   ({rst_n, domain_lock[domain]}),
      .assert_reset ({source_down[2][domain] | reset_request[2][domain],
                      source_down[1][domain] | reset_request[1][domain],
                      source_down[0][domain] | reset_request[0][domain]}),
      .rst          (domain_reset[domain]),
      .disagree     (domain_disagree[domain])
    );
  end

  // the sram pins take a request synchronously; their own asynchronous reset is the reset pin or a stopped sram
  // clock, after either of which the power-on walk rewrites every sram word
  logic sram_power_disagree;

  nic_reset_sync #(.LOW(2)) sram_power (
    .clk          (clk_sram),
    .assert_low   ({rst_n, lock_a}),
    .assert_reset (3'b000),
    .rst          (rst_sram_power),
    .disagree     (sram_power_disagree)
  );

  // the link gearing is reset only by the edge clock start-up, so the forwarded clock and the credit lane's
  // commas run through a link reset
  logic gearing_l_disagree, gearing_r_disagree;

  nic_reset_sync gearing_l (
    .clk          (clk_link_l),
    .assert_low   (1'b1),
    .assert_reset (~done_l),
    .rst          (rst_gearing_l),
    .disagree     (gearing_l_disagree)
  );

  nic_reset_sync gearing_r (
    .clk          (clk_link_r),
    .assert_low   (1'b1),
    .assert_reset (~done_r),
    .rst          (rst_gearing_r),
    .disagree     (gearing_r_disagree)
  );

  assign rst_core = domain_reset[DOMAIN_CORE];
  assign rst_tag = domain_reset[DOMAIN_TAG];
  assign rst_sram = domain_reset[DOMAIN_SRAM];
  assign rst_link_l = domain_reset[DOMAIN_LINK_L];
  assign rst_link_r = domain_reset[DOMAIN_LINK_R];
  assign rst_tx = domain_reset[DOMAIN_TX];
  assign rst_rx = domain_reset[DOMAIN_RX +: NUM_PORTS];

  // the extra synchronizers share the flag of the domain whose clock they run on, merged in a register so
  // that the copies reading the flags start their cones at flip-flops
  logic                 sram_disagree, link_l_disagree, link_r_disagree;
  logic [NUM_PORTS+5:0] domain_flags;

  always_ff @(posedge clk_sram) sram_disagree <= domain_disagree[DOMAIN_SRAM] | sram_power_disagree;
  always_ff @(posedge clk_link_l) link_l_disagree <= domain_disagree[DOMAIN_LINK_L] | gearing_l_disagree;
  always_ff @(posedge clk_link_r) link_r_disagree <= domain_disagree[DOMAIN_LINK_R] | gearing_r_disagree;

  always_comb begin
    domain_flags = domain_disagree;
    domain_flags[DOMAIN_SRAM] = sram_disagree;
    domain_flags[DOMAIN_LINK_L] = link_l_disagree;
    domain_flags[DOMAIN_LINK_R] = link_r_disagree;
  end

  assign vote_disagree[NUM_PORTS+5:0] = domain_flags;
  assign vote_disagree[NUM_PORTS+6] = osc_disagree;
  // both edge clock synchronizers run on the oscillator, their flags are merged in one register
  logic edge_disagree;

  always_ff @(posedge osc_25m) begin
    edge_disagree <= sync_l_disagree | sync_r_disagree;
  end

  assign vote_disagree[NUM_PORTS+7] = edge_disagree;

endmodule
