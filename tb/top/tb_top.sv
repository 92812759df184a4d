`timescale 1ps / 1fs

module tb_top;
  import tb_dpi::*;

  localparam real OSC_PS = 40000.0;
  localparam real US = 1000000.0;

  // pins
  logic        osc_25m = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  lvds_data_p;
  wire  [7:0]  lvds_credit_p, lvds_clk_p;
  logic [3:0]  rgmii_rxc, rgmii_rx_ctl;
  logic [15:0] rgmii_rxd;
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

  always #(OSC_PS / 2.0) osc_25m = !osc_25m;

  // every domain reset is three copies, and the testbench follows their majority
  function automatic logic majority(input logic [2:0] copies);
    return copies[0] & copies[1] | copies[0] & copies[2] | copies[1] & copies[2];
  endfunction

  logic rst_core, rst_tag, rst_sram, rst_link_l, rst_link_r, rst_tx;
  logic [3:0] rst_rx;

  assign rst_core = majority(dut.rst_core);
  assign rst_tag = majority(dut.rst_tag);
  assign rst_sram = majority(dut.rst_sram);
  assign rst_link_l = majority(dut.rst_link_l);
  assign rst_link_r = majority(dut.rst_link_r);
  assign rst_tx = majority(dut.rst_tx);
  for (genvar port = 0; port < 4; port++) begin : rx_resets
    assign rst_rx[port] = majority(dut.rst_rx[port]);
  end

  // the copies of a domain reset may part for a few clocks while a request crosses, never longer than 100 ns
  logic [9:0][2:0] reset_copies;
  string           reset_names [10] = '{"rst_core", "rst_tag", "rst_sram", "rst_link_l", "rst_link_r", "rst_tx",
                                        "rst_rx[0]", "rst_rx[1]", "rst_rx[2]", "rst_rx[3]"};

  assign reset_copies = {dut.rst_rx[3], dut.rst_rx[2], dut.rst_rx[1], dut.rst_rx[0], dut.rst_tx, dut.rst_link_r,
                         dut.rst_link_l, dut.rst_sram, dut.rst_tag, dut.rst_core};

  for (genvar domain = 0; domain < 10; domain++) begin : reset_agreement
    real parted_at = -1.0;

    always @(reset_copies[domain]) begin
      if (reset_copies[domain] == 3'b000 || reset_copies[domain] == 3'b111) begin
        if (parted_at >= 0.0 && $realtime - parted_at > 100000.0)
          tb_check(0, $sformatf("copies of %s parted for %0.1f ns", reset_names[domain],
                                ($realtime - parted_at) / 1000.0));
        parted_at = -1.0;
      end else if (parted_at < 0.0) begin
        parted_at = $realtime;
      end
    end
  end

  // front-end boards
  for (genvar link = 0; link < 8; link++) begin : boards
    tb_board_lane #(.LINK(link)) lane (
      .forwarded_clock (lvds_clk_p[link]),
      .edge_clock      (link < 2 ? dut.eclk_bank7 : link < 4 ? dut.eclk_bank6 : dut.eclk_right),
      .credit_lane     (lvds_credit_p[link]),
      .data_lane       (lvds_data_p[link])
    );
  end

  // phys
  for (genvar port = 0; port < 4; port++) begin : phys
    tb_phy #(.PORT(port)) phy (
      .rxc    (rgmii_rxc[port]),
      .rx_ctl (rgmii_rx_ctl[port]),
      .rxd    (rgmii_rxd[4*port +: 4]),
      .txc    (rgmii_txc[port]),
      .tx_ctl (rgmii_tx_ctl[port]),
      .txd    (rgmii_txd[4*port +: 4])
    );
  end

  // sram, the output enable is taken where the pad buffer is driven
  tb_sram sram (
    .sram_clk    (sram_clk),
    .address     (sram_addr),
    .cen_n       (sram_cen_n),
    .ce_n        (sram_ce_n),
    .we_n        (sram_we_n),
    .adv_ld      (sram_adv_ld),
    .oe_n        (sram_oe_n),
    .dq          (sram_dq),
    .fpga_drives (dut.sram.voted[25]),
    .in_reset    (rst_sram)
  );

  // The power-on walk of the sram takes 8.8 ms, too long for most cases. Unless +full_walk is given, the
  // walk is cut short: every word is filled with the zero codeword that the walk writes, and the walk
  // address of the three controller copies is set to the one before its last for one clock. This reaches into the
  // controller, so the case top_power_on_walk runs the whole walk.
`ifndef PLACEHOLDER_CORE
  buf_pkg::sram_state_t walk_a, walk_b, walk_c;

  initial begin
    if (!$test$plusargs("full_walk")) begin
      wait (dut.core.buffer.controller.copy_a.voted.fsm == buf_pkg::SRAM_INIT);
      @(negedge dut.clk_sram);
      tb_set("sram_zero_fill", 1);
      tb_set("sram_quiet_until_ps", $realtime + 100000.0);
      walk_a = dut.core.buffer.controller.copy_a.voted;
      walk_b = dut.core.buffer.controller.copy_b.voted;
      walk_c = dut.core.buffer.controller.copy_c.voted;
      walk_a.address = {{($bits(walk_a.address) - 1){1'b1}}, 1'b0};
      walk_b.address = walk_a.address;
      walk_c.address = walk_a.address;
      walk_a.first = 1'b0;
      walk_b.first = 1'b0;
      walk_c.first = 1'b0;
      force dut.core.buffer.controller.copy_a.voted = walk_a;
      force dut.core.buffer.controller.copy_b.voted = walk_b;
      force dut.core.buffer.controller.copy_c.voted = walk_c;
      @(negedge dut.clk_sram);
      release dut.core.buffer.controller.copy_a.voted;
      release dut.core.buffer.controller.copy_b.voted;
      release dut.core.buffer.controller.copy_c.voted;
      tb_note("sram walk cut short");
    end
  end
`endif

`ifndef PLACEHOLDER_CORE
  // +monitor prints the link state of links 0 and 4 every 100 us
  initial begin
    if ($test$plusargs("monitor"))
      forever begin
        wait_us(100);
        tb_note($sformatf("monitor: enable %02x, link 0 reset %b lock %0d tap %0d phase %0d trained %b, link 4 reset %b lock %0d tap %0d, credit words %0.0f %0.0f",
                          dut.core.link_enable[0], dut.core.links[0].rst_link[0], dut.core.links[0].link_unit.state[0].lock,
                          dut.core.links[0].link_unit.state[0].tap, dut.core.links[0].link_unit.state[0].train_phase,
                          dut.core.links[0].link_unit.state[0].trained, dut.core.links[4].rst_link[0],
                          dut.core.links[4].link_unit.state[0].lock, dut.core.links[4].link_unit.state[0].tap,
                          tb_get("credit_words 0"), tb_get("credit_words 4")));
      end
  end

  // +trace_tag prints every operation of the tag engine that counts or sends an event
  initial begin
    if ($test$plusargs("trace_tag"))
      forever begin
        @(posedge dut.core.tags.engine.clk_tag);
        if (dut.core.tags.engine.state[0].counters != '0 || dut.core.tags.engine.state[0].event_send)
          tb_note($sformatf("tag engine: op %0d tag %0d counters %06b event %0b type %0d ack node %0d seq %0d sweep %b node %0d",
                            dut.core.tags.engine.state[0].op, dut.core.tags.engine.state[0].tag,
                            dut.core.tags.engine.state[0].counters, dut.core.tags.engine.state[0].event_send,
                            dut.core.tags.engine.state[0].event_type, dut.core.tags.engine.state[0].ack_destination,
                            dut.core.tags.engine.state[0].ack_sequence, dut.core.tags.engine.state[0].sweep_active,
                            dut.core.tags.engine.state[0].sweep_destination));
      end
  end
`endif

`ifndef PLACEHOLDER_CORE
  // +trace_down prints the packetizer's counts of destinations declared down and slots dropped
  initial begin
    if ($test$plusargs("trace_down"))
      forever begin
        @(posedge dut.clk_core);
        if (dut.core.packetizer_count[0][pkt_pkg::CNT_DOWN_BY_RESENDS] != '0 ||
            dut.core.packetizer_count[0][pkt_pkg::CNT_DOWN_BY_CREDIT_WAIT] != '0 ||
            dut.core.packetizer_count[0][pkt_pkg::CNT_SLOTS_DROPPED_DOWN] != '0 ||
            dut.core.packetizer_count[0][pkt_pkg::CNT_FRAGMENTS_DROPPED_DOWN] != '0)
          tb_note($sformatf("packetizer: down by resends %0d, by credit wait %0d, slots dropped %0d, fragments dropped %0d",
                            dut.core.packetizer_count[0][pkt_pkg::CNT_DOWN_BY_RESENDS],
                            dut.core.packetizer_count[0][pkt_pkg::CNT_DOWN_BY_CREDIT_WAIT],
                            dut.core.packetizer_count[0][pkt_pkg::CNT_SLOTS_DROPPED_DOWN],
                            dut.core.packetizer_count[0][pkt_pkg::CNT_FRAGMENTS_DROPPED_DOWN]));
      end
  end
`endif

`ifndef PLACEHOLDER_CORE
  // +trace_credit=N also prints the FIFO write side of links 0 and 1 at each edge of the link_l reset
  task automatic print_fifo_state(input string edge_name);
    if (tb_get("trace_credit") > 0)
      tb_note($sformatf("%s: fifo 0 pointer %0d committed %0d published %0d words %0d seq %0d, fifo 1 pointer %0d committed %0d published %0d words %0d seq %0d",
                        edge_name, dut.core.links[0].link_unit.fifo[0].pointer, dut.core.links[0].link_unit.fifo[0].committed,
                        dut.core.links[0].link_unit.fifo[0].published, dut.core.links[0].link_unit.kept[0].committed_words,
                        dut.core.links[0].link_unit.kept[0].expected_seq,
                        dut.core.links[1].link_unit.fifo[0].pointer, dut.core.links[1].link_unit.fifo[0].committed,
                        dut.core.links[1].link_unit.fifo[0].published, dut.core.links[1].link_unit.kept[0].committed_words,
                        dut.core.links[1].link_unit.kept[0].expected_seq));
  endtask

  always @(posedge rst_link_l) print_fifo_state("rst_link_l rises");
  always @(negedge rst_link_l) print_fifo_state("rst_link_l falls");
`endif

`ifdef TRACE_LATENCY
  // +trace_latency follows every fragment through the design: its commit on the link, the head of its
  // fifo, the packer, its slot, ALLOC, SEND and the wire (in the harness), and samples the fifo levels,
  // the link credit hold and the packer state
  bit trace_on, trace_active;
  initial trace_on = $test$plusargs("trace_latency");

  for (genvar link = 0; link < 8; link++) begin : trace_links
    logic [31:0] header_event = '0;
    logic [9:0]  committed_before = '0;

    always @(posedge dut.core.links[link].link_unit.clk_link) begin
      if (trace_on) begin
        if (dut.core.links[link].link_unit.write_enable &&
            dut.core.links[link].link_unit.write_address == dut.core.links[link].link_unit.fifo_voted.committed[8:0])
          header_event <= dut.core.links[link].link_unit.word_reg[31:0];
        if (dut.core.links[link].link_unit.fifo_voted.committed != committed_before &&
            !dut.core.links[link].link_unit.rst_link[0])
          tb_trace(1, link, int'(header_event), 0, $realtime);
        committed_before <= dut.core.links[link].link_unit.fifo_voted.committed;
      end
    end
  end

  int          trace_words_left [8];
  bit          trace_head_seen [8];
  logic [31:0] trace_event [8];
  int          trace_chunk_next [int];
  int          trace_link_slot [8];
  bit          trace_enqueue_before;
  longint      trace_pack_clocks [16];
  longint      trace_path_clocks [8];
  longint      trace_core_clocks, trace_hold_clocks, trace_fragments, trace_words;
  real         trace_level_sum, trace_level_peak, trace_ready_peak, trace_samples;
  real         trace_n_sum, trace_n_peak, trace_hold_in_window, trace_clocks_in_window;

  always @(posedge dut.core.clk_core) begin
    if (trace_active) begin
      // fifo head, header taken and last word taken by the packer
      for (int link = 0; link < 8; link++) begin
        logic valid, ready;
        logic [63:0] word;
        valid = dut.core.fragment_valid[link][0];
        ready = dut.core.fragment_ready[link][0];
        word = dut.core.fragment_data[link][63:0];
        if (valid && trace_words_left[link] == 0 && !trace_head_seen[link]) begin
          trace_head_seen[link] = 1'b1;
          tb_trace(2, link, int'(word[31:0]), 0, $realtime);
        end
        if (valid && ready) begin
          if (trace_words_left[link] == 0) begin
            trace_event[link] = word[31:0];
            trace_words_left[link] = (int'(word[47:32]) + 7) / 8;
            trace_head_seen[link] = 1'b0;
            tb_trace(3, link, int'(word[31:0]), 0, $realtime);
            trace_fragments++;
            trace_words += longint'(trace_words_left[link]) + 1;
            if (trace_words_left[link] == 0) tb_trace(4, link, int'(word[31:0]), 0, $realtime);
          end else begin
            trace_words_left[link]--;
            if (trace_words_left[link] == 0) tb_trace(4, link, int'(trace_event[link]), 0, $realtime);
          end
        end
      end

      // slot writes, the chunk that holds the last word of a fragment
      if (dut.core.write_valid[0] && dut.core.write_ready[0]) begin
        int slot, word;
        logic [63:0] data;
        slot = int'(dut.core.write_address[19:5]);
        word = int'(dut.core.write_address[4:0]);
        data = dut.core.write_data[63:0];
        if (word == 0 || (trace_chunk_next.exists(slot) && trace_chunk_next[slot] == word)) begin
          trace_chunk_next[slot] = word + 1 + (int'(data[55:48]) + 7) / 8;
          trace_link_slot[data[58:56]] = slot;
          if (data[59]) tb_trace(5, int'(data[58:56]), int'(data[31:0]), slot, $realtime);
        end
      end

      // a slot close starts on the path
      if (dut.core.packetizer.copy_a.voted.op == pkt_pkg::OP_ENQUEUE &&
          dut.core.packetizer.copy_a.voted.path == pkt_pkg::PATH_LINK_DATA) begin
        if (!trace_enqueue_before)
          tb_trace(6, 0, 0, trace_link_slot[dut.core.packetizer.copy_a.voted.op_link], $realtime);
        trace_enqueue_before = 1'b1;
      end else begin
        trace_enqueue_before = 1'b0;
      end

      // ALLOC and first SEND of a slot
      if (dut.core.request_valid[0] && dut.core.request_ready[0] && dut.core.request_descriptor[0])
        tb_trace(7, 0, 0, int'(dut.core.request_descriptor[49:35]), $realtime);
      if (dut.core.command_valid[0] && dut.core.command_ready[0] && !dut.core.command_word[72 + 28])
        tb_trace(8, 0, int'(dut.core.command_word[72 +: 12]), int'(dut.core.command_word[49:35]), $realtime);

      // occupancy of the packer and the path
      trace_core_clocks++;
      trace_pack_clocks[int'(dut.core.packetizer.copy_a.voted.pack)]++;
      if (dut.core.packetizer.copy_a.voted.path != pkt_pkg::PATH_IDLE)
        trace_path_clocks[int'(dut.core.packetizer.copy_a.voted.op)]++;
      if (dut.core.credit_hold[0]) begin
        trace_hold_clocks++;
        trace_hold_in_window += 1.0;
      end
      trace_clocks_in_window += 1.0;
    end
  end

  // levels every microsecond, a line every 20 us
  initial begin
    real level, peak, count;
    int  window;
    wait (trace_on);
    window = 0;
    forever begin
      wait_us(1);
      trace_active = tb_get("traffic") != 0.0;
      if (!trace_active) continue;
      level = 0.0;
      peak = 0.0;
      for (int link = 0; link < 8; link++) begin
        level += real'(dut.core.fragment_level[link][0]);
        if (real'(dut.core.fragment_level[link][0]) > peak) peak = real'(dut.core.fragment_level[link][0]);
      end
      count = real'(dut.core.ready_slots[0]) + real'($countones(dut.core.packetizer.copy_a.voted.open_valid)) +
              level / 32.0;
      trace_level_sum += level;
      trace_n_sum += count;
      trace_samples += 1.0;
      if (peak > trace_level_peak) trace_level_peak = peak;
      if (count > trace_n_peak) trace_n_peak = count;
      if (real'(dut.core.ready_slots[0]) > trace_ready_peak) trace_ready_peak = real'(dut.core.ready_slots[0]);
      if (++window == 20) begin
        tb_note($sformatf("trace: fifo words %0.0f (largest link %0.0f), READY_SLOTS %0d, open slots %0d, N %0.1f, credit held %0.1f %% of the last 20 us",
                          level, peak, dut.core.ready_slots[0], $countones(dut.core.packetizer.copy_a.voted.open_valid),
                          count, 100.0 * trace_hold_in_window / (trace_clocks_in_window > 0.0 ? trace_clocks_in_window : 1.0)));
        trace_hold_in_window = 0.0;
        trace_clocks_in_window = 0.0;
        window = 0;
      end
    end
  end

  final begin
    if (trace_on && trace_core_clocks > 0) begin
      string line;
      $display("trace: %0d core clocks with traffic, credit held in %0.1f %%", trace_core_clocks,
               100.0 * real'(trace_hold_clocks) / real'(trace_core_clocks));
      $display("trace: %0d fragments and %0d fifo words taken by the packer, %0.1f core clocks a fragment, %0.2f words a clock",
               trace_fragments, trace_words, real'(trace_core_clocks) / real'(trace_fragments),
               real'(trace_words) / real'(trace_core_clocks));
      $display("trace: fifo words mean %0.1f over eight links, largest on one link %0.0f; N mean %0.1f, largest %0.1f; READY_SLOTS largest %0.0f",
               trace_level_sum / trace_samples, trace_level_peak, trace_n_sum / trace_samples, trace_n_peak,
               trace_ready_peak);
      line = "trace: packer clocks by state:";
      for (int state = 0; state < 12; state++) begin
        pkt_pkg::pack_state_t pack;
        pack = pkt_pkg::pack_state_t'(state);
        line = {line, $sformatf(" %s %0.1f %%", pack.name(),
                                100.0 * real'(trace_pack_clocks[state]) / real'(trace_core_clocks))};
      end
      $display("%s", line);
      line = "trace: path busy clocks by operation:";
      for (int op = 0; op < 7; op++) begin
        pkt_pkg::op_t operation;
        operation = pkt_pkg::op_t'(op);
        line = {line, $sformatf(" %s %0.1f %%", operation.name(),
                                100.0 * real'(trace_path_clocks[op]) / real'(trace_core_clocks))};
      end
      $display("%s", line);
    end
  end
`endif

  // the model keeps pace with the simulation
  always #(US / 4.0) tb_tick($realtime);

  // nothing on the rgmii transmit pins while the tx domain is in reset, from the third clock on, because the
  // port takes its reset at a clock edge and the output register needs one more
  int tx_reset_clocks = 0;

  always @(posedge dut.clk_tx) begin
    if (rst_tx && tx_reset_clocks >= 2 && rgmii_tx_ctl !== 4'b0000)
      tb_check(0, "rgmii transmit active while the tx domain is in reset");
    tx_reset_clocks <= !rst_tx ? 0 : tx_reset_clocks < 3 ? tx_reset_clocks + 1 : tx_reset_clocks;
  end

  // spi master, mode 0, MISO seen through the assumed 7 ns pin delay
  real  spi_half_ps = 50000.0;
  logic spi_miso_seen;
  assign #(7000) spi_miso_seen = spi_miso;

  task automatic spi_transfer(input logic [63:0] out_bits, output logic [63:0] in_bits);
    spi_cs_n = 1'b0;
    #(60000);
    for (int i = 63; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(spi_half_ps);
      spi_sck = 1'b1;
      in_bits[i] = spi_miso_seen;
      #(spi_half_ps);
      spi_sck = 1'b0;
    end
    #(60000);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(110000);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] in_bits;
    spi_transfer({8'h02, address, data, 8'h00}, in_bits);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] in_bits;
    spi_transfer({8'h03, address, 8'h00, 32'h0}, in_bits);
    if (in_bits[63:32] !== 32'h0) tb_check(0, $sformatf("MISO not zero before the read data of %04x", address));
    data = in_bits[31:0];
  endtask

  task automatic wait_us(input real time_us);
    #(time_us * US);
  endtask

  // registers
  localparam logic [15:0] ID = 16'h0000, VERSION = 16'h0001, CONTROL = 16'h0002, STATUS = 16'h0003;
  localparam logic [15:0] RESET_STATUS = 16'h0004, ACCESS_STATUS = 16'h0005;
  localparam logic [15:0] NODE_ID = 16'h0010, MAC_PREFIX = 16'h0012, SOURCE_MAC_HIGH = 16'h0013;
  localparam logic [15:0] SOURCE_MAC_LOW = 16'h0014;

  logic [31:0] control_value = 32'h0;

  // the configuration that the control network writes before it enables traffic, every field at its
  // specified reset value except the node id and the mac addresses
  task automatic configure(input int node);
    logic [31:0] prefix;
    prefix = 32'(longint'(tb_get("mac_prefix")));
    spi_write(NODE_ID, 32'(node));
    spi_write(MAC_PREFIX, prefix);
    spi_write(SOURCE_MAC_HIGH, {16'h0, prefix[31:16]});
    spi_write(SOURCE_MAC_LOW, {prefix[15:0], 16'(node)});
    for (int i = 0; i < int'(tb_get("config_count")); i++)
      spi_write(16'(int'(tb_get($sformatf("config_address %0d", i)))),
                32'(longint'(tb_get($sformatf("config_value %0d", i)))));
  endtask

  task automatic traffic_enable(input bit enable);
    control_value[0] = enable;
    spi_write(CONTROL, control_value);
  endtask

  task automatic reset_domains(input logic [9:0] domains);
    spi_write(CONTROL, control_value | {6'h0, domains, 16'h0});
  endtask

  // waits for the plls, the table walks, the sram walk, word lock and the ports
  task automatic wait_ready(input real limit_us, input logic [31:0] mask, output bit ready);
    logic [31:0] status, last;
    real start;
    start = $realtime;
    ready = 0;
    last = 32'hFFFF_FFFF;
    while (!ready && $realtime - start < limit_us * US) begin
      spi_read(STATUS, status);
      ready = (status & mask) == mask;
      if (status != last) tb_note($sformatf("STATUS %08x", status));
      last = status;
      if (!ready) wait_us(50);
    end
  endtask

  // cases
  string case_name;
  string plant_name;
  real   setting;
  int    seed;
  int    failures;
  bit    ready;
  logic [31:0] value;

  task automatic drain(input real limit_us);
    real start;
    tb_set("traffic", 0);
    start = $realtime;
    while ($realtime - start < limit_us * US && tb_get("missing") > 0) wait_us(20);
  endtask

  task automatic case_placeholder_loopback();
    // the placeholder core returns each data lane on its credit lane with no delay training,
    // so every lane is put in the middle of the eye of the fixed sampling point
    for (int link = 0; link < 8; link++) tb_set($sformatf("lane_phase_ps %0d", link), 833.0);
    tb_set("loopback", 1);
    tb_set("traffic", 1);
    tb_set("check_delivery", 0);
    wait (rst_n && !rst_link_l && !rst_link_r);
    wait_us(40);
    for (int link = 0; link < 8; link++)
      tb_check(tb_get($sformatf("loopback_fragments %0d", link)) > 0,
               $sformatf("link %0d characters return through the loopback", link));
  endtask

  // counters against what the models saw, after the traffic has drained
  localparam logic [15:0] LINK_COUNTERS = 16'h0100, PORT_COUNTERS = 16'h0200;
  localparam logic [15:0] DATA_ALLOCATED = 16'h0300, DATA_RESENT = 16'h0301, ACKS_ACCEPTED = 16'h0302;
  localparam logic [15:0] ACKS_STALE = 16'h0303, TAGS_IN_USE = 16'h0317, SLOTS_IN_USE = 16'h0318;
  localparam int SLOTS_IDLE = 5;

  task automatic expect_register(input logic [15:0] address, input longint expected, input string name);
    spi_read(address, value);
    tb_check(value == 32'(expected), $sformatf("%s (%04x) reads %0d, the models saw %0d", name, address, value,
                                               expected));
  endtask

  // counters are compared as differences from the start of traffic, so power-on is left out
  localparam int SNAPSHOTS = 8 * 2 + 4 * 4 + 3;
  logic [31:0] snapshot [SNAPSHOTS];
  real         seen_at_start [SNAPSHOTS];
  logic [15:0] snapshot_address [SNAPSHOTS];
  string       snapshot_name [SNAPSHOTS];
  string       snapshot_key [SNAPSHOTS];

  initial begin
    int index;
    index = 0;
    for (int link = 0; link < 8; link++) begin
      snapshot_address[index] = LINK_COUNTERS + 16'(16 * link);
      snapshot_name[index] = $sformatf("link %0d FRAGMENTS", link);
      snapshot_key[index++] = $sformatf("committed %0d", link);
      snapshot_address[index] = LINK_COUNTERS + 16'(16 * link + 3);
      snapshot_name[index] = $sformatf("link %0d REPLAYS", link);
      snapshot_key[index++] = $sformatf("replay_count %0d", link);
    end
    for (int port = 0; port < 4; port++) begin
      snapshot_address[index] = PORT_COUNTERS + 16'(16 * port);
      snapshot_name[index] = $sformatf("port %0d DATA_FRAMES_SENT", port);
      snapshot_key[index++] = $sformatf("data_frames %0d", port);
      snapshot_address[index] = PORT_COUNTERS + 16'(16 * port + 1);
      snapshot_name[index] = $sformatf("port %0d CONTROL_FRAMES_SENT", port);
      snapshot_key[index++] = $sformatf("control_frames %0d", port);
      snapshot_address[index] = PORT_COUNTERS + 16'(16 * port + 4);
      snapshot_name[index] = $sformatf("port %0d FRAMES_RECEIVED", port);
      snapshot_key[index++] = $sformatf("good_frames %0d", port);
      snapshot_address[index] = PORT_COUNTERS + 16'(16 * port + 5);
      snapshot_name[index] = $sformatf("port %0d FCS_ERRORS", port);
      snapshot_key[index++] = $sformatf("corrupted %0d", port);
    end
    snapshot_address[index] = DATA_ALLOCATED;
    snapshot_name[index] = "DATA_ALLOCATED";
    snapshot_key[index++] = "data_first";
    snapshot_address[index] = DATA_RESENT;
    snapshot_name[index] = "DATA_RESENT";
    snapshot_key[index++] = "data_resent";
    snapshot_address[index] = ACKS_ACCEPTED;
    snapshot_name[index] = "ACKS_ACCEPTED";
    snapshot_key[index++] = "data_first";
  end

  // the phys hold their received frames while counters are read, so both sides count the same frames
  task automatic hold_network(input bit hold);
    for (int port = 0; port < 4; port++) tb_set($sformatf("rx_hold %0d", port), hold);
    if (hold) wait_us(30);
  endtask

  // The nic keeps sending HELLO probes to the node ids that never answer, one every 4 us over the four
  // ports, also while the network is held. A counter read is therefore repeated until the models saw no
  // frame end while it was in flight, so that the register and the models count the same frames.
  task automatic read_counter(input int index, output logic [31:0] counted, output real seen);
    real earlier;
    for (int attempt = 0; attempt < 8; attempt++) begin
      earlier = tb_get(snapshot_key[index]);
      spi_read(snapshot_address[index], counted);
      seen = tb_get(snapshot_key[index]);
      if (seen == earlier) return;
      tb_note($sformatf("%s read again, %0.0f frames ended during the read", snapshot_name[index], seen - earlier));
    end
    tb_check(0, $sformatf("%s changed during 8 reads in a row", snapshot_name[index]));
  endtask

  task automatic take_snapshot();
    hold_network(1);
    for (int i = 0; i < SNAPSHOTS; i++) read_counter(i, snapshot[i], seen_at_start[i]);
    hold_network(0);
  endtask

  // A core or tag reset empties the ACK and request fifos, and a frame written into one of them at that time is
  // counted in RECEIVE_OVERFLOWS instead of FRAMES_RECEIVED. Such a case sets the overflows that it allows on
  // each port, which stays at -1 otherwise.
  int          overflows_allowed [4] = '{default: -1};
  logic [31:0] overflows_before [4];

  task automatic check_counters(input bit links, input bit ports, input bit transport);
    longint      counted, seen, overflows;
    real         seen_now;
    int          port;
    logic [31:0] overflows_now;
    hold_network(1);
    for (int i = 0; i < SNAPSHOTS; i++) begin
      if (i < 16 && !links || i >= 16 && i < 32 && !ports || i >= 32 && !transport) continue;
      read_counter(i, value, seen_now);
      counted = longint'(value - snapshot[i]);
      seen = longint'(seen_now - seen_at_start[i]);
      if (i < 16 && i % 2 == 1) begin
        seen = (seen % 256 + 256) % 256;
        counted = counted % 256;
      end
      port = (i - 16) / 4;
      if (i >= 16 && i < 32 && i % 4 == 2 && overflows_allowed[port] >= 0) begin
        spi_read(PORT_COUNTERS + 16'(16 * port + 9), overflows_now);
        overflows = longint'(overflows_now - overflows_before[port]);
        tb_note($sformatf("port %0d RECEIVE_OVERFLOWS rose by %0d, %0d frames were received while its fifos emptied",
                          port, overflows, overflows_allowed[port]));
        tb_check(overflows <= overflows_allowed[port],
                 $sformatf("port %0d RECEIVE_OVERFLOWS rose by more than the frames received while its fifos emptied",
                           port));
        tb_check(counted + overflows == seen,
                 $sformatf("%s (%04x) rose by %0d and RECEIVE_OVERFLOWS by %0d during the case, the models saw %0d",
                           snapshot_name[i], snapshot_address[i], counted, overflows, seen));
        continue;
      end
      tb_check(counted == seen, $sformatf("%s (%04x) rose by %0d during the case, the models saw %0d",
                                          snapshot_name[i], snapshot_address[i], counted, seen));
    end
    // SLOTS_IN_USE includes the four slots that the allocator offers and the one in the packetizer's
    // input register, so it reads 5 once every slot has been sent and acknowledged
    if (transport) begin
`ifndef PLACEHOLDER_CORE
      // planted fault: one slot never freed
      if (tb_get("plant_slot_leak") != 0.0)
        force dut.core.slots_in_use = {3{16'(SLOTS_IDLE + 1)}};
`endif
      expect_register(TAGS_IN_USE, 0, "TAGS_IN_USE after the drain");
      expect_register(SLOTS_IN_USE, SLOTS_IDLE, "SLOTS_IN_USE after the drain");
    end
    hold_network(0);
  endtask

  // power-on, configuration and traffic on every link and port
  task automatic start_traffic();
    configure(1023);
    wait_ready(12000, 32'h000F_FF1F, ready);
    tb_check(ready, "plls locked, walks done, sram initialised, word lock on every link, every port up");
    spi_read(ID, value);
    tb_check(value == 32'h524E_4943, $sformatf("ID reads %08x", value));

    // traffic starts once every farm node has answered the nic's probe, because slots of a pair in
    // resynchronisation wait on its wait list and are not covered by the latency bound
    while (tb_get("farm_synced") < tb_get("farm_nodes") && $realtime < tb_get("sync_limit_us") * US) wait_us(20);
    tb_check(tb_get("farm_synced") == tb_get("farm_nodes"), $sformatf("%0.0f of %0.0f farm nodes resynchronised",
                                                                      tb_get("farm_synced"), tb_get("farm_nodes")));
    tb_note("farm resynchronised");
    take_snapshot();
    traffic_enable(1);
    tb_set("traffic", 1);
  endtask

  // the transport counters after the drain, printed for the run record
  string transport_names [29] = '{"DATA_ALLOCATED", "DATA_RESENT", "ACKS_ACCEPTED", "ACKS_STALE", "EXPIRIES",
                                 "DOWN_BY_RESENDS", "DOWN_BY_CREDIT_WAIT", "SLOTS_DROPPED_DOWN", "PACKETS_RETIRED",
                                 "FRAGMENTS_DROPPED_DOWN", "FRAGMENTS_UNASSIGNED", "ASSIGN_PARTIAL", "CAP_WAITS",
                                 "REQUESTS_DELIVERED", "REQUESTS_DUPLICATE", "REQUESTS_BEYOND",
                                 "REQUESTS_QUEUE_FULL", "REQUESTS_UNKNOWN", "PAIR_RESTARTS", "HELLO_SENT",
                                 "HELLO_RECEIVED", "NAK_RECEIVED", "TRANSPORT_RESTARTS", "TAGS_IN_USE",
                                 "SLOTS_IN_USE", "READY_SLOTS", "SLOTS_DROPPED_RESTART", "REQUESTS_STALE",
                                 "REQUESTS_RESYNC_DROPPED"};

  task automatic print_transport_counters();
    string line;
    line = "transport counters:";
    for (int i = 0; i < 29; i++) begin
      spi_read(16'h0300 + 16'(i), value);
      if (value != 0) line = {line, $sformatf(" %s %0d", transport_names[i], value)};
    end
    tb_note(line);
  endtask

  task automatic finish_traffic(input bit links, input bit ports, input bit transport);
    drain(tb_get("drain_us"));
    wait_us(200);
    check_counters(links, ports, transport);
    print_transport_counters();
  endtask

  // release time of each domain reset; a held phy starts its frame in the first receive clock after it
  real reset_released [10] = '{default: 0.0};

  always @(negedge rst_core) reset_released[0] = $realtime;
  always @(negedge rst_tag) reset_released[1] = $realtime;
  always @(negedge rst_sram) reset_released[2] = $realtime;
  always @(negedge rst_link_l) reset_released[3] = $realtime;
  always @(negedge rst_link_r) reset_released[4] = $realtime;
  always @(negedge rst_tx) reset_released[5] = $realtime;

  for (genvar port = 0; port < 4; port++) begin : rx_releases
    always @(negedge rst_rx[port]) begin
      reset_released[6 + port] = $realtime;
      if (tb_get($sformatf("rx_release_on_reset %0d", port)) != 0.0) begin
        tb_set($sformatf("rx_release_on_reset %0d", port), 0);
        tb_set($sformatf("rx_hold %0d", port), 0);
      end
    end
  end

`ifndef PLACEHOLDER_CORE
  // a resend without a first send is excused only for a record that a tx reset emptied from its transmit fifo,
  // so the harness is told the tx resets and the DATA first sends that each fifo took or aborted
  int          record_word [4] = '{default: 0};
  logic [63:0] record_head [4], record_first [4], record_second [4];

  always @(posedge rst_tx) tb_set("tx_reset", 1);
  always @(negedge rst_tx) tb_set("tx_reset", 0);

  for (genvar port = 0; port < 4; port++) begin : first_sends
    always @(posedge dut.clk_core) begin
      if (majority(dut.core.record_commit[port]) || majority(dut.core.record_abort[port])) begin
        if (record_word[port] >= 3 && record_head[port][19:18] == 2'd0 && !record_first[port][14])
          tb_set(majority(dut.core.record_commit[port]) ? "first_committed" : "first_aborted",
                 real'({record_first[port][39:32], record_first[port][47:40]}) * 4294967296.0 +
                 real'({record_first[port][55:48], record_second[port][7:0], record_second[port][15:8],
                        record_second[port][23:16]}));
        record_word[port] = 0;
      end
      if (majority(dut.core.record_valid[port])) begin
        case (record_word[port])
          0: record_head[port] = dut.core.record_data[63:0];
          1: record_first[port] = dut.core.record_data[63:0];
          2: record_second[port] = dut.core.record_data[63:0];
          default: ;
        endcase
        record_word[port]++;
      end
    end
  end

  // planted fault: a port drops its ready for two clocks under a DATA first send outside any reset, so the
  // buffer manager aborts the record and the frame is first seen as a resend
  task automatic plant_first_send_lost();
    int              port;
    logic [3:0][2:0] ready_planted;
    wait_us(20);
    port = -1;
    while (port < 0) begin
      @(posedge dut.clk_core);
      for (int index = 0; index < 4; index++)
        if (record_word[index] == 3 && record_head[index][19:18] == 2'd0 && !record_first[index][14]) port = index;
    end
    tb_note($sformatf("planted: port %0d not ready under a DATA first send", port));
    ready_planted = dut.core.record_ready;
    ready_planted[port] = '0;
    force dut.core.record_ready = ready_planted;
    repeat (2) @(posedge dut.clk_core);
    release dut.core.record_ready;
  endtask
`endif

  // a domain reset in mid-traffic; the pin-level access of the domain is offered in its first clock after
  // the release (a received frame for rx, an SPI access for core and tag)
  task automatic reset_in_traffic(input int domain);
    int  port;
    real started;
    wait_us(tb_get("traffic_us") / 2.0);
    if (domain >= 6) begin
      port = domain - 6;
      tb_set($sformatf("rx_hold %0d", port), 1);
      tb_set($sformatf("rx_release_on_reset %0d", port), 1);
    end

    // the request pulse can end before the SPI transfer does, so the release is recorded by its own process
    started = $realtime;
    tb_set("cut_from_ps", started);
    tb_set("cut_until_ps", started + 100.0 * US);
    reset_domains(10'(1 << domain));
    while (reset_released[domain] < started) wait_us(0.05);
    tb_set("cut_until_ps", $realtime + 20.0 * US);
    if (domain <= 1) begin
      spi_read(STATUS, value);
      tb_check(value[2:0] == 3'b111, "STATUS served right after a transport restart");
    end
    wait_us(tb_get("traffic_us") / 2.0);
  endtask

  task automatic case_smoke();
    start_traffic();
    wait_us(tb_get("traffic_us"));
    finish_traffic(1, 1, 1);
  endtask

  task automatic case_link_crc();
    start_traffic();
    for (int link = 0; link < 8; link++) tb_set($sformatf("lane_code_error_rate %0d", link), 2.0e-4);
    wait_us(tb_get("traffic_us"));
    for (int link = 0; link < 8; link++) tb_set($sformatf("lane_code_error_rate %0d", link), 0.0);
    finish_traffic(0, 1, 1);
  endtask

  task automatic case_link_crc_busy();
    real replays;
    start_traffic();
    wait_us(60);
    replays = tb_get("replay_count 2");
    tb_set("lane_corrupt_payload 2", 1);
    wait_us(tb_get("traffic_us"));
    tb_check(tb_get("replay_count 2") == replays + 1, $sformatf("one crc error raised the replay count %0.0f times",
                                                              tb_get("replay_count 2") - replays));
    finish_traffic(1, 1, 1);
  endtask

  task automatic case_link_recovery();
    start_traffic();
    wait_us(50);
    tb_set("lane_drop 1", 3.0 * US);
    wait_us(30);
    tb_set("lane_corrupt_start 5", 1);
    wait_us(tb_get("traffic_us"));

    // the dropped lane loses word lock, and training may take up to 11.7 ms
    wait_ready(tb_get("relock_limit_us"), 32'h0000_FF00, ready);
    tb_check(ready, "word lock on every link again after the dropped lane");
    wait_us(tb_get("traffic_us") / 2.0);
    for (int link = 0; link < 8; link++)
      tb_check(tb_get($sformatf("link_locked %0d", link)) != 0, $sformatf("link %0d carries credit again", link));
    finish_traffic(0, 1, 1);
  endtask

  task automatic case_network_faults();
    start_traffic();
    wait_us(tb_get("traffic_us"));
    finish_traffic(1, 1, 0);
  endtask

  // Every held ACK comes after the resend of its packet, and the resends of one scan pass follow each other
  // with no ACK between them. RESEND_LIMIT resends without an ACK declare the node down, so fewer ACKs than
  // that are held.
  // the burst form holds every ACK of node 2 for the same 60 us, which a healthy node must survive
  task automatic case_late_ack(input bit burst);
    start_traffic();
    wait_us(40);
    tb_set("hold_acks_node", 2);
    tb_set("hold_acks_ps", 250.0 * US);
    tb_set("hold_acks_max", burst || tb_get("plant_hold_all_acks") != 0 ? 1.0e9 : 12.0);
    tb_set("hold_acks_until_ps", $realtime + 60.0 * US);
    wait_us(tb_get("traffic_us"));
    finish_traffic(1, 1, 0);
    tb_check(tb_get("acks_held") > 0, "ACKs were held past the resend of their packets");
    tb_check(tb_get("data_resent") >= tb_get("acks_held"),
             $sformatf("%0.0f resends for %0.0f held ACKs", tb_get("data_resent"), tb_get("acks_held")));
    spi_read(16'h0305, value);
    tb_check(value == 0, $sformatf("DOWN_BY_RESENDS reads %0d after %0.0f ACKs of a healthy node held 250 us",
                                   value, tb_get("acks_held")));
    spi_read(ACKS_STALE, value);
    tb_check(value > 0, $sformatf("ACKS_STALE reads %0d after the late ACKs", value));
    spi_read(ACKS_ACCEPTED, value);
    tb_check(value == 32'(longint'(tb_get("data_first"))), $sformatf("ACKS_ACCEPTED reads %0d for %0.0f packets",
                                                                     value, tb_get("data_first")));
  endtask

  // the frames that a phy started while a core or tag reset emptied the fifos, and the one in reception when it
  // came (planted fault: that one left out)
  task automatic reader_reset_frames();
    real started [4];
    @(posedge rst_core or posedge rst_tag);
    for (int port = 0; port < 4; port++) started[port] = tb_get($sformatf("injected %0d", port));
    wait (!rst_core && !rst_tag);
    wait_us(0.2);
    for (int port = 0; port < 4; port++)
      overflows_allowed[port] = int'(tb_get($sformatf("injected %0d", port)) - started[port]) +
                                (tb_get("plant_overflow_window") != 0 ? 0 : 1);
  endtask

  task automatic case_reset(input int domain);
    real from;
    start_traffic();
`ifndef PLACEHOLDER_CORE
    if (tb_get("plant_first_send_lost") != 0) fork plant_first_send_lost(); join_none
`endif
    if (domain <= 1) begin
      for (int port = 0; port < 4; port++) read_port(port, 9, overflows_before[port]);
      fork reader_reset_frames(); join_none
    end
    from = $realtime;
    reset_in_traffic(domain);

    // a link reset loses word lock, and the fragments cut by it reach the fifo only through the replay
    // that follows the next word lock
    if ((domain == 3 || domain == 4) && tb_get("plant_no_relock_wait") == 0) begin
      wait_ready(tb_get("relock_limit_us"), 32'h0000_FF00, ready);
      tb_check(ready, "word lock on every link again after the link reset");
      wait_us(tb_get("traffic_us") / 2.0);
    end

    // a transport restart may lose what the nic held, and counts it
    if (domain <= 1) begin
      tb_set("lost_from", from);
      tb_set("mark_lost", 1);
    end
    // lost records are resent, so first sends seen on the wire can be fewer than DATA_ALLOCATED
    finish_traffic(0, domain < 5, domain > 1 && domain != 5);

    // the tx reset zeroed the transmit counts, and a record cut by it is dropped whole, so every later record
    // starts at its head
    if (domain == 5)
      for (int port = 0; port < 4; port++) begin
        read_port(port, 2, value);
        tb_check(value == 0, $sformatf("port %0d FRAMES_ABORTED reads %0d after the tx reset", port, value));
        read_port(port, 3, value);
        tb_check(value == 0, $sformatf("port %0d RECORD_FLUSHES reads %0d after the tx reset", port, value));
      end
  endtask

  task automatic case_lost_phy_clock();
    start_traffic();
    wait_us(60);
    tb_set("rx_clock 1", 0);
    wait_us(80);
    spi_read(STATUS, value);
    tb_check(value[21] == 1'b0, "receive clock 1 reported absent");
    tb_set("rx_clock 1", 1);
    wait_us(tb_get("traffic_us"));
    spi_read(STATUS, value);
    tb_check(value[21] == 1'b1 && value[17] == 1'b1, "port 1 up again without a reset");
    finish_traffic(1, 1, 0);
  endtask

  // a farm node that restarts, goes silent or stops granting credit loses only its own counted packets
  task automatic case_farm_node(input string what, input int node);
    real         from;
    logic [31:0] restarts;
    string       firsts [2] = '{"restart_first_data_ps", "restart_first_ack_ps"};
    string       first [2];
    if (what == "restart") tb_set("restart_node", node);
    start_traffic();
    wait_us(60);
    if (what == "restart") spi_read(16'h0312, restarts);
    from = $realtime;
    case (what)
      "restart": begin
        tb_set("restart_from_ps", from);
        tb_set($sformatf("farm_restart %0d", node), 1);
      end
      "silent": begin
        // a packet's seventeenth timeout (TIMEOUT 50 us, plus up to a scan pass each) must come before the
        // credit wait (2,000 us)
        spi_write(16'h0021, 32'd50);
        spi_write(16'h0023, 32'd2000);
        tb_set($sformatf("farm_path %0d", node), 0);
      end
      default: tb_set($sformatf("farm_grant %0d", node), 0);
    endcase
    wait_us(tb_get("traffic_us"));
    tb_set("traffic", 0);
    wait_us(1000);
    tb_set("lost_from", from - 100.0 * US);
    tb_set("lost_node", node);
    tb_set("mark_lost", 1);
    finish_traffic(1, 0, 0);
    case (what)
      "restart": begin
        // the node's new session restarts the nic's window, and the nic restarts and raises its own direction
        spi_read(16'h0312, value);
        tb_check(value != restarts, $sformatf("PAIR_RESTARTS reads %0d after node %0d restarted at %0.1f us, %0d before",
                                              value, node, from / US, restarts));
        foreach (first[i]) first[i] = tb_get(firsts[i]) < 0 ? "never" : $sformatf("%0.1f us", tb_get(firsts[i]) / US);
        tb_note($sformatf("node %0d restarted at %0.1f us, first DATA of a later session %s, first ACK of its later session %s",
                          node, from / US, first[0], first[1]));
        tb_check(tb_get("restart_data_before") != 0 && tb_get("restart_data_new") > 0,
                 $sformatf("%0.0f first sends of DATA to node %0d after its restart under an incarnation later than %0.0f",
                           tb_get("restart_data_new"), node, tb_get("restart_data_before")));
        tb_check(tb_get("restart_data_zero") == 1,
                 $sformatf("%0.0f first sends of DATA to node %0d under the new session with sequence number 0 and SYN",
                           tb_get("restart_data_zero"), node));
        tb_check(tb_get("restart_requests_before") != 0 && tb_get("restart_acks_new") > 0,
                 $sformatf("%0.0f ACKs to node %0d after its restart for requests under an incarnation later than %0.0f",
                           tb_get("restart_acks_new"), node, tb_get("restart_requests_before")));
        expect_register(TAGS_IN_USE, 0, "TAGS_IN_USE after the drain");
        expect_register(SLOTS_IN_USE, SLOTS_IDLE, "SLOTS_IN_USE after the drain");
      end
      "silent": begin
        spi_read(16'h0305, value);
        tb_check(value >= 1, $sformatf("DOWN_BY_RESENDS reads %0d", value));
      end
      "credit": begin
        spi_read(16'h0306, value);
        tb_check(value >= 1, $sformatf("DOWN_BY_CREDIT_WAIT reads %0d", value));
      end
      default: ;
    endcase
  endtask

  // a phy that reports no link in the rgmii in-band status takes its port out of service
  task automatic case_phy_link_down();
    real frames_before;
    start_traffic();
    wait_us(40);
    tb_set("phy_link 2", 0);
    wait_us(20);
    spi_read(STATUS, value);
    tb_check(value[18] == 1'b0, $sformatf("port 2 not up while its phy reports no link, STATUS %08x", value));
    frames_before = tb_get("data_frames 2");
    wait_us(tb_get("traffic_us"));

    // records already in the port fifo may still leave
    tb_check(tb_get("data_frames 2") <= frames_before + 2.0, $sformatf("%0.0f DATA frames sent on port 2 without link",
                                                                tb_get("data_frames 2") - frames_before));
    tb_set("phy_link 2", 1);
    wait_us(20);
    spi_read(STATUS, value);
    tb_check(value[18] == 1'b1, $sformatf("port 2 up again once its phy reports link, STATUS %08x", value));
    finish_traffic(1, 1, 0);
  endtask

  task automatic case_spi_registers();
    logic [31:0] expected [logic [15:0]];
    expected[ID] = 32'h524E_4943;
    expected[VERSION] = 32'h0001_0001;
    expected[CONTROL] = 32'h0;
    expected[ACCESS_STATUS] = 32'h0;
    expected[NODE_ID] = 32'h0;
    expected[16'h0011] = 32'h1;
    expected[MAC_PREFIX] = 32'h0200_0000;
    expected[SOURCE_MAC_HIGH] = 32'h0000_0200;
    expected[SOURCE_MAC_LOW] = 32'h0;
    expected[16'h0020] = 32'h0000_000A;
    expected[16'h0021] = 32'h0000_0096;
    expected[16'h0022] = 32'h0000_0010;
    expected[16'h0023] = 32'h0000_03E8;
    expected[16'h0024] = 32'h0000_0018;
    expected[16'h0025] = 32'h0000_0002;
    expected[16'h0026] = 32'h0000_03E8;
    expected[16'h0027] = 32'h0000_000F;
    expected[16'h0028] = 32'h0000_00FF;
    expected[16'h0029] = 32'h0000_03E8;
    expected[16'h0030] = 32'h0;
    expected[16'h0031] = 32'h0;
    wait_ready(12000, 32'h0000_0007, ready);
    foreach (expected[address]) begin
      spi_read(address, value);
      tb_check(value == expected[address], $sformatf("register %04x reads %08x after power-on, %08x expected", address,
                                                     value, expected[address]));
    end

    // writes and read-back at 10 MHz
    spi_write(16'h0020, 32'h0000_0007);
    spi_read(16'h0020, value);
    tb_check(value == 32'h7, $sformatf("FLUSH_TIME reads %08x after writing 7", value));
    spi_write(16'h0020, 32'h0000_000A);

    // a register of an rx domain held in reset by its missing clock is refused and reported
    tb_set("rx_clock 3", 0);
    wait_us(5);
    reset_domains(10'(1 << 9));
    wait_us(5);
    spi_read(PORT_COUNTERS + 16'h34, value);
    tb_check(value == 32'hBAD0_0009, $sformatf("FRAMES_RECEIVED of port 3 reads %08x while rx3 is in reset", value));
    spi_read(ACCESS_STATUS, value);
    tb_check(value[0] == 1'b1 && value[11:8] == 4'd9, $sformatf("ACCESS_STATUS reads %08x after the refused read", value));
    spi_write(ACCESS_STATUS, 32'h1);
    spi_read(ACCESS_STATUS, value);
    tb_check(value[0] == 1'b0, $sformatf("ACCESS_STATUS bit 0 cleared, reads %08x", value));
    tb_set("rx_clock 3", 1);
    wait_us(20);
    spi_read(PORT_COUNTERS + 16'h34, value);
    tb_check(value == 32'h0, $sformatf("FRAMES_RECEIVED of port 3 reads %08x once rx3 has its clock again", value));
    tb_set("check_delivery", 0);
  endtask

  // latency bound and small fault cases

  // the forwarded clocks, watched for a gap longer than one period
  bit  clock_watch;
  real clock_last [8];
  real clock_gap_worst [8];

  for (genvar link = 0; link < 8; link++) begin : clock_gaps
    always @(posedge lvds_clk_p[link]) begin
      if (clock_watch && clock_last[link] >= 0.0 && $realtime - clock_last[link] > clock_gap_worst[link])
        clock_gap_worst[link] = $realtime - clock_last[link];
      clock_last[link] = $realtime;
    end
  end

  // A credit word already on its way out when the reset rises may still end, so the lane counts as in
  // reset from 100 ns after the rise.
  bit lane_reset_watch;

  always @(posedge rst_link_l) begin
    #(100000.0);
    if (lane_reset_watch && rst_link_l) for (int link = 0; link < 4; link++) tb_set($sformatf("lane_in_reset %0d", link), 1);
  end

  always @(posedge rst_link_r) begin
    #(100000.0);
    if (lane_reset_watch && rst_link_r) for (int link = 4; link < 8; link++) tb_set($sformatf("lane_in_reset %0d", link), 1);
  end

  always @(negedge rst_link_l) for (int link = 0; link < 4; link++) tb_set($sformatf("lane_in_reset %0d", link), 0);

  // a link reset may cut the credit word that is on its way out
  always @(posedge rst_link_l) for (int link = 0; link < 4; link++) tb_set($sformatf("credit_cut_allowed %0d", link), 1);
  always @(posedge rst_link_r) for (int link = 4; link < 8; link++) tb_set($sformatf("credit_cut_allowed %0d", link), 1);
  always @(negedge rst_link_r) for (int link = 4; link < 8; link++) tb_set($sformatf("lane_in_reset %0d", link), 0);

  // power-on without word lock of the links, for the cases that need no fragments
  task automatic power_on(input logic [31:0] mask);
    tb_set("check_delivery", 0);
    configure(1023);
    wait_ready(3000, mask, ready);
    tb_check(ready, $sformatf("STATUS shows %08x after power-on", mask));
  endtask

  task automatic read_port(input int port, input int offset, output logic [31:0] counted);
    spi_read(PORT_COUNTERS + 16'(16 * port + offset), counted);
  endtask

  // the rated point with the 50 us bound on every first transmission
  task automatic case_rated_point();
    start_traffic();
    wait_us(tb_get("traffic_us"));
    finish_traffic(1, 1, 1);
    for (int node = 0; node < int'(tb_get("farm_nodes")); node++)
      tb_note($sformatf("node %0d: %0.0f fragments first sent, %0.0f over 50 us, worst %0.2f us", node,
                        tb_get($sformatf("node_fragments %0d", node)), tb_get($sformatf("node_over %0d", node)),
                        tb_get($sformatf("node_worst_us %0d", node))));
  endtask

  // node 1 gets no credit until about 200 slots wait for it, and node 0 must not wait behind them
  task automatic case_credit_return();
    real start;
    tb_set("farm_grant 1", 0);
    start_traffic();
    start = $realtime;
    while (tb_get("node_first_sends 1") < 512.0 && $realtime - start < 4000.0 * US) wait_us(20);
    tb_check(tb_get("node_first_sends 1") >= 512.0, $sformatf("node 1 used its first 512 credits (%0.0f first sends)",
                                                             tb_get("node_first_sends 1")));
    start = $realtime;
    value = 0;
    while (value < 32'(tb_get("withheld_slots")) && $realtime - start < 1500.0 * US) begin
      wait_us(20);
      spi_read(SLOTS_IN_USE, value);
    end
    tb_note($sformatf("credit of node 1 returned with SLOTS_IN_USE %0d", value));
    tb_check(value >= 32'(tb_get("withheld_slots")), $sformatf("slots waited for the credit of node 1, SLOTS_IN_USE %0d",
                                                               value));
    tb_check(tb_get("node_fragments 0") > 0 && tb_get("node_over 0") == 0,
             $sformatf("before the credit returned: %0.0f of %0.0f fragments to node 0 over 50 us, worst %0.2f us",
                       tb_get("node_over 0"), tb_get("node_fragments 0"), tb_get("node_worst_us 0")));

    // from here on the latency of node 0 is counted afresh
    tb_set("node_latency_clear", 1);
    tb_set("farm_grant 1", 1);
    wait_us(tb_get("traffic_us"));
    finish_traffic(1, 1, 1);
    tb_check(tb_get("node_fragments 0") > 0 && tb_get("node_over 0") == 0,
             $sformatf("after the credit returned: %0.0f of %0.0f fragments to node 0 over 50 us, worst %0.2f us",
                       tb_get("node_over 0"), tb_get("node_fragments 0"), tb_get("node_worst_us 0")));
    tb_note($sformatf("node 1 after the credit returned: %0.0f fragments, %0.0f over 50 us, worst %0.2f us",
                      tb_get("node_fragments 1"), tb_get("node_over 1"), tb_get("node_worst_us 1")));
  endtask

  task automatic case_reset_status_walk();
    string names [2] = '{"core", "tag"};
    power_on(32'h0000_001F);
    for (int domain = 1; domain >= 0; domain--) begin
      reset_domains(10'(1 << domain));
      wait_us(2.5);
      spi_read(RESET_STATUS, value);
      tb_check(value[1] == 1'b1, $sformatf("RESET_STATUS reads %08x 6.5 us after a %s reset request, bit 1 clear",
                                          value, names[domain]));
      wait_us(80);
      spi_read(RESET_STATUS, value);
      tb_check(value[1:0] == 2'b00, $sformatf("RESET_STATUS reads %08x 90 us after a %s reset request", value,
                                             names[domain]));
    end
  endtask

  // Every port is held, and each NAK is put ahead of the frames held for port 3 and let through alone, so
  // that the counters see no other frame.
  task automatic case_nak_received();
    logic [31:0] received, rejected, naks, received_after, rejected_after, naks_after;
    real frames, start;
    power_on(32'h000F_001F);
    while (tb_get("nic_hellos") == 0 && $realtime < 3000.0 * US) wait_us(10);
    tb_check(tb_get("nic_hellos") > 0, "the nic probes its peers, so its quiet time is over");
    hold_network(1);
    for (int body = 0; body <= 12; body += 4) begin
      read_port(3, 4, received);
      read_port(3, 8, rejected);
      spi_read(16'h0315, naks);
      frames = tb_get("injected 3");
      tb_set("inject_nak 3", body);
      tb_set("rx_hold 3", 0);
      start = $realtime;
      while (tb_get("injected 3") == frames && $realtime - start < 10.0 * US) #(20000);
      tb_set("rx_hold 3", 1);
      wait_us(20);
      read_port(3, 4, received_after);
      read_port(3, 8, rejected_after);
      spi_read(16'h0315, naks_after);
      tb_check(tb_get("injected 3") == frames + 1.0, $sformatf("one frame sent to port 3 with the %0d-byte NAK", body));
      if (body == 0)
        tb_check(received_after == received + 1 && naks_after == naks + 1 && rejected_after == rejected,
                 $sformatf("NAK without a body: FRAMES_RECEIVED +%0d, NAK_RECEIVED +%0d, FRAMES_REJECTED +%0d",
                           received_after - received, naks_after - naks, rejected_after - rejected));
      else
        tb_check(received_after == received && naks_after == naks && rejected_after == rejected + 1,
                 $sformatf("NAK with a %0d-byte body: FRAMES_RECEIVED +%0d, NAK_RECEIVED +%0d, FRAMES_REJECTED +%0d",
                           body, received_after - received, naks_after - naks, rejected_after - rejected));
    end
    hold_network(0);
  endtask

  task automatic case_mdio_unused_bits();
    power_on(32'h0000_001F);
    spi_write(16'h0030, 32'h1C00_0000);
    spi_read(16'h0030, value);
    tb_check(value == 32'h0, $sformatf("MDIO_COMMAND reads %08x after writing 1c000000", value));
    spi_write(16'h0030, 32'h7EA5_1234);
    spi_read(16'h0030, value);
    tb_check(value == 32'h62A5_1234, $sformatf("MDIO_COMMAND reads %08x after writing 7ea51234", value));
    spi_write(16'h0030, 32'h0);
  endtask

  // an ASSIGN of one event inside a block of 1,024 events, then inside a block of 16
  task automatic case_assign_partial();
    logic [31:0] partial, delivered, partial_after, delivered_after;
    power_on(32'h000F_001F);
    while (tb_get("node_synced 0") == 0 && $realtime < 6000.0 * US) wait_us(20);
    tb_check(tb_get("node_synced 0") != 0, "node 0 resynchronised");

    // node 0 sends its own ASSIGNs first
    delivered = 32'hFFFF_FFFF;
    for (int attempt = 0; attempt < 20; attempt++) begin
      wait_us(20);
      spi_read(16'h030D, delivered_after);
      if (delivered_after == delivered) break;
      delivered = delivered_after;
    end
    tb_set("assign_first", 32'h6643_4F34);
    tb_set("assign_last", 32'h6643_4F34);
    for (int block = 10; block >= 4; block -= 6) begin
      spi_write(16'h0025, 32'(block));
      wait_us(5);
      spi_read(16'h030B, partial);
      spi_read(16'h030D, delivered);
      tb_set("inject_assign 0", 0);
      wait_us(30);
      spi_read(16'h030B, partial_after);
      spi_read(16'h030D, delivered_after);
      tb_check(delivered_after == delivered + 1, $sformatf("REQUESTS_DELIVERED +%0d for the ASSIGN with blocks of 2^%0d",
                                                           delivered_after - delivered, block));
      tb_check(partial_after == partial + 1, $sformatf("ASSIGN_PARTIAL +%0d for one event inside a block of 2^%0d events",
                                                       partial_after - partial, block));
    end
  endtask

  task automatic case_acks_stale();
    logic [31:0] stale, accepted, stale_after, accepted_after, records [4], records_after [4];
    longint counted;
    real start, pending;
    power_on(32'h000F_001F);
    wait_us(50);
    for (int round = 0; round < 4; round++) begin
      spi_read(ACKS_STALE, stale);
      spi_read(ACKS_ACCEPTED, accepted);
      for (int port = 0; port < 4; port++) read_port(port, 10, records[port]);
      for (int port = 0; port < 4; port++) tb_set($sformatf("inject_acks %0d", port), 150);
      start = $realtime;
      do begin
        wait_us(5);
        pending = 0.0;
        for (int port = 0; port < 4; port++) pending += tb_get($sformatf("rx_pending %0d", port));
      end while (pending > 0.0 && $realtime - start < 1000.0 * US);
      wait_us(20);
      spi_read(ACKS_STALE, stale_after);
      spi_read(ACKS_ACCEPTED, accepted_after);
      counted = 0;
      for (int port = 0; port < 4; port++) begin
        read_port(port, 10, records_after[port]);
        counted += longint'(records_after[port] - records[port]);
      end
      tb_note($sformatf("round %0d: %0.0f ACK frames and %0.0f runts made so far, %0d ACK records", round,
                        tb_get("acks_made"), tb_get("runts_made"), counted));
      tb_check(counted > 0, $sformatf("round %0d: ACK records counted", round));
      tb_check(longint'(stale_after - stale) == counted, $sformatf("round %0d: ACKS_STALE rose by %0d for %0d ACK records",
                                                                    round, stale_after - stale, counted));
      tb_check(accepted_after == accepted, $sformatf("round %0d: ACKS_ACCEPTED rose by %0d", round,
                                                     accepted_after - accepted));
    end
  endtask

  task automatic lane_window_start(input int first, input int count);
    for (int link = first; link < first + count; link++) begin
      tb_set($sformatf("lane_clear %0d", link), 1);
      clock_last[link] = -1.0;
      clock_gap_worst[link] = 0.0;
    end
    clock_watch = 1'b1;
  endtask

  task automatic lane_window_end(input int first, input int count);
    clock_watch = 1'b0;
    for (int link = first; link < first + count; link++)
      if (clock_last[link] < 0.0 || $realtime - clock_last[link] > clock_gap_worst[link])
        clock_gap_worst[link] = clock_last[link] < 0.0 ? 1.0e12 : $realtime - clock_last[link];
  endtask

  // (b) a reset request of each side, then (a) link 2 disabled
  task automatic case_link_outputs_in_reset();
    string names [2] = '{"link_l", "link_r"};
    real started;
    power_on(32'h0300_0007);
    wait_us(20);
    lane_reset_watch = 1'b1;
    for (int side = 0; side < 2; side++) begin
      lane_window_start(4 * side, 4);
      wait_us(2);
      started = $realtime;
      reset_domains(10'(1 << (3 + side)));
      while (reset_released[3 + side] < started && $realtime - started < 50.0 * US) wait_us(0.05);
      wait_us(5);
      lane_window_end(4 * side, 4);
      for (int link = 4 * side; link < 4 * side + 4; link++) begin
        tb_check(clock_gap_worst[link] < 1.5 * 6666.7,
                 $sformatf("%s reset: forwarded clock of link %0d stopped for %0.1f ns", names[side], link,
                           clock_gap_worst[link] / 1000.0));
        tb_check(tb_get($sformatf("lane_commas_in_reset %0d", link)) >= 3 &&
                 tb_get($sformatf("lane_others_in_reset %0d", link)) == 0,
                 $sformatf("%s reset: credit lane of link %0d carried %0.0f commas and %0.0f other characters in reset (%0.0f invalid characters and %0.0f realignments around it)",
                           names[side], link, tb_get($sformatf("lane_commas_in_reset %0d", link)),
                           tb_get($sformatf("lane_others_in_reset %0d", link)), tb_get($sformatf("lane_invalid %0d", link)),
                           tb_get($sformatf("lane_realigned %0d", link))));
      end
    end
    lane_reset_watch = 1'b0;

    spi_write(16'h0028, 32'h0000_00FB);
    wait_us(2);
    lane_window_start(2, 1);
    wait_us(20);
    lane_window_end(2, 1);
    tb_check(tb_get("lane_commas 2") >= 1100.0 && tb_get("lane_others 2") == 0 && tb_get("lane_invalid 2") == 0 &&
             tb_get("lane_realigned 2") == 0,
             $sformatf("disabled link 2: credit lane carried %0.0f commas, %0.0f other and %0.0f invalid characters, %0.0f realignments in 20 us",
                       tb_get("lane_commas 2"), tb_get("lane_others 2"), tb_get("lane_invalid 2"),
                       tb_get("lane_realigned 2")));
    tb_check(clock_gap_worst[2] < 1.5 * 6666.7, $sformatf("disabled link 2: forwarded clock stopped for %0.1f ns",
                                                         clock_gap_worst[2] / 1000.0));
    spi_write(16'h0028, 32'h0000_00FF);
  endtask

  // the ports are disabled for 200 us, and every DATA age must still count from the arrival
  task automatic case_age_port_disable();
    start_traffic();
    wait_us(60);
    spi_write(16'h0027, 32'h0);
    wait_us(200);
    spi_write(16'h0027, 32'hF);
    wait_us(tb_get("traffic_us"));
    finish_traffic(1, 1, 1);
    tb_check(tb_get("age_checked") > 0, "DATA ages checked");
  endtask

  // Drains up to 64 entries of the upset log and counts the corrected and uncorrectable entries of the sram
  // controller. A reading of two registers takes 13 us, so a log that holds more is not read out whole.
  task automatic drain_log(inout longint corrected, inout longint uncorrectable, inout longint lost,
                           inout longint entries, output bit emptied);
    logic [31:0] status, high, low;
    int units [32];
    string line;
    units = '{default: 0};
    emptied = 1'b0;
    spi_read(16'h0500, status);
    lost += longint'(status[31:16]);
    line = $sformatf("upset log holds %0d entries:", status[9:0]);
    for (int i = 0; i < 64 && !emptied; i++) begin
      spi_read(16'h0501, high);
      spi_read(16'h0502, low);
      emptied = !low[0];
      if (emptied) break;
      entries++;
      units[high[31:27]]++;
      if (high[31:27] == 5'd10 && !low[2]) begin
        if (low[1]) uncorrectable++;
        else corrected++;
      end
    end
    foreach (units[unit]) if (units[unit] != 0) line = {line, $sformatf(" unit %0d %0d", unit, units[unit])};
    tb_note(line);
    spi_read(16'h0500, status);
    lost += longint'(status[31:16]);
  endtask

  task automatic case_sram_error_count();
    longint corrected, uncorrectable, lost, entries, ignored [3];
    int domains [6] = '{2, 5, 6, 7, 8, 9};
    bit emptied;
    logic [31:0] base_corrected, base_uncorrectable, corrected_now, uncorrectable_now, corrected_again,
                 uncorrectable_again;
    start_traffic();
    tb_set("check_delivery", 0);

    // resets may cut frames, and double errors abort them
    tb_set("cut_from_ps", $realtime);
    tb_set("cut_until_ps", 1.0e15);
    wait_us(40);
    foreach (domains[i]) begin
      reset_domains(10'(1 << domains[i]));
      wait_us(30);
    end

    // the count starts after the sram reset, with an empty log
    ignored = '{0, 0, 0};
    entries = 0;
    drain_log(ignored[0], ignored[1], ignored[2], entries, emptied);
    tb_check(emptied, "upset log emptied before the count starts");
    if (!emptied) return;
    spi_read(16'h0428, base_corrected);
    spi_read(16'h0429, base_uncorrectable);
    corrected = 0;
    uncorrectable = 0;
    lost = 0;
    entries = 0;

    tb_set("read_flip_single", 4.0e-3);
    tb_set("read_flip_double", 1.0e-3);
    tb_set("write_flip_share", 1.0e-3);
    for (int step = 0; step < 8; step++) begin
      wait_us(40);
      tb_set("plant_ahead", 1 + step % 2);
      if (step == 4) drain_log(corrected, uncorrectable, lost, entries, emptied);
    end
    reset_domains(10'(1 << 1));
    wait_us(150);
    tb_set("read_flip_single", 0);
    tb_set("read_flip_double", 0);
    tb_set("write_flip_share", 0);
    tb_set("traffic", 0);
    wait_us(200);

    // the counters are read on both sides of a drain, until no report came in between
    for (int attempt = 0; attempt < 5; attempt++) begin
      spi_read(16'h0428, corrected_now);
      spi_read(16'h0429, uncorrectable_now);
      drain_log(corrected, uncorrectable, lost, entries, emptied);
      spi_read(16'h0428, corrected_again);
      spi_read(16'h0429, uncorrectable_again);
      if (emptied && corrected_again == corrected_now && uncorrectable_again == uncorrectable_now) break;
    end
    tb_note($sformatf("sram errors made: %0.0f single and %0.0f double on the read bus, %0.0f stored; %0d log entries read",
                      tb_get("read_flips 1"), tb_get("read_flips 2"), tb_get("stored_flips"), entries));
    tb_check(emptied && corrected_again == corrected_now && uncorrectable_again == uncorrectable_now,
             "upset log emptied and sram controller counters steady across the last drain");
    tb_check(lost == 0, $sformatf("no log entry lost (%0d lost), so the count can be compared", lost));
    tb_check(corrected > 0 && uncorrectable > 0, $sformatf("%0d corrected and %0d uncorrectable sram controller entries logged",
                                                          corrected, uncorrectable));
    tb_check(longint'(corrected_again - base_corrected) == corrected,
             $sformatf("sram controller corrected count rose by %0d, %0d entries logged", corrected_again - base_corrected,
                       corrected));
    tb_check(longint'(uncorrectable_again - base_uncorrectable) == uncorrectable,
             $sformatf("sram controller uncorrectable count rose by %0d, %0d entries logged",
                       uncorrectable_again - base_uncorrectable, uncorrectable));
  endtask

`ifndef PLACEHOLDER_CORE
  // tag table words in the EBR models: column c of a 4K x 4 table holds bits 4c to 4c + 3 of a word, and the
  // free list is four 1K x 18 blocks in depth, chosen by address bits 11:10
  event        table_access;
  int          access_table;
  logic [11:0] access_address;
  logic [71:0] access_flips;
  logic [3:0]  descriptor_nibbles [18];
  logic [3:0]  timer_nibbles [10];
  logic [17:0] free_words [4];

  function automatic int nibble_bit(input logic [11:0] address, input int k);
    int position;
    position = 4 * int'(address) + k;
    return 9 * (position / 8) + position % 8;
  endfunction

  for (genvar column = 0; column < 18; column++) begin : descriptor_columns
    always @(table_access)
      if (access_table == 0)
        for (int k = 0; k < 4; k++) begin
          dut.core.tags.engine.descriptor_table.column[column].tile.tile.array[nibble_bit(access_address, k)] =
            dut.core.tags.engine.descriptor_table.column[column].tile.tile.array[nibble_bit(access_address, k)] ^
            access_flips[4 * column + k];
          descriptor_nibbles[column][k] =
            dut.core.tags.engine.descriptor_table.column[column].tile.tile.array[nibble_bit(access_address, k)];
        end
  end

  for (genvar column = 0; column < 10; column++) begin : timer_columns
    always @(table_access)
      if (access_table == 1)
        for (int k = 0; k < 4; k++) begin
          dut.core.tags.engine.timer_table.column[column].tile.tile.array[nibble_bit(access_address, k)] =
            dut.core.tags.engine.timer_table.column[column].tile.tile.array[nibble_bit(access_address, k)] ^
            access_flips[4 * column + k];
          timer_nibbles[column][k] =
            dut.core.tags.engine.timer_table.column[column].tile.tile.array[nibble_bit(access_address, k)];
        end
  end

  for (genvar block = 0; block < 4; block++) begin : free_blocks
    always @(table_access)
      if (access_table == 2 && access_address[11:10] == 2'(block))
        for (int k = 0; k < 18; k++) begin
          dut.core.tags.engine.free_list[block].block.column[0].tile.tile.array[18 * int'(access_address[9:0]) + k] =
            dut.core.tags.engine.free_list[block].block.column[0].tile.tile.array[18 * int'(access_address[9:0]) + k] ^
            access_flips[k];
          free_words[block][k] =
            dut.core.tags.engine.free_list[block].block.column[0].tile.tile.array[18 * int'(access_address[9:0]) + k];
        end
  end

  // flips bits of one word (table 0 descriptor, 1 timer, 2 free list) and returns the word as stored after it
  task automatic table_word(input int table_number, input logic [11:0] address, input logic [71:0] flips,
                            output logic [71:0] word);
    access_table = table_number;
    access_address = address;
    access_flips = flips;
    -> table_access;
    #1;
    word = '0;
    case (table_number)
      0: for (int column = 0; column < 18; column++) word[4 * column +: 4] = descriptor_nibbles[column];
      1: begin
        for (int column = 0; column < 10; column++) word[4 * column +: 4] = timer_nibbles[column];
        word[71:37] = '0;
      end
      default: word[17:0] = free_words[address[11:10]];
    endcase
  endtask

  function automatic logic [7:0] table_syndrome(input int table_number, input logic [71:0] word);
    case (table_number)
      0: return secded_pkg::secded64_syndrome(word);
      1: return 8'(secded_pkg::secded30_syndrome(word[36:0]));
      default: return 8'(secded_pkg::secded12_syndrome(word[17:0]));
    endcase
  endfunction

  // the bit that a syndrome names, zero for a syndrome that names no column
  function automatic logic [71:0] table_error(input int table_number, input logic [7:0] syndrome);
    case (table_number)
      0: return secded_pkg::secded64_error(syndrome);
      1: return 72'(secded_pkg::secded30_error(syndrome[6:0]));
      default: return 72'(secded_pkg::secded12_error(syndrome[5:0]));
    endcase
  endfunction

  // planted words: a timer word with one flipped bit, then timer, descriptor and free-list words with three
  int          planted_table [4] = '{1, 1, 0, 2};
  string       planted_name [4] = '{"single-bit timer word", "three-bit timer word", "three-bit descriptor word",
                                   "three-bit free-list word"};
  logic [11:0] planted_tag [4];
  logic [7:0]  planted_syndrome [4];
  bit          planted = 1'b0;

  // the pipeline's reports and table writes at the planted words
  int  engine_reports [4] = '{default: 0};
  real first_report [4];
  int  timer_corrections = 0;
  int  planted_writes [4] = '{default: 0};

  always @(posedge dut.clk_tag) begin
    if (planted) begin
      for (int word = 0; word < 4; word++)
        if (dut.core.tags.engine.upset_valid[0][planted_table[word]] &&
            dut.core.tags.engine.upset_address == planted_tag[word]) begin
          if (engine_reports[word] == 0) first_report[word] = $realtime;
          engine_reports[word]++;
        end
      for (int word = 0; word < 3; word++) begin
        if (dut.core.tags.engine.control.descriptor_write && dut.core.tags.engine.control.tag == planted_tag[word])
          planted_writes[word]++;
        if (dut.core.tags.engine.control.timer_write && dut.core.tags.engine.control.tag == planted_tag[word]) begin
          if (word == 0) timer_corrections++;
          else planted_writes[word]++;
        end
      end
      if (dut.core.tags.engine.control.free_write && dut.core.tags.engine.control.free_write_address == planted_tag[3])
        planted_writes[3]++;
      if (dut.core.tags.engine.control.free_read && !dut.core.tags.engine.control.free_read_scrub &&
          dut.core.tags.engine.control.free_read_address == planted_tag[3])
        planted_writes[3]++;
    end
  end

  // log entries of the tag unit (unit 11), by the planted word they name; index 4 is any other entry
  int     tag_entries [5] = '{default: 0};
  int     tag_uncorrectable [5] = '{default: 0};
  int     tag_syndrome_wrong [5] = '{default: 0};
  longint tag_corrected_total = 0, tag_uncorrectable_total = 0, other_units = 0, log_lost = 0;

  task automatic drain_tag_log(input int limit, output bit emptied);
    logic [31:0] status, high, low;
    int word;
    emptied = 1'b0;
    spi_read(16'h0500, status);
    log_lost += longint'(status[31:16]);
    for (int i = 0; i < limit && !emptied; i++) begin
      spi_read(16'h0501, high);
      spi_read(16'h0502, low);
      emptied = !low[0];
      if (emptied) break;
      if (high[31:27] != 5'd11) begin
        other_units++;
        continue;
      end
      if (low[1]) tag_uncorrectable_total++;
      else if (!low[2]) tag_corrected_total++;
      word = 4;
      if (planted && !low[2])
        for (int candidate = 0; candidate < 4; candidate++)
          if (int'(high[26:24]) == planted_table[candidate] && high[19:0] == 20'(planted_tag[candidate]))
            word = candidate;
      tag_entries[word]++;
      if (low[1]) tag_uncorrectable[word]++;
      if (word < 4 && low[15:8] != planted_syndrome[word]) tag_syndrome_wrong[word]++;
      if (word == 4 && tag_entries[4] <= 3)
        tb_note($sformatf("tag unit log entry %08x %08x names no planted word", high, low));
    end
    spi_read(16'h0500, status);
    log_lost += longint'(status[31:16]);
  endtask

  task automatic case_tag_upsets();
    logic [71:0] flips [4], original [4], stored [4], word;
    logic [11:0] walker, head, base;
    logic [12:0] free_count;
    logic [31:0] corrected_now, uncorrectable_now, corrected_again, uncorrectable_again;
    int          three_bit_corrected;
    real         planted_at;
    bit          emptied;
    start_traffic();
    wait_us(50);

    // the log is read from power-on on, so the tag unit's counters can be compared with all its entries
    drain_tag_log(200, emptied);
    tb_check(emptied, "upset log emptied before the words are planted");

    // The words are placed ahead of the scrub walker, so that it reads the descriptor and free-list words within
    // 300 us, and far ahead of the free-list head, so that their tags stay free. The free-list word is flipped
    // in its check bits only, so a pop of it would still take the right tag.
    flips[0] = 72'(1) << 7;
    flips[1] = 72'(1) << 5 | 72'(1) << 18 | 72'(1) << 33;
    flips[2] = 72'(1) << 11 | 72'(1) << 38 | 72'(1) << 69;
    flips[3] = 72'(1) << 12 | 72'(1) << 14 | 72'(1) << 17;
    @(negedge dut.clk_tag);
    walker = dut.core.tags.engine.control.scrub_walk;
    head = dut.core.tags.engine.control.head;
    free_count = dut.core.tags.engine.control.count;
    base = walker + 12'd160;
    if (12'(base - head) < 12'd1072 || 12'(base - head) > 12'd3536) base = head + 12'd2048;
    planted_tag = '{base - 12'd48, base - 12'd24, base, base + 12'd24};

    // every tag free and every word a clean codeword before the flips
    for (int i = 0; i < 3; i++) begin
      table_word(0, planted_tag[i], '0, word);
      tb_check(!word[0] && table_syndrome(0, word) == '0,
               $sformatf("descriptor of tag %0d is free and clean before the plant (%018x)", planted_tag[i], word));
    end
    tb_check({1'b0, 12'(planted_tag[3] - head)} < free_count,
             $sformatf("free-list position %0d lies between the head %0d and the %0d free tags after it",
                       planted_tag[3], head, free_count));
    for (int i = 0; i < 4; i++) begin
      table_word(planted_table[i], planted_tag[i], '0, original[i]);
      tb_check(table_syndrome(planted_table[i], original[i]) == '0,
               $sformatf("%s at %0d is a clean codeword before the plant (%018x)", planted_name[i], planted_tag[i],
                         original[i]));
    end
    for (int i = 0; i < 4; i++) begin
      table_word(planted_table[i], planted_tag[i], flips[i], stored[i]);
      planted_syndrome[i] = table_syndrome(planted_table[i], stored[i]);
    end
    planted = 1'b1;
    planted_at = $realtime;

    // the patterns, judged by the generated code
    tb_check(table_error(1, planted_syndrome[0]) == flips[0],
             $sformatf("syndrome %02x of the single-bit timer word names its flipped bit", planted_syndrome[0]));
    for (int i = 1; i < 4; i++)
      tb_check(planted_syndrome[i] != '0 && ^planted_syndrome[i] && table_error(planted_table[i], planted_syndrome[i]) == '0,
               $sformatf("syndrome %02x of the %s is odd and names no column", planted_syndrome[i], planted_name[i]));
    tb_note($sformatf("planted with the scrub walker at %0d, the free-list head at %0d and %0d tags free", walker,
                      head, free_count));
    for (int i = 0; i < 4; i++)
      tb_note($sformatf("planted: %s at %0d, flips %018x, syndrome %02x", planted_name[i], planted_tag[i], flips[i],
                        planted_syndrome[i]));

    // the scanner reads the timer words every pass, the walker the other two once
    while ((engine_reports[0] == 0 || engine_reports[1] < 4 || engine_reports[2] == 0 || engine_reports[3] == 0) &&
           $realtime - planted_at < 6000.0 * US)
      wait_us(10);
    for (int i = 0; i < 4; i++)
      tb_note($sformatf("%s first reported %0.1f us after the plant", planted_name[i],
                        engine_reports[i] == 0 ? -1.0 : (first_report[i] - planted_at) / US));
    tb_check(engine_reports[0] > 0 && engine_reports[1] >= 4 && engine_reports[2] > 0 && engine_reports[3] > 0,
             $sformatf("within 6,000 us the pipeline reported the planted words %0d, %0d, %0d and %0d times",
                       engine_reports[0], engine_reports[1], engine_reports[2], engine_reports[3]));
    wait_us(100);
    finish_traffic(1, 1, 1);

    // the single error written back once, the three-bit words never written and their tags never taken
    table_word(1, planted_tag[0], '0, word);
    tb_check(word == original[0] && timer_corrections == 1,
             $sformatf("single-bit timer word at %0d written back %0d times, now %010x", planted_tag[0],
                       timer_corrections, word));
    tb_check(planted_writes[0] == 0, $sformatf("descriptor of tag %0d written %0d times while planted", planted_tag[0],
                                              planted_writes[0]));
    for (int i = 1; i < 4; i++) begin
      table_word(planted_table[i], planted_tag[i], '0, word);
      tb_check(word == stored[i] && planted_writes[i] == 0,
               $sformatf("%s at %0d left as planted, %0d writes or pops there", planted_name[i], planted_tag[i],
                         planted_writes[i]));
    end

    // the scanner would report the three-bit timer word every pass while the log is read, so the words are put back
    @(negedge dut.clk_tag);
    for (int i = 1; i < 4; i++) table_word(planted_table[i], planted_tag[i], flips[i], word);
    wait_us(50);

    // counters on both sides of a drain, until no report came in between
    for (int attempt = 0; attempt < 5; attempt++) begin
      spi_read(16'h042C, corrected_now);
      spi_read(16'h042D, uncorrectable_now);
      drain_tag_log(400, emptied);
      spi_read(16'h042C, corrected_again);
      spi_read(16'h042D, uncorrectable_again);
      if (emptied && corrected_again == corrected_now && uncorrectable_again == uncorrectable_now) break;
    end
    for (int i = 0; i < 5; i++)
      tb_note($sformatf("%s: %0d pipeline reports, %0d log entries, %0d of them uncorrectable, %0d with another syndrome",
                        i < 4 ? planted_name[i] : "other tag unit words", i < 4 ? engine_reports[i] : 0,
                        tag_entries[i], tag_uncorrectable[i], tag_syndrome_wrong[i]));
    tb_note($sformatf("tag unit counters: corrected %0d, uncorrectable %0d; entries of other units %0d, entries lost %0d",
                      corrected_again, uncorrectable_again, other_units, log_lost));
    tb_check(emptied && corrected_again == corrected_now && uncorrectable_again == uncorrectable_now,
             "upset log emptied and tag unit counters steady across the last drain");
    tb_check(log_lost == 0, $sformatf("no log entry lost (%0d lost), so the ring was never full", log_lost));

    // what the log shows of each planted word
    tb_check(tag_entries[0] == 1 && tag_uncorrectable[0] == 0 && tag_syndrome_wrong[0] == 0,
             $sformatf("single-bit timer word at %0d logged once as corrected with its syndrome (%0d entries, %0d uncorrectable)",
                       planted_tag[0], tag_entries[0], tag_uncorrectable[0]));
    three_bit_corrected = 0;
    for (int i = 1; i < 4; i++) begin
      three_bit_corrected += tag_entries[i] - tag_uncorrectable[i];
      tb_check(tag_entries[i] > 0 && tag_uncorrectable[i] == tag_entries[i] && tag_syndrome_wrong[i] == 0,
               $sformatf("%s at %0d: %0d of %0d entries of unit 11, memory %0d uncorrectable, %0d with another syndrome",
                         planted_name[i], planted_tag[i], tag_uncorrectable[i], tag_entries[i], planted_table[i],
                         tag_syndrome_wrong[i]));
    end
    tb_check(three_bit_corrected == 0, $sformatf("%0d entries of the three-bit words logged as corrected",
                                                 three_bit_corrected));
    for (int i = 0; i < 4; i++)
      tb_check(tag_entries[i] == engine_reports[i],
               $sformatf("%s: %0d log entries for %0d reports of the pipeline", planted_name[i], tag_entries[i],
                         engine_reports[i]));
    tb_check(tag_entries[4] == 0, $sformatf("%0d tag unit entries name no planted word", tag_entries[4]));

    // counters against the entries since power-on
    tb_check(uncorrectable_again >= 1 && longint'(uncorrectable_again) == tag_uncorrectable_total,
             $sformatf("tag unit uncorrectable counter reads %0d, %0d uncorrectable entries logged", uncorrectable_again,
                       tag_uncorrectable_total));
    tb_check(longint'(corrected_again) == tag_corrected_total,
             $sformatf("tag unit corrected counter reads %0d, %0d corrected entries logged", corrected_again,
                       tag_corrected_total));
  endtask
`endif

  // settings of these cases that the models need before they start
  task automatic small_fault_settings();
    case (case_name)
      "top_rated_point": begin
        // 120 bytes on average take 134 characters, and 58 idle ones after each give 2.4 Gb/s over eight links
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0);
        tb_set("gap_mean_chars", 57);
        tb_set("farm_nodes", 4 - seed % 3);
        tb_set("assign_events", 1 << (1 + seed % 3));
        tb_configure($sformatf("25:%0x", 1 + seed % 3));
        tb_set("traffic_us", 1500);
        tb_set("check_latency", 1);
      end
      "top_credit_return": begin
        // 1.2 Gb/s
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0);
        tb_set("gap_mean_chars", 249);
        tb_set("farm_nodes", 2);
        tb_set("withheld_slots", 200);
        tb_configure("23:7d0");
      end
      "top_age_port_disable": begin
        // 1 Gb/s
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0);
        tb_set("gap_mean_chars", 326);
      end
      "top_sram_error_count", "top_tag_upsets": begin
        // 0.6 Gb/s
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0);
        tb_set("gap_mean_chars", 633);
      end
      "top_assign_partial": begin
        tb_set("farm_nodes", 2);
        tb_set("assign_events", 1024);
        tb_configure("25:a");
      end
      "top_nak_received", "top_acks_stale": tb_set("farm_nodes", 2);
      "top_link_outputs_in_reset": tb_set("check_credit_lanes", 0);
      default: ;
    endcase
  endtask

  // sessions, record framing after domain resets, sram pin timing and held ACKs

  int unsigned session_random_state = 1;

  // +session_plant=NAME weakens the input of one case so that a check of its own is seen to fail or pass:
  // late_write (INCARNATION written after the first HELLO), no_resets (no receive reset in the request stream),
  // held_acks (no receive reset, then 12 ACKs of node 1 held 250 us after the ACK rounds), silent_node (the path
  // to node 2 cut when the core reset of top_core_reset_tx is released)
  string session_plant = "";

  function automatic int session_random(input int range);
    session_random_state = session_random_state * 32'd1103515245 + 32'd12345;
    return int'((session_random_state >> 8) % range);
  endfunction

  task automatic session_case_settings();
    session_random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    if (!$value$plusargs("session_plant=%s", session_plant)) session_plant = "";
    if (session_plant != "") tb_note($sformatf("planted input %s", session_plant));
    case (case_name)
      // 120-byte fragments with 171 idle characters after each on average, about 1.5 Gb/s over the eight links
      "top_late_ack_hold": begin
        tb_set("farm_nodes", 3);
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0.8);
        tb_set("stall_max", 427);
        tb_set("traffic_us", 500);
      end
      // 74 idle characters after each fragment, about 2.2 Gb/s
      "top_core_reset_tx": begin
        tb_set("farm_nodes", 3);
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0.5);
        tb_set("stall_max", 293);
      end
      "top_rx_reset_requests": begin
        tb_set("stream_nodes", 1);
        tb_set("stream_port", 1);
      end
      // Every ACK of the farm enters port 2, whose wire takes at most 1.488 M minimum frames a second, and the
      // default load makes about 2 M DATA frames a second. About 1 Gb/s (0.8 M frames a second) leaves room for
      // the stale ACKs of the rounds.
      "top_rx_reset_acks": begin
        tb_set("ack_port", 2);
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0.8);
        tb_set("stall_max", 900);
      end
      default: ;
    endcase
  endtask

  // a transport restart probes the pairs in the order of its walk, so the farm can take milliseconds to answer
  task automatic wait_resync(input real released);
    real limit;
    tb_set("resync_from_ps", released);
    limit = released + 8000.0 * US;
    while (tb_get("farm_resynced") < tb_get("farm_nodes") && $realtime < limit) wait_us(20);
    tb_check(tb_get("farm_resynced") == tb_get("farm_nodes"),
             $sformatf("%0.0f of %0.0f farm nodes answered a probe within %0.0f us of the core reset",
                       tb_get("farm_resynced"), tb_get("farm_nodes"), ($realtime - released) / US));
    tb_note("farm resynchronised after the core reset");
  endtask

  // every ACK of node 2 comes back 250 us late, longer than TIMEOUT, for the whole 500 us of traffic
  task automatic case_late_ack_hold();
    start_traffic();
    wait_us(20);
    tb_set("hold_acks_node", 2);
    tb_set("hold_acks_ps", 250.0 * US);
    tb_set("hold_acks_max", 1.0e9);
    tb_set("hold_acks_until_ps", $realtime + tb_get("traffic_us") * US);
    wait_us(tb_get("traffic_us"));
    tb_set("traffic", 0);
    wait_us(300);
    finish_traffic(1, 1, 1);
    tb_check(tb_get("acks_held") > 0 && tb_get("data_resent") > 0,
             $sformatf("%0.0f ACKs of node 2 held 250 us, %0.0f resends", tb_get("acks_held"), tb_get("data_resent")));
    spi_read(16'h0305, value);
    tb_check(value == 0, $sformatf("DOWN_BY_RESENDS reads %0d with every ACK of node 2 held 250 us", value));
    spi_read(16'h0307, value);
    tb_check(value == 0, $sformatf("SLOTS_DROPPED_DOWN reads %0d", value));
    spi_read(16'h0309, value);
    tb_check(value == 0, $sformatf("FRAGMENTS_DROPPED_DOWN reads %0d", value));
  endtask

  // INCARNATION written during the power-on quiet time, before any HELLO
  task automatic case_incarnation_write();
    logic [31:0] domains;
    real         limit;
    tb_set("check_delivery", 0);
    tb_configure("29:-");
    domains = '1;
    while (domains[1:0] != 2'b00 && $realtime < 3000.0 * US) begin
      spi_read(RESET_STATUS, domains);
      if (domains[1:0] != 2'b00) wait_us(5);
    end
    tb_check(domains[1:0] == 2'b00, $sformatf("core and tag out of reset, RESET_STATUS %08x", domains));
    if (session_plant == "late_write")
      while (tb_get("hellos_seen") == 0 && $realtime < 3000.0 * US) wait_us(5);
    spi_write(16'h0011, 32'd93);
    spi_read(16'h0011, value);
    tb_check(value == 32'd93, $sformatf("INCARNATION reads %0d after writing 93", value));
    tb_check(tb_get("hellos_seen") == 0, $sformatf("INCARNATION written at %0.1f us, after %0.0f HELLOs had left",
                                                   $realtime / US, tb_get("hellos_seen")));
    tb_set("probe_incarnation", 94);
    tb_set("probe_check_from_ps", $realtime);
    configure(1023);

    limit = $realtime + 2500.0 * US;
    while (tb_get("probes_checked") < 40 && $realtime < limit) wait_us(20);
    tb_check(tb_get("probes_checked") >= 40, $sformatf("%0.0f HELLO probes after the quiet time",
                                                       tb_get("probes_checked")));
    tb_check(tb_get("probes_wrong") == 0, $sformatf("%0.0f of %0.0f HELLO probes carry an incarnation other than 94",
                                                    tb_get("probes_wrong"), tb_get("probes_checked")));
    spi_read(16'h0011, value);
    tb_check(value == 32'd93 || value == 32'd94, $sformatf("INCARNATION reads %0d after the quiet time", value));
  endtask

  // a farm restart raises one pair, then a core reset must start every pair above it
  task automatic case_incarnation_raise();
    real         from, released, limit;
    logic [31:0] unknown, restarts;
    logic [7:0]  step, above;
    start_traffic();
    wait_us(60);
    from = $realtime;
    spi_read(16'h0312, restarts);
    tb_set("farm_restart 2", 1);

    // the node's probe of its new session restarts the NIC's window (PAIR_RESTARTS) and the NIC's direction of
    // the pair. The farm model sends it at once, without a quiet time of its own
    limit = $realtime + 3000.0 * US;
    value = restarts;
    while (value == restarts && $realtime < limit) begin
      wait_us(20);
      spi_read(16'h0312, value);
    end
    tb_check(value != restarts, "PAIR_RESTARTS rose after node 2 restarted");
    wait_us(20);
    spi_read(16'h0011, value);
    tb_check(value == 32'd3, $sformatf("INCARNATION reads %0d after node 2 restarted, 3 expected (highest on the wire %0.0f)",
                                       value, tb_get("nic_highest_incarnation")));
    tb_set("lost_from", from - 100.0 * US);
    tb_set("lost_node", 2);
    tb_set("mark_lost", 1);
    tb_set("lost_node", -1);

    // power-on starts the pairs at 2, and the restart raised node 2's pair once
    above = 8'(int'(tb_get("nic_highest_incarnation")));
    if (above == 8'd2 || above == 8'd0) above = 8'd3;
    tb_set("probe_above", above);
    from = $realtime;
    tb_set("cut_from_ps", from);
    tb_set("cut_until_ps", from + 100.0 * US);
    reset_domains(10'b1);
    while (reset_released[0] < from) wait_us(0.05);
    released = $realtime;
    tb_set("cut_until_ps", released + 20.0 * US);
    tb_set("probe_check_from_ps", released);
    tb_set("ack_count_node", 2);
    tb_set("ack_count_from_ps", released);
    tb_set("data_count_node", 2);
    tb_set("data_count_from_ps", released);
    wait_resync(released);
    wait_us(50);

    // what the restart held is lost and counted, and every fragment committed from here on must arrive
    tb_set("lost_from", from - 500.0 * US);
    tb_set("mark_lost", 1);
    spi_read(16'h0311, unknown);
    wait_us(300);
    finish_traffic(0, 0, 0);
    tb_check(tb_get("probes_checked") > 0 && tb_get("probes_not_above") == 0,
             $sformatf("%0.0f of %0.0f HELLO probes after the core reset not later than incarnation %0.0f",
                       tb_get("probes_not_above"), tb_get("probes_checked"), tb_get("probe_above")));
    spi_read(16'h0011, value);
    step = value[7:0] - 8'(int'(tb_get("probe_above")));
    tb_check(step >= 8'd1 && step <= 8'd127, $sformatf("INCARNATION reads %0d after the core reset, not later than %0.0f",
                                                       value, tb_get("probe_above")));
    tb_check(tb_get("acks_counted") > 0, $sformatf("%0.0f ACKs to node 2 after the core reset", tb_get("acks_counted")));

    // the reset emptied the assignment table, so DATA to node 2 needs an ASSIGN of node 2 delivered after it
    tb_check(tb_get("data_counted") > 0, $sformatf("%0.0f first sends of DATA to node 2 after the core reset",
                                                   tb_get("data_counted")));
    spi_read(16'h0311, value);
    tb_check(value == unknown, $sformatf("REQUESTS_UNKNOWN rose from %0d to %0d after the resynchronisation",
                                         unknown, value));
  endtask

  // receive resets of one port inside a back-to-back stream of CREDIT requests from two harness nodes
  task automatic case_rx_reset_requests();
    int  port;
    real start, limit;
    port = int'(tb_get("stream_port"));
    start_traffic();

    // the order of the first probes is free within the pacing, one every 4 us over 1,023 node ids
    limit = $realtime + 5000.0 * US;
    while (tb_get("stream_up") < 2 && $realtime < limit) wait_us(20);
    tb_check(tb_get("stream_up") == 2, $sformatf("%0.0f of 2 harness nodes answered a probe", tb_get("stream_up")));
    for (int round = 0; round < 40; round++) begin
      tb_set("stream_burst", 48);
      wait_us(0.5 + 0.001 * real'(session_random(24000)));
      start = $realtime;
      if (session_plant != "no_resets") begin
        reset_domains(10'(1 << (6 + port)));
        while (reset_released[6 + port] < start) wait_us(0.05);
      end
      wait_us(30);
    end
    wait_us(30);
    limit = $realtime + 400.0 * US;
    while (tb_get("stream_outstanding") > 0 && $realtime < limit) wait_us(10);
    tb_note($sformatf("harness nodes: %0.0f requests, %0.0f resends, %0.0f acknowledged, %0.0f stale ACKs",
                      tb_get("stream_sent"), tb_get("stream_resent"), tb_get("stream_acked"), tb_get("stream_stale")));
    tb_check(tb_get("stream_outstanding") == 0,
             $sformatf("%0.0f requests on port %0d never acknowledged after 40 receive resets",
                       tb_get("stream_outstanding"), port));
    finish_traffic(1, 0, 1);
    spi_read(16'h0305, value);
    tb_check(value == 0, $sformatf("DOWN_BY_RESENDS reads %0d", value));
  endtask

  // receive resets of one port stepped across one frame time of back-to-back ACKs
  task automatic case_rx_reset_acks();
    int          port, missed;
    real         start, released, opened, expected, uncertain, injected, expected_sum, uncertain_sum;
    logic [31:0] status, accepted_before, accepted_after;
    bit          port_up [96];
    longint      accepted [96];
    string       state;
    port = int'(tb_get("ack_port"));
    start_traffic();
    wait_us(40);
    for (int round = 0; round < 96; round++) begin
      wait_us(real'($ceil($realtime / US)) - $realtime / US);
      wait_us(0.007 * round);
      start = $realtime;

      // the stale ACKs start about 1.5 us before the request takes effect, so that few real ACKs queue behind them
      fork
        begin
          wait_us(4.0);
          tb_set("ack_filler", 1);
        end
      join_none
      if (session_plant != "held_acks") begin
        reset_domains(10'(1 << (6 + port)));
        while (reset_released[6 + port] < start) wait_us(0.05);
      end else begin
        wait_us(6.6);
      end
      released = session_plant == "held_acks" ? $realtime : reset_released[6 + port];
      tb_set("ack_filler", 0);
      wait_us(4);

      // A window of the farm's ACKs once the port is up again, its tags judged at the end of the case.
      // The port's frames are held from 1.5 us before a read of ACKS_ACCEPTED to the end of its dummy byte
      // (3.26 us into the transfer), so the register and the window count the same ACKs. A longer hold
      // leaves port 2 too little time for the farm's ACKs.
      status = 0;
      while (!status[16 + port] && $realtime - released < 100.0 * US) spi_read(STATUS, status);
      port_up[round] = status[16 + port];
      tb_set($sformatf("rx_hold %0d", port), 1);
      wait_us(1.5);
      fork
        begin
          wait_us(3.4);
          tb_set("ack_window", 1);
          tb_set($sformatf("rx_hold %0d", port), 0);
        end
      join_none
      spi_read(ACKS_ACCEPTED, accepted_before);
      opened = $realtime;
      wait_us(7);
      while (tb_get($sformatf("ack_window_injected %0d", round)) < 8 && $realtime - opened < 40.0 * US) wait_us(1);
      tb_set($sformatf("rx_hold %0d", port), 1);
      tb_set("ack_window", 0);
      wait_us(1.5);
      fork
        begin
          wait_us(3.4);
          tb_set($sformatf("rx_hold %0d", port), 0);
        end
      join_none
      spi_read(ACKS_ACCEPTED, accepted_after);
      accepted[round] = longint'(accepted_after) - longint'(accepted_before);
    end

    // an ACK lost by the last reset costs a resend within TIMEOUT and one scan pass
    tb_set("resend_window_from_ps", released + 300.0 * US);
    if (session_plant == "held_acks") begin
      wait_us(300);
      tb_set("hold_acks_node", 1);
      tb_set("hold_acks_ps", 250.0 * US);
      tb_set("hold_acks_max", 12);
      tb_set("hold_acks_until_ps", $realtime + 60.0 * US);
    end
    wait_us(450);
    finish_traffic(1, 0, 1);
    spi_read(PORT_COUNTERS + 16'(16 * port + 9), value);
    tb_note($sformatf("port %0d RECEIVE_OVERFLOWS %0d since the last receive reset, %0.0f stale ACKs sent, %0.0f %s",
                      port, value, tb_get("ack_fillers"), tb_get("ack_queue_peak"), "frames queued at most"));
    tb_check(tb_get("late_resends") == 0, $sformatf("%0.0f DATA resends more than 300 us after the last receive reset",
                                                    tb_get("late_resends")));

    // an ACK queued behind more than 32 frames waits over 21 us for the wire, a fifth of the round trip
    tb_check(tb_get("ack_queue_peak") <= 32, $sformatf("up to %0.0f frames waited for port %0d, which carries every ACK",
                                                       tb_get("ack_queue_peak"), port));
    spi_read(16'h0305, value);
    tb_check(value == 0, $sformatf("DOWN_BY_RESENDS reads %0d", value));
    spi_read(16'h0309, value);
    tb_check(value == 0, $sformatf("FRAGMENTS_DROPPED_DOWN reads %0d", value));

    // every ACK of an outstanding tag that enters the port after a release is applied
    missed = 0;
    injected = 0.0;
    expected_sum = 0.0;
    uncertain_sum = 0.0;
    for (int round = 0; round < 96; round++) begin
      expected = tb_get($sformatf("ack_window_expected %0d", round));
      uncertain = tb_get($sformatf("ack_window_uncertain %0d", round));
      injected += tb_get($sformatf("ack_window_injected %0d", round));
      expected_sum += expected;
      uncertain_sum += uncertain;
      if (!port_up[round] || expected < 1.0 || real'(accepted[round]) > expected ||
          real'(accepted[round]) < expected - uncertain) begin
        state = "";
        if (!port_up[round]) state = ", port down";
        if (missed < 4)
          tb_note($sformatf("round %0d: ACKS_ACCEPTED rose by %0d, %0.0f ACKs injected, %0.0f of them for %s (%0.0f %s)%s",
                            round, accepted[round], tb_get($sformatf("ack_window_injected %0d", round)), expected,
                            "outstanding tags", uncertain, "met a resend", state));
        missed++;
      end
    end
    tb_note($sformatf("ACK windows: %0.0f ACKs entered port %0d, %0.0f of them for outstanding tags, %0.0f met a resend",
                      injected, port, expected_sum, uncertain_sum));
    tb_check(missed == 0, $sformatf("%0d of 96 rounds applied other than the ACKs of outstanding tags after the %s",
                                    missed, "receive reset"));
  endtask

  // a core reset while DATA leaves every port, with a short quiet time
  task automatic case_core_reset_tx();
    real         traffic_from, from, released, first, limit, seen_before, seen_after;
    logic [31:0] flushes [4];
    tb_configure("29:1E");
    start_traffic();
    traffic_from = $realtime;
    for (int port = 0; port < 4; port++) spi_read(PORT_COUNTERS + 16'(16 * port + 3), flushes[port]);
    wait_us(120.0 + real'(session_random(41)));
    from = $realtime;
    tb_set("cut_from_ps", from);
    tb_set("cut_until_ps", from + 100.0 * US);
    reset_domains(10'b1);
    while (reset_released[0] < from) wait_us(0.05);
    released = $realtime;
    tb_set("cut_until_ps", released + 20.0 * US);
    tb_set("hello_count_from_ps", released);

    // the farm's answers are counted from the release, because the first can come before the port checks end
    tb_set("resync_from_ps", released);
    if (session_plant == "silent_node") tb_set("farm_path 2", 0);
    limit = released + 500.0 * US;
    while (tb_get("hellos_seen") == 0 && $realtime < limit) wait_us(2);
    tb_check(tb_get("hellos_seen") > 0, "HELLO probes after the quiet time");
    first = limit * 2.0;
    for (int port = 0; port < 4; port++)
      if (tb_get($sformatf("first_hello_ps %0d", port)) >= 0.0 && tb_get($sformatf("first_hello_ps %0d", port)) < first)
        first = tb_get($sformatf("first_hello_ps %0d", port));
    wait_us(100);
    for (int port = 0; port < 4; port++)
      tb_check(tb_get($sformatf("first_hello_ps %0d", port)) >= 0.0 &&
               tb_get($sformatf("first_hello_ps %0d", port)) <= first + 64.0 * US,
               $sformatf("port %0d carries its first HELLO %0.1f us after the first probe (%0.0f HELLOs on it)", port,
                         (tb_get($sformatf("first_hello_ps %0d", port)) - first) / US,
                         tb_get($sformatf("port_hellos %0d", port))));

    limit = released + 8000.0 * US;
    while (tb_get("farm_resynced") < tb_get("farm_nodes") && $realtime < limit) wait_us(20);
    tb_check(tb_get("farm_resynced") == tb_get("farm_nodes"),
             $sformatf("%0.0f of %0.0f farm nodes answered a probe within %0.0f us of the core reset",
                       tb_get("farm_resynced"), tb_get("farm_nodes"), ($realtime - released) / US));
    wait_us(50);
    tb_set("lost_from", traffic_from);
    tb_set("mark_lost", 1);
    wait_us(150);
    finish_traffic(0, 0, 0);

    // after the drain only the probes of the nodes that never answer leave, one every 4 us
    seen_before = tb_get("hellos_seen");
    spi_read(16'h0313, value);
    seen_after = tb_get("hellos_seen");
    tb_check(real'(value) >= seen_before && real'(value) <= seen_after + 1.0,
             $sformatf("HELLO_SENT reads %0d, %0.0f HELLOs on the wire since the core reset", value, seen_after));
    for (int port = 0; port < 4; port++) begin
      spi_read(PORT_COUNTERS + 16'(16 * port + 3), value);
      tb_check(value == flushes[port], $sformatf("port %0d RECORD_FLUSHES rose from %0d to %0d across the core reset",
                                                 port, flushes[port], value));
      spi_read(PORT_COUNTERS + 16'(16 * port + 2), value);
      tb_note($sformatf("port %0d FRAMES_ABORTED %0d", port, value));
    end
  endtask

  // every sram pin moves in the time step of a rising clk_sram edge, or for DQ when the sram model changes its
  // own drive; changes are collected and judged at the next edge, so the order of events in one step is free
  bit  sram_watch = 1'b0;
  int  sram_pin_moves = 0, sram_pin_faults = 0;
  real sram_pin_changes [$], sram_dq_changes [$], sram_model_changes [$];
  real sram_edge_before = -1.0;

  always @(sram_addr, sram_cen_n, sram_ce_n, sram_we_n, sram_adv_ld, sram_oe_n, sram.fpga_drives)
    if (sram_watch) sram_pin_changes.push_back($realtime);

  always @(sram_dq)
    if (sram_watch && sram.fpga_drives === 1'b1) sram_dq_changes.push_back($realtime);

  always @(sram.driving, sram.driven)
    if (sram_watch) sram_model_changes.push_back($realtime);

  always @(posedge dut.clk_sram) begin
    foreach (sram_pin_changes[i]) begin
      sram_pin_moves++;
      if (sram_pin_changes[i] != sram_edge_before && sram_pin_changes[i] != $realtime) begin
        if (sram_pin_faults < 5)
          tb_note($sformatf("sram pins changed at %0.3f ns, %0.3f ns after a clk_sram edge",
                            sram_pin_changes[i] / 1000.0, (sram_pin_changes[i] - sram_edge_before) / 1000.0));
        sram_pin_faults++;
      end
    end
    foreach (sram_dq_changes[i]) begin
      bit by_model;
      by_model = 1'b0;
      foreach (sram_model_changes[j]) if (sram_model_changes[j] == sram_dq_changes[i]) by_model = 1'b1;
      sram_pin_moves++;
      if (sram_dq_changes[i] != sram_edge_before && sram_dq_changes[i] != $realtime && !by_model) begin
        if (sram_pin_faults < 5)
          tb_note($sformatf("sram DQ driven value changed at %0.3f ns, %0.3f ns after a clk_sram edge",
                            sram_dq_changes[i] / 1000.0, (sram_dq_changes[i] - sram_edge_before) / 1000.0));
        sram_pin_faults++;
      end
    end
    sram_pin_changes.delete();
    sram_dq_changes.delete();
    sram_model_changes.delete();
    sram_edge_before = $realtime;
  end

  // sram resets requested at 24 points of one sram_clk period while bursts run
  task automatic case_sram_reset_phase();
    real start;
    start_traffic();
    wait_us(30);
    sram_watch = 1'b1;
    for (int round = 0; round < 24; round++) begin
      @(posedge dut.clk_sram);
      #(real'(round) * 8333.333 / 24.0);
      start = $realtime;

      // a write that the sram took before the reset finds DQ undriven and is replayed after it
      tb_set("sram_quiet_until_ps", 1.0e18);
      reset_domains(10'b100);
      while (reset_released[2] < start) wait_us(0.05);
      tb_set("sram_quiet_until_ps", $realtime + 30000.0);
      wait_us(6);
    end
    wait_us(10);
    sram_watch = 1'b0;
    tb_check(sram_pin_moves > 0 && sram_pin_faults == 0,
             $sformatf("%0d of %0d SRAM pin changes away from a rising clk_sram edge in 24 sram resets",
                       sram_pin_faults, sram_pin_moves));
    finish_traffic(1, 1, 1);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "top_smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    tb_set("fragment_min", 1);
    tb_set("fragment_max", 200);
    tb_set("stall_share", 0.3);
    tb_set("stall_max", 40);
    tb_set("traffic_us", 300);
    tb_set("drain_us", 1000);
    tb_set("sync_limit_us", 7000);
    tb_set("relock_limit_us", 12000);
    if ($value$plusargs("drain_us=%f", setting)) tb_set("drain_us", setting);
    if ($value$plusargs("traffic_us=%f", setting)) tb_set("traffic_us", setting);
    if ($value$plusargs("progress_us=%f", setting)) tb_set("progress_us", setting);
    if ($value$plusargs("frame_trace=%f", setting)) tb_set("frame_trace", setting);
    if ($test$plusargs("trace_latency")) tb_set("trace_latency", 1);
    if ($test$plusargs("latency_apart")) tb_set("latency_apart", 1);
    if ($value$plusargs("credit_window=%f", setting)) tb_set("credit_window", setting);
    if ($value$plusargs("credit_fragments=%f", setting)) tb_set("credit_fragments", setting);
    if ($value$plusargs("farm_nodes=%f", setting)) tb_set("farm_nodes", setting);
    if ($value$plusargs("assign_events=%f", setting)) tb_set("assign_events", setting);
    if ($value$plusargs("trace_credit=%f", setting)) tb_set("trace_credit", setting);
    if ($value$plusargs("lane_phase_ps=%f", setting))
      for (int link = 0; link < 8; link++) tb_set($sformatf("lane_phase_ps %0d", link), setting);

    // case settings that the models need before they start
    case (case_name)
      "top_short_frames": begin
        tb_set("fragment_min", 1);
        tb_set("fragment_max", 24);
        tb_set("stall_share", 0.05);
      end
      "top_lane_jitter": begin
        // every lane on its own phase and wander, with random jitter of up to 300 ps on every edge
        for (int link = 0; link < 8; link++) tb_set($sformatf("lane_phase_ps %0d", link), 400.0 + 190.0 * link);
        tb_set("lane_jitter_ps", 300);
        tb_set("lane_random_jitter", 1);
        tb_set("lane_wander_spread", 1);
        tb_set("rx_drift_spread", 1);
      end
      "top_stalls": begin
        tb_set("stall_share", 0.8);
        tb_set("stall_max", 600);
        tb_set("rx_ppm", 100);
        tb_set("rx_drift_spread", 1);
        tb_set("rx_drift_period_ps", 100.0 * US);
        tb_set("lane_wander_period_ps", 100.0 * US);
      end
      "top_network_faults": begin
        tb_set("fabric_loss", 0.02);
        tb_set("fabric_duplicate", 0.02);
        tb_set("fabric_reorder", 0.05);
        tb_set("rx_corrupt_share", 0.02);
        tb_set("traffic_us", 600);
      end
      "top_smoke", "top_age_field": tb_set("check_latency", 1);
      "top_rated_load": begin
        // the rated point: 120-byte fragments on average and 2.4 Gb/s over the eight links, that is
        // 192 characters a fragment at 600 Mb/s, of which 135 carry it and one is the gap after it,
        // so exponential gaps add 56 characters on average, for 1.5 ms
        tb_set("fragment_min", 60);
        tb_set("fragment_max", 180);
        tb_set("stall_share", 0);
        tb_set("gap_mean_chars", 56);
        tb_set("traffic_us", 1500);
        tb_set("check_latency", 1);
      end
      "top_silent_node", "top_silent_credit": tb_set("traffic_us", 3000);
      "top_late_ack_hold", "top_core_reset_tx", "top_rx_reset_requests", "top_rx_reset_acks",
        "top_incarnation_write", "top_incarnation_raise", "top_sram_reset_phase": session_case_settings();
      default: ;
    endcase
    small_fault_settings();
    tb_begin(case_name, seed);
    if ($value$plusargs("plant=%s", plant_name)) tb_plant(plant_name);
    if ($value$plusargs("config=%s", plant_name)) tb_configure(plant_name);

    // the pin starts high and falls, so that every reset chain sees an edge under verilator
    #(OSC_PS);
    rst_n = 1'b0;
    #(20 * OSC_PS);
    rst_n = 1'b1;

    case (case_name)
      "placeholder_loopback": case_placeholder_loopback();
      "top_smoke": case_smoke();
      "top_rated_load": case_smoke();
      "top_power_on_walk": case_smoke();
      "top_lane_jitter": case_smoke();
      "top_short_frames": case_smoke();
      "top_stalls": case_smoke();
      "top_link_crc": case_link_crc();
      "top_link_crc_busy": case_link_crc_busy();
      "top_link_recovery": case_link_recovery();
      "top_network_faults": case_network_faults();
      "top_late_ack": case_late_ack(1'b0);
      "top_late_ack_burst": case_late_ack(1'b1);
      "top_age_field": case_smoke();
      "top_reset_core": case_reset(0);
      "top_reset_tag": case_reset(1);
      "top_reset_sram": case_reset(2);
      "top_reset_link_l": case_reset(3);
      "top_reset_link_r": case_reset(4);
      "top_reset_tx": case_reset(5);
      "top_reset_rx0": case_reset(6);
      "top_reset_rx1": case_reset(7);
      "top_reset_rx2": case_reset(8);
      "top_reset_rx3": case_reset(9);
      "top_lost_phy_clock": case_lost_phy_clock();
      "top_phy_link_down": case_phy_link_down();
      "top_farm_restart": case_farm_node("restart", 2);
      "top_silent_node": case_farm_node("silent", 3);
      "top_silent_credit": case_farm_node("credit", 1);
      "top_spi_registers": case_spi_registers();
      "top_rated_point": case_rated_point();
      "top_credit_return": case_credit_return();
      "top_reset_status_walk": case_reset_status_walk();
      "top_nak_received": case_nak_received();
      "top_mdio_unused_bits": case_mdio_unused_bits();
      "top_assign_partial": case_assign_partial();
      "top_acks_stale": case_acks_stale();
      "top_link_outputs_in_reset": case_link_outputs_in_reset();
      "top_age_port_disable": case_age_port_disable();
      "top_sram_error_count": case_sram_error_count();
`ifndef PLACEHOLDER_CORE
      "top_tag_upsets": case_tag_upsets();
`endif
      "top_late_ack_hold": case_late_ack_hold();
      "top_incarnation_write": case_incarnation_write();
      "top_incarnation_raise": case_incarnation_raise();
      "top_rx_reset_requests": case_rx_reset_requests();
      "top_rx_reset_acks": case_rx_reset_acks();
      "top_core_reset_tx": case_core_reset_tx();
      "top_sram_reset_phase": case_sram_reset_phase();
      default: tb_check(0, $sformatf("case %s is not built", case_name));
    endcase

    failures = tb_finish();
    $finish;
  end

  // a case that hangs is a failure
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 30000.0;
    #(limit_us * US);
    tb_check(0, "case time-out");
    failures = tb_finish();
    $finish;
  end

endmodule
