(* keep_hierarchy *)
module nic_sram_ctrl_copy
  import buf_pkg::*;
#(
  parameter int COPY = 0
) (
  input  logic                          clk_sram,
  input  logic                          rst_sram,
  // taken synchronously by the state and asynchronously by the pointer synchronizers
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          rst_ring,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                          rst_por,

  input  sram_state_t [2:0]             state_all,
  output sram_state_t                   state,
  output sram_datapath_t                datapath,
  output logic                          upset,

  // command ring, published by the core side
  input  logic [2:0][ENTRY_PTR_W-1:0]   entry_head_gray,
  input  logic [ENTRY_CODE_W-1:0]       entry_data,

  // word read from the SRAM at the DQ input register
  input  logic [CODE_W-1:0]             dq_in,

  // read buffer write side
  input  logic [2:0][RING_PTR_W-1:0]    buffer_level,
  output logic                          buffer_valid,
  output logic                          buffer_commit,
  output logic                          buffer_abort
);

  // own state, voted over the three copies
  sram_state_t voted, next, reset_value, kept;

  tmr_vote #(.WIDTH($bits(sram_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  // a single upset flips one bit, so the parity of the difference shows it
  assign upset = ^state ^ ^voted;

  // published command head, each copy synchronizes all three and votes
  logic [2:0][ENTRY_PTR_W-1:0] head_sync;
  logic [ENTRY_PTR_W-1:0]      head_voted, entry_head;

  for (genvar i = 0; i < 3; i++) begin : head_synchronizer
    sync_bits #(.WIDTH(ENTRY_PTR_W), .STAGES(2)) pointer (
      .clk(clk_sram),
      .rst(rst_ring),
      .in(entry_head_gray[i]),
      .out(head_sync[i])
    );
  end

  tmr_vote #(.WIDTH(ENTRY_PTR_W)) head_vote (.a(head_sync[0]), .b(head_sync[1]), .c(head_sync[2]), .y(head_voted));
  assign entry_head = entry_from_gray(head_voted);

  logic [RING_PTR_W-1:0] level;
  assign level = buffer_level[COPY];

  // each copy registers the read word for its own scrub check
  logic [CODE_W-1:0] read_raw;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) read_raw <= '0;
    else read_raw <= dq_in;
  end

  // each copy decodes the command entry and checks the scrub words itself
  logic [29:0] entry_decoded;
  logic        entry_single_now, entry_double_now;
  logic [6:0]  entry_syndrome_now;
  logic [7:0]  read_syndrome;
  logic        read_correctable;

  /* verilator lint_off PINCONNECTEMPTY */
  secded_dec #(.DATA_W(30)) entry_decoder (
    .codeword(entry_data), .data(entry_decoded), .corrected(),
    .single_error(entry_single_now), .double_error(entry_double_now), .syndrome(entry_syndrome_now)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign read_syndrome = secded_pkg::secded64_syndrome(read_raw);
  assign read_correctable = |read_syndrome && ^read_syndrome;

  // the decoded entry, its presence and the room in the read buffer are registered ahead of the decision
  // the entry at a new issue pointer reaches these registers three clocks later, which entry_settle counts
  // a published entry is taken two clocks after the synchronized head shows it, because the ring read in
  // the clock of its write is undefined and the decoded entry then comes from the read of the clock after
  entry_t      entry;
  logic        entry_single, entry_double, entry_published, entry_available, buffer_room;
  logic [6:0]  entry_syndrome;

  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      entry <= '0;
      entry_single <= 1'b0;
      entry_double <= 1'b0;
      entry_syndrome <= '0;
      entry_published <= 1'b0;
      entry_available <= 1'b0;
      buffer_room <= 1'b0;
    end else begin
      entry <= entry_t'(entry_decoded);
      entry_single <= entry_single_now;
      entry_double <= entry_double_now;
      entry_syndrome <= entry_syndrome_now;
      entry_published <= voted.entry_issue != entry_head;
      entry_available <= entry_published && voted.entry_issue != entry_head;
      buffer_room <= level <= RING_PTR_W'(READ_BUFFER_LIMIT);
    end
  end

  logic unused;
  assign unused = ^entry.reserved;

  localparam int LAST = RETURN_STAGES - 1;

  logic                    write_done, read_done, issue, issue_write, fetch;
  logic [ADDR_W-1:0]       issue_address;
  dq_source_t              issue_source;
  logic                    return_new, return_scrub, return_last;
  logic                    done_new;

  always @* begin
    next = voted;
    datapath = '0;
    datapath.entry_syndrome = entry_syndrome;
    datapath.entry_index = voted.entry_issue[4:0];

    issue = 1'b0;
    issue_write = 1'b0;
    issue_address = voted.address;
    issue_source = DQ_RING;
    fetch = 1'b0;
    return_new = 1'b0;
    return_scrub = 1'b0;
    return_last = voted.left == 6'd1;
    done_new = 1'b0;

    // completions in ring order, kept across an sram reset
    // a write command is confirmed with its last word, and data_done moves to the end of its words
    write_done = voted.done_valid[WRITE_DONE_STAGES-1] && voted.done_last[WRITE_DONE_STAGES-1];
    read_done = voted.return_valid[LAST] && !voted.return_scrub[LAST] && voted.return_last[LAST];
    next.entry_done = voted.entry_done + ENTRY_PTR_W'(write_done) + ENTRY_PTR_W'(read_done);
    if (voted.done_valid[WRITE_DONE_STAGES-1]) next.data_written = voted.data_written + 1'b1;
    if (write_done) next.data_done = voted.data_written + 1'b1;
    if (voted.entry_settle != 2'd0) next.entry_settle = voted.entry_settle - 2'd1;

    // published pointers move one step a clock, so their gray codes change one bit at a time
    if (voted.entry_published != voted.entry_done) next.entry_published = voted.entry_published + 1'b1;
    if (voted.data_published != voted.data_done) next.data_published = voted.data_published + 1'b1;
    next.entry_done_gray = entry_to_gray(voted.entry_published);
    next.data_done_gray = ring_to_gray(voted.data_published);

    // sram scrub timer, one burst every 32 us
    if (voted.scrub_timer == 12'(SRAM_SCRUB_INTERVAL - 1)) begin
      next.scrub_timer = '0;
      next.scrub_due = 1'b1;
    end else begin
      next.scrub_timer = voted.scrub_timer + 12'd1;
    end

    // scrub words with a single error wait for their write-back, checked a clock after they are read
    next.scrub_correctable = read_correctable;
    if (voted.return_valid[LAST] && voted.return_scrub[LAST]) next.scrub_index = voted.scrub_index + 5'd1;
    if (voted.return_valid[LAST] && voted.return_scrub[LAST] && voted.scrub_correctable) begin
      if (!voted.writeback_valid[0]) begin
        next.writeback_valid[0] = 1'b1;
        next.writeback_index[0] = voted.scrub_index;
        datapath.writeback_load = 1'b1;
      end else if (!voted.writeback_valid[1]) begin
        next.writeback_valid[1] = 1'b1;
        next.writeback_index[1] = voted.scrub_index;
        datapath.writeback_load = 1'b1;
        datapath.writeback_slot = 1'b1;
      end
    end

    case (voted.fsm)
      SRAM_IDLE: begin
        if (voted.restart) begin
          // an sram reset restarts at the oldest burst that was not confirmed
          next.restart = 1'b0;
          next.entry_issue = voted.entry_done;
          next.entry_settle = 2'd3;
          next.data_issue = voted.data_done;
          next.data_written = voted.data_done;
        end else if (!voted.initialised) begin
          next.fsm = SRAM_INIT;
          next.address = '0;
        end else if (voted.writeback_valid[0] || voted.writeback_valid[1]) begin
          // the scrub burst and its write-backs are not interleaved with functional writes,
          // so no functional write can fall between a scrub read and its write-back
          issue = 1'b1;
          issue_write = 1'b1;
          if (voted.writeback_valid[0]) begin
            issue_address = {voted.scrub_burst, voted.writeback_index[0]};
            issue_source = DQ_WRITEBACK0;
            next.writeback_valid[0] = 1'b0;
          end else begin
            issue_address = {voted.scrub_burst, voted.writeback_index[1]};
            issue_source = DQ_WRITEBACK1;
            next.writeback_valid[1] = 1'b0;
          end
          next.fsm = SRAM_GAP;
        end else if (voted.scrub_advance) begin
          // the scrub position moves on once the write-backs of its burst are out
          next.scrub_advance = 1'b0;
          next.scrub_burst = voted.scrub_burst + 1'b1;
        end else if (voted.scrub_due) begin
          next.scrub_due = 1'b0;
          next.fsm = SRAM_SCRUB;
          next.scrub_index = '0;
          next.address = {voted.scrub_burst, 5'd0};
          next.left = 6'd32;
        end else if (entry_available && voted.entry_settle == 2'd0 && !voted.halted) begin
          datapath.entry_upset = entry_single || entry_double;
          datapath.entry_double = entry_double;
          if (entry_double) begin
            // the burst length is lost, so the ring cannot be followed any further
            next.halted = 1'b1;
          end else if (!entry.read) begin
            next.fsm = SRAM_WRITE_LEAD;
            next.address = entry.address;
            next.left = 6'(entry.words_minus_one) + 6'd1;
            next.entry_issue = voted.entry_issue + 1'b1;
            next.entry_settle = 2'd3;
            fetch = 1'b1;
          end else if (buffer_room) begin
            next.fsm = SRAM_READ;
            next.address = entry.address;
            next.left = 6'(entry.words_minus_one) + 6'd1;
            next.entry_issue = voted.entry_issue + 1'b1;
            next.entry_settle = 2'd3;
          end
        end
      end

      SRAM_INIT: begin
        issue = 1'b1;
        issue_write = 1'b1;
        issue_source = DQ_ZERO;
        next.address = voted.address + 1'b1;
        if (&voted.address) begin
          next.initialised = 1'b1;
          next.fsm = SRAM_GAP;
        end
      end

      // the ring words are fetched two clocks ahead of their commands
      SRAM_WRITE_LEAD: begin
        fetch = voted.left != 6'd1;
        next.fsm = SRAM_WRITE;
      end

      SRAM_WRITE: begin
        issue = 1'b1;
        issue_write = 1'b1;
        done_new = 1'b1;
        fetch = voted.left > 6'd2;
        next.address = voted.address + 1'b1;
        next.left = voted.left - 6'd1;
        if (voted.left == 6'd1) next.fsm = SRAM_GAP;
      end

      SRAM_READ, SRAM_SCRUB: begin
        issue = 1'b1;
        return_new = 1'b1;
        return_scrub = voted.fsm == SRAM_SCRUB;
        next.address = voted.address + 1'b1;
        next.left = voted.left - 6'd1;
        if (voted.left == 6'd1) begin
          if (voted.fsm == SRAM_SCRUB) next.fsm = SRAM_SCRUB_WAIT;
          else next.fsm = SRAM_GAP;
          next.wait_count = voted.fsm == SRAM_SCRUB ? 3'(RETURN_STAGES - 1) : 3'd0;
        end
      end

      SRAM_SCRUB_WAIT: begin
        if (voted.wait_count == 3'd0) begin
          next.scrub_advance = 1'b1;
          next.fsm = SRAM_IDLE;
        end else begin
          next.wait_count = voted.wait_count - 3'd1;
        end
      end

      SRAM_GAP: begin
        if (voted.wait_count == 3'd0) next.fsm = SRAM_IDLE;
        else next.wait_count = voted.wait_count - 3'd1;
      end

      default: next.fsm = SRAM_IDLE;
    endcase

    // pins, the io layer registers them once more
    next.pin_address = issue ? issue_address : voted.pin_address;
    next.pin_ce_n = !issue;
    next.pin_we_n = !issue_write;
    next.pin_oe_n = 1'b0;

    // write data two edges after its command
    next.write_valid = {voted.write_valid[1:0], issue_write};
    next.write_source = {voted.write_source[1:0], 2'(issue_source)};

    // write ring fetch one edge ahead of the command that writes the word
    next.ring_read = fetch;
    if (fetch) begin
      next.ring_address = voted.data_issue[8:0];
      next.data_issue = voted.data_issue + 1'b1;
    end
    next.ring_fetch = {voted.ring_fetch[0], voted.ring_read};

    // read returns and write completions
    next.return_valid = {voted.return_valid[RETURN_STAGES-2:0], return_new};
    next.return_scrub = {voted.return_scrub[RETURN_STAGES-2:0], return_scrub};
    next.return_last = {voted.return_last[RETURN_STAGES-2:0], return_last};
    next.done_valid = {voted.done_valid[WRITE_DONE_STAGES-2:0], done_new};
    next.done_last = {voted.done_last[WRITE_DONE_STAGES-2:0], voted.left == 6'd1};
  end

  // the scrub and write-back positions and every burst in flight are lost in an sram reset,
  // the confirmed pointers and the initialised flag are kept
  always @* begin
    reset_value = '0;
    reset_value.restart = 1'b1;
    reset_value.pin_ce_n = 1'b1;
    reset_value.pin_we_n = 1'b1;
    reset_value.pin_oe_n = 1'b1;
    reset_value.initialised = next.initialised;

    kept = reset_value;
    kept.entry_done = next.entry_done;
    kept.data_done = next.data_done;
    kept.entry_published = next.entry_published;
    kept.data_published = next.data_published;
    kept.entry_done_gray = next.entry_done_gray;
    kept.data_done_gray = next.data_done_gray;
  end

  // synchronous resets, so that a completion seen by the read buffer is also seen by the kept pointers
  always_ff @(posedge clk_sram) begin
    if (rst_ring) state <= reset_value;
    else if (rst_sram) state <= kept;
    else state <= next;
    if (rst_por) state.initialised <= 1'b0;
  end

  assign buffer_valid = state.return_valid[LAST] && !state.return_scrub[LAST];
  assign buffer_commit = buffer_valid && state.return_last[LAST];
  assign buffer_abort = state.restart;

endmodule
