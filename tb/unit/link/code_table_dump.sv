module code_table_dump;
  import link_pkg::*;

  initial begin
    int file;
    logic [10:0] encoded;
    logic [11:0] decoded;
    file = $fopen("code_table.txt", "w");
    for (int k = 0; k < 2; k++) begin
      for (int rd = 0; rd < 2; rd++) begin
        for (int v = 0; v < 256; v++) begin
          encoded = encode_8b10b(8'(v), k[0], rd[0]);
          $fdisplay(file, "enc %0d %0d %0d %0d %0d", k, rd, v, encoded[10], encoded[9:0]);
        end
      end
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) begin
        decoded = decode_8b10b(10'(code), rd[0]);
        $fdisplay(file, "dec %0d %0d %0d %0d %0d %0d %0d", rd, code, decoded[11], decoded[10:3],
                  decoded[2], decoded[1], decoded[0]);
      end
    end
    for (int i = 0; i < 64; i++) begin
      logic [47:0] fields;
      logic [15:0] crc;
      fields = {$urandom(), $urandom()};
      crc = 16'hFFFF;
      for (int b = 0; b < 6; b++) crc = crc16_update8(crc, fields[8*b +: 8]);
      $fdisplay(file, "crc %0d %0d", fields, crc);
    end
    $fclose(file);
    $finish;
  end

endmodule
