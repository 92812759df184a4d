module nic_counter_bank
  import regs_pkg::upset_report_t;
#(
  parameter int                                 COUNTERS = 1,
  parameter int                                 INCREMENT_W = 1,
  parameter int                                 LEVELS = 0,
  parameter int                                 LEVEL_W = 16,
  parameter logic [16*(COUNTERS+LEVELS)-1:0]    ADDRESSES = '0,
  parameter int                                 OWNERS = 1,
  parameter logic [4*(COUNTERS+LEVELS)-1:0]     OWNER = '0,
  parameter int                                 WIDE_COUNTERS = COUNTERS,
  parameter int                                 NARROW_W = INCREMENT_W,
  parameter logic [4:0]                         UNIT = 5'd18,
  parameter logic [2:0]                         MEMORY = 3'd2,
  localparam int                                LEVEL_SLOTS = LEVELS > 0 ? LEVELS : 1
) (
  input  logic                                        clk,
  input  logic [2:0]                                  rst,
  input  logic [2:0][OWNERS-1:0]                      clear,

  input  logic [2:0][COUNTERS-1:0][INCREMENT_W-1:0]   increment,
  input  logic [2:0][LEVEL_SLOTS-1:0][LEVEL_W-1:0]    level,

  // register bus of the owning domains, three copies
  input  logic [2:0][15:0]                            bus_address,
  input  logic [2:0][OWNERS-1:0]                      bus_request,
  output logic [2:0][OWNERS-1:0]                      bus_ack,
  output logic [2:0][31:0]                            bus_data,

  // errors found by the sweep and voter disagreements
  output logic [2:0]                                  upset_valid,
  output upset_report_t                               upset_report
);

  localparam int WORDS = (COUNTERS + 1) / 2;
  localparam int SPAN = WORDS < 8 ? 8 : WORDS;
  localparam int INDEX_W = $clog2(SPAN);
  localparam int WIDE_SUM_W = $clog2((SPAN + 2) * (2 ** INCREMENT_W - 1) + 1);
  localparam int HOLD_W = $clog2(SPAN + 4);
  localparam int OWNER_W = OWNERS > 1 ? $clog2(OWNERS) : 1;
  localparam int STATE_W = 1 + INDEX_W + OWNERS * (2 + HOLD_W) + 2 + OWNER_W;
  localparam int ENTRIES = COUNTERS + LEVELS;
  localparam int ENTRY_W = ENTRIES > 1 ? $clog2(ENTRIES) : 1;

  logic [2:0][STATE_W-1:0]            state;
  logic [2:0][2*OWNERS-1:0]           synced;
  logic [2:0]                         parity, write_enable;
  logic [2:0][INDEX_W-1:0]            read_word, write_word;
  logic [2:0][1:0][WIDE_SUM_W-1:0]    taken;
  logic [2:0][1:0]                    taken_zero;
  logic [2:0]                         answer_load;
  logic [2:0][ENTRY_W:0]              answer_select;

  (* keep_hierarchy *)
  nic_counter_bank_copy #(
    .COUNTERS(COUNTERS), .INCREMENT_W(INCREMENT_W), .LEVELS(LEVELS), .ADDRESSES(ADDRESSES),
    .OWNERS(OWNERS), .OWNER(OWNER), .WIDE_COUNTERS(WIDE_COUNTERS), .NARROW_W(NARROW_W)
  ) copy_a (
    .clk(clk), .rst(rst[0]),
    .state_all(state), .state(state[0]), .synced_all(synced), .synced(synced[0]), .parity(parity[0]),
    .increment(increment[0]), .clear(clear[0]),
    .bus_address(bus_address[0]), .bus_request(bus_request[0]), .bus_ack(bus_ack[0]),
    .answer_load(answer_load[0]), .answer_select(answer_select[0]),
    .read_word(read_word[0]), .write_word(write_word[0]), .write_enable(write_enable[0]),
    .taken(taken[0]), .taken_zero(taken_zero[0])
  );

  (* keep_hierarchy *)
  nic_counter_bank_copy #(
    .COUNTERS(COUNTERS), .INCREMENT_W(INCREMENT_W), .LEVELS(LEVELS), .ADDRESSES(ADDRESSES),
    .OWNERS(OWNERS), .OWNER(OWNER), .WIDE_COUNTERS(WIDE_COUNTERS), .NARROW_W(NARROW_W)
  ) copy_b (
    .clk(clk), .rst(rst[1]),
    .state_all(state), .state(state[1]), .synced_all(synced), .synced(synced[1]), .parity(parity[1]),
    .increment(increment[1]), .clear(clear[1]),
    .bus_address(bus_address[1]), .bus_request(bus_request[1]), .bus_ack(bus_ack[1]),
    .answer_load(answer_load[1]), .answer_select(answer_select[1]),
    .read_word(read_word[1]), .write_word(write_word[1]), .write_enable(write_enable[1]),
    .taken(taken[1]), .taken_zero(taken_zero[1])
  );

  (* keep_hierarchy *)
  nic_counter_bank_copy #(
    .COUNTERS(COUNTERS), .INCREMENT_W(INCREMENT_W), .LEVELS(LEVELS), .ADDRESSES(ADDRESSES),
    .OWNERS(OWNERS), .OWNER(OWNER), .WIDE_COUNTERS(WIDE_COUNTERS), .NARROW_W(NARROW_W)
  ) copy_c (
    .clk(clk), .rst(rst[2]),
    .state_all(state), .state(state[2]), .synced_all(synced), .synced(synced[2]), .parity(parity[2]),
    .increment(increment[2]), .clear(clear[2]),
    .bus_address(bus_address[2]), .bus_request(bus_request[2]), .bus_ack(bus_ack[2]),
    .answer_load(answer_load[2]), .answer_select(answer_select[2]),
    .read_word(read_word[2]), .write_word(write_word[2]), .write_enable(write_enable[2]),
    .taken(taken[2]), .taken_zero(taken_zero[2])
  );

  // the data path takes the majority of the three resets
  logic rst_voted;

  tmr_vote #(.WIDTH(1)) reset_vote (.a(rst[0]), .b(rst[1]), .c(rst[2]), .y(rst_voted));

  // memory ports, voted at the ports
  logic [INDEX_W-1:0] read_address, write_address;
  logic               write;

  tmr_vote #(.WIDTH(2 * INDEX_W + 1)) port_vote (
    .a({read_word[0], write_word[0], write_enable[0]}),
    .b({read_word[1], write_word[1], write_enable[1]}),
    .c({read_word[2], write_word[2], write_enable[2]}),
    .y({read_address, write_address, write})
  );

  // two counters a word, {check, high counter, low counter}
  logic [71:0] stored, write_data;

  ebr_512x36 #(.WIDTH(72), .OUTPUT_REG(1'b1)) counts (
    .clk_write(clk), .write(write), .write_address(9'(write_address)), .write_data(write_data),
    .clk_read(clk), .read(1'b1), .read_address(9'(read_address)), .read_data(stored)
  );

  // stage 2: syndrome of the stored word
  logic [71:0]             raw, raw_late;
  logic [7:0]              syndrome, syndrome_late;
  logic [4:1][INDEX_W-1:0] stage_word;

  always_ff @(posedge clk) begin
    raw <= stored;
    syndrome <= secded_pkg::secded64_syndrome(stored);
    stage_word <= {stage_word[3:1], read_address};
  end

  // stage 3: the syndrome split in two nibbles that select the flipped column; a nonzero syndrome that names
  // no column is a double error, whatever its weight
  logic [15:0]  syndrome_high, syndrome_low;
  logic         double;
  logic [255:0] column_syndrome;

  for (genvar value = 0; value < 256; value++) begin : syndromes
    assign column_syndrome[value] = |secded_pkg::secded64_error(8'(value));
  end

  always_ff @(posedge clk) begin
    raw_late <= raw;
    syndrome_late <= syndrome;
    double <= syndrome != '0 && !column_syndrome[syndrome];
    for (int value = 0; value < 16; value++) begin
      syndrome_high[value] <= syndrome[7:4] == 4'(value);
      syndrome_low[value] <= syndrome[3:0] == 4'(value);
    end
  end

  // stage 4: correction
  logic [71:0] corrected;

  for (genvar column = 0; column < 72; column++) begin : columns
    localparam logic [7:0] CODE = secded_pkg::secded64_syndrome(72'(1) << column);
    assign corrected[column] = raw_late[column] ^ (syndrome_high[CODE[7:4]] && syndrome_low[CODE[3:0]]);
  end

  // the pending counts are added to the corrected word, a zeroed counter starts from its pending count and
  // a word with a double error restarts from the zero codeword
  logic [1:0][WIDE_SUM_W-1:0] pending;
  logic [1:0]                 zero;

  tmr_vote #(.WIDTH(2)) zero_vote (.a(taken_zero[0]), .b(taken_zero[1]), .c(taken_zero[2]), .y(zero));
  tmr_vote #(.WIDTH(2 * WIDE_SUM_W)) taken_vote (.a(taken[0]), .b(taken[1]), .c(taken[2]), .y(pending));

  logic [71:0] reference;
  logic [31:0] base_low, base_high;

  always_ff @(posedge clk) begin
    if (double) reference <= '0;
    else reference <= corrected;
  end

  always_ff @(posedge clk) begin
    if (double || zero[0]) base_low <= '0;
    else base_low <= corrected[31:0];
    if (double || zero[1]) base_high <= '0;
    else base_high <= corrected[63:32];
  end

  // stage 5: sum, and the change that the check bits follow, the word is never encoded again
  logic [63:0] sum, new_word, change;
  logic [7:0]  check;

  assign sum = {base_high + 32'(pending[1]), base_low + 32'(pending[0])};

  always_ff @(posedge clk) begin
    new_word <= sum;
    change <= sum ^ reference[63:0];
    check <= reference[71:64];
  end

  // stage 6: write word
  always_ff @(posedge clk) begin
    write_data <= {check ^ secded_pkg::secded64_encode(change), new_word};
  end

  // register bus answer, one register for each register port copy
  logic [ENTRY_W:0]          select;
  logic [LEVEL_SLOTS-1:0][LEVEL_W-1:0] level_voted;
  logic [31:0]               answer_next;
  (* keep *) logic [2:0][31:0] answer;

  tmr_vote #(.WIDTH(ENTRY_W + 1)) answer_vote (.a(answer_select[0]), .b(answer_select[1]), .c(answer_select[2]), .y(select));

  tmr_vote #(.WIDTH(LEVEL_SLOTS * LEVEL_W)) level_vote (.a(level[0]), .b(level[1]), .c(level[2]), .y(level_voted));

  logic [ENTRY_W-1:0] entry;
  logic               found;
  logic [31:0]        counter_value;

  assign {found, entry} = select;
  assign counter_value = entry[0] ? new_word[63:32] : new_word[31:0];

  always @* begin
    answer_next = '0;
    if (found && 32'(entry) < COUNTERS) answer_next = counter_value;
    for (int slot = 0; slot < LEVELS; slot++)
      if (found && 32'(entry) == COUNTERS + slot) answer_next = 32'(level_voted[slot]);
  end

  // each answer register is loaded by the strobe of its own copy, which also keeps synthesis from merging them
  for (genvar copy = 0; copy < 3; copy++) begin : answers
    always_ff @(posedge clk or posedge rst_voted) begin
      if (rst_voted) answer[copy] <= '0;
      else if (answer_load[copy]) answer[copy] <= answer_next;
    end
  end

  assign bus_data = answer;

  // upsets: an error found in stage 4, or copies that disagree
  logic disagree;

  assign disagree = parity[0] != parity[1] || parity[1] != parity[2] || taken[0] != taken[1] || taken[1] != taken[2];

  // copies that leave reset a clock apart differ for a few clocks, which is not an upset
  logic       report, any_reset;
  logic [3:0] settled;

  assign any_reset = |rst;

  always_ff @(posedge clk or posedge any_reset) begin
    if (any_reset) settled <= '0;
    else settled <= {settled[2:0], 1'b1};
  end

  always_ff @(posedge clk or posedge rst_voted) begin
    if (rst_voted) begin
      report <= 1'b0;
      upset_report <= '0;
    end else begin
      report <= syndrome_late != '0 || (disagree && settled[3]);
      upset_report <= '0;
      upset_report.unit <= UNIT;
      upset_report.memory <= MEMORY;
      upset_report.address <= 20'(stage_word[4]);
      upset_report.syndrome <= syndrome_late;
      upset_report.uncorrectable <= double;
      upset_report.voter <= syndrome_late == '0 && settled[3];
    end
  end

  assign upset_valid = {3{report}};

endmodule
