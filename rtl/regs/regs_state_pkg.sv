package regs_state_pkg;

  import regs_pkg::*;

  localparam int NUM_REPORTS = NUM_UNITS;

  // values synchronized by each copy, exchanged and voted
  typedef struct packed {
    logic                     sck;
    logic                     cs_n;
    logic                     mosi;
    logic [2:0]               pll_locked;
    logic [NUM_DOMAINS-1:0]   domain_reset;
    regs_status_t             status;
    logic [NUM_MONITORS-1:0]  monitor;
    logic [NUM_DOMAINS-1:0]   bus_ack;
    logic [11:0]              clock_disagree;
  } regs_synced_t;

  typedef struct packed {
    // spi slave
    logic                          sck;
    logic                          cs_n;
    logic [6:0]                    bit_count;
    logic                          is_read;
    logic                          is_write;
    logic [15:0]                   address;
    logic [31:0]                   shift;
    logic                          miso;
    logic                          decode_pending;
    logic                          read_start;
    logic                          write_pending;
    logic [1:0]                    target;
    logic [3:0]                    owner;
    logic [NUM_DOMAINS-1:0]        owner_mask;
    logic                          settings_write;
    logic                          read_pending;
    logic [5:0]                    read_timer;

    // registers
    regs_config_t                  settings;
    logic [31:0]                   mdio_command;
    logic [15:0]                   mdio_data;
    logic                          unserved;
    logic                          dropped;
    logic [3:0]                    refused_domain;
    logic [15:0]                   dropped_count;

    // reset supervision
    logic [NUM_DOMAINS-1:0]        reset_request;
    logic [4:0]                    request_timer;
    logic [31:0]                   transport_restarts;
    logic [NUM_DOMAINS-1:0]        domain_reset;
    logic [NUM_DOMAINS-1:0]        counter_clear;

    // clock monitors
    logic [6:0]                    window;
    logic [NUM_MONITORS-1:0]       monitor_last;
    logic [NUM_MONITORS-1:0][1:0]  monitor_count;
    logic [NUM_MONITORS-1:0]       clock_present;

    // register bus and log
    logic [NUM_DOMAINS-1:0]        bus_request;
    logic                          log_request;
    logic [1:0]                    log_select;
    logic [6:0]                    log_index;

    // voter disagreements of the reset synchronizers
    logic [11:0]                   clock_disagree;
    logic                          clocks_upset;
    logic                          registers_upset;
  } regs_state_t;

  typedef enum logic [2:0] {
    OP_IDLE, OP_READ_LOG, OP_READ_COUNTER, OP_REPORT, OP_INCREMENT, OP_SCRUB_LOG, OP_SCRUB_COUNTER, OP_CLEAR
  } log_operation_t;

  typedef enum logic [1:0] {
    MODE_INCREMENT, MODE_KEEP, MODE_ZERO
  } counter_mode_t;

  typedef struct packed {
    // one operation at a time on the two memories
    log_operation_t           operation;
    logic [2:0]               step;

    // memory ports, voted at the ports
    logic                     log_read;
    logic                     log_write;
    logic                     log_write_fixed;
    logic [8:0]               log_address;
    logic                     counter_read;
    logic                     counter_write;
    counter_mode_t            counter_mode;
    logic [6:0]               counter_address;

    // report intake, voted at the report register
    logic [NUM_REPORTS-1:0]   ready;
    logic [4:0]               source;
    logic                     report_load;
    logic                     report_own;
    logic [3:0]               slot;
    logic                     report_waiting;
    logic [4:0]               next_source;
    logic                     scrub_hit;
    logic                     clear_waiting;
    logic [4:0]               report_unit;
    logic [1:0]               report_kind;
    logic                     report_bad;

    // log ring
    logic [8:0]               head;
    logic [8:0]               tail;
    logic [9:0]               count;
    logic [15:0]              lost;
    logic [1:0]               lose_count;

    // register port access
    logic                     read_pending;
    logic [1:0]               read_select;
    logic [6:0]               read_index;
    logic                     read_done;
    logic [31:0]              read_value;

    // counter clearing and scrubbing
    logic                     clear_all;
    logic [NUM_DOMAINS-1:0]   clear_pending;
    logic [NUM_DOMAINS-1:0]   clear_active;
    logic [6:0]               clear_pointer;
    logic [9:0]               scrub_timer;
    logic                     scrub_due;
    logic [8:0]               scrub_log;
    logic [6:0]               scrub_counter;

    // own upsets waiting to be logged
    logic                     own_pending;
    upset_report_t            own_report;
    logic                     copies_upset;

    // microsecond time stamp
    logic [6:0]               prescale;
    logic [15:0]              time_stamp;
  } log_state_t;

endpackage
