(* keep_hierarchy *)
module nic_regs_copy
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int REQUEST_CLOCKS = 16,
  parameter int ANSWER_CLOCKS = 48,
  parameter int WINDOW_CLOCKS = 80
) (
  input  logic                            clk_core,
  input  logic                            rst,

  input  regs_state_t [2:0]               state_all,
  output regs_state_t                     state,
  input  logic [2:0]                      parity_all,
  output logic                            parity,
  input  regs_synced_t [2:0]              synced_all,
  output regs_synced_t                    synced,

  // pins and levels from other clocks, this copy's view
  input  logic                            spi_sck,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  input  logic [2:0]                      pll_locked,
  input  logic [NUM_DOMAINS-1:0]          domain_reset,
  input  regs_status_t                    status,
  input  logic [NUM_MONITORS-1:0]         monitor,
  input  logic [NUM_DOMAINS-1:0]          bus_ack,
  input  logic [BUS_SOURCES-1:0][31:0]    bus_data,
  input  logic [11:0]                     clock_disagree,
  input  logic [2:0][7:0]                 incarnation_used,

  // upset log
  output log_command_t                    command,
  input  logic [2:0]                      log_done,
  input  logic [31:0]                     log_value
);

  // synchronizers
  sync_bits #(.WIDTH(3), .STAGES(2), .RESET_VALUE(3'b010)) spi_sync (
    .clk(clk_core), .rst(rst),
    .in({spi_sck, spi_cs_n, spi_mosi}),
    .out({synced.sck, synced.cs_n, synced.mosi})
  );

  sync_bits #(.WIDTH(3), .STAGES(2)) lock_sync (
    .clk(clk_core), .rst(rst), .in(pll_locked), .out(synced.pll_locked)
  );

  sync_bits #(.WIDTH(NUM_DOMAINS), .STAGES(2), .RESET_VALUE('1)) reset_sync (
    .clk(clk_core), .rst(rst), .in(domain_reset), .out(synced.domain_reset)
  );

  sync_bits #(.WIDTH($bits(regs_status_t)), .STAGES(2)) status_sync (
    .clk(clk_core), .rst(rst), .in(status), .out(synced.status)
  );

  sync_bits #(.WIDTH(NUM_MONITORS), .STAGES(2)) monitor_sync (
    .clk(clk_core), .rst(rst), .in(monitor), .out(synced.monitor)
  );

  sync_bits #(.WIDTH(NUM_DOMAINS), .STAGES(2)) ack_sync (
    .clk(clk_core), .rst(rst), .in(bus_ack), .out(synced.bus_ack)
  );

  // any disagreement is enough to report, so the twelve are taken as one
  sync_bits #(.WIDTH(1), .STAGES(2)) disagree_sync (
    .clk(clk_core), .rst(rst), .in(|clock_disagree), .out(synced.clock_disagree)
  );

  // votes
  regs_state_t  voted;
  regs_synced_t inputs;

  tmr_vote #(.WIDTH($bits(regs_state_t))) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y(voted)
  );

  tmr_vote #(.WIDTH($bits(regs_synced_t))) synced_vote (
    .a(synced_all[0]), .b(synced_all[1]), .c(synced_all[2]), .y(inputs)
  );

  logic answer_done;

  tmr_vote #(.WIDTH(1)) log_vote (.a(log_done[0]), .b(log_done[1]), .c(log_done[2]), .y(answer_done));

  // the packetizer's highest incarnation, in the core clock, zero while the core domain has none in use
  logic [7:0] used, used_ahead;

  tmr_vote #(.WIDTH(8)) used_vote (
    .a(incarnation_used[0]), .b(incarnation_used[1]), .c(incarnation_used[2]), .y(used)
  );

  assign used_ahead = used - voted.settings.incarnation;

  // local register values, the toggle and the fields of other registers are left out
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] local_value(regs_state_t s, regs_synced_t i, logic [15:0] address);
    regs_config_t c;
    c = s.settings;
    case (address)
      ADDR_ID:                 return ID_VALUE;
      ADDR_VERSION:            return VERSION_VALUE;
      ADDR_CONTROL:            return {24'd0, c.phy_reset, 3'd0, c.traffic_enable};
      ADDR_STATUS:             return {6'd0, s.clock_present[1:0], s.clock_present[5:2], i.status.port_up,
                                       i.status.word_lock, 3'd0, &i.status.walk_done, i.status.sram_ready,
                                       i.pll_locked};
      ADDR_RESET_STATUS:       return {22'd0, i.domain_reset | ~i.status.walk_done};
      ADDR_ACCESS_STATUS:      return {s.dropped_count, 4'd0, s.refused_domain, 6'd0, s.dropped, s.unserved};
      ADDR_NODE_ID:            return {22'd0, c.node_id};
      ADDR_INCARNATION:        return {24'd0, c.incarnation};
      ADDR_MAC_PREFIX:         return c.mac_prefix;
      ADDR_SOURCE_MAC_HIGH:    return {16'd0, c.source_mac[47:32]};
      ADDR_SOURCE_MAC_LOW:     return c.source_mac[31:0];
      ADDR_FLUSH_TIME:         return {24'd0, c.flush_time};
      ADDR_TIMEOUT:            return {21'd0, c.timeout};
      ADDR_RESEND_LIMIT:       return {27'd0, c.resend_limit};
      ADDR_CREDIT_WAIT:        return {21'd0, c.credit_wait};
      ADDR_SLOT_THRESHOLD:     return {24'd0, c.slot_threshold};
      ADDR_ASSIGN_BLOCK:       return {28'd0, c.assign_block};
      ADDR_HELLO_PERIOD:       return {16'd0, c.hello_period};
      ADDR_PORT_ENABLE:        return {28'd0, c.port_enable};
      ADDR_LINK_ENABLE:        return {24'd0, c.link_enable};
      ADDR_QUIET_TIME:         return {16'd0, c.quiet_time};
      default:                 return 32'd0;
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // domain numbers above 9 name the supervisor, which is never in reset and has no bit here
  function automatic logic [NUM_DOMAINS-1:0] one_hot(logic [3:0] domain);
    return domain < 4'(NUM_DOMAINS) ? NUM_DOMAINS'(1) << domain : '0;
  endfunction

  // the owner's answer is sampled every clock, it is stable before its acknowledge leaves the synchronizer
  (* keep *) logic [31:0] bus_value;

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) bus_value <= '0;
    else begin
      bus_value <= bus_data[bus_source(voted.owner)];
    end
  end

  // local register value, registered in the clock of the decode, ahead of the read start
  (* keep *) logic [31:0] local_word;

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) local_word <= '0;
    else local_word <= local_value(voted, inputs, voted.address);
  end

  // next state
  regs_state_t next;
  logic        sck_rise, sck_fall, transfer, shifting;
  logic [6:0]  count_next;
  logic [31:0] shift_next;
  logic [5:0]  decoded;
  logic [NUM_MONITORS-1:0] change;
  logic        window_end;

  logic [NUM_DOMAINS-1:0] owner_mask;
  assign owner_mask = one_hot(voted.owner);

  assign sck_rise = inputs.sck && !voted.sck;
  assign sck_fall = !inputs.sck && voted.sck;
  assign transfer = !inputs.cs_n;
  assign count_next = voted.bit_count + 7'(voted.bit_count != 7'h7F);
  assign shift_next = {voted.shift[30:0], inputs.mosi};
  // the bit count saturates at 127, so these ranges need no comparator
  logic below_24, below_56, from_32;
  assign below_24 = voted.bit_count[6:3] < 4'd3;
  assign below_56 = voted.bit_count[6:3] < 4'd7;
  assign from_32 = voted.bit_count[6:5] != 2'd0;
  assign shifting = below_24 || (voted.is_write && below_56);
  assign decoded = decode_address(voted.address);
  assign change = inputs.monitor ^ voted.monitor_last;
  assign window_end = voted.window == 7'(WINDOW_CLOCKS - 1);

  // clock monitors, a change of each divided clock seen in a window
  logic [NUM_MONITORS-1:0] present_next, seen_next;

  assign present_next = window_end ? voted.monitor_seen | change : voted.clock_present;
  assign seen_next = window_end ? '0 : voted.monitor_seen | change;

  always @* begin
    logic [NUM_DOMAINS-1:0] requests;
    logic [31:0]            data;
    requests = '0;
    data = voted.shift;
    next = voted;
    next.sck = inputs.sck;
    next.cs_n = inputs.cs_n;
    next.log_request = 1'b0;
    next.log_write = 1'b0;
    next.restart_request = 1'b0;
    next.counter_clear = inputs.domain_reset & ~voted.domain_reset;
    next.domain_reset = inputs.domain_reset;

    // spi receive
    if (!transfer) begin
      next.bit_count = '0;
      next.is_read = 1'b0;
      next.is_write = 1'b0;
      next.miso = 1'b0;
      next.decode_pending = 1'b0;
      next.read_start = 1'b0;
      next.write_pending = 1'b0;
      next.read_pending = 1'b0;
    end else if (sck_rise) begin
      next.bit_count = count_next;
      if (shifting) next.shift = shift_next;
      if (count_next == 7'd8) begin
        next.is_read = shift_next[7:0] == 8'h03;
        next.is_write = shift_next[7:0] == 8'h02;
      end
      if (count_next == 7'd24) begin
        next.address = shift_next[15:0];
        next.decode_pending = voted.is_read || voted.is_write;
      end
      if (count_next == 7'd56) next.write_pending = voted.is_write;
    end

    // the address is decoded in the clock after it was taken
    if (voted.decode_pending) begin
      next.decode_pending = 1'b0;
      next.read_start = voted.is_read;
      next.target = decoded[5:4];
      next.owner = decoded[3:0];
      next.settings_write = settings_register(voted.address);
    end

    // read start
    if (voted.read_start) begin
      next.read_start = 1'b0;
      next.read_timer = '0;
      next.shift = '0;
      if (voted.target != TARGET_NONE && |(owner_mask & inputs.domain_reset)) begin
        next.shift = REFUSED_VALUE | 32'(voted.owner);
        next.unserved = 1'b1;
        next.refused_domain = voted.owner;
      end else if (voted.target == TARGET_LOCAL) begin
        next.shift = local_word;
      end else if (voted.target == TARGET_LOG) begin
        next.read_pending = 1'b1;
        next.log_request = 1'b1;
        next.log_select = voted.address[15:8] == 8'h05 ? voted.address[1:0] : 2'(LOG_READ_WORD);
        next.log_index = voted.address == ADDR_TRANSPORT_RESTARTS ? WORD_RESTARTS :
                         voted.address == ADDR_MDIO_COMMAND ? WORD_MDIO : voted.address[6:0];
      end else if (voted.target == TARGET_BUS) begin
        // a request that a domain never answered stays open, and the domain is refused until it answers
        if (|(owner_mask & (voted.bus_request ^ inputs.bus_ack))) begin
          next.shift = REFUSED_VALUE | 32'(voted.owner);
          next.unserved = 1'b1;
          next.refused_domain = voted.owner;
        end else begin
          next.read_pending = 1'b1;
          next.bus_request = voted.bus_request ^ owner_mask;
        end
      end
    end

    // read answer or timeout
    if (voted.read_pending) begin
      next.read_timer = voted.read_timer + 6'd1;
      if (voted.target == TARGET_LOG && answer_done) begin
        next.read_pending = 1'b0;
        next.shift = log_value;
      end else if (voted.target == TARGET_BUS &&
                   !(|(owner_mask & (inputs.bus_ack ^ voted.bus_request)))) begin
        next.read_pending = 1'b0;
        next.shift = bus_value;
      end else if (voted.read_timer == 6'(ANSWER_CLOCKS - 1)) begin
        next.read_pending = 1'b0;
        next.shift = REFUSED_VALUE | 32'(voted.owner);
        next.unserved = 1'b1;
        next.refused_domain = voted.owner;
      end
    end

    // spi transmit, data leaves after the falling edge that ends the dummy byte
    if (transfer && sck_fall && voted.is_read && from_32) begin
      if (voted.bit_count == 7'd32 && voted.read_pending) begin
        next.read_pending = 1'b0;
        next.miso = REFUSED_VALUE[31];
        next.shift = (REFUSED_VALUE | 32'(voted.owner)) << 1;
        next.unserved = 1'b1;
        next.refused_domain = voted.owner;
      end else begin
        next.miso = voted.shift[31];
        next.shift = voted.shift << 1;
      end
    end

    // reset request hold
    if (voted.request_timer != '0) next.request_timer = voted.request_timer - 5'd1;
    else next.reset_request = '0;

    // INCARNATION follows every raise, a write in the same clock replaces it for that clock only
    if (used != 8'd0 && used_ahead != 8'd0 && !used_ahead[7]) next.settings.incarnation = used;

    // write, in the clock after the 56th rising edge
    if (voted.write_pending && voted.target != TARGET_LOCAL) next.write_pending = 1'b0;
    if (voted.write_pending && (voted.target == TARGET_LOCAL || voted.address == ADDR_MDIO_COMMAND)) begin
      next.write_pending = 1'b0;
      if (|(owner_mask & inputs.domain_reset)) begin
        next.dropped = 1'b1;
        next.refused_domain = voted.owner;
        next.dropped_count = voted.dropped_count + 16'(voted.dropped_count != 16'hFFFF);
      end else begin
        if (voted.settings_write) next.settings.toggle = !voted.settings.toggle;
        case (voted.address)
          ADDR_CONTROL: begin
            next.settings.traffic_enable = data[0];
            next.settings.phy_reset = data[7:4];
            requests = data[25:16];
            // the core and tag domains share the transport state, so one request resets both
            if (requests[0] || requests[1]) begin
              requests[1:0] = 2'b11;
              next.settings.incarnation = next.settings.incarnation == 8'hFF ? 8'd1 : next.settings.incarnation + 8'd1;
              next.restart_request = 1'b1;
            end
            if (requests != '0) begin
              next.reset_request = requests;
              next.request_timer = 5'(REQUEST_CLOCKS - 1);
            end
          end
          ADDR_ACCESS_STATUS: begin
            if (data[0]) next.unserved = 1'b0;
            if (data[1]) begin
              next.dropped = 1'b0;
              next.dropped_count = '0;
            end
          end
          ADDR_NODE_ID:         next.settings.node_id = data[9:0];
          ADDR_INCARNATION:     next.settings.incarnation = data[7:0];
          ADDR_MAC_PREFIX:      next.settings.mac_prefix = data;
          ADDR_SOURCE_MAC_HIGH: next.settings.source_mac[47:32] = data[15:0];
          ADDR_SOURCE_MAC_LOW:  next.settings.source_mac[31:0] = data;
          ADDR_FLUSH_TIME:      next.settings.flush_time = data[7:0];
          ADDR_TIMEOUT:         next.settings.timeout = data[10:0];
          ADDR_RESEND_LIMIT:    next.settings.resend_limit = data[4:0];
          ADDR_CREDIT_WAIT:     next.settings.credit_wait = data[10:0];
          ADDR_SLOT_THRESHOLD:  next.settings.slot_threshold = data[7:0];
          ADDR_ASSIGN_BLOCK:    next.settings.assign_block = data[3:0];
          ADDR_HELLO_PERIOD:    next.settings.hello_period = data[15:0];
          ADDR_PORT_ENABLE:     next.settings.port_enable = data[3:0];
          ADDR_LINK_ENABLE:     next.settings.link_enable = data[7:0];
          ADDR_QUIET_TIME:      next.settings.quiet_time = data[15:0];
          // the command is kept in the counter memory of the log
          ADDR_MDIO_COMMAND:    next.log_write = 1'b1;
          default: ;
        endcase
      end
    end

    // a domain in reset answers nothing, so its open request is dropped
    next.bus_request = next.bus_request & ~inputs.domain_reset;

    // clock monitors
    next.monitor_last = inputs.monitor;
    next.window = window_end ? '0 : voted.window + 7'd1;
    next.clock_present = present_next;
    next.monitor_seen = seen_next;
    next.tick = window_end;

    // voter disagreements of the reset synchronizers
    next.clock_disagree = inputs.clock_disagree;
    next.clocks_upset = inputs.clock_disagree && !voted.clock_disagree;

    // a copy that was upset shows a parity that differs from the others
    next.registers_upset = parity_all[0] != parity_all[1] || parity_all[1] != parity_all[2];
  end

  always_ff @(posedge clk_core or posedge rst) begin
    if (rst) begin
      state <= '0;
      state.cs_n <= 1'b1;
      state.settings <= CONFIG_RESET;
      state.domain_reset <= '1;
      parity <= 1'b0;
    end else begin
      state <= next;
      parity <= ^state;
    end
  end

  assign command.tick = state.tick;
  assign command.log_request = state.log_request;
  assign command.log_write = state.log_write;
  assign command.restart_request = state.restart_request;
  assign command.log_select = state.log_select;
  assign command.log_index = state.log_index;
  assign command.counter_clear = state.counter_clear;
  assign command.clocks_upset = state.clocks_upset;
  assign command.registers_upset = state.registers_upset;

endmodule
