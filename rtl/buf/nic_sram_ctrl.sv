module nic_sram_ctrl
  import buf_pkg::*;
(
  input  logic                          clk_sram,
  input  logic [2:0]                    rst_sram,
  input  logic [2:0]                    rst_por,
  input  logic [2:0]                    rst_core,

  // command ring and write ring, written by the core side
  input  logic [2:0][ENTRY_PTR_W-1:0]   entry_head_gray,
  output logic [4:0]                    entry_read_address,
  input  logic [ENTRY_CODE_W-1:0]       entry_read_data,
  output logic                          ring_read,
  output logic [8:0]                    ring_read_address,
  input  logic [CODE_W-1:0]             ring_read_data,
  output logic [2:0][ENTRY_PTR_W-1:0]   entry_done_gray,
  output logic [2:0][RING_PTR_W-1:0]    data_done_gray,
  output logic [2:0][READ_COUNT_W-1:0]  reads_done_gray,
  output logic [2:0]                    initialised,

  // read buffer, sram port
  output logic                          buffer_write,
  output logic [RECORD_PTR_W+REGION_W-1:0] buffer_address,
  output logic [CODE_W-1:0]             buffer_write_data,

  // SRAM at the io layer, address and control as three copies
  output logic [2:0][ADDR_W-1:0]        sram_addr,
  output logic [2:0]                    sram_cen_n,
  output logic [2:0]                    sram_ce_n,
  output logic [2:0]                    sram_we_n,
  output logic [2:0]                    sram_adv_ld,
  output logic [2:0]                    sram_oe_n,
  output logic [2:0]                    sram_dq_oe,
  output logic [CODE_W-1:0]             sram_dq_out,
  input  logic [CODE_W-1:0]             sram_dq_in,

  // status in sram clock
  output logic [2:0]                    voter_upset,
  output upset_report_t                 upset,
  output logic                          upset_controller
);

  // the ring pointers of this side follow a core reset, never an sram reset
  // each copy takes its own chain, the data path takes the vote
  logic [2:0] rst_ring;
  logic       ring_reset_disagree, rst;

  nic_reset_sync #(.STAGES(4)) ring_reset (
    .clk(clk_sram), .assert_low(1'b1), .assert_reset(rst_core), .rst(rst_ring), .disagree(ring_reset_disagree)
  );

  assign rst = (rst_ring[0] & rst_ring[1]) | (rst_ring[0] & rst_ring[2]) | (rst_ring[1] & rst_ring[2]);

  sram_state_t [2:0]    state;
  sram_pipe_t [2:0]     pipe;
  sram_datapath_t [2:0] datapath;
  logic [2:0]           parity, copy_upset;
  logic [CODE_W-1:0]    read_raw, read_held;
  entry_fields_t        entry_held, entry_decoded;
  logic [7:0]           read_syndrome;

  for (genvar i = 0; i < 3; i++) begin : parity_bits
    assign parity[i] = pipe[i].parity;
  end

  (* keep_hierarchy *)
  nic_sram_ctrl_copy copy_a (
    .clk_sram, .rst_sram(rst_sram[0]), .rst_ring(rst_ring[0]), .rst_por(rst_por[0]),
    .state_all(state), .state(state[0]), .pipe(pipe[0]), .datapath(datapath[0]),
    .parity_all(parity), .upset(copy_upset[0]),
    .entry_head_gray, .entry_fields(entry_held), .read_syndrome
  );

  (* keep_hierarchy *)
  nic_sram_ctrl_copy copy_b (
    .clk_sram, .rst_sram(rst_sram[1]), .rst_ring(rst_ring[1]), .rst_por(rst_por[1]),
    .state_all(state), .state(state[1]), .pipe(pipe[1]), .datapath(datapath[1]),
    .parity_all(parity), .upset(copy_upset[1]),
    .entry_head_gray, .entry_fields(entry_held), .read_syndrome
  );

  (* keep_hierarchy *)
  nic_sram_ctrl_copy copy_c (
    .clk_sram, .rst_sram(rst_sram[2]), .rst_ring(rst_ring[2]), .rst_por(rst_por[2]),
    .state_all(state), .state(state[2]), .pipe(pipe[2]), .datapath(datapath[2]),
    .parity_all(parity), .upset(copy_upset[2]),
    .entry_head_gray, .entry_fields(entry_held), .read_syndrome
  );

  assign voter_upset = copy_upset | {3{ring_reset_disagree}};

  for (genvar i = 0; i < 3; i++) begin : copy_outputs
    assign sram_addr[i] = state[i].address;
    assign sram_cen_n[i] = 1'b0;
    assign sram_ce_n[i] = pipe[i].pin_ce_n;
    assign sram_we_n[i] = pipe[i].pin_we_n;
    assign sram_adv_ld[i] = 1'b0;
    assign sram_oe_n[i] = pipe[i].pin_oe_n;
    assign sram_dq_oe[i] = pipe[i].write_valid[2];
    assign entry_done_gray[i] = pipe[i].entry_done_gray;
    assign data_done_gray[i] = pipe[i].data_done_gray;
    assign reads_done_gray[i] = pipe[i].reads_done_gray;
    assign initialised[i] = state[i].initialised;
  end

  // memory ports and data path, driven by the vote of the three copies
  localparam int LAST = RETURN_STAGES - 1;
  localparam int PORT_W = 1 + 9 + 2 + 1 + 1 + ADDR_W + 5 + 1 + RECORD_PTR_W + REGION_W;
  logic [2:0][PORT_W-1:0] port_all;
  logic [PORT_W-1:0]      port_voted;
  logic [1:0]             dq_source;
  logic                   ring_check, return_check;
  logic [ADDR_W-1:0]      command_address;

  for (genvar i = 0; i < 3; i++) begin : port_fields
    assign port_all[i] = {pipe[i].ring_read, state[i].data_issue[8:0], pipe[i].write_source[1],
                          pipe[i].ring_fetch[2], pipe[i].return_valid[LAST-1], state[i].address,
                          state[i].entry_issue[4:0], pipe[i].buffer_write, pipe[i].buffer_address};
  end

  tmr_vote #(.WIDTH(PORT_W)) port_vote (.a(port_all[0]), .b(port_all[1]), .c(port_all[2]), .y(port_voted));

  assign {ring_read, ring_read_address, dq_source, ring_check, return_check, command_address,
          entry_read_address, buffer_write, buffer_address} = port_voted;

  sram_datapath_t dp;
  tmr_vote #(.WIDTH($bits(sram_datapath_t))) datapath_vote (
    .a(datapath[0]), .b(datapath[1]), .c(datapath[2]), .y(dp)
  );

  // command ring entry, checked in one clock and decoded for the copies in the next
  logic [ENTRY_CODE_W-1:0] entry_raw, entry_corrected;
  logic [6:0]              entry_syndrome, entry_held_syndrome, entry_report_syndrome;
  logic                    entry_report_double;

  always_ff @(posedge clk_sram) begin
    if (rst) begin
      entry_raw <= '0;
      entry_syndrome <= '0;
    end else begin
      entry_raw <= entry_read_data;
      entry_syndrome <= secded_pkg::secded30_syndrome(entry_read_data);
    end
  end

  buf_correct #(.DATA_W(30), .MASK(37'h00_1FFF_FFFF)) entry_correct (
    .codeword(entry_raw), .syndrome(entry_syndrome), .corrected(entry_corrected)
  );

  always @* begin
    // a nonzero syndrome that names no column is a double error whatever its weight, because three flipped bits
    // can give an odd syndrome that no single bit has
    entry_decoded.double_error = entry_syndrome != '0 && !(|secded_pkg::secded30_error(entry_syndrome));
    {entry_decoded.discard, entry_decoded.region, entry_decoded.read, entry_decoded.words_minus_one,
     entry_decoded.address} = entry_corrected[28:0];
    entry_decoded.parity = 1'b0;
    entry_decoded.parity = ^entry_decoded;
  end

  always_ff @(posedge clk_sram) begin
    if (rst) begin
      entry_held <= '0;
      entry_held_syndrome <= '0;
      entry_report_syndrome <= '0;
      entry_report_double <= 1'b0;
    end else begin
      entry_held <= entry_decoded;
      entry_held_syndrome <= entry_syndrome;
      entry_report_syndrome <= entry_held_syndrome;
      entry_report_double <= entry_held.double_error;
    end
  end

  // write ring words, checked in one clock and corrected on their way into the DQ register
  logic [CODE_W-1:0] ring_held, ring_corrected;
  logic [7:0]        ring_syndrome;
  logic [2:0][8:0]   ring_positions;
  logic [CODE_W-1:0] writeback_data;

  buf_correct #(.DATA_W(64)) ring_correct (.codeword(ring_held), .syndrome(ring_syndrome), .corrected(ring_corrected));

  always_ff @(posedge clk_sram) begin
    if (rst) begin
      ring_held <= '0;
      ring_syndrome <= '0;
      ring_positions <= '0;
      sram_dq_out <= '0;
      writeback_data <= '0;
    end else begin
      ring_held <= ring_read_data;
      ring_syndrome <= secded_pkg::secded64_syndrome(ring_read_data);
      ring_positions <= {ring_positions[1:0], ring_read_address};
      case (dq_source_t'(dq_source))
        DQ_RING:      sram_dq_out <= ring_corrected;
        DQ_WRITEBACK: sram_dq_out <= writeback_data;
        default:      sram_dq_out <= '0;
      endcase
      if (dp.writeback_load) writeback_data <= buffer_write_data;
    end
  end

  // read words from the io layer, checked in one clock and corrected in the next
  logic [RETURN_STAGES-3:0][ADDR_W-1:0] address_pipe;
  logic [CODE_W-1:0]                    read_corrected;

  buf_correct #(.DATA_W(64)) read_correct (.codeword(read_held), .syndrome(read_syndrome), .corrected(read_corrected));

  always_ff @(posedge clk_sram) begin
    if (rst) begin
      read_raw <= '0;
      read_held <= '0;
      read_syndrome <= '0;
      buffer_write_data <= '0;
      address_pipe <= '0;
    end else begin
      read_raw <= sram_dq_in;
      read_held <= read_raw;
      read_syndrome <= secded_pkg::secded64_syndrome(read_raw);
      buffer_write_data <= read_corrected;
      address_pipe <= {address_pipe[RETURN_STAGES-4:0], command_address};
    end
  end

  logic unused;
  assign unused = ^entry_corrected[ENTRY_CODE_W-1:29];

  // every error is registered with its syndrome first, so that neither the decisions of the copies nor the
  // syndrome compares reach the report register
  logic              read_event, ring_event, entry_event;
  logic [7:0]        read_event_syndrome, ring_event_syndrome;
  logic [6:0]        entry_event_syndrome;
  logic              read_event_double, ring_event_double, entry_event_double;
  logic [ADDR_W-1:0] read_event_address;
  logic [8:0]        ring_event_position;
  logic [4:0]        entry_event_index;

  always_ff @(posedge clk_sram) begin
    if (rst) begin
      {read_event, ring_event, entry_event} <= '0;
      {read_event_syndrome, ring_event_syndrome, entry_event_syndrome} <= '0;
      {read_event_double, ring_event_double, entry_event_double} <= '0;
      read_event_address <= '0;
      ring_event_position <= '0;
      entry_event_index <= '0;
    end else begin
      read_event <= return_check && read_syndrome != '0;
      ring_event <= ring_check && ring_syndrome != '0;
      entry_event <= dp.entry_upset && entry_report_syndrome != '0;
      read_event_syndrome <= read_syndrome;
      ring_event_syndrome <= ring_syndrome;
      entry_event_syndrome <= entry_report_syndrome;
      read_event_double <= read_syndrome != '0 && !(|secded_pkg::secded64_error(read_syndrome));
      ring_event_double <= ring_syndrome != '0 && !(|secded_pkg::secded64_error(ring_syndrome));
      entry_event_double <= entry_report_double;
      read_event_address <= address_pipe[RETURN_STAGES-3];
      ring_event_position <= ring_positions[2];
      entry_event_index <= entry_read_address;
    end
  end

  // upset report, SRAM words first
  always_ff @(posedge clk_sram) begin
    if (rst) begin
      upset <= '0;
      upset_controller <= 1'b0;
    end else begin
      upset <= '0;
      upset_controller <= 1'b0;
      if (read_event) begin
        upset.valid <= 1'b1;
        upset.double_error <= read_event_double;
        upset.memory <= MEMORY_SRAM;
        upset.address <= read_event_address;
        upset.syndrome <= read_event_syndrome;
        upset_controller <= 1'b1;
      end else if (ring_event) begin
        upset.valid <= 1'b1;
        upset.double_error <= ring_event_double;
        upset.memory <= MEMORY_WRITE_BUFFER;
        upset.address <= ADDR_W'(ring_event_position);
        upset.syndrome <= ring_event_syndrome;
      end else if (entry_event) begin
        upset.valid <= 1'b1;
        upset.double_error <= entry_event_double;
        upset.memory <= MEMORY_COMMAND_RING;
        upset.address <= ADDR_W'(entry_event_index);
        upset.syndrome <= 8'(entry_event_syndrome);
      end
    end
  end

endmodule
