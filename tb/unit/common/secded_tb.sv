`timescale 1ns / 1ps

module secded_width_check #(
  parameter int DATA_W = 64,
  parameter int WORDS = 40
) (
  output int errors,
  output bit done
);

  localparam int CHECK_W = secded_pkg::check_width(DATA_W);
  localparam int N = DATA_W + CHECK_W;

  logic [DATA_W-1:0]  data;
  logic [CHECK_W-1:0] check;
  logic [N-1:0]       codeword, received, corrected;
  logic [DATA_W-1:0]  decoded;
  logic               single_error, double_error;
  logic [CHECK_W-1:0] syndrome;

  secded_enc #(.DATA_W(DATA_W)) encoder (.data(data), .check(check), .codeword(codeword));
  secded_dec #(.DATA_W(DATA_W)) decoder (
    .codeword(received), .data(decoded), .corrected(corrected),
    .single_error(single_error), .double_error(double_error), .syndrome(syndrome)
  );

  function automatic logic [DATA_W-1:0] random_word(int index);
    logic [63:0] value;
    if (index == 0) return '0;
    if (index == 1) return '1;
    value = {$urandom, $urandom};
    return value[DATA_W-1:0];
  endfunction

  int singles, doubles, file;

  initial begin
    errors = 0;
    done = 1'b0;
    singles = 0;
    doubles = 0;
    file = $fopen($sformatf("secded_vectors_%0d.txt", DATA_W), "w");
    for (int w = 0; w < WORDS; w++) begin
      data = random_word(w);
      #1;
      $fdisplay(file, "%0d %h %h", DATA_W, data, check);

      received = codeword;
      #1;
      if (single_error || double_error || decoded !== data || syndrome != 0) begin
        errors++;
        $display("ERROR width %0d: clean word %h flagged", DATA_W, data);
      end

      // every single-bit error is corrected
      for (int i = 0; i < N; i++) begin
        received = codeword ^ (N'(1) << i);
        #1;
        singles++;
        if (!single_error || double_error || corrected !== codeword || decoded !== data) begin
          errors++;
          if (errors < 5) $display("ERROR width %0d: bit %0d of %h not corrected", DATA_W, i, codeword);
        end
      end

      // every double-bit error is flagged and never taken as single
      if (w < 4 || DATA_W < 40) begin
        for (int i = 0; i < N; i++) begin
          for (int j = i + 1; j < N; j++) begin
            received = codeword ^ (N'(1) << i) ^ (N'(1) << j);
            #1;
            doubles++;
            if (single_error || !double_error) begin
              errors++;
              if (errors < 5) $display("ERROR width %0d: bits %0d and %0d of %h not flagged", DATA_W, i, j, codeword);
            end
          end
        end
      end
    end
    $fclose(file);
    $display("secded (%0d,%0d): %0d single and %0d double errors checked, %0d failures",
             N, DATA_W, singles, doubles, errors);
    done = 1'b1;
  end

endmodule

module secded_tb;

  localparam int COUNT = 10;
  localparam logic [8*COUNT-1:0] WIDTHS = {8'd64, 8'd48, 8'd46, 8'd36, 8'd32, 8'd30, 8'd24, 8'd16, 8'd15, 8'd12};

  int errors [COUNT];
  bit done [COUNT];

  for (genvar g = 0; g < COUNT; g++) begin : width
    secded_width_check #(.DATA_W(int'(WIDTHS[8*g +: 8]))) check (.errors(errors[g]), .done(done[g]));
  end

  initial begin
    int total;
    #1;
    for (int g = 0; g < COUNT; g++) wait (done[g]);
    total = 0;
    for (int g = 0; g < COUNT; g++) total += errors[g];
    if (total == 0) $display("PASS");
    else $display("FAIL %0d errors", total);
    $finish;
  end

endmodule
