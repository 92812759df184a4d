module nic_core
  import regs_pkg::upset_report_t;
  import regs_pkg::regs_config_t;
  import regs_pkg::regs_status_t;
  import regs_pkg::REPORT_CODE_W;
#(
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

  localparam int SIDE_LINKS = NUM_LINKS / 2;
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_TAG = 1;
  localparam int DOMAIN_SRAM = 2;
  localparam int DOMAIN_LINK_L = 3;
  localparam int DOMAIN_TX = 5;
  localparam int DOMAIN_RX0 = 6;
  localparam logic [4:0] UNIT_PACKETIZER = 5'd8;
  localparam logic [4:0] UNIT_BUFFER = 5'd9;
  localparam logic [4:0] UNIT_SRAM = 5'd10;
  localparam logic [4:0] UNIT_TAG = 5'd11;
  localparam logic [4:0] UNIT_FILTER = 5'd12;
  localparam logic [4:0] UNIT_PORT0 = 5'd13;
  localparam int CHANNEL_CORE = 0;
  localparam int CHANNEL_TAG = 1;
  localparam int CHANNEL_SRAM = 2;
  localparam int CHANNEL_LINK_L = 3;
  localparam int CHANNEL_TX = 5;
  localparam int CHANNELS = 6;

  function automatic upset_report_t make_report(logic [4:0] unit, logic [2:0] memory, logic [19:0] address,
                                                logic [7:0] syndrome, logic uncorrectable, logic voter);
    upset_report_t report;
    report = '0;
    report.unit = unit;
    report.memory = memory;
    report.address = address;
    report.syndrome = syndrome;
    report.uncorrectable = uncorrectable;
    report.voter = voter;
    return report;
  endfunction

  // supervisor and power-on resets, from the reset pin and the lock of pll a
  logic [2:0] rst_supervisor, rst_por_sram, rst_por_link_l, rst_por_link_r;
  logic [4:0] supervisor_disagree;

  nic_reset_sync #(.LOW(2)) supervisor_reset (
    .clk(clk_core), .assert_low({rst_n, pll_locked[0]}), .assert_reset(3'b000), .rst(rst_supervisor),
    .disagree(supervisor_disagree[0])
  );

  nic_reset_sync por_sram (
    .clk(clk_sram), .assert_low(1'b1), .assert_reset(rst_supervisor), .rst(rst_por_sram),
    .disagree(supervisor_disagree[1])
  );

  nic_reset_sync por_link_l (
    .clk(clk_link_l), .assert_low(1'b1), .assert_reset(rst_supervisor), .rst(rst_por_link_l),
    .disagree(supervisor_disagree[2])
  );

  nic_reset_sync por_link_r (
    .clk(clk_link_r), .assert_low(1'b1), .assert_reset(rst_supervisor), .rst(rst_por_link_r),
    .disagree(supervisor_disagree[3])
  );

  // the sram controller takes its reset synchronously and every other user asynchronously,
  // so the controller gets its own chains, released four sram clocks after rst_sram
  logic [2:0] rst_sram_controller;

  nic_reset_sync sram_controller_reset (
    .clk(clk_sram), .assert_low(1'b1), .assert_reset(rst_sram), .rst(rst_sram_controller),
    .disagree(supervisor_disagree[4])
  );

  // configuration, three copies from the register port
  regs_config_t [2:0]        settings;
  regs_status_t [2:0]        status;
  logic [2:0]                traffic_enable;
  logic [2:0][7:0]           incarnation, flush_time, slot_threshold, link_enable;
  logic [2:0][10:0]          credit_wait, timeout;
  logic [2:0][3:0]           assign_block, port_enable;
  logic [2:0][4:0]           resend_limit;
  logic [2:0][9:0]           node_id;
  logic [2:0][15:0]          hello_period, quiet_time;
  logic [2:0][31:0]          mac_prefix;
  logic [2:0][47:0]          source_mac;

  for (genvar copy = 0; copy < 3; copy++) begin : fields
    assign traffic_enable[copy] = settings[copy].traffic_enable;
    assign incarnation[copy] = settings[copy].incarnation;
    assign flush_time[copy] = settings[copy].flush_time;
    assign slot_threshold[copy] = settings[copy].slot_threshold;
    assign link_enable[copy] = settings[copy].link_enable;
    assign credit_wait[copy] = settings[copy].credit_wait;
    assign timeout[copy] = settings[copy].timeout;
    assign assign_block[copy] = settings[copy].assign_block;
    assign port_enable[copy] = settings[copy].port_enable;
    assign resend_limit[copy] = settings[copy].resend_limit;
    assign node_id[copy] = settings[copy].node_id;
    assign hello_period[copy] = settings[copy].hello_period;
    assign mac_prefix[copy] = settings[copy].mac_prefix;
    assign source_mac[copy] = settings[copy].source_mac;
    assign quiet_time[copy] = settings[copy].quiet_time;
  end

  // register bus, three copies of each signal
  logic [2:0][15:0]     bus_address;
  logic [2:0][9:0]      bus_request, bus_ack;
  logic [2:0][3:0][31:0] bank_data;

  // links
  logic [NUM_LINKS-1:0][2:0]       fragment_valid, fragment_ready, fragment_upset;
  logic [NUM_LINKS-1:0][71:0]      fragment_data;
  logic [NUM_LINKS-1:0][2:0][9:0]  fragment_level;
  logic [NUM_LINKS-1:0][2:0]       link_locked, link_upset;
  logic [NUM_LINKS-1:0][2:0][link_pkg::NUM_COUNTERS-1:0] link_count;
  logic [2:0]                      credit_hold;

  // the tag engine time base enters each link clock once, for the arrival field of the fragments
  logic [2:0][11:0]                time_gray;
  logic [1:0][11:0]                arrival_time;
  logic [1:0][7:0]                 arrival_check;

  link_time time_left (
    .clk_link(clk_link_l), .rst_link(rst_link_l), .time_gray(time_gray),
    .arrival_time(arrival_time[0]), .arrival_check(arrival_check[0])
  );

  link_time time_right (
    .clk_link(clk_link_r), .rst_link(rst_link_r), .time_gray(time_gray),
    .arrival_time(arrival_time[1]), .arrival_check(arrival_check[1])
  );

  for (genvar link = 0; link < NUM_LINKS; link++) begin : links
    localparam int SIDE = link / SIDE_LINKS;

    logic       clk_link;
    logic [2:0] rst_side, rst_por, rst_link;

    assign clk_link = SIDE == 0 ? clk_link_l : clk_link_r;
    assign rst_side = SIDE == 0 ? rst_link_l : rst_link_r;
    assign rst_por = SIDE == 0 ? rst_por_link_l : rst_por_link_r;

    // LINK_ENABLE holds one link in reset, released on the fourth link clock like its side
    /* verilator lint_off PINCONNECTEMPTY */
    nic_reset_sync link_reset (
      .clk(clk_link), .assert_low(1'b1),
      .assert_reset({rst_side[2] | !link_enable[2][link], rst_side[1] | !link_enable[1][link],
                     rst_side[0] | !link_enable[0][link]}),
      .rst(rst_link),
      .disagree()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // kept as a module, so that synthesis reports each unit with its single data path
    (* keep_hierarchy *)
    nic_link link_unit (
      .clk_link(clk_link), .rst_link(rst_link), .rst_por(rst_por),
      .rx_bits(link_rx_bits[link]), .credit_bits(link_tx_bits[link]),
      .delay_move(link_delay_move[link]), .delay_direction(link_delay_direction[link]),
      .delay_loadn(link_delay_loadn[link]),
      .credit_hold(credit_hold), .arrival_time(arrival_time[SIDE]), .arrival_check(arrival_check[SIDE]),
      .count_increment(link_count[link]),
      .locked(link_locked[link]), .upset(link_upset[link]),
      .clk_core(clk_core), .rst_core(rst_core),
      .fragment_valid(fragment_valid[link]), .fragment_ready(fragment_ready[link]),
      .fragment_data(fragment_data[link]), .fragment_level(fragment_level[link]),
      .fragment_upset(fragment_upset[link])
    );
  end

  // link clock pins are driven by the links, the delay flag is not read by them
  logic unused_cflag;
  assign unused_cflag = ^link_delay_cflag;

  // packetizer and scheduler
  logic [2:0]                           free_slot_valid, free_slot_ready;
  logic [pkt_pkg::SLOT_CODE_W-1:0]      free_slot_data;
  logic [2:0]                           write_valid, write_ready;
  logic [pkt_pkg::ADDRESS_CODE_W-1:0]   write_address;
  logic [71:0]                          write_data;
  logic [2:0]                           release_valid, release_ready;
  logic [pkt_pkg::SLOT_CODE_W-1:0]      release_data;
  logic [2:0]                           request_valid, request_ready;
  logic [71:0]                          request_descriptor;
  logic [pkt_pkg::TIME_CODE_W-1:0]      request_time;
  logic [2:0]                           event_valid, event_ready;
  logic [tag_pkg::EVENT_W-1:0]          event_word;
  logic [2:0]                           credit_valid, credit_ready;
  logic [pkt_pkg::CREDIT_CODE_W-1:0]    credit_data;
  logic [2:0]                           pair_valid, pair_ready;
  logic [pkt_pkg::PAIR_CODE_W-1:0]      pair_data;
  logic [2:0]                           assign_valid, assign_ready;
  logic [71:0]                          assign_range;
  logic [pkt_pkg::NODE_CODE_W-1:0]      assign_node;
  logic [2:0]                           hello_valid, hello_ready;
  logic [pkt_pkg::HELLO_CODE_W-1:0]     hello_data;
  logic [2:0]                           packetizer_busy;
  logic [2:0][7:0]                      incarnation_used;
  logic [2:0][pkt_pkg::COUNTERS-1:0][pkt_pkg::INCREMENT_W-1:0] packetizer_count;
  logic [2:0][pkt_pkg::COUNT_W-1:0]     ready_slots;
  pkt_pkg::upset_report_t [2:0]         packetizer_upset;

  (* keep_hierarchy *)
  nic_packetizer packetizer (
    .clk_core(clk_core), .rst_core(rst_core),
    .traffic_enable(traffic_enable), .incarnation(incarnation), .flush_time(flush_time),
    .slot_threshold(slot_threshold), .credit_wait(credit_wait), .assign_block(assign_block),
    .resend_limit(resend_limit), .node_id(node_id), .hello_period(hello_period), .quiet_time(quiet_time),
    .time_gray(time_gray),
    .fragment_valid(fragment_valid), .fragment_ready(fragment_ready), .fragment_data(fragment_data),
    .fragment_level(fragment_level), .credit_hold(credit_hold),
    .free_slot_valid(free_slot_valid), .free_slot_ready(free_slot_ready), .free_slot_data(free_slot_data),
    .write_valid(write_valid), .write_ready(write_ready), .write_address(write_address), .write_data(write_data),
    .release_valid(release_valid), .release_ready(release_ready), .release_data(release_data),
    .request_valid(request_valid), .request_ready(request_ready), .request_descriptor(request_descriptor),
    .request_time(request_time), .event_valid(event_valid), .event_ready(event_ready), .event_data(event_word),
    .credit_valid(credit_valid), .credit_ready(credit_ready), .credit_data(credit_data),
    .pair_valid(pair_valid), .pair_ready(pair_ready), .pair_data(pair_data),
    .assign_valid(assign_valid), .assign_ready(assign_ready), .assign_range(assign_range),
    .assign_node(assign_node), .hello_valid(hello_valid), .hello_ready(hello_ready), .hello_data(hello_data),
    .busy(packetizer_busy), .incarnation_used(incarnation_used), .count_increment(packetizer_count),
    .ready_slots(ready_slots), .upset(packetizer_upset)
  );

  // tag engine with its fifos
  logic [2:0]                           command_valid, command_ready;
  logic [tag_pkg::COMMAND_W-1:0]        command_word;
  logic [NUM_PORTS-1:0][2:0]            ack_valid, ack_ready, ack_flushed;
  logic [NUM_PORTS-1:0][71:0]           ack_data;
  logic [2:0][tag_pkg::COUNTERS-1:0]    tag_count;
  logic [2:0][tag_pkg::COUNT_W-1:0]     tags_in_use;
  logic [2:0]                           tag_walk_done;
  logic [2:0][2:0]                      tag_upset_valid;
  logic [2:0]                           tag_voter_upset, tag_fifo_upset_tag, tag_fifo_upset_core;
  logic [11:0]                          tag_upset_address;
  logic [7:0]                           tag_descriptor_syndrome;
  logic [6:0]                           tag_timer_syndrome;
  logic [5:0]                           tag_free_syndrome;
  logic [2:0]                           tag_upset_double;

  /* verilator lint_off PINCONNECTEMPTY */
  (* keep_hierarchy *)
  tag_unit tags (
    .clk_core(clk_core), .rst_core(rst_core), .clk_tag(clk_tag), .rst_tag(rst_tag),
    .request_valid(request_valid), .request_ready(request_ready),
    .request_word({request_time, request_descriptor}),
    .ack_valid(ack_valid), .ack_ready(ack_ready), .ack_data(ack_data), .ack_flushed(ack_flushed),
    .command_valid(command_valid), .command_ready(command_ready), .command_word(command_word),
    .event_valid(event_valid), .event_ready(event_ready), .event_word(event_word),
    .time_gray(time_gray),
    .scrub_valid(3'b000), .scrub_ready(), .scrub_word('0), .scrub_done(),
    .timeout_us(timeout), .resend_limit(resend_limit),
    .counter_increment(tag_count), .tags_in_use(tags_in_use), .walk_done(tag_walk_done),
    .upset_valid(tag_upset_valid), .voter_upset(tag_voter_upset), .upset_address(tag_upset_address),
    .upset_descriptor_syndrome(tag_descriptor_syndrome), .upset_timer_syndrome(tag_timer_syndrome),
    .upset_free_syndrome(tag_free_syndrome), .upset_double(tag_upset_double),
    .fifo_upset_tag(tag_fifo_upset_tag), .fifo_upset_core(tag_fifo_upset_core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // duplicate filter
  logic [NUM_PORTS-1:0][2:0]              port_request_valid, port_request_ready;
  logic [NUM_PORTS-1:0][71:0]             port_request_data;
  logic [NUM_PORTS-1:0][2:0]              port_request_flushed;
  logic [2:0]                             frame_valid, frame_ready;
  logic [2:0][1:0]                        frame_port;
  logic [2:0][71:0]                       frame_words;
  logic [2:0]                             filter_busy;
  logic [2:0][filter_pkg::COUNTERS-1:0][1:0] filter_count;
  filter_pkg::upset_report_t [2:0]        filter_upset;

  (* keep_hierarchy *)
  nic_filter filter (
    .clk_core(clk_core), .rst_core(rst_core),
    .node_id(node_id), .incarnation(incarnation), .quiet_time(quiet_time), .time_gray(time_gray),
    .request_valid(port_request_valid), .request_ready(port_request_ready), .request_data(port_request_data),
    .request_flushed(port_request_flushed),
    .credit_valid(credit_valid), .credit_ready(credit_ready), .credit_data(credit_data),
    .pair_valid(pair_valid), .pair_ready(pair_ready), .pair_data(pair_data),
    .hello_valid(hello_valid), .hello_ready(hello_ready), .hello_data(hello_data),
    .assign_valid(assign_valid), .assign_ready(assign_ready), .assign_range(assign_range),
    .assign_node(assign_node),
    .frame_valid(frame_valid), .frame_ready(frame_ready), .frame_port(frame_port), .frame_words(frame_words),
    .busy(filter_busy), .count_increment(filter_count), .upset(filter_upset)
  );

  // buffer manager and sram controller
  logic [NUM_PORTS-1:0][2:0]              record_valid, record_ready, record_commit, record_abort;
  logic [71:0]                            record_data;
  logic [NUM_PORTS-1:0][2:0][9:0]         record_level;
  logic [NUM_PORTS-1:0][2:0]              port_link_up;
  logic [2:0][NUM_PORTS-1:0]              port_up;
  logic [2:0][15:0]                       slots_in_use;
  logic [2:0]                             buffer_ready, buffer_voter_upset;
  logic [2:0]                             sram_initialised, sram_voter_upset;
  buf_pkg::upset_report_t                 buffer_upset, sram_upset;
  logic                                   sram_upset_controller;

  for (genvar copy = 0; copy < 3; copy++) begin : port_state
    for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
      assign port_up[copy][port] = port_link_up[port][copy];
    end
  end

  (* keep_hierarchy *)
  nic_buf buffer (
    .clk_core(clk_core), .rst_core(rst_core), .clk_sram(clk_sram), .rst_sram(rst_sram_controller),
    .rst_por(rst_por_sram),
    .node_id(node_id), .port_enable(port_enable), .port_up(port_up), .time_gray(time_gray),
    .free_slot_valid(free_slot_valid), .free_slot_ready(free_slot_ready), .free_slot_data(free_slot_data),
    .write_valid(write_valid), .write_ready(write_ready), .write_address(write_address), .write_data(write_data),
    .release_valid(release_valid), .release_ready(release_ready), .release_data(release_data),
    .command_valid(command_valid), .command_ready(command_ready), .command_data(command_word),
    .control_valid(frame_valid), .control_ready(frame_ready), .control_port(frame_port),
    .control_words(frame_words),
    .record_valid(record_valid), .record_ready(record_ready), .record_data(record_data),
    .record_commit(record_commit), .record_abort(record_abort), .record_level(record_level),
    .sram_addr(sram_addr), .sram_cen_n(sram_cen_n), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n),
    .sram_adv_ld(sram_adv_ld), .sram_oe_n(sram_oe_n), .sram_dq_oe(sram_dq_oe), .sram_dq_out(sram_dq_out),
    .sram_dq_in(sram_dq_in),
    .slots_in_use(slots_in_use), .ready(buffer_ready), .voter_upset(buffer_voter_upset), .upset(buffer_upset),
    .initialised(sram_initialised), .sram_voter_upset(sram_voter_upset), .sram_upset(sram_upset),
    .sram_upset_controller(sram_upset_controller)
  );

  // ethernet ports
  logic [NUM_PORTS-1:0][2:0]                             rx_clock_ok;
  logic [NUM_PORTS-1:0][2:0][nic_eth_pkg::TX_COUNTERS-1:0] tx_count;
  logic [NUM_PORTS-1:0][2:0][nic_eth_pkg::RX_COUNTERS-1:0] rx_count, rx_count_core;
  logic [NUM_PORTS-1:0][2:0]                             port_upset_valid, port_upset_double, port_fifo_upset;
  logic [NUM_PORTS-1:0][2:0]                             rx_crossing_upset;
  logic [NUM_PORTS-1:0][7:0]                             port_upset_syndrome;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep_hierarchy *)
    nic_eth_port port_unit (
      .clk_core(clk_core), .rst_core(rst_core), .clk_tag(clk_tag), .rst_tag(rst_tag),
      .clk_tx(clk_tx), .rst_tx(rst_tx), .clk_rx(clk_rx[port]), .rst_rx(rst_rx[port]),
      .record_valid(record_valid[port]), .record_ready(record_ready[port]), .record_data(record_data),
      .record_commit(record_commit[port]), .record_abort(record_abort[port]), .record_level(record_level[port]),
      .record_flushed(),
      .ack_valid(ack_valid[port]), .ack_ready(ack_ready[port]), .ack_data(ack_data[port]), .ack_flushed(ack_flushed[port]),
      .request_valid(port_request_valid[port]), .request_ready(port_request_ready[port]),
      .request_data(port_request_data[port]), .request_flushed(port_request_flushed[port]),
      .rx_data(eth_rx_data[port]), .rx_ctl(eth_rx_ctl[port]), .tx_data(eth_tx_data[port]),
      .tx_ctl(eth_tx_ctl[port]),
      .mac_prefix(mac_prefix), .mac_address(source_mac), .node_id(node_id),
      .link_up(port_link_up[port]), .rx_clock_ok(rx_clock_ok[port]),
      .tx_increment(tx_count[port]), .upset_valid(port_upset_valid[port]),
      .upset_double(port_upset_double[port]), .upset_syndrome(port_upset_syndrome[port]),
      .rx_increment(rx_count[port]), .fifo_upset(port_fifo_upset[port])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // receive counts cross to the core clock bank; a frame raises them at most once in 80 rx clocks
    nic_event_sync #(.EVENTS(nic_eth_pkg::RX_COUNTERS)) rx_counts (
      .clk_source(clk_rx[port]), .rst_source(rst_rx[port]), .source_events(rx_count[port]),
      .clk_destination(clk_core), .rst_destination(rst_supervisor), .destination_events(rx_count_core[port]),
      .upset(rx_crossing_upset[port])
    );
  end

  // transmit counts of all four ports cross together
  localparam int TX_EVENTS = NUM_PORTS * nic_eth_pkg::TX_COUNTERS;
  logic [2:0][TX_EVENTS-1:0] tx_events, tx_events_core;
  logic [2:0]                tx_crossing_upset;

  for (genvar copy = 0; copy < 3; copy++) begin : tx_event_copies
    for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
      assign tx_events[copy][port * nic_eth_pkg::TX_COUNTERS +: nic_eth_pkg::TX_COUNTERS] = tx_count[port][copy];
    end
  end

  nic_event_sync #(.EVENTS(TX_EVENTS)) tx_counts (
    .clk_source(clk_tx), .rst_source(rst_tx), .source_events(tx_events),
    .clk_destination(clk_core), .rst_destination(rst_supervisor), .destination_events(tx_events_core),
    .upset(tx_crossing_upset)
  );

  // register port, supervision and upset log
  logic [CHANNELS-1:0][2:0]               report_valid, report_ready;
  logic [CHANNELS-1:0][REPORT_CODE_W-1:0] report_data;
  logic [2:0][9:0]                        domain_reset_copies;

  for (genvar copy = 0; copy < 3; copy++) begin : reset_copies
    assign domain_reset_copies[copy] = {rst_rx[3][copy], rst_rx[2][copy], rst_rx[1][copy], rst_rx[0][copy],
                                        rst_tx[copy], rst_link_r[copy], rst_link_l[copy], rst_sram[copy],
                                        rst_tag[copy], rst_core[copy]};
  end

  (* keep_hierarchy *)
  nic_regs #(.CHANNELS(CHANNELS)) registers (
    .clk_core(clk_core), .rst_supervisor(rst_supervisor), .pll_locked(pll_locked),
    .domain_reset(domain_reset_copies),
    .clk_link_l(clk_link_l), .rst_link_l(rst_link_l), .clk_link_r(clk_link_r), .rst_link_r(rst_link_r),
    .clk_rx(clk_rx), .rst_rx(rst_rx), .clock_vote_disagree(clock_vote_disagree),
    .reset_request(reset_request),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .phy_rst_n(phy_rst_n),
    .settings(settings), .status(status), .incarnation_used(incarnation_used),
    .bus_address(bus_address), .bus_request(bus_request), .bus_ack(bus_ack), .bus_data(bank_data),
    .report_valid(report_valid), .report_ready(report_ready), .report_data(report_data)
  );

  // status, each register port copy takes the copy of its own letter
  for (genvar copy = 0; copy < 3; copy++) begin : status_copies
    logic core_walk_done;
    assign core_walk_done = !packetizer_busy[copy] && !filter_busy[copy] && buffer_ready[copy];

    assign status[copy].walk_done = {{NUM_PORTS{1'b1}}, 3'b111, sram_initialised[copy], tag_walk_done[copy],
                                     core_walk_done};
    assign status[copy].sram_ready = sram_initialised[copy];
    for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
      assign status[copy].port_up[port] = port_link_up[port][copy];
    end
    for (genvar link = 0; link < NUM_LINKS; link++) begin : links
      assign status[copy].word_lock[link] = link_locked[link][copy];
    end
  end

  // counters of the core clock: packetizer and filter (owner core), then every port's transmit (owner tx)
  // and receive counts (owner rx n), then the two levels
  localparam int CORE_WIDE = 7;
  localparam int CORE_FILTER = 9;
  localparam int CORE_COUNTERS = CORE_WIDE + CORE_FILTER + TX_EVENTS + NUM_PORTS * nic_eth_pkg::RX_COUNTERS;
  localparam int CORE_ENTRIES = CORE_COUNTERS + 2;

  function automatic logic [16*CORE_ENTRIES-1:0] core_address_list();
    logic [16*CORE_ENTRIES-1:0] list;
    logic [16*(CORE_WIDE+CORE_FILTER)-1:0] transport;
    int entry;
    transport = {16'h0315, 16'h0314, 16'h0313, 16'h0312, 16'h0311, 16'h0310, 16'h030F, 16'h030E, 16'h030D,
                 16'h030C, 16'h030B, 16'h030A, 16'h0309, 16'h0307, 16'h0306, 16'h0305};
    list = '0;
    list[16*(CORE_WIDE+CORE_FILTER)-1:0] = transport;
    entry = CORE_WIDE + CORE_FILTER;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < nic_eth_pkg::TX_COUNTERS; index++) begin
        list[16*entry +: 16] = 16'h0200 + 16'(16 * port + index);
        entry++;
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < nic_eth_pkg::RX_COUNTERS; index++) begin
        list[16*entry +: 16] = 16'h0200 + 16'(16 * port + nic_eth_pkg::TX_COUNTERS + index);
        entry++;
      end
    end
    list[16*entry +: 16] = 16'h0318;
    list[16*(entry+1) +: 16] = 16'h0319;
    return list;
  endfunction

  function automatic logic [4*CORE_ENTRIES-1:0] core_owner_list();
    logic [4*CORE_ENTRIES-1:0] list;
    int entry;
    list = '0;
    entry = CORE_WIDE + CORE_FILTER;
    for (int index = 0; index < TX_EVENTS; index++) begin
      list[4*entry +: 4] = 4'd1;
      entry++;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < nic_eth_pkg::RX_COUNTERS; index++) begin
        list[4*entry +: 4] = 4'(2 + port);
        entry++;
      end
    end
    return list;
  endfunction

  localparam logic [16*CORE_ENTRIES-1:0] CORE_ADDRESSES = core_address_list();
  localparam logic [4*CORE_ENTRIES-1:0]  CORE_OWNERS = core_owner_list();

  logic [2:0][CORE_COUNTERS-1:0][pkt_pkg::INCREMENT_W-1:0] core_increment;
  logic [2:0][1:0][15:0]                                   core_level;
  logic [2:0][NUM_PORTS+1:0]                               core_clear, core_request, core_ack;
  logic [2:0]                                              core_bank_upset;
  upset_report_t                                           core_bank_report;

  for (genvar copy = 0; copy < 3; copy++) begin : core_counts
    for (genvar index = 0; index < CORE_WIDE; index++) begin : packetizer_counts
      assign core_increment[copy][index] = packetizer_count[copy][index];
    end
    for (genvar index = 0; index < CORE_FILTER; index++) begin : filter_counts
      assign core_increment[copy][CORE_WIDE + index] = pkt_pkg::INCREMENT_W'(filter_count[copy][index]);
    end
    for (genvar index = 0; index < TX_EVENTS; index++) begin : tx_counts
      assign core_increment[copy][CORE_WIDE + CORE_FILTER + index] =
        pkt_pkg::INCREMENT_W'(tx_events_core[copy][index]);
    end
    for (genvar port = 0; port < NUM_PORTS; port++) begin : rx_ports
      for (genvar index = 0; index < nic_eth_pkg::RX_COUNTERS; index++) begin : rx_counts
        assign core_increment[copy][CORE_WIDE + CORE_FILTER + TX_EVENTS + port * nic_eth_pkg::RX_COUNTERS + index] =
          pkt_pkg::INCREMENT_W'(rx_count_core[port][copy][index]);
      end
    end
    assign core_level[copy][0] = slots_in_use[copy];
    assign core_level[copy][1] = 16'(ready_slots[copy]);

    assign core_clear[copy] = {rst_rx[3][copy], rst_rx[2][copy], rst_rx[1][copy], rst_rx[0][copy], rst_tx[copy],
                               rst_core[copy]};
    assign core_request[copy] = {bus_request[copy][DOMAIN_RX0 +: NUM_PORTS], bus_request[copy][DOMAIN_TX],
                                 bus_request[copy][DOMAIN_CORE]};
    assign bus_ack[copy][DOMAIN_CORE] = core_ack[copy][0];
    assign bus_ack[copy][DOMAIN_TX] = core_ack[copy][1];
    assign bus_ack[copy][DOMAIN_RX0 +: NUM_PORTS] = core_ack[copy][NUM_PORTS+1:2];

    // the sram domain owns no register of the bus, a request is answered at once
    assign bus_ack[copy][DOMAIN_SRAM] = bus_request[copy][DOMAIN_SRAM];
  end

  nic_counter_bank #(
    .COUNTERS(CORE_COUNTERS), .INCREMENT_W(pkt_pkg::INCREMENT_W), .LEVELS(2), .LEVEL_W(16),
    .ADDRESSES(CORE_ADDRESSES), .OWNERS(NUM_PORTS + 2), .OWNER(CORE_OWNERS),
    .WIDE_COUNTERS(CORE_WIDE), .NARROW_W(2), .MEMORY(regs_pkg::MEMORY_BANK_CORE)
  ) core_counters (
    .clk(clk_core), .rst(rst_supervisor), .clear(core_clear),
    .increment(core_increment), .level(core_level),
    .bus_address(bus_address), .bus_request(core_request), .bus_ack(core_ack),
    .bus_data({bank_data[2][0], bank_data[1][0], bank_data[0][0]}),
    .upset_valid(core_bank_upset), .upset_report(core_bank_report)
  );

  // counters of the tag clock
  localparam logic [16*7-1:0] TAG_ADDRESSES = {
    16'h0317, 16'h0308, 16'h0304, 16'h0303, 16'h0302, 16'h0301, 16'h0300
  };

  logic [2:0][0:0][tag_pkg::COUNT_W-1:0] tag_level;
  logic [2:0]                            tag_bank_upset, tag_request, tag_ack;
  upset_report_t                         tag_bank_report;

  for (genvar copy = 0; copy < 3; copy++) begin : tag_counts
    assign tag_level[copy][0] = tags_in_use[copy];
    assign tag_request[copy] = bus_request[copy][DOMAIN_TAG];
    assign bus_ack[copy][DOMAIN_TAG] = tag_ack[copy];
  end

  nic_counter_bank #(
    .COUNTERS(tag_pkg::COUNTERS), .INCREMENT_W(1), .LEVELS(1), .LEVEL_W(tag_pkg::COUNT_W),
    .ADDRESSES(TAG_ADDRESSES), .MEMORY(regs_pkg::MEMORY_BANK_TAG)
  ) tag_counters (
    .clk(clk_tag), .rst(rst_tag), .clear('0),
    .increment(tag_count), .level(tag_level),
    .bus_address(bus_address),
    .bus_request(tag_request), .bus_ack(tag_ack),
    .bus_data({bank_data[2][1], bank_data[1][1], bank_data[0][1]}),
    .upset_valid(tag_bank_upset), .upset_report(tag_bank_report)
  );

  // link counters, one bank a side in the link clock
  localparam int LINK_SIDE_COUNTERS = SIDE_LINKS * link_pkg::NUM_COUNTERS;

  function automatic logic [16*LINK_SIDE_COUNTERS-1:0] link_address_list(int side_index);
    logic [16*LINK_SIDE_COUNTERS-1:0] list;
    for (int link = 0; link < SIDE_LINKS; link++) begin
      for (int index = 0; index < link_pkg::NUM_COUNTERS; index++) begin
        list[16*(link * link_pkg::NUM_COUNTERS + index) +: 16] =
          16'h0100 + 16'(16 * (side_index * SIDE_LINKS + link) + index);
      end
    end
    return list;
  endfunction

  logic [1:0][2:0] link_bank_upset;
  upset_report_t [1:0] link_bank_report;

  for (genvar side = 0; side < 2; side++) begin : link_banks
    localparam int COUNTERS = LINK_SIDE_COUNTERS;
    logic [2:0][COUNTERS-1:0][0:0] increment;
    logic [2:0][0:0][15:0]         no_level;
    logic [2:0]                    request, ack;
    logic [2:0][31:0]              data;
    logic [2:0]                    upset_valid;
    upset_report_t                 upset_report;

    assign link_bank_upset[side] = upset_valid;
    assign link_bank_report[side] = upset_report;

    for (genvar copy = 0; copy < 3; copy++) begin : copies
      assign request[copy] = bus_request[copy][DOMAIN_LINK_L + side];
      assign bus_ack[copy][DOMAIN_LINK_L + side] = ack[copy];
      assign bank_data[copy][2 + side] = data[copy];
      for (genvar link = 0; link < SIDE_LINKS; link++) begin : side_links
        assign increment[copy][link * link_pkg::NUM_COUNTERS +: link_pkg::NUM_COUNTERS] =
          link_count[side * SIDE_LINKS + link][copy];
      end
    end
    assign no_level = '0;

    nic_counter_bank #(
      .COUNTERS(COUNTERS), .INCREMENT_W(1), .LEVELS(0), .ADDRESSES(link_address_list(side)),
      .MEMORY(side == 0 ? regs_pkg::MEMORY_BANK_LINK_L : regs_pkg::MEMORY_BANK_LINK_R)
    ) bank (
      .clk(side == 0 ? clk_link_l : clk_link_r), .rst(side == 0 ? rst_link_l : rst_link_r), .clear('0),
      .increment(increment), .level(no_level),
      .bus_address(bus_address),
      .bus_request(request), .bus_ack(ack),
      .bus_data(data),
      .upset_valid(upset_valid), .upset_report(upset_report)
    );
  end

  // upset reports, one channel a clock domain
  // core clock: link fifo read sides, packetizer, filter, buffer manager, port fifos and crossings, core bank
  localparam int CORE_EVENTS = NUM_LINKS + 6 + 2 * NUM_PORTS;

  pkt_pkg::upset_report_t    packetizer_voted;
  filter_pkg::upset_report_t filter_voted;
  logic [CORE_EVENTS-1:0][2:0] core_event_valid;
  upset_report_t [CORE_EVENTS-1:0] core_event_report;

  tmr_vote #(.WIDTH($bits(pkt_pkg::upset_report_t))) packetizer_report_vote (
    .a(packetizer_upset[0]), .b(packetizer_upset[1]), .c(packetizer_upset[2]), .y(packetizer_voted)
  );

  tmr_vote #(.WIDTH($bits(filter_pkg::upset_report_t))) filter_report_vote (
    .a(filter_upset[0]), .b(filter_upset[1]), .c(filter_upset[2]), .y(filter_voted)
  );

  for (genvar link = 0; link < NUM_LINKS; link++) begin : link_fifo_events
    assign core_event_valid[link] = fragment_upset[link];
    assign core_event_report[link] = make_report(5'(link), 3'd1, 20'd0, 8'd0, 1'b0, 1'b1);
  end

  assign core_event_valid[NUM_LINKS] = {packetizer_upset[2].valid, packetizer_upset[1].valid,
                                        packetizer_upset[0].valid};
  assign core_event_report[NUM_LINKS] = make_report(UNIT_PACKETIZER, packetizer_voted.memory,
                                                    20'(packetizer_voted.address), packetizer_voted.syndrome,
                                                    packetizer_voted.double_error, packetizer_voted.voter);
  assign core_event_valid[NUM_LINKS + 1] = {filter_upset[2].valid, filter_upset[1].valid, filter_upset[0].valid};
  assign core_event_report[NUM_LINKS + 1] = make_report(UNIT_FILTER, filter_voted.memory,
                                                        20'(filter_voted.address), filter_voted.syndrome,
                                                        filter_voted.double_error, filter_voted.voter);
  assign core_event_valid[NUM_LINKS + 2] = buffer_voter_upset;
  assign core_event_report[NUM_LINKS + 2] = make_report(UNIT_BUFFER, 3'd0, 20'd0, 8'd0, 1'b0, 1'b1);
  assign core_event_valid[NUM_LINKS + 3] = {3{buffer_upset.valid}};
  assign core_event_report[NUM_LINKS + 3] = make_report(UNIT_BUFFER, buffer_upset.memory, buffer_upset.address,
                                                        buffer_upset.syndrome, buffer_upset.double_error, 1'b0);
  assign core_event_valid[NUM_LINKS + 4] = core_bank_upset;
  assign core_event_report[NUM_LINKS + 4] = core_bank_report;
  assign core_event_valid[NUM_LINKS + 5] = tx_crossing_upset;
  assign core_event_report[NUM_LINKS + 5] = make_report(UNIT_PORT0, 3'd2, 20'd0, 8'd0, 1'b0, 1'b1);

  for (genvar port = 0; port < NUM_PORTS; port++) begin : port_core_events
    assign core_event_valid[NUM_LINKS + 6 + 2 * port] = port_fifo_upset[port];
    assign core_event_report[NUM_LINKS + 6 + 2 * port] = make_report(UNIT_PORT0 + 5'(port), 3'd0, 20'd0, 8'd0,
                                                                     1'b0, 1'b1);
    assign core_event_valid[NUM_LINKS + 7 + 2 * port] = rx_crossing_upset[port];
    assign core_event_report[NUM_LINKS + 7 + 2 * port] = make_report(UNIT_PORT0 + 5'(port), 3'd3, 20'd0, 8'd0,
                                                                     1'b0, 1'b1);
  end

  nic_upset_channel #(.EVENTS(CORE_EVENTS), .CROSSING(1'b0)) core_reports (
    .clk_source(clk_core), .rst_source(rst_core),
    .event_valid(core_event_valid), .event_report(core_event_report),
    .clk_core(clk_core), .rst_core(rst_core),
    .report_valid(report_valid[CHANNEL_CORE]), .report_ready(report_ready[CHANNEL_CORE]),
    .report_data(report_data[CHANNEL_CORE])
  );

  // tag clock; the core side fifo voters of the tag unit cross as pulses
  logic [2:0] tag_fifo_upset_crossed;

  /* verilator lint_off PINCONNECTEMPTY */
  pulse_sync tag_fifo_upset_sync (
    .clk_source(clk_core), .rst_source(rst_core), .source_pulse(tag_fifo_upset_core), .source_busy(),
    .source_upset(), .clk_destination(clk_tag), .rst_destination(rst_tag),
    .destination_pulse(tag_fifo_upset_crossed), .destination_upset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [2:0][2:0] tag_memory_valid;
  for (genvar memory = 0; memory < 3; memory++) begin : tag_memories
    assign tag_memory_valid[memory] = {tag_upset_valid[2][memory], tag_upset_valid[1][memory],
                                       tag_upset_valid[0][memory]};
  end

  nic_upset_channel #(.EVENTS(6)) tag_reports (
    .clk_source(clk_tag), .rst_source(rst_tag),
    .event_valid({tag_bank_upset, tag_fifo_upset_tag | tag_fifo_upset_crossed, tag_voter_upset, tag_memory_valid}),
    .event_report({tag_bank_report,
                   make_report(UNIT_TAG, 3'd3, 20'd0, 8'd0, 1'b0, 1'b1),
                   make_report(UNIT_TAG, 3'd0, 20'd0, 8'd0, 1'b0, 1'b1),
                   make_report(UNIT_TAG, 3'd2, 20'(tag_upset_address), 8'(tag_free_syndrome),
                               tag_upset_double[2], 1'b0),
                   make_report(UNIT_TAG, 3'd1, 20'(tag_upset_address), 8'(tag_timer_syndrome),
                               tag_upset_double[1], 1'b0),
                   make_report(UNIT_TAG, 3'd0, 20'(tag_upset_address), tag_descriptor_syndrome,
                               tag_upset_double[0], 1'b0)}),
    .clk_core(clk_core), .rst_core(rst_core),
    .report_valid(report_valid[CHANNEL_TAG]), .report_ready(report_ready[CHANNEL_TAG]),
    .report_data(report_data[CHANNEL_TAG])
  );

  // sram clock, which also reports the write buffer and command ring of the buffer manager;
  // the pin vote disagreement is combinational, so each copy registers it before the channel
  logic [2:0] pin_disagree;

  for (genvar copy = 0; copy < 3; copy++) begin : pin_disagree_copies
    logic registered;

    always_ff @(posedge clk_sram or posedge rst_sram[copy]) begin
      if (rst_sram[copy]) registered <= 1'b0;
      else registered <= sram_vote_disagree;
    end

    assign pin_disagree[copy] = registered;
  end

  nic_upset_channel #(.EVENTS(3)) sram_reports (
    .clk_source(clk_sram), .rst_source(rst_sram),
    .event_valid({pin_disagree, sram_voter_upset, {3{sram_upset.valid}}}),
    .event_report({make_report(UNIT_SRAM, 3'd1, 20'd0, 8'd0, 1'b0, 1'b1),
                   make_report(UNIT_SRAM, 3'd0, 20'd0, 8'd0, 1'b0, 1'b1),
                   make_report(sram_upset_controller ? UNIT_SRAM : UNIT_BUFFER, sram_upset.memory,
                               sram_upset.address, sram_upset.syndrome, sram_upset.double_error, 1'b0)}),
    .clk_core(clk_core), .rst_core(rst_core),
    .report_valid(report_valid[CHANNEL_SRAM]), .report_ready(report_ready[CHANNEL_SRAM]),
    .report_data(report_data[CHANNEL_SRAM])
  );

  // link clocks, the copies' voters of each link and the side's bank
  for (genvar side = 0; side < 2; side++) begin : link_reports
    logic [SIDE_LINKS:0][2:0]      valid;
    upset_report_t [SIDE_LINKS:0]  report;
    logic [2:0]                    channel_valid, channel_ready;
    logic [REPORT_CODE_W-1:0]      channel_data;

    assign report_valid[CHANNEL_LINK_L + side] = channel_valid;
    assign channel_ready = report_ready[CHANNEL_LINK_L + side];
    assign report_data[CHANNEL_LINK_L + side] = channel_data;

    for (genvar link = 0; link < SIDE_LINKS; link++) begin : side_links
      assign valid[link] = link_upset[side * SIDE_LINKS + link];
      assign report[link] = make_report(5'(side * SIDE_LINKS + link), 3'd0, 20'd0, 8'd0, 1'b0, 1'b1);
    end
    assign valid[SIDE_LINKS] = link_bank_upset[side];
    assign report[SIDE_LINKS] = link_bank_report[side];

    nic_upset_channel #(.EVENTS(SIDE_LINKS + 1)) channel (
      .clk_source(side == 0 ? clk_link_l : clk_link_r), .rst_source(side == 0 ? rst_link_l : rst_link_r),
      .event_valid(valid), .event_report(report),
      .clk_core(clk_core), .rst_core(rst_core),
      .report_valid(channel_valid), .report_ready(channel_ready), .report_data(channel_data)
    );
  end

  // transmit clock, the checkers of the four ports' record words
  logic [NUM_PORTS-1:0][2:0]      tx_event_valid;
  upset_report_t [NUM_PORTS-1:0]  tx_event_report;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : port_tx_events
    logic double_voted;

    tmr_vote #(.WIDTH(1)) double_vote (
      .a(port_upset_double[port][0]), .b(port_upset_double[port][1]), .c(port_upset_double[port][2]),
      .y(double_voted)
    );

    assign tx_event_valid[port] = port_upset_valid[port];
    assign tx_event_report[port] = make_report(UNIT_PORT0 + 5'(port), 3'd1, 20'd0, port_upset_syndrome[port],
                                               double_voted, 1'b0);
  end

  nic_upset_channel #(.EVENTS(NUM_PORTS)) tx_reports (
    .clk_source(clk_tx), .rst_source(rst_tx),
    .event_valid(tx_event_valid), .event_report(tx_event_report),
    .clk_core(clk_core), .rst_core(rst_core),
    .report_valid(report_valid[CHANNEL_TX]), .report_ready(report_ready[CHANNEL_TX]),
    .report_data(report_data[CHANNEL_TX])
  );

  // the mdio controller is not built yet, so both buses stay idle
  assign mdc = '0;
  assign mdio_out = '0;
  assign mdio_oe = '0;

  // outputs that no register reads yet
  logic unused;
  assign unused = ^{mdio_in, supervisor_disagree, rx_clock_ok,
                    settings[0].toggle, settings[1].toggle, settings[2].toggle,
                    settings[0].phy_reset, settings[1].phy_reset, settings[2].phy_reset,
                    packetizer_count[0][pkt_pkg::COUNTERS-1:CORE_WIDE],
                    packetizer_count[1][pkt_pkg::COUNTERS-1:CORE_WIDE],
                    packetizer_count[2][pkt_pkg::COUNTERS-1:CORE_WIDE],
                    filter_count[0][filter_pkg::COUNTERS-1:CORE_FILTER],
                    filter_count[1][filter_pkg::COUNTERS-1:CORE_FILTER],
                    filter_count[2][filter_pkg::COUNTERS-1:CORE_FILTER],
                    packetizer_voted.valid, filter_voted.valid};

endmodule
