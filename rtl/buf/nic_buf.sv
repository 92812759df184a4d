module nic_buf
  import buf_pkg::*;
(
  input  logic                                clk_core,
  input  logic [2:0]                          rst_core,
  input  logic                                clk_sram,
  input  logic [2:0]                          rst_sram,
  input  logic [2:0]                          rst_por,

  // configuration and port state, three copies in core clock
  input  logic [2:0][nic_pkg::NODE_W-1:0]     node_id,
  input  logic [2:0][PORTS-1:0]               port_enable,
  input  logic [2:0][PORTS-1:0]               port_up,

  // microsecond time base, three copies in tag clock
  input  logic [2:0][11:0]                    time_gray,

  // packetizer
  output logic [2:0]                          free_slot_valid,
  input  logic [2:0]                          free_slot_ready,
  output logic [SLOT_CODE_W-1:0]              free_slot_data,
  input  logic [2:0]                          write_valid,
  output logic [2:0]                          write_ready,
  input  logic [ADDRESS_CODE_W-1:0]           write_address,
  input  logic [CODE_W-1:0]                   write_data,
  input  logic [2:0]                          release_valid,
  output logic [2:0]                          release_ready,
  input  logic [SLOT_CODE_W-1:0]              release_data,

  // send and free FIFO of the tag engine, core side
  input  logic [2:0]                          command_valid,
  output logic [2:0]                          command_ready,
  input  logic [COMMAND_W-1:0]                command_data,

  // duplicate filter
  input  logic [2:0]                          control_valid,
  output logic [2:0]                          control_ready,
  input  logic [2:0][1:0]                     control_port,
  input  logic [2:0][CODE_W-1:0]              control_words,

  // transmit FIFOs of the ports, core side
  output logic [PORTS-1:0][2:0]               record_valid,
  input  logic [PORTS-1:0][2:0]               record_ready,
  output logic [CODE_W-1:0]                   record_data,
  output logic [PORTS-1:0][2:0]               record_commit,
  output logic [PORTS-1:0][2:0]               record_abort,
  input  logic [PORTS-1:0][2:0][LEVEL_W-1:0]  record_level,

  // SRAM at the io layer
  output logic [2:0][ADDR_W-1:0]              sram_addr,
  output logic [2:0]                          sram_cen_n,
  output logic [2:0]                          sram_ce_n,
  output logic [2:0]                          sram_we_n,
  output logic [2:0]                          sram_adv_ld,
  output logic [2:0]                          sram_oe_n,
  output logic [2:0]                          sram_dq_oe,
  output logic [CODE_W-1:0]                   sram_dq_out,
  input  logic [CODE_W-1:0]                   sram_dq_in,

  // status, core clock
  output logic [2:0][15:0]                    slots_in_use,
  output logic [2:0]                          ready,
  output logic [2:0]                          voter_upset,
  output upset_report_t                       upset,

  // status, sram clock
  output logic [2:0]                          initialised,
  output logic [2:0]                          sram_voter_upset,
  output upset_report_t                       sram_upset,
  output logic                                sram_upset_controller
);

  logic                           ring_write, ring_read, entry_write;
  logic [8:0]                     ring_write_address, ring_read_address;
  logic [CODE_W-1:0]              ring_write_data, ring_read_data;
  logic [4:0]                     entry_write_address;
  logic [4:0]                     entry_read_address;
  logic [ENTRY_CODE_W-1:0]        entry_write_data, entry_read_data;
  logic [2:0][ENTRY_PTR_W-1:0]    entry_head_gray, entry_done_gray;
  logic [2:0][RING_PTR_W-1:0]     data_done_gray;
  logic [2:0][READ_COUNT_W-1:0]   reads_done_gray;
  logic                           buffer_enable, buffer_write, sram_buffer_write;
  logic [RECORD_PTR_W+REGION_W-1:0] buffer_address, sram_buffer_address;
  logic [CODE_W-1:0]              buffer_write_data, sram_buffer_data, buffer_read_data, record_stamp;

  nic_buffer_manager manager (
    .clk_core, .rst_core,
    .node_id, .port_enable, .port_up, .time_gray,
    .free_slot_valid, .free_slot_ready, .free_slot_data,
    .write_valid, .write_ready, .write_address, .write_data,
    .release_valid, .release_ready, .release_data,
    .command_valid, .command_ready, .command_data,
    .control_valid, .control_ready, .control_port, .control_words,
    .record_valid, .record_ready, .record_commit, .record_abort, .record_level, .record_stamp,
    .ring_write, .ring_write_address, .ring_write_data,
    .entry_write, .entry_write_address, .entry_write_data,
    .entry_head_gray, .entry_done_gray, .data_done_gray, .reads_done_gray, .initialised,
    .buffer_enable, .buffer_write, .buffer_address, .buffer_write_data,
    .slots_in_use, .ready, .voter_upset, .upset
  );

  // write ring, 512 words in two EBR written in core clock and read in sram clock
  ebr_512x36 #(.WIDTH(CODE_W), .OUTPUT_REG(1'b1)) write_ring (
    .clk_write(clk_core),
    .write(ring_write),
    .write_address(ring_write_address),
    .write_data(ring_write_data),
    .clk_read(clk_sram),
    .read(ring_read),
    .read_address(ring_read_address),
    .read_data(ring_read_data)
  );

  // command ring, one EBR written in core clock and read in sram clock at the issue pointer
  // the reserved data bit is zero in every entry, so it is left out of the memory and put back on reading
  localparam int ENTRY_STORED_W = ENTRY_CODE_W - 1;
  logic [ENTRY_STORED_W-1:0] entry_stored;

  ebr_512x36 #(.WIDTH(ENTRY_STORED_W), .OUTPUT_REG(1'b1)) command_ring (
    .clk_write(clk_core),
    .write(entry_write),
    .write_address({4'd0, entry_write_address}),
    .write_data({entry_write_data[ENTRY_CODE_W-1:30], entry_write_data[28:0]}),
    .clk_read(clk_sram),
    .read(1'b1),
    .read_address({4'd0, entry_read_address}),
    .read_data(entry_stored)
  );

  assign entry_read_data = {entry_stored[ENTRY_STORED_W-1:29], 1'b0, entry_stored[28:0]};

  logic unused_reserved;
  assign unused_reserved = entry_write_data[29];

  // read buffer, one region of 64 words for each record, written by both sides
  // the sram port writes payload words, the core port writes header words and reads the records
  /* verilator lint_off PINCONNECTEMPTY */
  ebr_1kx18 #(.WIDTH(CODE_W), .OUTPUT_REG(1'b1)) read_buffer (
    .clk_a(clk_sram),
    .enable_a(sram_buffer_write),
    .write_a(sram_buffer_write),
    .address_a({2'd0, sram_buffer_address}),
    .write_data_a(sram_buffer_data),
    .read_data_a(),
    .clk_b(clk_core),
    .enable_b(buffer_enable),
    .write_b(buffer_write),
    .address_b({2'd0, buffer_address}),
    .write_data_b(buffer_write_data),
    .read_data_b(buffer_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the age enters the last header word of a DATA record as a change of its data and check bits
  assign record_data = buffer_read_data ^ record_stamp;

  nic_sram_ctrl controller (
    .clk_sram, .rst_sram, .rst_por, .rst_core,
    .entry_head_gray, .entry_read_address, .entry_read_data,
    .ring_read, .ring_read_address, .ring_read_data,
    .entry_done_gray, .data_done_gray, .reads_done_gray, .initialised,
    .buffer_write(sram_buffer_write), .buffer_address(sram_buffer_address), .buffer_write_data(sram_buffer_data),
    .sram_addr, .sram_cen_n, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_dq_oe,
    .sram_dq_out, .sram_dq_in,
    .voter_upset(sram_voter_upset), .upset(sram_upset), .upset_controller(sram_upset_controller)
  );

endmodule
