(* keep_hierarchy *)
module nic_sram_pin_copy (
  input  logic        clk_sram,
  input  logic        rst_power,
  input  logic        rst_sram,
  input  logic [19:0] addr,
  input  logic        cen_n,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld,
  input  logic        oe_n,
  input  logic        dq_oe,
  output logic [25:0] pins
);

  // deselected, clock enabled, bus released
  localparam logic [25:0] IDLE = {1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 20'd0};

  // a requested reset is set asynchronously in the core clock, so it is registered here before it reaches the
  // pins, which then change only at sram clock edges; only a stopped sram clock resets them at once
  logic reset_held;

  always_ff @(posedge clk_sram or posedge rst_power) begin
    if (rst_power) begin
      reset_held <= 1'b1;
      pins <= IDLE;
    end else begin
      reset_held <= rst_sram;
      pins <= reset_held ? IDLE : {dq_oe, oe_n, adv_ld, we_n, ce_n, cen_n, addr};
    end
  end

endmodule
