`timescale 1ps / 1fs

// synchronous pipelined no-turnaround sram, 1M x 72, with the board delays of the sram clock budget:
// a command is sampled at a clock edge, read data is driven after the next edge and write data
// is sampled at the edge after that; the words themselves are kept by the harness
module tb_sram #(
  parameter real CLOCK_PAD_PS = 4000.0,
  parameter real ADDRESS_PS = 3500.0,
  parameter real DATA_IN_PS = 4500.0,
  parameter real CLOCK_TO_DATA_PS = 3000.0,
  parameter real DATA_HOLD_PS = 1000.0,
  parameter real DATA_RETURN_PS = 1500.0
) (
  input  logic        sram_clk,
  input  logic [19:0] address,
  input  logic        cen_n,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  inout  wire  [71:0] dq,
  input  logic        fpga_drives,
  input  logic        in_reset
);
  import tb_dpi::*;

  // what the sram sees
  logic        clock;
  logic [19:0] address_seen;
  logic        cen_n_seen, ce_n_seen, we_n_seen, adv_ld_seen, oe_n_seen, fpga_drives_seen;
  logic [71:0] dq_seen;

  // every pin is seen through a transport delay, since a continuous assignment delay would swallow
  // pulses shorter than itself; the first copy is made without waiting for a change, because a strapped
  // input never has one
  initial clock = 1'b0;

  always @(posedge sram_clk or negedge sram_clk) begin
    automatic logic value = sram_clk;
    fork
      begin
        #(CLOCK_PAD_PS) clock = value;
      end
    join_none
  end

  // Write data reaches the sram DATA_IN_PS after it leaves the pin, so the sram takes at an edge the pin
  // value of DATA_IN_PS - CLOCK_PAD_PS before the sram_clk edge. The fpga changes DQ only at clk_sram edges,
  // CLOCK_PHASE_PS before sram_clk edges, so the value is the same at the falling sram_clk edge before, which
  // needs no event of its own.
  always @(negedge sram_clk) {fpga_drives_seen, dq_seen} = {fpga_drives, dq};

  logic [24:0] pins, pins_seen;

  assign pins = {address, cen_n, ce_n, we_n, adv_ld, oe_n};
  assign {address_seen, cen_n_seen, ce_n_seen, we_n_seen, adv_ld_seen, oe_n_seen} = pins_seen;

  initial begin
    #(ADDRESS_PS);
    pins_seen = pins;
  end

  always @(pins) begin
    automatic logic [24:0] value = pins;
    fork
      begin
        #(ADDRESS_PS) pins_seen = value;
      end
    join_none
  end

  // pipeline
  logic        read_1 = 1'b0, write_1 = 1'b0, write_2 = 1'b0;
  logic [19:0] address_1, address_2;
  logic [71:0] word;
  bit   [71:0] stored;
  logic        driving = 1'b0;
  logic [71:0] driven;
  logic        last_deselect = 1'b1;
  int          reset_edges = 0;

  assign dq = driving ? driven : 'z;

  always @(posedge clock) begin
    if (cen_n_seen === 1'b0) begin
      if (write_2) begin
        if (fpga_drives_seen !== 1'b1 && $realtime > tb_get("sram_quiet_until_ps"))
          tb_check(0, $sformatf("sram write data for %05x not driven", address_2));
        sram_write(int'(address_2), dq_seen);
      end

      // read data of the command one edge back, invalid between the hold and the access time
      if (read_1) begin
        sram_read(int'(address_1), stored);
        fork
          begin
            #(DATA_HOLD_PS + DATA_RETURN_PS);
            driven = {3{24'h5A0F3C}};
            driving = oe_n_seen === 1'b0;
            #(CLOCK_TO_DATA_PS - DATA_HOLD_PS);
            driven = stored;
          end
        join_none
      end else begin
        fork
          begin
            #(DATA_HOLD_PS + DATA_RETURN_PS);
            driving = 1'b0;
          end
        join_none
      end

      if (adv_ld_seen === 1'b1 && !last_deselect)
        tb_check(0, $sformatf("sram burst continue after an access at %05x", address_1));
      if (write_1 && ce_n_seen === 1'b0 && we_n_seen === 1'b1 && adv_ld_seen === 1'b0 && address_1 == address_seen)
        tb_set("sram_read_after_write", 1.0);

      write_2 <= write_1;
      address_2 <= address_1;
      read_1 <= ce_n_seen === 1'b0 && we_n_seen === 1'b1 && adv_ld_seen === 1'b0;
      write_1 <= ce_n_seen === 1'b0 && we_n_seen === 1'b0 && adv_ld_seen === 1'b0;
      address_1 <= address_seen;
      last_deselect <= adv_ld_seen === 1'b1 ? last_deselect : ce_n_seen !== 1'b0;
    end

    // deselected while the sram domain is in reset
    reset_edges = in_reset ? reset_edges + 1 : 0;
    if (reset_edges > 2 && !(ce_n_seen === 1'b1 && we_n_seen === 1'b1 && oe_n_seen === 1'b1 && fpga_drives_seen === 1'b0))
      tb_check(0, "sram selected or driven while the sram domain is in reset");
  end

  // both sides on the bus
  always @(negedge clock) begin
    if (driving && fpga_drives_seen === 1'b1) tb_check(0, "sram data bus driven from both sides");
  end

endmodule
