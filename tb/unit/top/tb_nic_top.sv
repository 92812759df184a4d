`timescale 1ps / 1fs

module tb_nic_top;

  localparam real OSC_PS = 40000.0;
  localparam real BIT_PS = 1000000.0 / 600.0;

  logic        osc_25m = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  lvds_data_p = '0;
  wire  [7:0]  lvds_credit_p, lvds_clk_p;
  logic [3:0]  rgmii_rxc = '0;
  logic [3:0]  rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = '0;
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

  pullup (mdio[0]);
  pullup (mdio[1]);

  nic_top dut (.*);

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always #(OSC_PS / 2.0) osc_25m = !osc_25m;

  // phy receive clocks, slightly off the transmit frequency
  for (genvar port = 0; port < 4; port++) begin : phys
    always #(4000.0 + 0.2 * port) rgmii_rxc[port] = !rgmii_rxc[port];
  end

  // clock periods in tenths of a picosecond, averaged over 10 cycles
  integer core_period, tag_period, sram_period, tx_period, link_l_period, link_r_period;

  clock_meter core_meter (.clock(dut.clk_core), .period(core_period));
  clock_meter tag_meter (.clock(dut.clk_tag), .period(tag_period));
  clock_meter sram_meter (.clock(dut.clk_sram), .period(sram_period));
  clock_meter tx_meter (.clock(dut.clk_tx), .period(tx_period));
  clock_meter link_l_meter (.clock(dut.clk_link_l), .period(link_l_period));
  clock_meter link_r_meter (.clock(dut.clk_link_r), .period(link_r_period));

  function automatic bit near(real value, real target, real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // link 0 data lane, a 7-bit pseudo-random sequence at 600 Mb/s in the middle of each eye
  logic [6:0] prbs = 7'h5a;
  logic       sent [$];
  logic       received [$];
  bit         link_running = 0;

  initial begin
    wait (link_running);
    @(posedge dut.eclk_bank7);
    #(BIT_PS / 2.0);
    forever begin
      lvds_data_p[0] = prbs[6];
      sent.push_back(prbs[6]);
      prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
      #(BIT_PS);
    end
  end

  initial begin
    wait (link_running);
    forever begin
      @(dut.eclk_bank7);
      #(BIT_PS / 2.0);
      received.push_back(lvds_credit_p[0]);
    end
  end

  // rgmii receive, port 2 sends the bytes 8'h10, 8'h21, 8'h32 ... low nibble on the rising edge
  logic [3:0] rx_count = 4'd0;
  logic [7:0] rx_byte;

  assign rx_byte = {rx_count + 4'd1, rx_count};

  initial begin
    forever begin
      @(negedge rgmii_rxc[2]);
      #2000;
      rgmii_rxd[11:8] = rx_byte[3:0];
      rgmii_rx_ctl[2] = 1'b1;
      @(posedge rgmii_rxc[2]);
      #2000;
      rgmii_rxd[11:8] = rx_byte[7:4];
      rgmii_rx_ctl[2] = 1'b0;
      rx_count = rx_count + 4'd1;
    end
  end

  // pin monitors: the sram pins change only at clk_sram edges, the rgmii transmit pins only at clk_tx edges
  realtime sram_edge_time = -1.0, tx_edge_time = -1.0;
  bit      monitor_pins = 0;
  integer  sram_pin_changes = 0, sram_pin_misses = 0, tx_pin_changes = 0, tx_pin_misses = 0;

  always @(posedge dut.clk_sram) sram_edge_time = $realtime;
  always @(posedge dut.clk_tx or negedge dut.clk_tx) tx_edge_time = $realtime;

  always @(sram_addr or sram_cen_n or sram_ce_n or sram_we_n or sram_adv_ld or sram_oe_n or sram_dq) begin
    if (monitor_pins) begin
      sram_pin_changes++;
      if ($realtime != sram_edge_time) begin
        sram_pin_misses++;
        if (sram_pin_misses <= 3) $display("sram pins change at %0t, last clk_sram edge at %0t", $realtime, sram_edge_time);
      end
    end
  end

  always @(rgmii_txd[3:0] or rgmii_tx_ctl[0]) begin
    if (monitor_pins) begin
      tx_pin_changes++;
      if ($realtime != tx_edge_time) begin
        tx_pin_misses++;
        if (tx_pin_misses <= 3) $display("rgmii tx pins change at %0t, last clk_tx edge at %0t", $realtime, tx_edge_time);
      end
    end
  end

  // a reset request of one domain in all three copies, as the register port makes it
  task automatic request_reset(input int domain, input realtime hold);
    dut.core.request = {3{10'(1) << domain}};
    #(hold);
    dut.core.request = '0;
  endtask

  real    edge_time;
  integer lag;
  integer matched;
  logic [7:0] seen_byte;
  logic [19:0] address_before;

  initial begin
    #(20 * OSC_PS);
    rst_n = 1'b1;

    // clocks
    wait (dut.pll_locked == 3'b111);
    #200000;
    check(near(core_period / 10.0, 12500.0, 2.0), $sformatf("clk_core period %.1f ps", core_period / 10.0));
    check(near(tag_period / 10.0, 11111.1, 2.0), $sformatf("clk_tag period %.1f ps", tag_period / 10.0));
    check(near(sram_period / 10.0, 8333.3, 2.0), $sformatf("clk_sram period %.1f ps", sram_period / 10.0));
    check(near(tx_period / 10.0, 8000.0, 2.0), $sformatf("clk_tx period %.1f ps", tx_period / 10.0));

    @(posedge dut.clk_tx);
    edge_time = $realtime;
    @(posedge dut.clk_tx_90);
    check(near($realtime - edge_time, 2000.0, 2.0), $sformatf("tx_90 lags tx by %.1f ps", $realtime - edge_time));
    @(posedge dut.clk_sram);
    edge_time = $realtime;
    @(posedge dut.clk_sram_out);
    check(near($realtime - edge_time, 5034.7, 2.0), $sformatf("sram_out lags sram by %.1f ps", $realtime - edge_time));

    // resets
    wait (dut.rst_core == 3'b000 && dut.rst_tag == 3'b000 && dut.rst_sram == 3'b000 && dut.rst_tx == 3'b000);
    check(dut.clocks.ddr_sync_l.stop === 1'b1 || dut.rst_link_l == 3'b000, "link_l reset held while its edge clock is stopped");
    wait (dut.rst_link_l == 3'b000 && dut.rst_link_r == 3'b000);
    check(dut.clocks.ddr_sync_l.stop === 1'b0 && dut.clocks.ddr_sync_r.stop === 1'b0, "edge clocks run once the links leave reset");
    #200000;
    check(near(link_l_period / 10.0, 6666.7, 2.0), $sformatf("clk_link_l period %.1f ps", link_l_period / 10.0));
    check(near(link_r_period / 10.0, 6666.7, 2.0), $sformatf("clk_link_r period %.1f ps", link_r_period / 10.0));
    wait (dut.rst_rx == '0);
    check(1'b1, "receive domains leave reset");

    // forwarded clock, 1100 at 600 Mb/s
    @(posedge lvds_clk_p[0]);
    edge_time = $realtime;
    @(negedge lvds_clk_p[0]);
    check(near($realtime - edge_time, 3333.3, 2.0), $sformatf("forwarded clock high for %.1f ps", $realtime - edge_time));
    @(posedge lvds_clk_p[0]);
    check(near($realtime - edge_time, 6666.7, 2.0), $sformatf("forwarded clock period %.1f ps", $realtime - edge_time));

    // link loopback keeps the bit order
    link_running = 1;
    #(400 * BIT_PS);
    lag = -1;
    for (int shift = 0; shift < 64 && lag < 0; shift++) begin
      matched = 0;
      for (int i = 100; i < 300; i++) matched += (received[i] === sent[i - shift]) ? 1 : 0;
      if (matched == 200) lag = shift;
    end
    check(lag >= 0, $sformatf("credit lane repeats the data lane in order, lag %0d bits", lag));

    // rgmii receive byte order
    repeat (4) @(posedge dut.clk_rx[2]);
    seen_byte = dut.eth_rx_data[2];
    check(seen_byte[7:4] == 4'(seen_byte[3:0] + 4'd1) && dut.eth_rx_ctl[2] == 2'b01,
          $sformatf("rx byte %h control %b", seen_byte, dut.eth_rx_ctl[2]));
    @(posedge dut.clk_rx[2]);
    check(dut.eth_rx_data[2] == {4'(seen_byte[7:4] + 4'd1), 4'(seen_byte[3:0] + 4'd1)},
          $sformatf("rx byte follows as %h", dut.eth_rx_data[2]));

    // rgmii transmit, the placeholder core counts one per cycle
    @(posedge rgmii_txc[0]);
    seen_byte[3:0] = rgmii_txd[3:0];
    @(negedge rgmii_txc[0]);
    seen_byte[7:4] = rgmii_txd[3:0];
    @(posedge rgmii_txc[0]);
    check(rgmii_txd[3:0] == 4'(seen_byte + 8'd1), $sformatf("tx nibbles %h then %h", seen_byte, rgmii_txd[3:0]));

    // one flipped address copy never reaches the pins
    @(posedge dut.clk_sram);
    #1000;
    address_before = sram_addr;
    force dut.sram.copy_b.pins[19:0] = ~address_before;
    #100;
    check(sram_addr == address_before, "a wrong copy b address is outvoted");
    check(dut.sram_vote_disagree === 1'b1, "the address vote reports the disagreement");
    release dut.sram.copy_b.pins[19:0];
    @(posedge dut.clk_sram);
    #1000;
    check(dut.sram_vote_disagree === 1'b0, "the copy is repaired on the next edge");

    // sram and tx reset requests at 24 phases of their clocks; no pin may change between clock edges
    monitor_pins = 1;
    for (int phase = 0; phase < 24; phase++) begin
      @(posedge dut.clk_sram);
      #(8333.3 * phase / 24.0);
      request_reset(2, 200000.0);
      wait (dut.rst_sram == 3'b000);
      repeat (8) @(posedge dut.clk_sram);
    end
    for (int phase = 0; phase < 24; phase++) begin
      @(posedge dut.clk_tx);
      #(8000.0 * phase / 24.0);
      request_reset(5, 200000.0);
      wait (dut.rst_tx == 3'b000);
      repeat (8) @(posedge dut.clk_tx);
    end
    monitor_pins = 0;
    check(sram_pin_changes > 100 && sram_pin_misses == 0,
          $sformatf("sram pins change only at clk_sram edges under sram resets (%0d changes, %0d between edges)",
                    sram_pin_changes, sram_pin_misses));
    check(tx_pin_changes > 100 && tx_pin_misses == 0,
          $sformatf("rgmii tx pins change only at clk_tx edges under tx resets (%0d changes, %0d between edges)",
                    tx_pin_changes, tx_pin_misses));

    // the forwarded clocks of a side run on through a reset of that side
    begin
      realtime last_edge, longest;
      bit      requested;
      requested = 0;
      @(posedge lvds_clk_p[0]);
      last_edge = $realtime;
      longest = 0.0;
      fork
        begin
          request_reset(3, 1000000.0);
          requested = 1;
        end
        while (!requested) begin
          @(posedge lvds_clk_p[0] or posedge requested);
          if ($realtime - last_edge > longest) longest = $realtime - last_edge;
          last_edge = $realtime;
        end
      join
      check(longest < 6700.0, $sformatf("forwarded clock through a link_l reset, longest period %.1f ps", longest));
      wait (dut.rst_link_l == 3'b000);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

module clock_meter (
  input  logic   clock,
  output integer period
);

  real edges [$];

  initial period = 0;

  always @(posedge clock) begin
    edges.push_back($realtime);
    if (edges.size() > 11) void'(edges.pop_front());
    if (edges.size() == 11) period = $rtoi((edges[10] - edges[0]) + 0.5);
  end

endmodule
