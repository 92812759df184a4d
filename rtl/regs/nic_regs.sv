module nic_regs
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int CHANNELS = 5,
  parameter int REQUEST_CLOCKS = 16,
  parameter int ANSWER_CLOCKS = 48,
  parameter int WINDOW_CLOCKS = 80
) (
  input  logic                                   clk_core,
  input  logic [2:0]                             rst_supervisor,
  input  logic [2:0]                             pll_locked,

  // domain resets and the monitored clocks, copy k of every reset in bit k
  input  logic [2:0][NUM_DOMAINS-1:0]            domain_reset,
  input  logic                                   clk_link_l,
  input  logic [2:0]                             rst_link_l,
  input  logic                                   clk_link_r,
  input  logic [2:0]                             rst_link_r,
  input  logic [3:0]                             clk_rx,
  input  logic [3:0][2:0]                        rst_rx,
  input  logic [11:0]                            clock_vote_disagree,
  output logic [2:0][NUM_DOMAINS-1:0]            reset_request,

  // pins
  input  logic                                   spi_sck,
  input  logic                                   spi_cs_n,
  input  logic                                   spi_mosi,
  output logic                                   spi_miso,
  output logic [3:0]                             phy_rst_n,

  // configuration and status, three copies
  output regs_config_t [2:0]                     settings,
  input  regs_status_t [2:0]                     status,
  input  logic [2:0][7:0]                        incarnation_used,

  // register bus to the other domains, request and acknowledge toggles, one answer for each counter bank
  output logic [2:0][15:0]                       bus_address,
  output logic [2:0][NUM_DOMAINS-1:0]            bus_request,
  input  logic [2:0][NUM_DOMAINS-1:0]            bus_ack,
  input  logic [2:0][BUS_SOURCES-1:0][31:0]      bus_data,

  // upset reports, one channel for each clock domain, core clock
  input  logic [CHANNELS-1:0][2:0]               report_valid,
  output logic [CHANNELS-1:0][2:0]               report_ready,
  input  logic [CHANNELS-1:0][REPORT_CODE_W-1:0] report_data
);

  // clock beacons in the monitored clocks
  logic [NUM_MONITORS-1:0][2:0] beacon;

  nic_clock_beacon beacon_link_l (.clk(clk_link_l), .rst(rst_link_l), .toggle(beacon[0]));
  nic_clock_beacon beacon_link_r (.clk(clk_link_r), .rst(rst_link_r), .toggle(beacon[1]));

  for (genvar port = 0; port < 4; port++) begin : rx_beacons
    nic_clock_beacon beacon_rx (.clk(clk_rx[port]), .rst(rst_rx[port]), .toggle(beacon[2 + port]));
  end

  // register port copies
  regs_state_t [2:0]            state;
  regs_synced_t [2:0]           synced;
  log_command_t [2:0]           command;
  logic [2:0]                   log_done;
  logic [31:0]                  log_value;
  logic [2:0][NUM_MONITORS-1:0] monitor;
  logic [2:0]                   parity;

  for (genvar k = 0; k < 3; k++) begin : monitors
    for (genvar m = 0; m < NUM_MONITORS; m++) begin : clocks
      assign monitor[k][m] = beacon[m][k];
    end
  end

  (* keep_hierarchy *)
  nic_regs_copy #(.REQUEST_CLOCKS(REQUEST_CLOCKS), .ANSWER_CLOCKS(ANSWER_CLOCKS), .WINDOW_CLOCKS(WINDOW_CLOCKS)) copy_a (
    .clk_core(clk_core), .rst(rst_supervisor[0]),
    .state_all(state), .state(state[0]), .parity_all(parity), .parity(parity[0]),
    .synced_all(synced), .synced(synced[0]),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .pll_locked(pll_locked),
    .domain_reset(domain_reset[0]), .status(status[0]), .monitor(monitor[0]), .bus_ack(bus_ack[0]),
    .bus_data(bus_data[0]), .clock_disagree(clock_vote_disagree), .incarnation_used(incarnation_used),
    .command(command[0]), .log_done(log_done), .log_value(log_value)
  );

  (* keep_hierarchy *)
  nic_regs_copy #(.REQUEST_CLOCKS(REQUEST_CLOCKS), .ANSWER_CLOCKS(ANSWER_CLOCKS), .WINDOW_CLOCKS(WINDOW_CLOCKS)) copy_b (
    .clk_core(clk_core), .rst(rst_supervisor[1]),
    .state_all(state), .state(state[1]), .parity_all(parity), .parity(parity[1]),
    .synced_all(synced), .synced(synced[1]),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .pll_locked(pll_locked),
    .domain_reset(domain_reset[1]), .status(status[1]), .monitor(monitor[1]), .bus_ack(bus_ack[1]),
    .bus_data(bus_data[1]), .clock_disagree(clock_vote_disagree), .incarnation_used(incarnation_used),
    .command(command[1]), .log_done(log_done), .log_value(log_value)
  );

  (* keep_hierarchy *)
  nic_regs_copy #(.REQUEST_CLOCKS(REQUEST_CLOCKS), .ANSWER_CLOCKS(ANSWER_CLOCKS), .WINDOW_CLOCKS(WINDOW_CLOCKS)) copy_c (
    .clk_core(clk_core), .rst(rst_supervisor[2]),
    .state_all(state), .state(state[2]), .parity_all(parity), .parity(parity[2]),
    .synced_all(synced), .synced(synced[2]),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .pll_locked(pll_locked),
    .domain_reset(domain_reset[2]), .status(status[2]), .monitor(monitor[2]), .bus_ack(bus_ack[2]),
    .bus_data(bus_data[2]), .clock_disagree(clock_vote_disagree), .incarnation_used(incarnation_used),
    .command(command[2]), .log_done(log_done), .log_value(log_value)
  );

  for (genvar k = 0; k < 3; k++) begin : outputs
    assign reset_request[k] = state[k].reset_request;
    assign settings[k] = state[k].settings;
    assign bus_address[k] = state[k].address;
    assign bus_request[k] = state[k].bus_request;
  end

  // pins, one final vote each
  logic       miso_voted;
  logic [3:0] phy_reset_voted;

  tmr_vote #(.WIDTH(1)) miso_vote (
    .a(state[0].miso), .b(state[1].miso), .c(state[2].miso), .y(miso_voted)
  );

  tmr_vote #(.WIDTH(4)) phy_reset_vote (
    .a(state[0].settings.phy_reset), .b(state[1].settings.phy_reset), .c(state[2].settings.phy_reset),
    .y(phy_reset_voted)
  );

  assign spi_miso = miso_voted;
  assign phy_rst_n = ~phy_reset_voted;

  // MDIO_COMMAND, the one register written into the log memory, is taken from the voted shift register with
  // the start bit and the unused bits cleared
  logic [30:0] shift_voted;
  logic [31:0] mdio_command;

  tmr_vote #(.WIDTH(31)) shift_vote (
    .a(state[0].shift[30:0]), .b(state[1].shift[30:0]), .c(state[2].shift[30:0]), .y(shift_voted)
  );

  assign mdio_command = {1'b0, shift_voted} & MDIO_COMMAND_FIELDS;

  // upset log and counters
  nic_upset_log #(.CHANNELS(CHANNELS)) upset_log (
    .clk_core(clk_core), .rst_supervisor(rst_supervisor), .command(command),
    .write_data(mdio_command),
    .report_valid(report_valid), .report_ready(report_ready), .report_data(report_data),
    .log_done(log_done), .log_value(log_value)
  );

endmodule
