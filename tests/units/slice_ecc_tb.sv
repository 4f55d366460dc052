module slice_ecc_tb;
  logic [56:0] wide_data;
  logic [63:0] wide_code, wide_bad;
  logic [56:0] wide_out;
  logic wide_single, wide_double;
  logic [7:0] narrow_data;
  logic [12:0] narrow_code, narrow_bad;
  logic [7:0] narrow_out;
  logic narrow_single, narrow_double;
  int errors = 0;
  int checks = 0;

  slice_ecc_encode #(.DATA_BITS(57)) u_wide_encode (.data_in(wide_data), .codeword(wide_code));
  slice_ecc_decode #(.DATA_BITS(57)) u_wide_decode (.codeword(wide_bad), .data_out(wide_out), .error_single(wide_single), .error_double(wide_double));
  slice_ecc_encode #(.DATA_BITS(8)) u_narrow_encode (.data_in(narrow_data), .codeword(narrow_code));
  slice_ecc_decode #(.DATA_BITS(8)) u_narrow_decode (.codeword(narrow_bad), .data_out(narrow_out), .error_single(narrow_single), .error_double(narrow_double));

  task automatic check_wide(input int first, input int second);
    wide_bad = wide_code;
    if (first >= 0) wide_bad[first] = ~wide_bad[first];
    if (second >= 0) wide_bad[second] = ~wide_bad[second];
    #1;
    checks++;
    if (second >= 0) begin
      if (wide_single !== 0 || wide_double !== 1) begin errors++; $display("wide double %0d %0d not detected", first, second); end
    end else begin
      if (wide_out !== wide_data || wide_single !== (first >= 0) || wide_double !== 0) begin
        errors++; $display("wide %h flip %0d out %h s %b d %b", wide_data, first, wide_out, wide_single, wide_double);
      end
    end
  endtask

  task automatic check_narrow(input int first, input int second);
    narrow_bad = narrow_code;
    if (first >= 0) narrow_bad[first] = ~narrow_bad[first];
    if (second >= 0) narrow_bad[second] = ~narrow_bad[second];
    #1;
    checks++;
    if (second >= 0) begin
      if (narrow_single !== 0 || narrow_double !== 1) begin errors++; $display("narrow double %0d %0d not detected", first, second); end
    end else begin
      if (narrow_out !== narrow_data || narrow_single !== (first >= 0) || narrow_double !== 0) begin
        errors++; $display("narrow %h flip %0d out %h", narrow_data, first, narrow_out);
      end
    end
  endtask

  initial begin
    for (int word = 0; word < 12; word++) begin
      case (word)
        0: wide_data = '0;
        1: wide_data = '1;
        2: wide_data = 57'h0AAAAAAAAAAAAAA;
        default: wide_data = 57'({$urandom, $urandom});
      endcase
      #1;
      for (int a = -1; a < 64; a++) begin
        check_wide(a, -1);
        for (int b = a + 1; b < 64; b++)
          if (a >= 0) check_wide(a, b);
      end
    end
    for (int value = 0; value < 256; value++) begin
      narrow_data = 8'(value);
      #1;
      for (int a = -1; a < 13; a++) begin
        check_narrow(a, -1);
        for (int b = a + 1; b < 13; b++)
          if (a >= 0) check_narrow(a, b);
      end
    end
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
