`timescale 1ns / 1ps

module tb_eth_inband_status;

  import nic_eth_pkg::*;

  // link_up may follow a change of the PHY link by the rx clock register of the decision, the
  // synchronizer and vote of each core copy, and the rx clock state, so it is allowed 10 core clocks
  localparam int LAG_CORE = 10;
  localparam int RUN = 16;

  // in-band status nibbles: bit 0 link, bits 2:1 speed, bit 3 duplex
  localparam logic [3:0] STATUS_GOOD = 4'b1101;
  localparam logic [3:0] STATUS_DOWN = 4'b0000;
  localparam logic [3:0] STATUS_100 = 4'b1011;
  localparam logic [3:0] STATUS_10 = 4'b1001;
  localparam logic [3:0] STATUS_HALF = 4'b0101;
  localparam logic [3:0] STATUS_SPEED_11 = 4'b1111;
  localparam logic [3:0] STATUS_DOWN_1000 = 4'b1100;

  logic clk_core = 0, clk_tag = 0, clk_tx = 0, clk_rx = 0;
  logic [2:0] rst_core = '1, rst_tag = '1, rst_tx = '1, rst_rx = '1;

  always #6.25 clk_core = !clk_core;
  always #5.55 clk_tag = !clk_tag;
  always #4.0 clk_tx = !clk_tx;
  always #4.003 clk_rx = !clk_rx;

  localparam logic [31:0] PREFIX = 32'h02_4e_49_43;
  localparam logic [47:0] OWN_MAC = 48'h02_4e_49_43_00_2a;
  localparam logic [9:0]  OWN_NODE = 10'd42;

  logic [2:0]             record_valid = '0, record_commit = '0, record_abort = '0;
  logic [2:0]             record_ready;
  logic [71:0]            record_data = '0;
  logic [2:0][FILL_W-1:0] record_level;
  logic [2:0]             ack_valid, request_valid;
  logic [2:0]             ack_ready = '1, request_ready = '1;
  logic [71:0]            ack_data, request_data;
  logic [7:0]             rx_data = '0, tx_data;
  logic [1:0]             rx_ctl = '0, tx_ctl;
  logic [2:0]             link_up, rx_clock_ok, upset_valid, upset_double, fifo_upset;
  logic [7:0]             upset_syndrome;
  logic [2:0][TX_COUNTERS-1:0] tx_increment;
  logic [2:0][RX_COUNTERS-1:0] rx_increment;

  // ETH_PHY_LINK_INPUT builds against a port that takes phy_link from outside, tied high as the top
  // level ties it without a decoder
  nic_eth_port dut (
    .clk_core, .rst_core, .clk_tag, .rst_tag, .clk_tx, .rst_tx, .clk_rx, .rst_rx,
    .record_valid, .record_ready, .record_data, .record_commit, .record_abort, .record_level,
    .ack_valid, .ack_ready, .ack_data,
    .request_valid, .request_ready, .request_data,
`ifdef ETH_PHY_LINK_INPUT
    .phy_link(1'b1),
`endif
    .rx_data, .rx_ctl, .tx_data, .tx_ctl,
    .mac_prefix({3{PREFIX}}), .mac_address({3{OWN_MAC}}), .node_id({3{OWN_NODE}}),
    .link_up, .rx_clock_ok, .tx_increment, .upset_valid, .upset_double, .upset_syndrome, .rx_increment, .fifo_upset
  );

  int errors = 0;
  string case_name = "reset";
  int case_errors = 0;

  task automatic fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 3) $display("%t FAIL %s: %s", $realtime, case_name, message);
  endtask

  task automatic start_case(string name);
    if (case_errors > 3) $display("FAIL %s: %0d more", case_name, case_errors - 3);
    else if (case_errors == 0) $display("ok   %s", case_name);
    case_name = name;
    case_errors = 0;
  endtask

  // reference of the status rule, from the values the port samples at each rx clock
  logic    model_link = 1'b0;
  int      model_run = 0;
  realtime model_change = 0.0;

  function automatic logic majority(logic [2:0] value);
    return (value[0] & value[1]) | (value[0] & value[2]) | (value[1] & value[2]);
  endfunction

  always @(posedge clk_rx) begin
    if (majority(rst_rx)) begin
      if (model_link) model_change = $realtime;
      model_link = 1'b0;
      model_run = 0;
    end else if (rx_ctl == 2'b00) begin
      logic good;
      good = rx_data[0] && rx_data[2:1] == 2'b10 && rx_data[3];
      if (good != model_link) begin
        model_run++;
        if (model_run == RUN) begin
          model_link = good;
          model_run = 0;
          model_change = $realtime;
        end
      end else begin
        model_run = 0;
      end
    end
  end

  // every copy of link_up follows the PHY link within the lag and stays with it; a mismatch is reported
  // once when it starts, with the clocks it lasted counted
  int   rises = 0, falls = 0;
  int   mismatch_clocks = 0;
  logic mismatch = 1'b0;
  logic link_up_before = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core == '0) begin
      logic wrong;
      wrong = link_up !== {3{model_link}} && $realtime - model_change > LAG_CORE * 12.5;
      if (wrong && !mismatch)
        fail($sformatf("link_up %b, PHY link %b since %0t", link_up, model_link, model_change));
      if (wrong) mismatch_clocks++;
      mismatch <= wrong;
      if (link_up[0] && !link_up_before) rises++;
      if (!link_up[0] && link_up_before) falls++;
      link_up_before <= link_up[0];
    end
  end

  // receive pins, changed after the rx clock edge
  task automatic idle(logic [3:0] status, int clocks);
    repeat (clocks) begin
      @(posedge clk_rx);
      rx_ctl <= 2'b00;
      rx_data <= {status, status};
    end
  endtask

  // a frame with random bytes, some with RX_ER, then a clock of carrier extension or false carrier
  task automatic frame(int bytes);
    for (int i = 0; i < bytes; i++) begin
      @(posedge clk_rx);
      rx_data <= i < 7 ? 8'h55 : i == 7 ? 8'hd5 : 8'($urandom);
      rx_ctl <= i == bytes / 2 ? 2'b01 : 2'b11;
    end
    @(posedge clk_rx);
    rx_data <= 8'h0e;
    rx_ctl <= 2'b10;
  endtask

  task automatic settle(int clocks);
    repeat (clocks) @(posedge clk_core);
  endtask

  task automatic expect_link(logic value, string what);
    settle(LAG_CORE + 2);
    if (link_up !== {3{value}}) fail($sformatf("%s: link_up %b", what, link_up));
    if (model_link !== value) fail($sformatf("%s: testbench model of the PHY link is %b", what, model_link));
  endtask

  // buffer manager model: a control record at a time, started only while the port reports link up;
  // each record names itself in the sequence field of its header
  int          records_committed = 0;
  bit          record_while_down [$];
  bit          records_on = 1'b0;

  task automatic write_word(input logic [63:0] data);
    record_data <= {secded_pkg::secded64_encode(data), data};
    record_valid <= '1;
    @(posedge clk_core);
    while (!record_ready[0]) @(posedge clk_core);
    record_valid <= '0;
  endtask

  task automatic write_record(int number);
    logic [63:0] words [4];
    logic [7:0]  header [24];
    bit          down;
    down = !model_link && $realtime - model_change > LAG_CORE * 12.5;
    header = '{default: 8'h00};
    header[0] = {4'd1, nic_pkg::MSG_HELLO};
    header[1] = 8'h80;
    header[3] = 8'(OWN_NODE);
    header[2] = 8'(OWN_NODE >> 8);
    header[5] = 8'd7;
    header[6] = 8'd5;
    header[8] = 8'(number >> 16);
    header[9] = 8'(number >> 8);
    header[10] = 8'(number);
    words[0] = {8'ha5, 36'd0, 2'd1, 6'd0, 12'h000};
    for (int i = 0; i < 3; i++)
      for (int b = 0; b < 8; b++) words[i + 1][8*b +: 8] = header[8 * i + b];
    for (int i = 0; i < 4; i++) write_word(words[i]);
    record_commit <= '1;
    @(posedge clk_core);
    record_commit <= '0;
    record_while_down.push_back(down);
    records_committed++;
  endtask

  initial begin
    int number;
    number = 0;
    forever begin
      @(posedge clk_core);
      if (records_on && majority(link_up)) begin
        write_record(number);
        number++;
        settle(60 + $urandom_range(60));
      end
    end
  end

  // transmit capture, each frame matched to its record by the sequence field
  byte unsigned captured[$];
  int           frames_sent = 0;
  int           frames_while_down = 0;
  logic         last_en = 0;

  always @(posedge clk_tx) begin
    if (tx_ctl[0]) begin
      captured.push_back(tx_data);
    end else if (last_en) begin
      int number;
      number = captured.size() >= 33 ? {captured[30], captured[31], captured[32]} : -1;
      if (number != frames_sent) begin
        fail($sformatf("frame %0d sent carries record %0d", frames_sent, number));
      end else if (number < record_while_down.size() && record_while_down[number]) begin
        frames_while_down++;
        fail($sformatf("record %0d was written and sent while the PHY link was down", number));
      end
      frames_sent++;
      captured = {};
    end
    last_en <= tx_ctl[0];
  end

  initial begin
    int frames_before;

    // domains leave reset one clock apart, with the PHY showing link down
    rx_data = {STATUS_DOWN, STATUS_DOWN};
    repeat (5) @(posedge clk_core);
    for (int i = 0; i < 3; i++) begin
      fork
        @(posedge clk_core) rst_core[i] <= 1'b0;
        @(posedge clk_tag) rst_tag[i] <= 1'b0;
        @(posedge clk_tx) rst_tx[i] <= 1'b0;
        @(posedge clk_rx) rst_rx[i] <= 1'b0;
      join
    end
    idle(STATUS_DOWN, 300);
    expect_link(1'b0, "PHY link down after reset");
    if (rx_clock_ok !== 3'b111) fail($sformatf("rx_clock_ok %b with a running receive clock", rx_clock_ok));

    start_case("15 idle clocks of link up are not enough");
    repeat (4) begin
      idle(STATUS_GOOD, RUN - 1);
      idle(STATUS_100, 1);
    end
    idle(STATUS_DOWN, 40);
    expect_link(1'b0, "after runs of 15");

    start_case("16 idle clocks of link up bring the link up");
    idle(STATUS_GOOD, RUN);
    idle(STATUS_DOWN, 1);
    idle(STATUS_GOOD, 30);
    expect_link(1'b1, "after a run of 16");

    start_case("15 idle clocks of another status are not enough");
    idle(STATUS_DOWN, RUN - 1);
    idle(STATUS_GOOD, 1);
    idle(STATUS_HALF, RUN - 1);
    idle(STATUS_GOOD, 1);
    idle(STATUS_10, RUN - 1);
    idle(STATUS_GOOD, 1);
    idle(STATUS_SPEED_11, RUN - 1);
    idle(STATUS_GOOD, 1);
    idle(STATUS_DOWN_1000, RUN - 1);
    idle(STATUS_GOOD, 40);
    expect_link(1'b1, "after runs of 15 other statuses");

    start_case("16 idle clocks of mixed other statuses take the link down");
    for (int i = 0; i < RUN; i++) begin
      case (i % 6)
        0: idle(STATUS_DOWN, 1);
        1: idle(STATUS_100, 1);
        2: idle(STATUS_HALF, 1);
        3: idle(STATUS_10, 1);
        4: idle(STATUS_SPEED_11, 1);
        default: idle(STATUS_DOWN_1000, 1);
      endcase
    end
    idle(STATUS_GOOD, 1);
    idle(STATUS_DOWN, 30);
    expect_link(1'b0, "after a run of 16 other statuses");

    start_case("frames neither count nor break a run of link up");
    idle(STATUS_GOOD, 10);
    frame(72);
    idle(STATUS_GOOD, 5);
    frame(64);
    idle(STATUS_100, 1);
    idle(STATUS_DOWN, 40);
    expect_link(1'b0, "after 15 idle clocks around two frames");
    idle(STATUS_GOOD, 10);
    frame(72);
    idle(STATUS_GOOD, 6);
    idle(STATUS_DOWN, 1);
    idle(STATUS_GOOD, 30);
    expect_link(1'b1, "after 16 idle clocks around a frame");

    start_case("frames neither count nor break a run of link down");
    idle(STATUS_DOWN, 8);
    frame(80);
    idle(STATUS_HALF, 7);
    idle(STATUS_GOOD, 40);
    expect_link(1'b1, "after 15 idle clocks of link down around a frame");
    idle(STATUS_DOWN, 8);
    frame(80);
    idle(STATUS_DOWN, 8);
    frame(64);
    idle(STATUS_GOOD, 1);
    idle(STATUS_DOWN, 40);
    expect_link(1'b0, "after 16 idle clocks of link down around two frames");

    // the link is up before the reset and the PHY keeps showing it
    start_case("the PHY link is low after an rx reset");
    idle(STATUS_GOOD, 40);
    expect_link(1'b1, "before the rx reset");
    @(posedge clk_rx) rst_rx <= '1;
    idle(STATUS_GOOD, 40);
    expect_link(1'b0, "during the rx reset");
    @(posedge clk_rx) rst_rx <= 3'b110;
    @(posedge clk_rx) rst_rx <= 3'b100;
    @(posedge clk_rx) rst_rx <= 3'b000;
    idle(STATUS_GOOD, 6);
    if (link_up !== 3'b000) fail($sformatf("link_up %b right after the rx reset", link_up));
    idle(STATUS_GOOD, 40);
    expect_link(1'b1, "16 idle clocks after the rx reset");

    // an rx reset in the middle of a frame, with the link up on both sides of it
    start_case("an rx reset in mid-frame");
    fork
      frame(200);
      begin
        repeat (90) @(posedge clk_rx);
        rst_rx <= '1;
        repeat (20) @(posedge clk_rx);
        rst_rx <= '0;
      end
    join
    idle(STATUS_GOOD, RUN - 1);
    idle(STATUS_DOWN, 1);
    idle(STATUS_GOOD, RUN - 1);
    idle(STATUS_100, 1);
    idle(STATUS_DOWN, 40);
    expect_link(1'b0, "after the rx reset in mid-frame and runs of 15");

    // records are written only while link_up is high; those already in the FIFO when the link goes down
    // are still sent
    start_case("a port whose PHY link is down sends nothing new");
    records_on = 1'b1;
    settle(400);
    if (frames_sent != 0) fail($sformatf("%0d frames sent before the PHY link came up", frames_sent));
    idle(STATUS_GOOD, 800);
    if (frames_sent < 3) fail($sformatf("only %0d frames sent with the PHY link up", frames_sent));
    idle(STATUS_DOWN, 1200);
    frames_before = frames_sent;
    idle(STATUS_DOWN, 1200);
    if (frames_sent != frames_before) fail($sformatf("%0d frames sent after the PHY link went down", frames_sent - frames_before));
    idle(STATUS_GOOD, 800);
    records_on = 1'b0;
    settle(400);
    if (frames_sent == frames_before) fail("no frame sent after the PHY link came back");
    if (frames_sent != records_committed) fail($sformatf("%0d records written, %0d frames sent", records_committed, frames_sent));
    start_case("end");

    $display("%0d records, %0d frames sent, %0d sent while down, link_up rose %0d times and fell %0d times, %0d core clocks off the PHY link",
             records_committed, frames_sent, frames_while_down, rises, falls, mismatch_clocks);
    if (rises < 6 || falls < 5) fail("fewer link changes than the sequence makes");
    if (errors == 0) $display("PASS tb_eth_inband_status");
    else $display("FAIL tb_eth_inband_status: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_eth_inband_status: time-out");
    $finish;
  end

endmodule
