`timescale 1ns / 1ps

module tb_nic_regs;
  import regs_pkg::*;
  import regs_state_pkg::*;

  // clocks of the ten domains, in domain number order
  logic [NUM_DOMAINS-1:0] clock = '0;
  logic [NUM_DOMAINS-1:0] clock_stopped = '0;
  realtime half_period [NUM_DOMAINS] = '{6.25, 5.556, 4.167, 3.333, 3.333, 4.0, 4.0, 3.998, 4.002, 4.004};

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : clocks
    always #(half_period[d]) if (!clock_stopped[d]) clock[d] = !clock[d];
  end

  logic clk_core;
  assign clk_core = clock[0];

  logic       rst_n = 1'b0;
  logic [2:0] pll_locked = 3'b000;
  logic [NUM_DOMAINS-1:0] hold = '0;

  // domain resets made as in the clock block, three copies each
  logic [2:0][NUM_DOMAINS-1:0] reset_request;
  logic [2:0][NUM_DOMAINS-1:0] domain_copies;
  logic [NUM_DOMAINS-1:0][2:0] domain_sync;
  logic [NUM_DOMAINS-1:0]      domain_reset;

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : resets
    logic cause;
    assign cause = !rst_n || hold[d];
    nic_reset_sync domain_sync_chain (
      .clk(clock[d]),
      .assert_low(1'b1),
      .assert_reset({cause | reset_request[2][d], cause | reset_request[1][d], cause | reset_request[0][d]}),
      .rst(domain_sync[d]),
      .disagree()
    );
    for (genvar k = 0; k < 3; k++) begin : copies
      assign domain_copies[k][d] = domain_sync[d][k];
    end
    assign domain_reset[d] = domain_sync[d][0];
  end

  // register bus responders, one a domain, answering {0xD, domain, address}
  logic [2:0][15:0]            bus_address;
  logic [2:0][NUM_DOMAINS-1:0] bus_request;
  logic [NUM_DOMAINS-1:0]      bus_ack;
  logic [NUM_DOMAINS-1:0][31:0] bus_data;

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : responders
    logic [1:0] request_sync;
    always @(posedge clock[d] or posedge domain_reset[d]) begin
      if (domain_reset[d]) begin
        request_sync <= '0;
        bus_ack[d] <= 1'b0;
        bus_data[d] <= '0;
      end else begin
        request_sync <= {request_sync[0], bus_request[0][d]};
        if (request_sync[1] != bus_ack[d]) begin
          bus_data[d] <= {4'hD, 4'(d), 8'h00, bus_address[0]};
          bus_ack[d] <= request_sync[1];
        end
      end
    end
  end

  // one answer for each counter bank: the source of the addressed domain carries that domain's answer
  logic [BUS_SOURCES-1:0][31:0] source_data;
  logic [3:0]                   addressed;

  assign addressed = 4'(decode_address(bus_address[0]));

  always @* begin
    source_data = '0;
    if (addressed < 4'(NUM_DOMAINS)) source_data[bus_source(addressed)] = bus_data[addressed];
  end

  // upset report channels
  localparam int CHANNELS = 5;
  logic [CHANNELS-1:0][2:0]               report_valid = '0;
  logic [CHANNELS-1:0][2:0]               report_ready;
  logic [CHANNELS-1:0][REPORT_CODE_W-1:0] report_data = '0;

  regs_config_t [2:0] settings;
  regs_status_t       status_value;
  logic spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0, spi_miso;
  logic [3:0] phy_rst_n;
  logic [2:0] rst_supervisor;

  // the packetizer's highest incarnation in use, one value a copy, zero while the core domain is in reset
  logic [2:0][7:0] used_copies = '0;
  logic [2:0][7:0] incarnation_used;
  assign incarnation_used = domain_reset[0] ? '0 : used_copies;

  // every walk done, ports 0 and 2 up, links 0, 1, 5 and 7 locked, sram ready
  assign status_value = {10'h3FF, 4'h5, 8'hA3, 1'b1};

  // power-on reset of the supervisor, from the reset pin and the lock of pll a; the three copies leave
  // reset one clock apart, copy c first
  logic power_on;
  assign power_on = !rst_n || !pll_locked[0];

  always @(posedge clk_core or posedge power_on) begin
    if (power_on) rst_supervisor <= '1;
    else rst_supervisor <= {1'b0, rst_supervisor[2:1]};
  end

  nic_regs #(.CHANNELS(CHANNELS)) dut (
    .clk_core(clk_core), .rst_supervisor(rst_supervisor), .pll_locked(pll_locked),
    .domain_reset(domain_copies),
    .clk_link_l(clock[3]), .rst_link_l(domain_sync[3]), .clk_link_r(clock[4]), .rst_link_r(domain_sync[4]),
    .clk_rx(clock[9:6]), .rst_rx(domain_sync[9:6]), .clock_vote_disagree('0),
    .reset_request(reset_request),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .phy_rst_n(phy_rst_n),
    .settings(settings), .status({3{status_value}}),
    .bus_address(bus_address), .bus_request(bus_request), .bus_ack({3{bus_ack}}), .bus_data({3{source_data}}),
    .report_valid(report_valid), .report_ready(report_ready), .report_data(report_data),
    .incarnation_used(incarnation_used)
  );

  // checks
  int errors = 0;
  int checks = 0;

  task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %0t %s: read 0x%08h, expected 0x%08h", $time, what, seen, expected);
    end else begin
      $display("- %s: 0x%08h", what, seen);
    end
  endtask

  // spi master, mode 0, 10 MHz
  localparam realtime SCK_HALF = 50.0;

  task automatic spi_bits(input logic [63:0] out, input int count, output logic [63:0] in);
    in = '0;
    for (int i = count - 1; i >= 0; i--) begin
      spi_mosi = out[i];
      #(SCK_HALF);
      spi_sck = 1'b1;
      in[i] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] unused;
    spi_cs_n = 1'b0;
    #(60);
    spi_bits({8'd0, 8'h02, address, data}, 56, unused);
    #(60);
    spi_cs_n = 1'b1;
    #(150);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] in;
    spi_cs_n = 1'b0;
    #(60);
    spi_bits({8'h03, address, 8'h00, 32'h0}, 64, in);
    #(60);
    spi_cs_n = 1'b1;
    #(150);
    if (in[63:32] !== '0) begin
      errors++;
      $display("ERROR %0t MISO not zero before the data: 0x%08h", $time, in[63:32]);
    end
    data = in[31:0];
  endtask

  // a raise of the packetizer's incarnation, seen by every register copy in the next clock
  task automatic raise_used(input logic [7:0] incarnation, input logic [7:0] expected, input string what);
    logic [31:0] register;
    @(posedge clk_core);
    used_copies <= {3{incarnation}};
    @(posedge clk_core);
    #1;
    check({what, ", copy a in the next clock"}, 32'(settings[0].incarnation), 32'(expected));
    check({what, ", copy b in the next clock"}, 32'(settings[1].incarnation), 32'(expected));
    check({what, ", copy c in the next clock"}, 32'(settings[2].incarnation), 32'(expected));
    spi_read(ADDR_INCARNATION, register);
    check({what, ", INCARNATION"}, register, 32'(expected));
  endtask

  // reports come in on the channel of the core clock
  localparam int CHANNEL = 0;

  task automatic send_report(input upset_report_t report, input logic [REPORT_CODE_W-1:0] flip);
    @(posedge clk_core);
    report_data[CHANNEL] <= encode_report(report, 1'b0) ^ flip;
    report_valid[CHANNEL] <= 3'b111;
    do @(posedge clk_core); while (!report_ready[CHANNEL][0]);
    report_valid[CHANNEL] <= 3'b000;
  endtask

  // every entry is read out, and the entries of one unit are counted
  task automatic drain_log(input logic [4:0] unit, output int entries);
    logic [31:0] status, high, low;
    entries = 0;
    spi_read(ADDR_LOG_STATUS, status);
    for (int entry = 0; entry < int'(status[9:0]); entry++) begin
      spi_read(ADDR_LOG_ENTRY_HIGH, high);
      spi_read(ADDR_LOG_ENTRY_LOW, low);
      if (high[31:27] == unit && low[0]) entries++;
    end
  endtask

  // the log operation in the clock in which a domain's clear reaches the log
  task automatic wait_clear(input int domain, output log_operation_t operation);
    int                     waited;
    logic [NUM_DOMAINS-1:0] clears;
    waited = 0;
    do begin
      @(posedge clk_core);
      #1;
      waited++;
      clears = dut.upset_log.copy_a.command.counter_clear;
    end while (!clears[domain] && waited < 200);
    operation = dut.upset_log.copy_a.voted.operation;
    if (waited == 200) begin
      errors++;
      $display("ERROR %0t the clear of domain %0d never reached the log", $time, domain);
    end
  endtask

  logic [31:0] value;
  logic [6:0]  unknown;
  upset_report_t report;
  logic [NUM_DOMAINS-1:0] resets_seen;

  for (genvar d = 0; d < NUM_DOMAINS; d++) begin : watch
    always @(posedge domain_reset[d]) resets_seen[d] = 1'b1;
  end

  initial begin
    #(200);
    pll_locked = 3'b111;
    #(100);
    rst_n = 1'b1;
    #(3000);

    // every control output is known after the reset
    unknown = {$isunknown(reset_request), $isunknown(settings), $isunknown(spi_miso), $isunknown(phy_rst_n),
               $isunknown(bus_request), $isunknown(bus_address), $isunknown(report_ready)};
    check("unknown control outputs", 32'(unknown), 32'd0);

    // identity and configuration
    spi_read(ADDR_ID, value);
    check("ID", value, ID_VALUE);
    spi_read(ADDR_VERSION, value);
    check("VERSION", value, VERSION_VALUE);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION after power-on", value, 32'd1);
    spi_write(ADDR_NODE_ID, 32'hFFFF_F155);
    spi_read(ADDR_NODE_ID, value);
    check("NODE_ID", value, 32'h155);
    spi_write(ADDR_MAC_PREFIX, 32'h0A1B2C3D);
    spi_read(ADDR_MAC_PREFIX, value);
    check("MAC_PREFIX", value, 32'h0A1B2C3D);
    check("NODE_ID copy a", 32'(settings[0].node_id), 32'h155);
    check("NODE_ID copy c", 32'(settings[2].node_id), 32'h155);
    spi_read(ADDR_STATUS, value);
    check("STATUS", value, 32'h03F5A31F);
    spi_read(16'h0007, value);
    check("unmapped address", value, 32'h0);

    // register bus, link 5 counter 3 and port 2 counter 6
    spi_read(16'h0153, value);
    check("link 5 counter 3 over the bus", value, 32'hD4000153);
    spi_read(16'h0226, value);
    check("port 2 counter 6 over the bus", value, 32'hD8000226);

    // upset report with one flipped bit in its codeword
    spi_read(16'h0430, value);
    check("filter corrected count before", value, 32'd0);
    report = '0;
    report.unit = 5'd12;
    report.memory = 3'd1;
    report.address = 20'h00123;
    report.syndrome = 8'h5A;
    send_report(report, REPORT_CODE_W'(1) << 17);
    #(500);
    spi_read(ADDR_LOG_STATUS, value);
    check("LOG_STATUS", value, 32'd1);
    spi_read(ADDR_LOG_ENTRY_HIGH, value);
    check("LOG_ENTRY_HIGH", value, {5'd12, 3'd1, 4'd0, 20'h00123});
    spi_read(ADDR_LOG_ENTRY_LOW, value);
    check("LOG_ENTRY_LOW fields", value & 32'h0000FFFF, 32'h00005A01);
    spi_read(ADDR_LOG_ENTRY_LOW, value);
    check("LOG_ENTRY_LOW of an empty log", value, 32'd0);
    spi_read(16'h0430, value);
    check("filter corrected count", value, 32'd1);
    report.uncorrectable = 1'b1;
    send_report(report, '0);
    #(500);
    spi_read(16'h0431, value);
    check("filter uncorrectable count", value, 32'd1);
    spi_read(ADDR_LOG_ENTRY_HIGH, value);
    check("second entry unit", value, {5'd12, 3'd1, 4'd0, 20'h00123});
    spi_read(ADDR_LOG_ENTRY_LOW, value);
    check("second entry uncorrectable", value & 32'h0000FFFF, 32'h00005A03);

    // three flipped detail bits whose syndrome is odd and names no column are counted as uncorrectable
    // errors of the log's own ring, not as corrected ones
    begin
      logic [6:0] code [DETAIL_CODE_W];
      int         flips [3];
      bit         found, named;
      logic [6:0] sum;
      found = 0;
      for (int column = 0; column < DETAIL_CODE_W; column++)
        code[column] = secded_pkg::secded30_syndrome(DETAIL_CODE_W'(1) << column);
      for (int a = 0; a < DETAIL_CODE_W; a++)
        for (int b = a + 1; b < DETAIL_CODE_W; b++)
          for (int c = b + 1; c < DETAIL_CODE_W; c++) begin
            sum = code[a] ^ code[b] ^ code[c];
            named = 0;
            for (int column = 0; column < DETAIL_CODE_W; column++) if (code[column] == sum) named = 1;
            if (!found && !named) begin
              flips[0] = a;
              flips[1] = b;
              flips[2] = c;
              found = 1;
            end
          end
      check("an odd syndrome of no column exists", 32'(found), 32'd1);
      report.uncorrectable = 1'b0;
      send_report(report, (REPORT_CODE_W'(1) << (KEY_CODE_W + flips[0])) |
                          (REPORT_CODE_W'(1) << (KEY_CODE_W + flips[1])) |
                          (REPORT_CODE_W'(1) << (KEY_CODE_W + flips[2])));
      #(500);

      // the ring word is checked at each of the two reads of its entry
      spi_read(ADDR_LOG_ENTRY_HIGH, value);
      spi_read(ADDR_LOG_ENTRY_LOW, value);
      #(500);
      spi_read(16'h0444, value);
      check("log ring corrected count after an odd syndrome of no column", value, 32'd0);
      spi_read(16'h0445, value);
      check("log ring uncorrectable count after an odd syndrome of no column", value, 32'd2);

      // the log's own reports are read out, so the later checks find an empty log
      for (int entry = 0; entry < 8; entry++) begin
        spi_read(ADDR_LOG_STATUS, value);
        if (value[15:0] != 16'd0) begin
          spi_read(ADDR_LOG_ENTRY_HIGH, value);
          spi_read(ADDR_LOG_ENTRY_LOW, value);
        end
      end
      spi_read(ADDR_LOG_STATUS, value);
      check("log empty after the odd syndrome entries", value, 32'd0);
    end

    // a report of the sram controller that the log has not finished counting when the sram clear arrives is
    // counted after the clear, one already counted is cleared; the sram reset starts from 4 clocks before the
    // report is offered to 15 clocks after the log takes it, so the clear finds the report waiting, in the log
    // and counted
    begin
      log_operation_t operation;
      int             entries, in_pipeline, counted_before;
      logic           pending, taken;
      in_pipeline = 0;
      counted_before = 0;
      for (int delay = -4; delay < 16; delay++) begin
        report = '0;
        report.unit = 5'd10;
        report.address = 20'(delay + 4);
        report.syndrome = 8'h0B;
        taken = 1'b0;
        if (delay < 0) begin
          fork
            begin
              repeat (-delay) @(posedge clk_core);
              send_report(report, '0);
              taken = 1'b1;
            end
            begin
              hold[2] = 1'b1;
              wait_clear(2, operation);
              pending = !taken || operation == OP_REPORT || operation == OP_COUNT;
            end
          join
        end else begin
          send_report(report, '0);
          taken = 1'b1;
          repeat (delay) @(posedge clk_core);
          hold[2] = 1'b1;
          wait_clear(2, operation);
          pending = operation == OP_REPORT || operation == OP_COUNT;
        end
        $display("- sram clear %0d clocks after the report, in log operation %0d, still to count %0d", delay, operation,
                 pending);
        if (pending) in_pipeline++;
        else counted_before++;
        #(200);
        hold[2] = 1'b0;
        #(3000);
        spi_read(16'h0428, value);
        check($sformatf("sram corrected count, reset %0d clocks after the report", delay), value, 32'(pending));
        drain_log(5'd10, entries);
        check($sformatf("sram entries, reset %0d clocks after the report", delay), 32'(entries), 32'd1);
      end
      check("reports in the log's pipeline at the sram clear", 32'(in_pipeline != 0), 32'd1);
      check("reports counted before the sram clear", 32'(counted_before != 0), 32'd1);
    end

    // a link_l clear that arrives while the sram clear walks past the counters of links 0 to 3 clears them too
    begin
      log_operation_t operation;
      int             entries, waited;
      report = '0;
      report.unit = 5'd0;
      report.syndrome = 8'h0D;
      send_report(report, '0);
      report.unit = 5'd10;
      send_report(report, '0);
      #(500);
      spi_read(16'h0400, value);
      check("link 0 corrected count before the clears", value, 32'd1);
      hold[2] = 1'b1;
      wait_clear(2, operation);
      waited = 0;
      while (!(dut.upset_log.copy_a.voted.operation == OP_CLEAR && dut.upset_log.copy_a.voted.clear_pointer > 7'd16)
             && waited < 200) begin
        @(posedge clk_core);
        #1;
        waited++;
      end
      check("sram clear walk past the link counters", 32'(waited < 200), 32'd1);
      hold[3] = 1'b1;
      wait_clear(3, operation);
      check("link_l clear arrives during the walk", 32'(operation == OP_CLEAR), 32'd1);
      #(200);
      hold[3:2] = 2'b00;
      #(3000);
      spi_read(16'h0400, value);
      check("link 0 corrected count after a clear during another walk", value, 32'd0);
      spi_read(16'h0428, value);
      check("sram corrected count after the clears", value, 32'd0);
      drain_log(5'd10, entries);
    end

    // reset request of the sram domain alone
    resets_seen = '0;
    spi_write(ADDR_CONTROL, 32'h0004_0001);
    #(1000);
    check("domains reset by an sram request", 32'(resets_seen), 32'h004);
    check("CONTROL traffic enable", 32'(settings[1].traffic_enable), 32'd1);
    spi_read(ADDR_RESET_STATUS, value);
    check("RESET_STATUS after the sram reset", value, 32'd0);

    // transport restart, a core request resets the tag domain as well
    resets_seen = '0;
    spi_write(ADDR_CONTROL, 32'h0001_0000);
    #(1000);
    check("domains reset by a core request", 32'(resets_seen), 32'h003);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION after a core reset", value, 32'd2);
    spi_read(ADDR_TRANSPORT_RESTARTS, value);
    check("TRANSPORT_RESTARTS", value, 32'd1);

    // INCARNATION follows the highest incarnation in use whenever that one is later in serial order
    spi_write(ADDR_INCARNATION, 32'hF0);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION written while no incarnation is in use", value, 32'hF0);
    raise_used(8'hF1, 8'hF1, "pairs take INCARNATION + 1");
    raise_used(8'hF8, 8'hF8, "a pair raised to 0xF8");
    raise_used(8'h05, 8'h05, "a raise past 0xFF");
    spi_write(ADDR_INCARNATION, 32'h03);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION written earlier than the incarnation in use", value, 32'h05);
    spi_write(ADDR_INCARNATION, 32'h40);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION written later than the incarnation in use", value, 32'h40);
    @(posedge clk_core);
    used_copies <= {8'h90, 8'h41, 8'h41};
    #(500);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION follows the vote of the copies in use", value, 32'h41);

    // a request adds one to the highest incarnation used, and 0xFF goes to 1
    raise_used(8'hA0, 8'hA0, "a pair raised to 0xA0");
    raise_used(8'hFF, 8'hFF, "a pair raised to 0xFF");
    resets_seen = '0;
    spi_write(ADDR_CONTROL, 32'h0001_0000);
    used_copies = '0;
    #(1000);
    check("domains reset by a core request at incarnation 0xFF", 32'(resets_seen), 32'h003);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION after a core reset at 0xFF", value, 32'd1);
    raise_used(8'h02, 8'h02, "pairs take INCARNATION + 1 after the core reset");
    raise_used(8'h03, 8'h03, "a pair raised after the core reset");
    resets_seen = '0;
    spi_write(ADDR_CONTROL, 32'h0001_0000);
    used_copies = '0;
    #(1000);
    spi_read(ADDR_INCARNATION, value);
    check("INCARNATION after a core reset that follows a raise", value, 32'd4);
    spi_read(ADDR_TRANSPORT_RESTARTS, value);
    check("TRANSPORT_RESTARTS after three requests", value, 32'd3);

    // MDIO_COMMAND keeps its fields and reads zero in the unused bits
    spi_write(ADDR_MDIO_COMMAND, 32'h1C00_0000);
    spi_read(ADDR_MDIO_COMMAND, value);
    check("MDIO_COMMAND unused bits", value, 32'd0);
    spi_write(ADDR_MDIO_COMMAND, 32'hFFFF_FFFF);
    spi_read(ADDR_MDIO_COMMAND, value);
    check("MDIO_COMMAND fields", value, 32'h63FF_FFFF);

    // access to a domain held in reset
    hold[0] = 1'b1;
    #(500);
    spi_write(ADDR_NODE_ID, 32'h3);
    spi_read(ADDR_NODE_ID, value);
    check("NODE_ID while core in reset", value, REFUSED_VALUE);
    spi_read(ADDR_ACCESS_STATUS, value);
    check("ACCESS_STATUS", value, 32'h00010003);
    hold[0] = 1'b0;
    #(500);
    spi_read(ADDR_NODE_ID, value);
    check("NODE_ID kept", value, 32'h155);
    spi_write(ADDR_ACCESS_STATUS, 32'h3);
    spi_read(ADDR_ACCESS_STATUS, value);
    check("ACCESS_STATUS cleared", value, 32'h0);

    // stopped receive clock of port 1: absent in STATUS, its registers refused
    clock_stopped[7] = 1'b1;
    #(2500);
    spi_read(ADDR_STATUS, value);
    check("STATUS rx1 clock absent", value & 32'h00F00000, 32'h00D00000);
    spi_read(16'h0214, value);
    check("port 1 rx counter, clock stopped", value, REFUSED_VALUE | 32'd7);
    spi_write(ADDR_CONTROL, 32'h0080_0000);
    spi_read(ADDR_RESET_STATUS, value);
    check("rx1 held in reset while its clock is absent", value, 32'h00000080);
    clock_stopped[7] = 1'b0;
    #(3000);
    spi_read(ADDR_RESET_STATUS, value);
    check("rx1 released when its clock returns", value, 32'h0);
    spi_read(16'h0214, value);
    check("port 1 rx counter, clock back", value, 32'hD7000214);
    spi_read(ADDR_STATUS, value);
    check("STATUS rx1 clock present", value & 32'h00F00000, 32'h00F00000);

    // an upset in one register copy is voted out and logged
    dut.copy_b.state.settings.node_id[0] = 1'b0;
    #(200);
    spi_read(ADDR_NODE_ID, value);
    check("NODE_ID after an upset in copy b", value, 32'h155);
    check("NODE_ID copy b repaired", 32'(settings[1].node_id), 32'h155);
    spi_read(16'h044A, value);
    check("register port voter count", value, 32'd1);
    spi_read(ADDR_LOG_ENTRY_HIGH, value);
    check("voter entry unit", value, {5'd18, 27'd0});

    $display("%0d checks", checks);
    if (errors == 0) $display("PASS tb_nic_regs");
    else $display("FAIL tb_nic_regs with %0d errors", errors);
    $finish;
  end

  initial begin
    #(4ms);
    $display("FAIL tb_nic_regs timeout");
    $finish;
  end

endmodule
