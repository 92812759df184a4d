module pulse_sync #(
  parameter int SYNC_STAGES = 2
) (
  input  logic       clk_source,
  input  logic [2:0] rst_source,
  input  logic [2:0] source_pulse,
  output logic [2:0] source_busy,
  output logic [2:0] source_upset,

  input  logic       clk_destination,
  input  logic [2:0] rst_destination,
  output logic [2:0] destination_pulse,
  output logic [2:0] destination_upset
);

  logic [2:0] request, seen, seen_sync, request_sync;

  // copy names are what the netlist check looks for
  if (1) begin : source_side
    (* keep_hierarchy *)
    pulse_sync_source_copy #(.SYNC_STAGES(SYNC_STAGES)) copy_a (
      .clk(clk_source), .rst(rst_source[0]), .rst_other(rst_destination[0]),
      .request_all(request), .request(request[0]),
      .seen(seen[0]), .seen_sync(seen_sync[0]), .seen_sync_all(seen_sync),
      .pulse(source_pulse[0]), .busy(source_busy[0]), .upset(source_upset[0])
    );
    (* keep_hierarchy *)
    pulse_sync_source_copy #(.SYNC_STAGES(SYNC_STAGES)) copy_b (
      .clk(clk_source), .rst(rst_source[1]), .rst_other(rst_destination[1]),
      .request_all(request), .request(request[1]),
      .seen(seen[1]), .seen_sync(seen_sync[1]), .seen_sync_all(seen_sync),
      .pulse(source_pulse[1]), .busy(source_busy[1]), .upset(source_upset[1])
    );
    (* keep_hierarchy *)
    pulse_sync_source_copy #(.SYNC_STAGES(SYNC_STAGES)) copy_c (
      .clk(clk_source), .rst(rst_source[2]), .rst_other(rst_destination[2]),
      .request_all(request), .request(request[2]),
      .seen(seen[2]), .seen_sync(seen_sync[2]), .seen_sync_all(seen_sync),
      .pulse(source_pulse[2]), .busy(source_busy[2]), .upset(source_upset[2])
    );
  end

  if (1) begin : destination_side
    (* keep_hierarchy *)
    pulse_sync_destination_copy #(.SYNC_STAGES(SYNC_STAGES)) copy_a (
      .clk(clk_destination), .rst(rst_destination[0]), .rst_other(rst_source[0]),
      .seen_all(seen), .seen(seen[0]),
      .request(request[0]), .request_sync(request_sync[0]), .request_sync_all(request_sync),
      .pulse(destination_pulse[0]), .upset(destination_upset[0])
    );
    (* keep_hierarchy *)
    pulse_sync_destination_copy #(.SYNC_STAGES(SYNC_STAGES)) copy_b (
      .clk(clk_destination), .rst(rst_destination[1]), .rst_other(rst_source[1]),
      .seen_all(seen), .seen(seen[1]),
      .request(request[1]), .request_sync(request_sync[1]), .request_sync_all(request_sync),
      .pulse(destination_pulse[1]), .upset(destination_upset[1])
    );
    (* keep_hierarchy *)
    pulse_sync_destination_copy #(.SYNC_STAGES(SYNC_STAGES)) copy_c (
      .clk(clk_destination), .rst(rst_destination[2]), .rst_other(rst_source[2]),
      .seen_all(seen), .seen(seen[2]),
      .request(request[2]), .request_sync(request_sync[2]), .request_sync_all(request_sync),
      .pulse(destination_pulse[2]), .upset(destination_upset[2])
    );
  end

endmodule
