module slice_ecc_decode #(
  parameter int DATA_BITS = 57
) (
  input  logic [DATA_BITS+((DATA_BITS > 57) ? 8 : (DATA_BITS > 26) ? 7 : (DATA_BITS > 11) ? 6 : 5)-1:0] codeword,
  output logic [DATA_BITS-1:0] data_out,
  output logic                 error_single,
  output logic                 error_double
);
  localparam int CHECK_BITS = (DATA_BITS > 57) ? 8 : (DATA_BITS > 26) ? 7 : (DATA_BITS > 11) ? 6 : 5;

  function automatic int ones(int value);
    int count;
    count = 0;
    for (int j = 0; j < 8; j++)
      count += (value >> j) & 1;
    return count;
  endfunction

  // columns as in slice_ecc_encode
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

  // odd syndromes that name no bit
  function automatic logic [(1 << CHECK_BITS)-1:0] unused_syndromes();
    logic [(1 << CHECK_BITS)-1:0] unused;
    logic [DATA_BITS-1:0][7:0] columns;
    columns = data_columns();
    for (int value = 0; value < (1 << CHECK_BITS); value++)
      unused[value] = ones(value) % 2 == 1 && ones(value) > 1;
    for (int i = 0; i < DATA_BITS; i++)
      unused[columns[i][CHECK_BITS-1:0]] = 1'b0;
    return unused;
  endfunction

  localparam logic [DATA_BITS-1:0][7:0] COLUMNS = data_columns();
  localparam logic [(1 << CHECK_BITS)-1:0] UNUSED = unused_syndromes();

  logic [CHECK_BITS-1:0] syndrome;
  logic                  syndrome_odd;
  logic                  syndrome_unused;

  always_comb
    for (int j = 0; j < CHECK_BITS; j++) begin
      logic parity;
      parity = codeword[DATA_BITS+j];
      for (int i = 0; i < DATA_BITS; i++)
        if (COLUMNS[i][j])
          parity ^= codeword[i];
      syndrome[j] = parity;
    end

  always_comb
    for (int i = 0; i < DATA_BITS; i++)
      data_out[i] = codeword[i] ^ (syndrome == COLUMNS[i][CHECK_BITS-1:0]);

  assign syndrome_odd = ^syndrome;
  assign syndrome_unused = UNUSED[syndrome];
  assign error_single = syndrome_odd & ~syndrome_unused;
  assign error_double = (|syndrome & ~syndrome_odd) | syndrome_unused;
endmodule
