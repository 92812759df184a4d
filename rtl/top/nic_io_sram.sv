module nic_io_sram (
  input  logic             clk_sram,
  input  logic [2:0]       rst_sram,
  input  logic [2:0]       rst_power,
  input  logic             clk_sram_out,

  inout  wire  [71:0]      sram_dq,
  output logic [19:0]      sram_addr,
  output logic             sram_clk,
  output logic             sram_cen_n,
  output logic             sram_ce_n,
  output logic             sram_we_n,
  output logic             sram_adv_ld,
  output logic             sram_oe_n,

  input  logic [2:0][19:0] addr,
  input  logic [2:0]       cen_n,
  input  logic [2:0]       ce_n,
  input  logic [2:0]       we_n,
  input  logic [2:0]       adv_ld,
  input  logic [2:0]       oe_n,
  input  logic [2:0]       dq_oe,
  input  logic [71:0]      dq_out,
  output logic [71:0]      dq_in,
  output logic             vote_disagree
);

  // address and control, three registers voted at the pin
  logic [2:0][25:0] pins;
  logic [25:0]      voted;

  (* keep_hierarchy *)
  nic_sram_pin_copy copy_a (
    .clk_sram  (clk_sram),
    .rst_power (rst_power[0]),
    .rst_sram  (rst_sram[0]),
    .addr      (addr[0]),
    .cen_n     (cen_n[0]),
    .ce_n      (ce_n[0]),
    .we_n      (we_n[0]),
    .adv_ld    (adv_ld[0]),
    .oe_n      (oe_n[0]),
    .dq_oe     (dq_oe[0]),
    .pins      (pins[0])
  );

  (* keep_hierarchy *)
  nic_sram_pin_copy copy_b (
    .clk_sram  (clk_sram),
    .rst_power (rst_power[1]),
    .rst_sram  (rst_sram[1]),
    .addr      (addr[1]),
    .cen_n     (cen_n[1]),
    .ce_n      (ce_n[1]),
    .we_n      (we_n[1]),
    .adv_ld    (adv_ld[1]),
    .oe_n      (oe_n[1]),
    .dq_oe     (dq_oe[1]),
    .pins      (pins[1])
  );

  (* keep_hierarchy *)
  nic_sram_pin_copy copy_c (
    .clk_sram  (clk_sram),
    .rst_power (rst_power[2]),
    .rst_sram  (rst_sram[2]),
    .addr      (addr[2]),
    .cen_n     (cen_n[2]),
    .ce_n      (ce_n[2]),
    .we_n      (we_n[2]),
    .adv_ld    (adv_ld[2]),
    .oe_n      (oe_n[2]),
    .dq_oe     (dq_oe[2]),
    .pins      (pins[2])
  );

  // the vote is the last logic before the pad, because a pio holds only one output register
  tmr_vote #(.WIDTH(26)) pin_vote (
    .a        (pins[0]),
    .b        (pins[1]),
    .c        (pins[2]),
    .y        (voted)
  );

  assign vote_disagree = |((pins[0] ^ pins[1]) | (pins[0] ^ pins[2]));

  assign {sram_oe_n, sram_adv_ld, sram_we_n, sram_ce_n, sram_cen_n, sram_addr} = voted[24:0];

  // data, one i/o register each way; neither is reset, because the voted enable alone decides when dq is
  // driven and a single reset net could clear write data into a valid codeword
  (* syn_useioff *) logic [71:0] dq_out_reg;
  (* syn_useioff *) logic [71:0] dq_in_reg;

  always_ff @(posedge clk_sram) begin
    dq_out_reg <= dq_out;
    dq_in_reg <= sram_dq;
  end

  assign sram_dq = voted[25] ? dq_out_reg : 'z;
  assign dq_in = dq_in_reg;

  // clock pin
  ODDRX1F clock_out (
    .SCLK (clk_sram_out),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sram_clk)
  );

endmodule
