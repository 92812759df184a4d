(* keep_hierarchy *)
module nic_regs_copy
  import regs_pkg::*;
  import regs_state_pkg::*;
#(
  parameter int REQUEST_CLOCKS = 16,
  parameter int ANSWER_CLOCKS = 48,
  parameter int WINDOW_CLOCKS = 76
) (
  input  logic                            clk_core,
  input  logic                            rst_supervisor,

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
  input  logic [NUM_DOMAINS-1:0][31:0]    bus_data,
  input  logic [11:0]                     clock_disagree,

  // upset log copies
  input  logic [2:0]                      log_done,
  input  logic [2:0][31:0]                log_value
);

  // synchronizers
  sync_bits #(.WIDTH(3), .STAGES(2), .RESET_VALUE(3'b010)) spi_sync (
    .clk(clk_core), .rst(rst_supervisor),
    .in({spi_sck, spi_cs_n, spi_mosi}),
    .out({synced.sck, synced.cs_n, synced.mosi})
  );

  sync_bits #(.WIDTH(3), .STAGES(2)) lock_sync (
    .clk(clk_core), .rst(rst_supervisor), .in(pll_locked), .out(synced.pll_locked)
  );

  sync_bits #(.WIDTH(NUM_DOMAINS), .STAGES(2), .RESET_VALUE('1)) reset_sync (
    .clk(clk_core), .rst(rst_supervisor), .in(domain_reset), .out(synced.domain_reset)
  );

  sync_bits #(.WIDTH($bits(regs_status_t)), .STAGES(2)) status_sync (
    .clk(clk_core), .rst(rst_supervisor), .in(status), .out(synced.status)
  );

  sync_bits #(.WIDTH(NUM_MONITORS), .STAGES(2)) monitor_sync (
    .clk(clk_core), .rst(rst_supervisor), .in(monitor), .out(synced.monitor)
  );

  sync_bits #(.WIDTH(NUM_DOMAINS), .STAGES(2)) ack_sync (
    .clk(clk_core), .rst(rst_supervisor), .in(bus_ack), .out(synced.bus_ack)
  );

  sync_bits #(.WIDTH(12), .STAGES(2)) disagree_sync (
    .clk(clk_core), .rst(rst_supervisor), .in(clock_disagree), .out(synced.clock_disagree)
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

  logic        answer_done;
  logic [31:0] answer_value;

  tmr_vote #(.WIDTH(33)) log_vote (
    .a({log_done[0], log_value[0]}), .b({log_done[1], log_value[1]}), .c({log_done[2], log_value[2]}),
    .y({answer_done, answer_value})
  );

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
      ADDR_MDIO_COMMAND:       return s.mdio_command;
      ADDR_MDIO_DATA:          return {16'd0, s.mdio_data};
      ADDR_TRANSPORT_RESTARTS: return s.transport_restarts;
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

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) bus_value <= '0;
    else begin
      bus_value <= '0;
      for (int d = 0; d < NUM_DOMAINS; d++)
        if (voted.owner == 4'(d)) bus_value <= bus_data[d];
    end
  end

  // local register value, registered in the clock of the decode, ahead of the read start
  (* keep *) logic [31:0] local_word;

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) local_word <= '0;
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

  assign sck_rise = inputs.sck && !voted.sck;
  assign sck_fall = !inputs.sck && voted.sck;
  assign transfer = !inputs.cs_n;
  assign count_next = voted.bit_count + 7'(voted.bit_count != 7'h7F);
  assign shift_next = {voted.shift[30:0], inputs.mosi};
  assign shifting = voted.bit_count < 7'd24 || (voted.is_write && voted.bit_count < 7'd56);
  assign decoded = decode_address(voted.address);
  assign change = inputs.monitor ^ voted.monitor_last;
  assign window_end = voted.window == 7'(WINDOW_CLOCKS - 1);

  // clock monitors, edges of each divided clock counted in a window
  logic [NUM_MONITORS-1:0]      present_next;
  logic [NUM_MONITORS-1:0][1:0] monitor_count_next;

  for (genvar m = 0; m < NUM_MONITORS; m++) begin : monitors
    assign present_next[m] = window_end ? voted.monitor_count[m] != 2'd0 || change[m] : voted.clock_present[m];
    assign monitor_count_next[m] = window_end ? 2'd0 :
                                   voted.monitor_count[m] + 2'(change[m] && voted.monitor_count[m] != 2'd3);
  end

  always @* begin
    logic [NUM_DOMAINS-1:0] requests;
    logic [31:0]            data;
    requests = '0;
    data = voted.shift;
    next = voted;
    next.sck = inputs.sck;
    next.cs_n = inputs.cs_n;
    next.log_request = 1'b0;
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
      next.owner_mask = one_hot(decoded[3:0]);
      next.settings_write = voted.address == ADDR_CONTROL ||
                            (voted.address >= ADDR_NODE_ID && voted.address <= ADDR_LINK_ENABLE);
    end

    // read start
    if (voted.read_start) begin
      next.read_start = 1'b0;
      next.read_timer = '0;
      next.shift = '0;
      if (voted.target != TARGET_NONE && |(voted.owner_mask & inputs.domain_reset)) begin
        next.shift = REFUSED_VALUE | 32'(voted.owner);
        next.unserved = 1'b1;
        next.refused_domain = voted.owner;
      end else if (voted.target == TARGET_LOCAL) begin
        next.shift = local_word;
      end else if (voted.target == TARGET_LOG) begin
        next.read_pending = 1'b1;
        next.log_request = 1'b1;
        next.log_select = voted.address[8] ? voted.address[1:0] : 2'(LOG_READ_COUNTER);
        next.log_index = voted.address[6:0];
      end else if (voted.target == TARGET_BUS) begin
        // a request that a domain never answered stays open, and the domain is refused until it answers
        if (|(voted.owner_mask & (voted.bus_request ^ inputs.bus_ack))) begin
          next.shift = REFUSED_VALUE | 32'(voted.owner);
          next.unserved = 1'b1;
          next.refused_domain = voted.owner;
        end else begin
          next.read_pending = 1'b1;
          next.bus_request = voted.bus_request ^ voted.owner_mask;
        end
      end
    end

    // read answer or timeout
    if (voted.read_pending) begin
      next.read_timer = voted.read_timer + 6'd1;
      if (voted.target == TARGET_LOG && answer_done) begin
        next.read_pending = 1'b0;
        next.shift = answer_value;
      end else if (voted.target == TARGET_BUS &&
                   !(|(voted.owner_mask & (inputs.bus_ack ^ voted.bus_request)))) begin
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
    if (transfer && sck_fall && voted.is_read && voted.bit_count >= 7'd32) begin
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

    // write, in the clock after the 56th rising edge
    if (voted.write_pending && voted.target == TARGET_LOCAL) begin
      next.write_pending = 1'b0;
      if (|(voted.owner_mask & inputs.domain_reset)) begin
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
              next.settings.incarnation = voted.settings.incarnation + 8'd1;
              next.transport_restarts = voted.transport_restarts + 32'd1;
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
          // there is no mdio engine yet, so start is not kept and the command never reads busy
          ADDR_MDIO_COMMAND:    next.mdio_command = {1'b0, data[30:0]};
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
    next.monitor_count = monitor_count_next;

    // voter disagreements of the reset synchronizers
    next.clock_disagree = inputs.clock_disagree;
    next.clocks_upset = |(inputs.clock_disagree & ~voted.clock_disagree);

    // a copy that was upset shows a parity that differs from the others
    next.registers_upset = parity_all[0] != parity_all[1] || parity_all[1] != parity_all[2];
  end

  always_ff @(posedge clk_core or posedge rst_supervisor) begin
    if (rst_supervisor) begin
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

endmodule
