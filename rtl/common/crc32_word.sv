module crc32_word (
  input  logic        clk,
  input  logic        rst,

  input  logic        valid,
  output logic        ready,
  input  logic        first,
  input  logic [63:0] data,
  input  logic [3:0]  bytes,

  output logic [31:0] crc,
  output logic        residue_ok
);

  import crc32_pkg::*;

  // a short word is finished one byte per clock, so ready is low for up to six clocks after it
  logic [55:0] tail;
  logic [2:0]  tail_bytes;
  logic [31:0] state;

  assign ready = tail_bytes == 0;

  logic [31:0] base;
  assign base = first ? CRC32_INIT : state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= CRC32_INIT;
      tail <= '0;
      tail_bytes <= '0;
    end else if (tail_bytes != 0) begin
      state <= crc32_update8(state, tail[7:0]);
      tail <= tail >> 8;
      tail_bytes <= tail_bytes - 3'd1;
    end else if (valid) begin
      if (bytes[3] || bytes == 0) begin
        state <= crc32_update64(base, data);
      end else begin
        state <= crc32_update8(base, data[7:0]);
        tail <= data[63:8];
        tail_bytes <= bytes[2:0] - 3'd1;
      end
    end
  end

  assign crc = state;
  assign residue_ok = state == CRC32_RESIDUE;

endmodule
