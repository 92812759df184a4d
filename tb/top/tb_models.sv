`timescale 1ps / 1fs

// the phy and sram models checked against each other and against a controller written from the sram budget
module tb_models;
  import tb_dpi::*;

  localparam real US = 1000000.0;

  // phy receive pins looped back to its transmit sampler: the rgmii-id clock edge sits in the middle of the data
  logic       rxc, rx_ctl;
  logic [3:0] rxd;

  tb_phy #(.PORT(0)) phy (
    .rxc    (rxc),
    .rx_ctl (rx_ctl),
    .rxd    (rxd),
    .txc    (rxc),
    .tx_ctl (rx_ctl),
    .txd    (rxd)
  );

  // sram controller: command at clk_sram edge k, write data launched at edge k + 2, read data captured at k + 3
  logic        clk_sram = 1'b0, sram_clk;
  logic [19:0] address = '0;
  logic        ce_n = 1'b1, we_n = 1'b1, oe_n = 1'b1, drive = 1'b0;
  logic [71:0] dq_out = '0, dq_in;
  wire  [71:0] dq;
  int          capture_edge = 3;

  always #(4166.667) clk_sram = !clk_sram;

  initial begin
    sram_clk = 1'b0;
    #(5034.7);
    forever #(4166.667) sram_clk = !sram_clk;
  end
  assign dq = drive ? dq_out : 'z;

  tb_sram sram (
    .sram_clk    (sram_clk),
    .address     (address),
    .cen_n       (1'b0),
    .ce_n        (ce_n),
    .we_n        (we_n),
    .adv_ld      (1'b0),
    .oe_n        (oe_n),
    .dq          (dq),
    .fpga_drives (drive),
    .in_reset    (1'b0)
  );

  // one access per clock from a script; pending write data and read captures ride in shift registers
  typedef struct packed {
    logic        write;
    logic        read;
    logic [19:0] address;
    logic [71:0] data;
  } access_t;

  access_t pipeline [0:3];
  access_t next_access;
  logic [71:0] expected [logic [19:0]];
  int reads_checked = 0;
  int reads_wrong = 0;

  initial for (int i = 0; i < 4; i++) pipeline[i] = '0;

  always @(posedge clk_sram) begin
    dq_in = dq;

    // capture of the read issued capture_edge edges ago
    if (pipeline[capture_edge - 1].read) begin
      reads_checked++;
      if (dq_in !== expected[pipeline[capture_edge - 1].address]) begin
        reads_wrong++;
        if (reads_wrong < 4) $display("read %05x got %h expected %h at %0t", pipeline[capture_edge - 1].address, dq_in, expected[pipeline[capture_edge - 1].address], $realtime);
      end
    end

    // write data of the command two edges back
    drive <= pipeline[1].write;
    dq_out <= pipeline[1].data;

    address <= next_access.address;
    ce_n <= !(next_access.write || next_access.read);
    we_n <= !next_access.write;
    oe_n <= 1'b0;
    pipeline[3] <= pipeline[2];
    pipeline[2] <= pipeline[1];
    pipeline[1] <= pipeline[0];
    pipeline[0] <= next_access;
  end

  task automatic access(input bit write, input logic [19:0] where, input logic [71:0] data);
    @(negedge clk_sram);
    next_access = '{write: write, read: !write, address: where, data: data};
    if (write) expected[where] = data;
    @(posedge clk_sram);
    #1;
    next_access = '0;
  endtask

  task automatic sram_pattern(input int words);
    logic [71:0] data;
    for (int i = 0; i < words; i++) begin
      data = {8'(i * 7), 32'($urandom), 32'($urandom)};
      access(1, 20'(i * 4099), data);
    end
    for (int i = 0; i < words; i++) access(0, 20'(i * 4099), '0);
    for (int i = 0; i < words; i++) begin
      access(1, 20'(i * 257 + 1), {8'(i), 64'(i)});
      access(0, 20'(i * 4099), '0);
    end
    repeat (8) @(posedge clk_sram);
  endtask

  string case_name;
  int    failures;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "model_phy_loopback";
    next_access = '0;
    tb_set("phy_loopback", 1);
    tb_set("check_delivery", 0);
    tb_begin(case_name, 1);

    case (case_name)
      "model_phy_loopback": begin
        // frames in both directions with a 100 ppm receive clock drift, one frame in ten with a bad byte
        tb_set("rx_drift_period_ps", 50.0 * US);
        tb_set("rx_corrupt_share", 0.1);
        for (int i = 0; i < 200; i++) begin
          tb_set("phy_inject 0", 60 + i * 7 % 1400);
          #(2.0 * US);
        end
        while (tb_get("injected 0") < 200) #(10.0 * US);
        #(20.0 * US);
        tb_check(tb_get("injected 0") == 200, "200 frames sent by the phy");
        tb_check(tb_get("loopback_good 0") + tb_get("corrupted 0") == 200, "every frame returned intact or as corrupted");
        tb_check(tb_get("corrupted 0") > 5, "corrupted frames were sent");
      end
      "model_sram": begin
        sram_pattern(500);
        tb_check(reads_checked == 1000 && reads_wrong == 0,
                 $sformatf("sram returns what was written, %0d of %0d reads wrong", reads_wrong, reads_checked));
      end
      "model_sram_early_capture": begin
        // a controller that captures one edge early must see the invalid data window
        capture_edge = 2;
        sram_pattern(100);
        tb_check(reads_wrong == reads_checked, $sformatf("a capture at edge k + 2 is wrong in %0d of %0d reads",
                                                          reads_wrong, reads_checked));
      end
      "model_sram_flip": begin
        access(1, 20'h12345, {8'hA5, 64'h0123_4567_89AB_CDEF});
        repeat (4) @(posedge clk_sram);
        tb_set("sram_flip", real'(20'h12345) * 128.0 + 3.0);
        expected[20'h12345] = {8'hA5, 64'h0123_4567_89AB_CDE7};
        access(0, 20'h12345, '0);
        repeat (6) @(posedge clk_sram);
        $display("sram writes %0.0f reads %0.0f", tb_get("sram_writes"), tb_get("sram_reads"));
        tb_check(reads_checked == 1 && reads_wrong == 0, "a flipped bit is read back flipped");
      end
      default: tb_check(0, $sformatf("case %s is not built", case_name));
    endcase

    failures = tb_finish();
    $finish;
  end

endmodule
