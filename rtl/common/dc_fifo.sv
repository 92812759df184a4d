module dc_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter bit EBR = 1'b1,
  parameter bit COMMIT = 1'b0,
  parameter bit OUTPUT_REG = 1'b0,
  parameter int SYNC_STAGES = 2,
  parameter bit LEVEL = 1'b1,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W = ADDR_W + 1
) (
  input  logic                  clk_write,
  input  logic [2:0]            rst_write,
  input  logic [2:0]            write_valid,
  output logic [2:0]            write_ready,
  input  logic [WIDTH-1:0]      write_data,
  input  logic [2:0]            write_commit,
  input  logic [2:0]            write_abort,
  output logic [2:0][PTR_W-1:0] write_level,
  output logic [2:0]            write_upset,
  output logic [2:0]            write_flushed,

  input  logic                  clk_read,
  input  logic [2:0]            rst_read,
  output logic [2:0]            read_valid,
  input  logic [2:0]            read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [2:0][PTR_W-1:0] read_level,
  output logic [2:0]            read_upset,
  output logic [2:0]            read_flushed
);

  localparam int WRITE_STATE_W = (COMMIT ? 2 * PTR_W + 1 : PTR_W) + 1;
  localparam int READ_STATE_W = (COMMIT ? 2 * PTR_W + 1 : PTR_W) + 3;

  if (DEPTH < 4 || DEPTH != 2 ** ADDR_W) begin : depth_check
    $error("dc_fifo: DEPTH must be a power of two and at least 4");
  end
  if (EBR && DEPTH > 4096) begin : ebr_depth_check
    $error("dc_fifo: EBR storage is made for up to 4096 words");
  end

  logic [2:0][WRITE_STATE_W-1:0] write_state;
  logic [2:0][READ_STATE_W-1:0]  read_state;
  logic [2:0][PTR_W-1:0]         publish_pointer, pointer_sync, read_gray, read_gray_sync;
  logic [2:0]                    publish_request, request_sync, publish_seen, seen_sync;
  logic [2:0]                    write_upset_part, read_upset_part, push, fetch, load;

  // copy names are what the netlist check looks for
  if (1) begin : write_side
    (* keep_hierarchy *)
    dc_fifo_write_copy #(.ADDR_W(ADDR_W), .COMMIT(COMMIT), .LEVEL(LEVEL), .SYNC_STAGES(SYNC_STAGES), .COPY(0)) copy_a (
      .clk(clk_write), .rst(rst_write[0]), .rst_other(rst_read[0]),
      .state_all(write_state), .state(write_state[0]), .upset_part_all(write_upset_part), .upset_part(write_upset_part[0]),
      .publish_pointer(publish_pointer[0]), .publish_request(publish_request[0]),
      .publish_seen(publish_seen[0]), .seen_sync(seen_sync[0]), .seen_sync_all(seen_sync),
      .read_gray(read_gray[0]), .read_gray_sync(read_gray_sync[0]), .read_gray_sync_all(read_gray_sync),
      .valid(write_valid[0]), .commit(write_commit[0]), .abort(write_abort[0]),
      .ready(write_ready[0]), .push(push[0]), .level(write_level[0]), .upset(write_upset[0]),
      .flushed(write_flushed[0])
    );
    (* keep_hierarchy *)
    dc_fifo_write_copy #(.ADDR_W(ADDR_W), .COMMIT(COMMIT), .LEVEL(LEVEL), .SYNC_STAGES(SYNC_STAGES), .COPY(1)) copy_b (
      .clk(clk_write), .rst(rst_write[1]), .rst_other(rst_read[1]),
      .state_all(write_state), .state(write_state[1]), .upset_part_all(write_upset_part), .upset_part(write_upset_part[1]),
      .publish_pointer(publish_pointer[1]), .publish_request(publish_request[1]),
      .publish_seen(publish_seen[1]), .seen_sync(seen_sync[1]), .seen_sync_all(seen_sync),
      .read_gray(read_gray[1]), .read_gray_sync(read_gray_sync[1]), .read_gray_sync_all(read_gray_sync),
      .valid(write_valid[1]), .commit(write_commit[1]), .abort(write_abort[1]),
      .ready(write_ready[1]), .push(push[1]), .level(write_level[1]), .upset(write_upset[1]),
      .flushed(write_flushed[1])
    );
    (* keep_hierarchy *)
    dc_fifo_write_copy #(.ADDR_W(ADDR_W), .COMMIT(COMMIT), .LEVEL(LEVEL), .SYNC_STAGES(SYNC_STAGES), .COPY(2)) copy_c (
      .clk(clk_write), .rst(rst_write[2]), .rst_other(rst_read[2]),
      .state_all(write_state), .state(write_state[2]), .upset_part_all(write_upset_part), .upset_part(write_upset_part[2]),
      .publish_pointer(publish_pointer[2]), .publish_request(publish_request[2]),
      .publish_seen(publish_seen[2]), .seen_sync(seen_sync[2]), .seen_sync_all(seen_sync),
      .read_gray(read_gray[2]), .read_gray_sync(read_gray_sync[2]), .read_gray_sync_all(read_gray_sync),
      .valid(write_valid[2]), .commit(write_commit[2]), .abort(write_abort[2]),
      .ready(write_ready[2]), .push(push[2]), .level(write_level[2]), .upset(write_upset[2]),
      .flushed(write_flushed[2])
    );
  end

  if (1) begin : read_side
    (* keep_hierarchy *)
    dc_fifo_read_copy #(.ADDR_W(ADDR_W), .COMMIT(COMMIT), .OUTPUT_REG(OUTPUT_REG), .LEVEL(LEVEL), .SYNC_STAGES(SYNC_STAGES), .COPY(0)) copy_a (
      .clk(clk_read), .rst(rst_read[0]), .rst_other(rst_write[0]),
      .state_all(read_state), .state(read_state[0]), .upset_part_all(read_upset_part), .upset_part(read_upset_part[0]),
      .publish_pointer(publish_pointer[0]), .publish_request(publish_request[0]), .publish_seen(publish_seen[0]),
      .pointer_sync(pointer_sync[0]), .pointer_sync_all(pointer_sync),
      .request_sync(request_sync[0]), .request_sync_all(request_sync), .gray(read_gray[0]),
      .valid(read_valid[0]), .ready(read_ready[0]), .fetch(fetch[0]), .load(load[0]),
      .level(read_level[0]), .upset(read_upset[0]), .flushed(read_flushed[0])
    );
    (* keep_hierarchy *)
    dc_fifo_read_copy #(.ADDR_W(ADDR_W), .COMMIT(COMMIT), .OUTPUT_REG(OUTPUT_REG), .LEVEL(LEVEL), .SYNC_STAGES(SYNC_STAGES), .COPY(1)) copy_b (
      .clk(clk_read), .rst(rst_read[1]), .rst_other(rst_write[1]),
      .state_all(read_state), .state(read_state[1]), .upset_part_all(read_upset_part), .upset_part(read_upset_part[1]),
      .publish_pointer(publish_pointer[1]), .publish_request(publish_request[1]), .publish_seen(publish_seen[1]),
      .pointer_sync(pointer_sync[1]), .pointer_sync_all(pointer_sync),
      .request_sync(request_sync[1]), .request_sync_all(request_sync), .gray(read_gray[1]),
      .valid(read_valid[1]), .ready(read_ready[1]), .fetch(fetch[1]), .load(load[1]),
      .level(read_level[1]), .upset(read_upset[1]), .flushed(read_flushed[1])
    );
    (* keep_hierarchy *)
    dc_fifo_read_copy #(.ADDR_W(ADDR_W), .COMMIT(COMMIT), .OUTPUT_REG(OUTPUT_REG), .LEVEL(LEVEL), .SYNC_STAGES(SYNC_STAGES), .COPY(2)) copy_c (
      .clk(clk_read), .rst(rst_read[2]), .rst_other(rst_write[2]),
      .state_all(read_state), .state(read_state[2]), .upset_part_all(read_upset_part), .upset_part(read_upset_part[2]),
      .publish_pointer(publish_pointer[2]), .publish_request(publish_request[2]), .publish_seen(publish_seen[2]),
      .pointer_sync(pointer_sync[2]), .pointer_sync_all(pointer_sync),
      .request_sync(request_sync[2]), .request_sync_all(request_sync), .gray(read_gray[2]),
      .valid(read_valid[2]), .ready(read_ready[2]), .fetch(fetch[2]), .load(load[2]),
      .level(read_level[2]), .upset(read_upset[2]), .flushed(read_flushed[2])
    );
  end

  // final voters at the memory ports
  logic [ADDR_W-1:0] write_address, read_address;
  logic              write_enable, read_enable, load_enable;

  tmr_vote #(.WIDTH(ADDR_W + 1)) write_port_vote (
    .a({push[0], write_state[0][ADDR_W-1:0]}),
    .b({push[1], write_state[1][ADDR_W-1:0]}),
    .c({push[2], write_state[2][ADDR_W-1:0]}),
    .y({write_enable, write_address})
  );

  tmr_vote #(.WIDTH(ADDR_W + 2)) read_port_vote (
    .a({load[0], fetch[0], read_state[0][ADDR_W-1:0]}),
    .b({load[1], fetch[1], read_state[1][ADDR_W-1:0]}),
    .c({load[2], fetch[2], read_state[2][ADDR_W-1:0]}),
    .y({load_enable, read_enable, read_address})
  );

  // storage, stage one holds its output while read_enable is low
  logic [WIDTH-1:0] memory_data;

  if (!EBR) begin : distributed
    // without the attribute yosys puts a 64 x 72 array into EBR
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];
    always_ff @(posedge clk_write) begin
      if (write_enable) storage[write_address] <= write_data;
    end
    always_ff @(posedge clk_read) begin
      if (read_enable) memory_data <= storage[read_address];
    end
  end else if (DEPTH <= 512) begin : ebr36
    ebr_512x36 #(.WIDTH(WIDTH)) storage (
      .clk_write(clk_write),
      .write(write_enable),
      .write_address(9'(write_address)),
      .write_data(write_data),
      .clk_read(clk_read),
      .read(read_enable),
      .read_address(9'(read_address)),
      .read_data(memory_data)
    );
  end else begin : ebr_true_dual
    /* verilator lint_off PINCONNECTEMPTY */
    // port A writes and port B reads
    if (DEPTH == 1024) begin : ebr18
      ebr_1kx18 #(.WIDTH(WIDTH)) storage (
        .clk_a(clk_write), .enable_a(write_enable), .write_a(write_enable),
        .address_a(write_address), .write_data_a(write_data), .read_data_a(),
        .clk_b(clk_read), .enable_b(read_enable), .write_b(1'b0),
        .address_b(read_address), .write_data_b('0), .read_data_b(memory_data)
      );
    end else if (DEPTH == 2048) begin : ebr9
      ebr_2kx9 #(.WIDTH(WIDTH)) storage (
        .clk_a(clk_write), .enable_a(write_enable), .write_a(write_enable),
        .address_a(write_address), .write_data_a(write_data), .read_data_a(),
        .clk_b(clk_read), .enable_b(read_enable), .write_b(1'b0),
        .address_b(read_address), .write_data_b('0), .read_data_b(memory_data)
      );
    end else begin : ebr4
      ebr_4kx4 #(.WIDTH(WIDTH)) storage (
        .clk_a(clk_write), .enable_a(write_enable), .write_a(write_enable),
        .address_a(write_address), .write_data_a(write_data), .read_data_a(),
        .clk_b(clk_read), .enable_b(read_enable), .write_b(1'b0),
        .address_b(read_address), .write_data_b('0), .read_data_b(memory_data)
      );
    end
    /* verilator lint_on PINCONNECTEMPTY */
  end

  if (OUTPUT_REG) begin : output_register
    logic [WIDTH-1:0] data_q;
    always_ff @(posedge clk_read) begin
      if (load_enable) data_q <= memory_data;
    end
    assign read_data = data_q;
  end else begin : no_output_register
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = load_enable;
    /* verilator lint_on UNUSEDSIGNAL */
    assign read_data = memory_data;
  end

endmodule
