module slice_ecc_encode #(
  parameter int DATA_BITS = 57
) (
  input  logic [DATA_BITS-1:0] data_in,
  output logic [DATA_BITS+((DATA_BITS > 57) ? 8 : (DATA_BITS > 26) ? 7 : (DATA_BITS > 11) ? 6 : 5)-1:0] codeword
);
  localparam int CHECK_BITS = (DATA_BITS > 57) ? 8 : (DATA_BITS > 26) ? 7 : (DATA_BITS > 11) ? 6 : 5;

  // Odd-weight column code: data bit i takes the i-th column of weight three or more, ordered by
  // weight and then by value, and check bit j has the single column bit j. The codeword is
  // {check, data}, so 57 data bits give check bits 63:57 and 8 data bits give check bits 12:8.
  function automatic int ones(int value);
    int count;
    count = 0;
    for (int j = 0; j < 8; j++)
      count += (value >> j) & 1;
    return count;
  endfunction

  function automatic logic [DATA_BITS-1:0][7:0] data_columns();
    logic [DATA_BITS-1:0][7:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int weight = 3; weight <= CHECK_BITS; weight += 2)
      for (int value = 1; value < (1 << CHECK_BITS); value++)
        if (ones(value) == weight && count < DATA_BITS) begin
          columns[count] = 8'(value);
          count++;
        end
    return columns;
  endfunction

  localparam logic [DATA_BITS-1:0][7:0] COLUMNS = data_columns();

  always_comb begin
    codeword[DATA_BITS-1:0] = data_in;
    for (int j = 0; j < CHECK_BITS; j++) begin
      logic parity;
      parity = 1'b0;
      for (int i = 0; i < DATA_BITS; i++)
        if (COLUMNS[i][j])
          parity ^= data_in[i];
      codeword[DATA_BITS+j] = parity;
    end
  end
endmodule
