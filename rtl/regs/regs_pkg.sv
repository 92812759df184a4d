// not every module uses every constant, so unused ones are expected here
/* verilator lint_off UNUSEDPARAM */
package regs_pkg;

  localparam int NUM_DOMAINS  = 10;
  localparam int NUM_MONITORS = 6;
  localparam int NUM_UNITS    = 19;
  localparam int COUNTER_ENTRIES = 4 * NUM_UNITS;

  // words of the counter memory after the upset counters
  localparam logic [6:0] WORD_RESTARTS = 7'(COUNTER_ENTRIES);
  localparam logic [6:0] WORD_MDIO     = 7'(COUNTER_ENTRIES + 1);
  localparam int         MEMORY_WORDS  = COUNTER_ENTRIES + 2;

  // fields of MDIO_COMMAND that are stored: read, bus, PHY address, PHY register and write data
  localparam logic [31:0] MDIO_COMMAND_FIELDS = 32'h63FF_FFFF;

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

  // voter groups and memories of the two own units, the counter banks report as the register port
  localparam logic [2:0] MEMORY_LOG         = 3'd0;
  localparam logic [2:0] MEMORY_COUNTERS    = 3'd1;
  localparam logic [2:0] GROUP_REGISTERS    = 3'd0;
  localparam logic [2:0] GROUP_CLOCKS       = 3'd1;
  localparam logic [2:0] MEMORY_BANK_CORE   = 3'd2;
  localparam logic [2:0] MEMORY_BANK_TAG    = 3'd3;
  localparam logic [2:0] MEMORY_BANK_LINK_L = 3'd4;
  localparam logic [2:0] MEMORY_BANK_LINK_R = 3'd5;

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
  localparam logic [15:0] ADDR_QUIET_TIME         = 16'h0029;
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
    logic [15:0] quiet_time;
  } regs_config_t;

  // field order: toggle, traffic enable, phy reset, node id, incarnation, mac prefix, source mac, flush time,
  // timeout, resend limit, credit wait, slot threshold, assign block, hello period, port enable, link enable,
  // quiet time
  localparam regs_config_t CONFIG_RESET = {
    1'b0, 1'b0, 4'h0, 10'd0, 8'd1, 32'h02000000, 48'h0200_0000_0000, 8'd10,
    11'd150, 5'd16, 11'd1000, 8'd24, 4'd2, 16'd1000, 4'hF, 8'hFF, 16'd1000
  };


  // status bits, one copy per source copy, every bit synchronized in each copy
  typedef struct packed {
    logic [9:0] walk_done;
    logic [3:0] port_up;
    logic [7:0] word_lock;
    logic       sram_ready;
  } regs_status_t;

  // upset report as the units hand it to a channel
  typedef struct packed {
    logic [7:0]  reserved;
    logic        voter;
    logic        uncorrectable;
    logic [7:0]  syndrome;
    logic [19:0] address;
    logic [2:0]  memory;
    logic [4:0]  unit;
  } upset_report_t;

  // a report travels as two codewords: the key, (18,12), tells the log copies which counter to raise,
  // and the detail, (37,30), is only stored
  typedef struct packed {
    logic        lost;
    logic        spare;
    logic        voter;
    logic        uncorrectable;
    logic [2:0]  memory;
    logic [4:0]  unit;
  } report_key_t;

  typedef struct packed {
    logic [1:0]  spare;
    logic [7:0]  syndrome;
    logic [19:0] address;
  } report_detail_t;

  localparam int KEY_CODE_W = 18;
  localparam int DETAIL_CODE_W = 37;
  localparam int REPORT_CODE_W = KEY_CODE_W + DETAIL_CODE_W;

  // a log entry is the report as it came and the time stamp in its own (22,16) codeword
  localparam int TIME_CODE_W = 22;
  localparam int ENTRY_W = REPORT_CODE_W + TIME_CODE_W;

  // the reserved bits of a report are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [REPORT_CODE_W-1:0] encode_report(upset_report_t report, logic lost);
    report_key_t    key;
    report_detail_t detail;
    key = '0;
    key.lost = lost;
    key.voter = report.voter;
    key.uncorrectable = report.uncorrectable;
    key.memory = report.memory;
    key.unit = report.unit;
    detail = '0;
    detail.syndrome = report.syndrome;
    detail.address = report.address;
    return {secded_pkg::secded30_encode(detail), detail, secded_pkg::secded12_encode(key), key};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // log accesses from the register port
  typedef enum logic [1:0] {
    LOG_READ_STATUS  = 2'd0,
    LOG_READ_HIGH    = 2'd1,
    LOG_READ_LOW     = 2'd2,
    LOG_READ_WORD    = 2'd3
  } log_read_t;

  typedef enum logic [1:0] {
    TARGET_NONE  = 2'd0,
    TARGET_LOCAL = 2'd1,
    TARGET_LOG   = 2'd2,
    TARGET_BUS   = 2'd3
  } target_t;

  // register bus answers: one for each counter bank, the core clock bank answering for the core, tx and
  // rx domains
  localparam int BUS_SOURCES = 4;

  function automatic logic [1:0] bus_source(logic [3:0] domain);
    case (domain)
      DOMAIN_TAG:    return 2'd1;
      DOMAIN_LINK_L: return 2'd2;
      DOMAIN_LINK_R: return 2'd3;
      default:       return 2'd0;
    endcase
  endfunction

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

  function automatic logic known_unit(logic [4:0] unit);
    case (unit)
      5'd19, 5'd20, 5'd21, 5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29, 5'd30, 5'd31: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // configuration registers whose write inverts the change toggle
  function automatic logic settings_register(logic [15:0] address);
    case (address)
      ADDR_CONTROL, ADDR_NODE_ID, ADDR_INCARNATION, ADDR_MAC_PREFIX, ADDR_SOURCE_MAC_HIGH, ADDR_SOURCE_MAC_LOW,
      ADDR_FLUSH_TIME, ADDR_TIMEOUT, ADDR_RESEND_LIMIT, ADDR_CREDIT_WAIT, ADDR_SLOT_THRESHOLD, ADDR_ASSIGN_BLOCK,
      ADDR_HELLO_PERIOD, ADDR_PORT_ENABLE, ADDR_LINK_ENABLE, ADDR_QUIET_TIME: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // where an address is served and which domain owns it, written with exact matches so that no
  // comparator is built
  function automatic logic [5:0] decode_address(logic [15:0] address);
    logic [7:0] low;
    low = address[7:0];
    case (address[15:8])
      8'h00: begin
        case (low)
          8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05: return {TARGET_LOCAL, SUPERVISOR};
          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h20, 8'h23, 8'h24, 8'h25, 8'h26, 8'h27, 8'h28, 8'h29, 8'h31:
            return {TARGET_LOCAL, DOMAIN_CORE};
          8'h21, 8'h22: return {TARGET_LOCAL, DOMAIN_TAG};
          8'h30: return {TARGET_LOG, DOMAIN_CORE};
          default: return {TARGET_NONE, SUPERVISOR};
        endcase
      end
      8'h01: begin
        if (low[7] || low[3]) return {TARGET_NONE, SUPERVISOR};
        return {TARGET_BUS, low[6] ? DOMAIN_LINK_R : DOMAIN_LINK_L};
      end
      8'h02: begin
        if (low[7:6] != 2'd0) return {TARGET_NONE, SUPERVISOR};
        case (low[3:0])
          4'd0, 4'd1, 4'd2, 4'd3: return {TARGET_BUS, DOMAIN_TX};
          4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10: return {TARGET_BUS, DOMAIN_RX0 + {2'd0, low[5:4]}};
          default: return {TARGET_NONE, SUPERVISOR};
        endcase
      end
      8'h03: begin
        if (low[7:5] != 3'd0) return {TARGET_NONE, SUPERVISOR};
        case (low[4:0])
          5'h16: return {TARGET_LOG, SUPERVISOR};
          5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h08, 5'h17: return {TARGET_BUS, DOMAIN_TAG};
          5'h1D, 5'h1E, 5'h1F: return {TARGET_NONE, SUPERVISOR};
          default: return {TARGET_BUS, DOMAIN_CORE};
        endcase
      end
      8'h04: begin
        if (low[7] || low[1:0] == 2'd3 || !known_unit(low[6:2])) return {TARGET_NONE, SUPERVISOR};
        return {TARGET_LOG, unit_domain(low[6:2])};
      end
      8'h05: begin
        case (low)
          8'h00, 8'h01, 8'h02: return {TARGET_LOG, DOMAIN_CORE};
          default: return {TARGET_NONE, SUPERVISOR};
        endcase
      end
      default: return {TARGET_NONE, SUPERVISOR};
    endcase
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
