(* keep_hierarchy *)
module nic_sram_ctrl_copy
  import buf_pkg::*;
(
  input  logic                          clk_sram,
  input  logic                          rst_sram,
  // taken synchronously by the state and asynchronously by the pointer synchronizers
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          rst_ring,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                          rst_por,

  input  sram_state_t [2:0]             state_all,
  output sram_state_t                   state,
  output sram_pipe_t                    pipe,
  output sram_datapath_t                datapath,
  input  logic [2:0]                    parity_all,
  output logic                          upset,

  // command ring, published by the core side, and its entry as decoded in the data path
  input  logic [2:0][ENTRY_PTR_W-1:0]   entry_head_gray,
  input  entry_fields_t                 entry_fields,

  // syndrome of the read word, registered in the data path
  input  logic [7:0]                    read_syndrome
);

  // own state, voted over the three copies
  sram_state_t voted, next, kept;
  sram_pipe_t  pipe_next;

  tmr_vote #(.WIDTH($bits(sram_state_t))) state_vote (
    .a(state_all[0]),
    .b(state_all[1]),
    .c(state_all[2]),
    .y(voted)
  );

  assign upset = pipe.parity ^ ((parity_all[0] & parity_all[1]) | (parity_all[0] & parity_all[2]) |
                                (parity_all[1] & parity_all[2]));

  // published command head, each copy synchronizes all three and votes
  logic [2:0][ENTRY_PTR_W-1:0] head_sync;
  logic [ENTRY_PTR_W-1:0]      head_voted;

  for (genvar i = 0; i < 3; i++) begin : head_synchronizer
    sync_bits #(.WIDTH(ENTRY_PTR_W), .STAGES(2)) pointer (
      .clk(clk_sram),
      .rst(rst_ring),
      .in(entry_head_gray[i]),
      .out(head_sync[i])
    );
  end

  tmr_vote #(.WIDTH(ENTRY_PTR_W)) head_vote (.a(head_sync[0]), .b(head_sync[1]), .c(head_sync[2]), .y(head_voted));

  localparam int LAST = RETURN_STAGES - 1;

  logic                    write_done, read_done, issue, issue_write, fetch;
  logic [ADDR_W-1:0]       next_address;
  dq_source_t              issue_source;
  logic                    return_new, return_scrub, return_last;
  logic                    done_new, scrub_step, entry_ready;

  always @* begin
    next = voted;
    pipe_next = '0;
    datapath = '0;

    issue = 1'b0;
    issue_write = 1'b0;
    next_address = voted.first ? voted.address : voted.address + 1'b1;
    issue_source = DQ_RING;
    fetch = 1'b0;
    return_new = 1'b0;
    return_scrub = 1'b0;
    return_last = pipe.left_last;
    done_new = 1'b0;
    scrub_step = 1'b0;

    pipe_next.parity = ^state;
    pipe_next.entry = entry_fields;

    // an entry is taken after two registered compares have shown it, so that the ring read that reached these
    // registers came at least 12.5 ns after the core edge that wrote the entry, because a read in the clock of
    // the write is undefined, and the settle count keeps compares of an old issue pointer from being used
    // the take is decided a clock ahead and excludes every earlier choice of the idle state, because the
    // scrub write-back and move are set only in SRAM_SCRUB_WAIT and a take or a restart reloads the settle count
    pipe_next.entry_shown = {pipe.entry_shown[0], entry_to_gray(voted.entry_issue) != head_voted};
    entry_ready = &pipe.entry_shown && voted.entry_settle <= 3'd1 &&
                  (voted.fsm == SRAM_IDLE || voted.fsm == SRAM_GAP) && !voted.restart && voted.initialised &&
                  !voted.writeback_valid && !voted.scrub_advance && !voted.scrub_due && !(&voted.scrub_timer) &&
                  !voted.halted && !(^entry_fields);
    pipe_next.entry_take = entry_ready && !entry_fields.double_error;
    pipe_next.entry_halt = entry_ready && entry_fields.double_error;

    // completions in ring order, kept across an sram reset
    // a write command is confirmed with its last word, and data_done moves to the end of its words
    write_done = pipe.done_valid[WRITE_DONE_STAGES-1] && pipe.done_last[WRITE_DONE_STAGES-1];
    read_done = pipe.return_valid[LAST] && !pipe.return_scrub[LAST] && pipe.return_last[LAST];
    // a read is confirmed at least three clocks away from any write, so entry_done moves one step at a time
    next.entry_done = voted.entry_done + ENTRY_PTR_W'(write_done || read_done);
    next.reads_done = voted.reads_done + READ_COUNT_W'(read_done);
    next.data_written = voted.data_written + RING_PTR_W'(pipe.done_valid[WRITE_DONE_STAGES-1]);
    if (write_done) next.data_done = next.data_written;
    next.entry_settle = voted.entry_settle - 3'(voted.entry_settle != '0);
    next.data_issue = voted.data_issue + RING_PTR_W'(pipe.ring_read);

    // data_done jumps by a burst, so the published pointer follows it one step a clock
    // the step compares this copy's registers of both, which keeps the votes off the step, and data_done a clock
    // old can never take the pointer past data_done
    pipe_next.data_done = voted.data_done;
    next.data_published = voted.data_published + RING_PTR_W'(pipe.data_published != pipe.data_done);
    pipe_next.data_published = next.data_published;
    pipe_next.entry_done_gray = entry_to_gray(voted.entry_done);
    pipe_next.data_done_gray = ring_to_gray(voted.data_published);
    pipe_next.reads_done_gray = count_to_gray(voted.reads_done);

    // one scrub burst every 4,096 clocks (34 us)
    next.scrub_timer = voted.scrub_timer + 1'b1;
    if (&voted.scrub_timer) next.scrub_due = 1'b1;

    // returned words go to the read buffer region of their burst, after the four header words
    pipe_next.buffer_write = pipe.return_valid[LAST-1] && !pipe.return_scrub[LAST-1];
    pipe_next.buffer_address = {pipe.return_region[LAST-1], 6'(pipe.return_index[LAST-1]) + 6'(HEADER_WORDS)};

    // a scrub word with a single error waits for its write-back, one a burst
    pipe_next.scrub_correctable = |secded_pkg::secded64_error(read_syndrome);
    if (pipe.return_valid[LAST] && pipe.return_scrub[LAST] && pipe.scrub_correctable && !voted.writeback_valid) begin
      next.writeback_valid = 1'b1;
      next.writeback_index = pipe.return_index[LAST];
      datapath.writeback_load = 1'b1;
    end

    case (voted.fsm)
      SRAM_IDLE: begin
        // address and length of the chosen burst, loaded whatever the choice because none is used before an issue
        next.first = 1'b1;
        if (!voted.initialised) next.address = '0;
        else if (voted.writeback_valid) next.address = {voted.scrub_burst, voted.writeback_index};
        else if (voted.scrub_due) next.address = {voted.scrub_burst, 5'd0};
        else next.address = pipe.entry.address;
        next.left = pipe.entry.words_minus_one;
        next.region = pipe.entry.region;
        next.discard = pipe.entry.discard;
        // a take never meets a due scrub, so the flag of a one-word command is right for every burst that starts here
        pipe_next.left_last = pipe.entry.words_minus_one == '0 && !voted.scrub_due;
        if (voted.restart) begin
          // an sram reset restarts at the oldest command that was not confirmed
          next.restart = 1'b0;
          next.entry_issue = voted.entry_done;
          next.entry_settle = 3'(ENTRY_SETTLE);
          next.data_issue = voted.data_done;
          next.data_written = voted.data_done;
        end else if (!voted.initialised) begin
          next.fsm = SRAM_INIT;
        end else if (voted.writeback_valid) begin
          // the scrub burst and its write-back are not interleaved with functional writes,
          // so no functional write can fall between a scrub read and its write-back
          issue = 1'b1;
          issue_write = 1'b1;
          issue_source = DQ_WRITEBACK;
          next.writeback_valid = 1'b0;
          next.fsm = SRAM_GAP;
        end else if (voted.scrub_advance) begin
          // the scrub position moves on once the write-back of its burst is out
          next.scrub_advance = 1'b0;
          scrub_step = 1'b1;
        end else if (voted.scrub_due) begin
          next.scrub_due = 1'b0;
          next.fsm = SRAM_SCRUB;
          next.left = 5'd31;
        end else if (pipe.entry_halt && !voted.halted) begin
          // a double error loses the burst length, so the ring cannot be followed any further
          datapath.entry_upset = 1'b1;
          next.halted = 1'b1;
        end

        // the registered choice excludes every branch above
        if (pipe.entry_take) begin
          datapath.entry_upset = 1'b1;
          next.entry_issue = voted.entry_issue + 1'b1;
          next.entry_settle = 3'(ENTRY_SETTLE);
          if (!pipe.entry.read) begin
            next.fsm = SRAM_WRITE_LEAD;
            fetch = 1'b1;
          end else begin
            next.fsm = SRAM_READ;
          end
        end
      end

      SRAM_INIT: begin
        issue = 1'b1;
        issue_write = 1'b1;
        issue_source = DQ_ZERO;
        if (!voted.first && voted.address == {{(ADDR_W-1){1'b1}}, 1'b0}) begin
          next.initialised = 1'b1;
          next.fsm = SRAM_GAP;
        end
      end

      // the ring words are fetched two clocks ahead of their commands
      SRAM_WRITE_LEAD: begin
        fetch = !pipe.left_last;
        pipe_next.left_last = pipe.left_last;
        next.fsm = SRAM_WRITE;
      end

      // a discarded burst takes its ring words and confirms them without a command at the pins
      SRAM_WRITE: begin
        issue = !voted.discard;
        issue_write = !voted.discard;
        done_new = 1'b1;
        fetch = voted.left > 5'd1;
        next.left = voted.left - 1'b1;
        pipe_next.left_last = voted.left == 5'd1;
        if (pipe.left_last) next.fsm = SRAM_GAP;
      end

      SRAM_READ, SRAM_SCRUB: begin
        issue = 1'b1;
        return_new = 1'b1;
        return_scrub = voted.fsm == SRAM_SCRUB;
        next.left = voted.left - 1'b1;
        pipe_next.left_last = voted.left == 5'd1;
        if (pipe.left_last) begin
          if (voted.fsm == SRAM_SCRUB) next.fsm = SRAM_SCRUB_WAIT;
          else next.fsm = SRAM_GAP;
        end
      end

      // the scrub position moves on once every word of the burst has returned
      SRAM_SCRUB_WAIT: begin
        if (pipe.return_valid == '0) begin
          next.scrub_advance = 1'b1;
          next.fsm = SRAM_IDLE;
        end
      end

      SRAM_GAP: next.fsm = SRAM_IDLE;

      default: next.fsm = SRAM_IDLE;
    endcase

    // pins, the io layer registers them once more
    // a burst steps its address in every clock, also through the words of a discarded write
    if (voted.fsm == SRAM_INIT || voted.fsm == SRAM_WRITE || voted.fsm == SRAM_READ || voted.fsm == SRAM_SCRUB) begin
      next.address = next_address;
      next.first = 1'b0;
    end
    pipe_next.pin_ce_n = !issue;
    pipe_next.pin_we_n = !issue_write;
    pipe_next.pin_oe_n = 1'b0;

    // write data two edges after its command
    pipe_next.write_valid = {pipe.write_valid[1:0], issue_write};
    pipe_next.write_source = {pipe.write_source[1:0], 2'(issue_source)};

    // write ring fetch one edge ahead of the command that writes the word
    pipe_next.ring_read = fetch;
    pipe_next.ring_fetch = {pipe.ring_fetch[1:0], pipe.ring_read};

    // read returns and write completions
    pipe_next.return_valid = {pipe.return_valid[RETURN_STAGES-2:0], return_new};
    pipe_next.return_scrub = {pipe.return_scrub[RETURN_STAGES-2:0], return_scrub};
    pipe_next.return_last = {pipe.return_last[RETURN_STAGES-2:0], return_last};
    pipe_next.return_region = {pipe.return_region[RETURN_STAGES-2:0], voted.region};
    pipe_next.return_index = {pipe.return_index[RETURN_STAGES-2:0], next_address[4:0]};
    next.scrub_burst = voted.scrub_burst + 15'(scrub_step);
    pipe_next.done_valid = {pipe.done_valid[WRITE_DONE_STAGES-2:0], done_new};
    pipe_next.done_last = {pipe.done_last[WRITE_DONE_STAGES-2:0], pipe.left_last};
  end

  // the scrub position and every burst in flight are lost in an sram reset,
  // the confirmed pointers and the initialised flag are kept
  sram_state_t reset_value;
  sram_pipe_t  reset_pipe;

  always @* begin
    reset_value = '0;
    reset_value.restart = 1'b1;
    reset_value.initialised = next.initialised;

    kept = reset_value;
    kept.entry_done = next.entry_done;
    kept.data_done = next.data_done;
    kept.reads_done = next.reads_done;
    kept.data_published = next.data_published;

    // a write whose command has reached the pins is completed with its output enable, so the SRAM never
    // takes a floating bus, and the data path then drives the zero codeword
    reset_pipe = '0;
    reset_pipe.pin_ce_n = 1'b1;
    reset_pipe.pin_we_n = 1'b1;
    reset_pipe.pin_oe_n = 1'b1;
    reset_pipe.write_valid = {pipe.write_valid[1:0], 1'b0};
    reset_pipe.write_source = {pipe.write_source[1:0], 2'(DQ_ZERO)};
  end

  // synchronous resets, so that a completion seen by the read buffer is also seen by the kept pointers
  always_ff @(posedge clk_sram) begin
    if (rst_ring) begin
      state <= reset_value;
      pipe <= reset_pipe;
    end else if (rst_sram) begin
      state <= kept;
      pipe <= reset_pipe;
      pipe.data_done <= pipe_next.data_done;
      pipe.data_published <= pipe_next.data_published;
      pipe.entry_done_gray <= pipe_next.entry_done_gray;
      pipe.data_done_gray <= pipe_next.data_done_gray;
      pipe.reads_done_gray <= pipe_next.reads_done_gray;
    end else begin
      state <= next;
      pipe <= pipe_next;
    end
    if (rst_por) begin
      state.initialised <= 1'b0;
      pipe.entry_take <= 1'b0;
    end
  end

endmodule
