module nic_sram_ctrl
  import buf_pkg::*;
(
  input  logic                          clk_sram,
  input  logic                          rst_sram,
  input  logic                          rst_por,
  input  logic                          clk_core,
  input  logic                          rst_core,

  // command ring and write ring, written by the core side
  input  logic [2:0][ENTRY_PTR_W-1:0]   entry_head_gray,
  output logic [4:0]                    entry_read_address,
  input  logic [ENTRY_CODE_W-1:0]       entry_read_data,
  output logic                          ring_read,
  output logic [8:0]                    ring_read_address,
  input  logic [CODE_W-1:0]             ring_read_data,
  output logic [2:0][ENTRY_PTR_W-1:0]   entry_done_gray,
  output logic [2:0][RING_PTR_W-1:0]    data_done_gray,
  output logic [2:0]                    initialised,

  // read buffer, core side
  output logic [2:0]                    read_valid,
  input  logic [2:0]                    read_ready,
  output logic [CODE_W-1:0]             read_data,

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
  // each copy takes its own chain, the data path and the read buffer take the vote
  // the copies take their chains synchronously, the FIFO and the synchronizers asynchronously
  /* verilator lint_off SYNCASYNCNET */
  logic [3:0] ring_stages_a, ring_stages_b, ring_stages_c;
  /* verilator lint_on SYNCASYNCNET */
  logic [2:0] ring_reset_copy;
  logic       rst_ring, ring_reset_disagree;

  (* keep_hierarchy *)
  nic_reset_sync_copy #(.STAGES(4)) ring_reset_a (
    .clk(clk_sram), .assert_reset(rst_core), .stages_b(ring_stages_b[2:0]), .stages_c(ring_stages_c[2:0]),
    .stages(ring_stages_a)
  );

  (* keep_hierarchy *)
  nic_reset_sync_copy #(.STAGES(4)) ring_reset_b (
    .clk(clk_sram), .assert_reset(rst_core), .stages_b(ring_stages_c[2:0]), .stages_c(ring_stages_a[2:0]),
    .stages(ring_stages_b)
  );

  (* keep_hierarchy *)
  nic_reset_sync_copy #(.STAGES(4)) ring_reset_c (
    .clk(clk_sram), .assert_reset(rst_core), .stages_b(ring_stages_a[2:0]), .stages_c(ring_stages_b[2:0]),
    .stages(ring_stages_c)
  );

  assign ring_reset_copy = {ring_stages_c[3], ring_stages_b[3], ring_stages_a[3]};
  assign ring_reset_disagree = ring_reset_copy != 3'b000 && ring_reset_copy != 3'b111;

  assign rst_ring = (ring_stages_a[3] & ring_stages_b[3]) | (ring_stages_a[3] & ring_stages_c[3]) |
                    (ring_stages_b[3] & ring_stages_c[3]);

  sram_state_t [2:0]    state;
  sram_datapath_t [2:0] datapath;
  logic [2:0]           copy_upset, buffer_valid, buffer_commit, buffer_abort;
  logic [2:0][RING_PTR_W-1:0] buffer_level;
  logic [CODE_W-1:0]    read_raw;

  (* keep_hierarchy *)
  nic_sram_ctrl_copy #(.COPY(0)) copy_a (
    .clk_sram, .rst_sram, .rst_ring(ring_reset_copy[0]), .rst_por,
    .state_all(state), .state(state[0]), .datapath(datapath[0]), .upset(copy_upset[0]),
    .entry_head_gray, .entry_data(entry_read_data), .dq_in(sram_dq_in), .buffer_level,
    .buffer_valid(buffer_valid[0]), .buffer_commit(buffer_commit[0]), .buffer_abort(buffer_abort[0])
  );

  (* keep_hierarchy *)
  nic_sram_ctrl_copy #(.COPY(1)) copy_b (
    .clk_sram, .rst_sram, .rst_ring(ring_reset_copy[1]), .rst_por,
    .state_all(state), .state(state[1]), .datapath(datapath[1]), .upset(copy_upset[1]),
    .entry_head_gray, .entry_data(entry_read_data), .dq_in(sram_dq_in), .buffer_level,
    .buffer_valid(buffer_valid[1]), .buffer_commit(buffer_commit[1]), .buffer_abort(buffer_abort[1])
  );

  (* keep_hierarchy *)
  nic_sram_ctrl_copy #(.COPY(2)) copy_c (
    .clk_sram, .rst_sram, .rst_ring(ring_reset_copy[2]), .rst_por,
    .state_all(state), .state(state[2]), .datapath(datapath[2]), .upset(copy_upset[2]),
    .entry_head_gray, .entry_data(entry_read_data), .dq_in(sram_dq_in), .buffer_level,
    .buffer_valid(buffer_valid[2]), .buffer_commit(buffer_commit[2]), .buffer_abort(buffer_abort[2])
  );

  assign voter_upset = copy_upset | {3{ring_reset_disagree}};

  for (genvar i = 0; i < 3; i++) begin : copy_outputs
    assign sram_addr[i] = state[i].pin_address;
    assign sram_cen_n[i] = 1'b0;
    assign sram_ce_n[i] = state[i].pin_ce_n;
    assign sram_we_n[i] = state[i].pin_we_n;
    assign sram_adv_ld[i] = 1'b0;
    assign sram_oe_n[i] = state[i].pin_oe_n;
    assign sram_dq_oe[i] = state[i].write_valid[2];
    assign entry_done_gray[i] = state[i].entry_done_gray;
    assign data_done_gray[i] = state[i].data_done_gray;
    assign initialised[i] = state[i].initialised;
  end

  // memory ports and data path, driven by the vote of the three copies
  localparam int PORT_W = 1 + 9 + 2 + 2 + 1 + 1 + 1 + ADDR_W + 5;
  logic [2:0][PORT_W-1:0] port_all;
  logic [PORT_W-1:0]      port_voted;
  logic [1:0]             dq_source;
  logic                   ring_check, return_check, return_scrub;
  logic [8:0]             ring_position;
  logic [ADDR_W-1:0]      command_address;
  logic                   unused_bits;

  for (genvar i = 0; i < 3; i++) begin : port_fields
    assign port_all[i] = {state[i].ring_read, state[i].ring_address,
                          state[i].write_source[1], state[i].ring_fetch,
                          state[i].return_valid[RETURN_STAGES-2], state[i].return_scrub[RETURN_STAGES-2],
                          state[i].pin_we_n, state[i].pin_address,
                          state[i].entry_issue[4:0]};
  end

  tmr_vote #(.WIDTH(PORT_W)) port_vote (.a(port_all[0]), .b(port_all[1]), .c(port_all[2]), .y(port_voted));

  logic [1:0] ring_fetch;
  logic       pin_we_n;
  assign {ring_read, ring_read_address, dq_source, ring_fetch,
          return_check, return_scrub, pin_we_n, command_address, entry_read_address} = port_voted;
  assign ring_check = ring_fetch[1];
  assign unused_bits = ^{ring_fetch[0], pin_we_n};

  sram_datapath_t dp;
  tmr_vote #(.WIDTH($bits(sram_datapath_t))) datapath_vote (
    .a(datapath[0]), .b(datapath[1]), .c(datapath[2]), .y(dp)
  );

  // write ring words are corrected on their way to the pins
  logic [CODE_W-1:0] ring_corrected;
  logic              ring_single, ring_double;
  logic [7:0]        ring_syndrome;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) ring_decoder (
    .codeword(ring_read_data), .data(), .corrected(ring_corrected),
    .single_error(ring_single), .double_error(ring_double), .syndrome(ring_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ring positions of the words in flight, for the upset report
  logic [1:0][8:0] ring_positions;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) ring_positions <= '0;
    else ring_positions <= {ring_positions[0], ring_read_address};
  end

  assign ring_position = ring_positions[1];

  // the corrected ring word is registered before the choice of the DQ word
  logic [CODE_W-1:0] ring_word;
  logic              ring_word_check, ring_word_single, ring_word_double;
  logic [7:0]        ring_word_syndrome;
  logic [8:0]        ring_word_position;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      ring_word <= '0;
      ring_word_check <= 1'b0;
      ring_word_single <= 1'b0;
      ring_word_double <= 1'b0;
      ring_word_syndrome <= '0;
      ring_word_position <= '0;
    end else begin
      ring_word <= ring_corrected;
      ring_word_check <= ring_check;
      ring_word_single <= ring_single;
      ring_word_double <= ring_double;
      ring_word_syndrome <= ring_syndrome;
      ring_word_position <= ring_position;
    end
  end

  // write data register and the scrub write-back words
  logic [1:0][CODE_W-1:0] writeback_data;
  logic [CODE_W-1:0]      read_corrected, read_word;
  logic                   read_single, read_double;
  logic [7:0]             read_syndrome;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      sram_dq_out <= '0;
      writeback_data <= '0;
    end else begin
      case (dq_source_t'(dq_source))
        DQ_RING:       sram_dq_out <= ring_word;
        DQ_WRITEBACK0: sram_dq_out <= writeback_data[0];
        DQ_WRITEBACK1: sram_dq_out <= writeback_data[1];
        default:       sram_dq_out <= '0;
      endcase
      if (dp.writeback_load) writeback_data[dp.writeback_slot] <= read_word;
    end
  end

  // read words, registered from the io layer and corrected with their check bits
  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(64)) read_decoder (
    .codeword(read_raw), .data(), .corrected(read_corrected),
    .single_error(read_single), .double_error(read_double), .syndrome(read_syndrome)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read addresses follow the returns for the upset report
  logic [RETURN_STAGES-3:0][ADDR_W-1:0] address_pipe;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      read_raw <= '0;
      read_word <= '0;
      address_pipe <= '0;
    end else begin
      read_raw <= sram_dq_in;
      read_word <= read_corrected;
      address_pipe <= {address_pipe[RETURN_STAGES-4:0], command_address};
    end
  end

  // read buffer, committed a burst at a time so that an sram reset drops only a partial burst
  // both sides take the core reset, and the FIFO releases each side in its own clock
  logic [2:0][RING_PTR_W-1:0] read_level_unused;
  logic [2:0]                 write_ready_unused, write_upset_unused, read_upset_unused;

  dc_fifo #(
    .WIDTH(CODE_W),
    .DEPTH(RING_WORDS),
    .EBR(1'b1),
    .COMMIT(1'b1),
    .OUTPUT_REG(1'b1)
  ) read_buffer (
    .clk_write(clk_sram),
    .rst_write(rst_core),
    .write_valid(buffer_valid),
    .write_ready(write_ready_unused),
    .write_data(read_word),
    .write_commit(buffer_commit),
    .write_abort(buffer_abort),
    .write_level(buffer_level),
    .write_upset(write_upset_unused),
    .clk_read(clk_core),
    .rst_read(rst_core),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_data(read_data),
    .read_level(read_level_unused),
    .read_upset(read_upset_unused)
  );

  // a command ring error is reported a clock after the decision that found it
  logic       entry_report_upset, entry_report_double;
  logic [6:0] entry_report_syndrome;
  logic [4:0] entry_report_index;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      entry_report_upset <= 1'b0;
      entry_report_double <= 1'b0;
      entry_report_syndrome <= '0;
      entry_report_index <= '0;
    end else begin
      entry_report_upset <= dp.entry_upset;
      entry_report_double <= dp.entry_double;
      entry_report_syndrome <= dp.entry_syndrome;
      entry_report_index <= dp.entry_index;
    end
  end

  // upset report, SRAM words first
  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      upset <= '0;
      upset_controller <= 1'b0;
    end else begin
      upset <= '0;
      upset_controller <= 1'b0;
      if (return_check && (read_single || read_double)) begin
        upset.valid <= 1'b1;
        upset.double_error <= read_double;
        upset.memory <= MEMORY_SRAM;
        upset.address <= address_pipe[RETURN_STAGES-3];
        upset.syndrome <= read_syndrome;
        upset_controller <= 1'b1;
      end else if (ring_word_check && (ring_word_single || ring_word_double)) begin
        upset.valid <= 1'b1;
        upset.double_error <= ring_word_double;
        upset.memory <= MEMORY_WRITE_BUFFER;
        upset.address <= ADDR_W'(ring_word_position);
        upset.syndrome <= ring_word_syndrome;
      end else if (entry_report_upset) begin
        upset.valid <= 1'b1;
        upset.double_error <= entry_report_double;
        upset.memory <= MEMORY_COMMAND_RING;
        upset.address <= ADDR_W'(entry_report_index);
        upset.syndrome <= {1'b0, entry_report_syndrome};
      end
    end
  end

  logic unused;
  assign unused = ^{unused_bits, return_scrub, read_level_unused, write_ready_unused, write_upset_unused,
                    read_upset_unused};

endmodule
