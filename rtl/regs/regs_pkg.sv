// not every module uses every constant, so unused ones are expected here
/* verilator lint_off UNUSEDPARAM */
package regs_pkg;

  localparam int NUM_DOMAINS  = 10;
  localparam int NUM_MONITORS = 6;
  localparam int NUM_UNITS    = 19;
  localparam int COUNTER_ENTRIES = 4 * NUM_UNITS;

  // domain numbers of the register map
  localparam logic [3:0] DOMAIN_CORE   = 4'd0;
  localparam logic [3:0] DOMAIN_TAG    = 4'd1;
  localparam logic [3:0] DOMAIN_SRAM   = 4'd2;
  localparam logic [3:0] DOMAIN_LINK_L = 4'd3;
  localparam logic [3:0] DOMAIN_LINK_R = 4'd4;
  localparam logic [3:0] DOMAIN_TX     = 4'd5;
  localparam logic [3:0] DOMAIN_RX0    = 4'd6;
  localparam logic [3:0] SUPERVISOR    = 4'd15;

  localparam logic [31:0] ID_VALUE      = 32'h524E4943;
  localparam logic [31:0] VERSION_VALUE = 32'h00010001;
  localparam logic [31:0] REFUSED_VALUE = 32'hBAD00000;

  // unit numbers of the upset log
  localparam logic [4:0] UNIT_LOG  = 5'd17;
  localparam logic [4:0] UNIT_REGS = 5'd18;

  // voter groups and memories of the two own units
  localparam logic [2:0] MEMORY_LOG      = 3'd0;
  localparam logic [2:0] MEMORY_COUNTERS = 3'd1;
  localparam logic [2:0] GROUP_REGISTERS = 3'd0;
  localparam logic [2:0] GROUP_CLOCKS    = 3'd1;

  // register addresses
  localparam logic [15:0] ADDR_ID                 = 16'h0000;
  localparam logic [15:0] ADDR_VERSION            = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL            = 16'h0002;
  localparam logic [15:0] ADDR_STATUS             = 16'h0003;
  localparam logic [15:0] ADDR_RESET_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_ACCESS_STATUS      = 16'h0005;
  localparam logic [15:0] ADDR_NODE_ID            = 16'h0010;
  localparam logic [15:0] ADDR_INCARNATION        = 16'h0011;
  localparam logic [15:0] ADDR_MAC_PREFIX         = 16'h0012;
  localparam logic [15:0] ADDR_SOURCE_MAC_HIGH    = 16'h0013;
  localparam logic [15:0] ADDR_SOURCE_MAC_LOW     = 16'h0014;
  localparam logic [15:0] ADDR_FLUSH_TIME         = 16'h0020;
  localparam logic [15:0] ADDR_TIMEOUT            = 16'h0021;
  localparam logic [15:0] ADDR_RESEND_LIMIT       = 16'h0022;
  localparam logic [15:0] ADDR_CREDIT_WAIT        = 16'h0023;
  localparam logic [15:0] ADDR_SLOT_THRESHOLD     = 16'h0024;
  localparam logic [15:0] ADDR_ASSIGN_BLOCK       = 16'h0025;
  localparam logic [15:0] ADDR_HELLO_PERIOD       = 16'h0026;
  localparam logic [15:0] ADDR_PORT_ENABLE        = 16'h0027;
  localparam logic [15:0] ADDR_LINK_ENABLE        = 16'h0028;
  localparam logic [15:0] ADDR_MDIO_COMMAND       = 16'h0030;
  localparam logic [15:0] ADDR_MDIO_DATA          = 16'h0031;
  localparam logic [15:0] ADDR_TRANSPORT_RESTARTS = 16'h0316;
  localparam logic [15:0] ADDR_LOG_STATUS         = 16'h0500;
  localparam logic [15:0] ADDR_LOG_ENTRY_HIGH     = 16'h0501;
  localparam logic [15:0] ADDR_LOG_ENTRY_LOW      = 16'h0502;

  // configuration fields, three copies to every consumer
  typedef struct packed {
    logic        toggle;
    logic        traffic_enable;
    logic [3:0]  phy_reset;
    logic [9:0]  node_id;
    logic [7:0]  incarnation;
    logic [31:0] mac_prefix;
    logic [47:0] source_mac;
    logic [7:0]  flush_time;
    logic [10:0] timeout;
    logic [4:0]  resend_limit;
    logic [10:0] credit_wait;
    logic [7:0]  slot_threshold;
    logic [3:0]  assign_block;
    logic [15:0] hello_period;
    logic [3:0]  port_enable;
    logic [7:0]  link_enable;
  } regs_config_t;

  // field order: toggle, traffic enable, phy reset, node id, incarnation, mac prefix, source mac, flush time,
  // timeout, resend limit, credit wait, slot threshold, assign block, hello period, port enable, link enable
  localparam regs_config_t CONFIG_RESET = {
    1'b0, 1'b0, 4'h0, 10'd0, 8'd1, 32'h02000000, 48'h0200_0000_0000, 8'd10,
    11'd150, 5'd16, 11'd1000, 8'd24, 4'd2, 16'd1000, 4'hF, 8'hFF
  };


  // status bits, one copy per source copy, every bit synchronized in each copy
  typedef struct packed {
    logic [9:0] walk_done;
    logic [3:0] port_up;
    logic [7:0] word_lock;
    logic       sram_ready;
  } regs_status_t;

  // upset report, data bits of the (46,7) holding register codeword
  typedef struct packed {
    logic [7:0]  reserved;
    logic        voter;
    logic        uncorrectable;
    logic [7:0]  syndrome;
    logic [19:0] address;
    logic [2:0]  memory;
    logic [4:0]  unit;
  } upset_report_t;

  localparam int REPORT_W = 46;
  localparam int REPORT_CODE_W = 53;

  // log entry, data bits of the (72,64) log word, the two register words side by side
  typedef struct packed {
    logic [4:0]  unit;
    logic [2:0]  memory;
    logic [3:0]  zero_high;
    logic [19:0] address;
    logic [15:0] time_stamp;
    logic [7:0]  syndrome;
    logic [4:0]  zero_low;
    logic        voter;
    logic        uncorrectable;
    logic        valid;
  } log_entry_t;

  // log accesses from the register port
  typedef enum logic [1:0] {
    LOG_READ_STATUS  = 2'd0,
    LOG_READ_HIGH    = 2'd1,
    LOG_READ_LOW     = 2'd2,
    LOG_READ_COUNTER = 2'd3
  } log_read_t;

  typedef enum logic [1:0] {
    TARGET_NONE  = 2'd0,
    TARGET_LOCAL = 2'd1,
    TARGET_LOG   = 2'd2,
    TARGET_BUS   = 2'd3
  } target_t;

  function automatic logic [3:0] unit_domain(logic [4:0] unit);
    if (unit < 5'd4) return DOMAIN_LINK_L;
    if (unit < 5'd8) return DOMAIN_LINK_R;
    case (unit)
      5'd10:   return DOMAIN_SRAM;
      5'd11:   return DOMAIN_TAG;
      5'd13, 5'd14, 5'd15, 5'd16: return DOMAIN_TX;
      5'd18:   return SUPERVISOR;
      default: return DOMAIN_CORE;
    endcase
  endfunction

  // where an address is served and which domain owns it
  function automatic logic [5:0] decode_address(logic [15:0] address);
    logic [3:0] offset;
    offset = address[3:0];
    case (address[15:8])
      8'h00: begin
        if (address <= ADDR_ACCESS_STATUS) return {TARGET_LOCAL, SUPERVISOR};
        if ((address >= ADDR_NODE_ID && address <= ADDR_SOURCE_MAC_LOW) ||
            address == ADDR_FLUSH_TIME || (address >= ADDR_CREDIT_WAIT && address <= ADDR_LINK_ENABLE) ||
            address == ADDR_MDIO_COMMAND || address == ADDR_MDIO_DATA)
          return {TARGET_LOCAL, DOMAIN_CORE};
        if (address == ADDR_TIMEOUT || address == ADDR_RESEND_LIMIT) return {TARGET_LOCAL, DOMAIN_TAG};
        return {TARGET_NONE, SUPERVISOR};
      end
      8'h01: begin
        if (address[7] || offset[3]) return {TARGET_NONE, SUPERVISOR};
        return {TARGET_BUS, address[6] ? DOMAIN_LINK_R : DOMAIN_LINK_L};
      end
      8'h02: begin
        if (address[7:6] != 2'd0 || offset > 4'd10) return {TARGET_NONE, SUPERVISOR};
        if (offset < 4'd4) return {TARGET_BUS, DOMAIN_TX};
        return {TARGET_BUS, DOMAIN_RX0 + {2'd0, address[5:4]}};
      end
      8'h03: begin
        if (address == ADDR_TRANSPORT_RESTARTS) return {TARGET_LOCAL, SUPERVISOR};
        if (address > 16'h0319) return {TARGET_NONE, SUPERVISOR};
        case (address[7:0])
          8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h08, 8'h17: return {TARGET_BUS, DOMAIN_TAG};
          default: return {TARGET_BUS, DOMAIN_CORE};
        endcase
      end
      8'h04: begin
        if (address[7:2] >= 6'(NUM_UNITS) || address[1:0] == 2'd3) return {TARGET_NONE, SUPERVISOR};
        return {TARGET_LOG, unit_domain(address[6:2])};
      end
      8'h05: begin
        if (address <= ADDR_LOG_ENTRY_LOW) return {TARGET_LOG, DOMAIN_CORE};
        return {TARGET_NONE, SUPERVISOR};
      end
      default: return {TARGET_NONE, SUPERVISOR};
    endcase
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
