module skid (
  input  logic       clk,
  input  logic       reset,
  input  logic       push,
  input  logic       pop,
  input  logic [5:0] data_in,
  output logic       valid,
  output logic [5:0] data_out,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out
);

  // three entries behind a two-bit pointer, so a read can pass the end as in the top's stations
  logic [2:0][5:0] storage;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [1:0]      count;
  logic            load;
  logic            store;

  assign store = push & (count != 2'd3);
  assign load = pop & (count != 2'd0);

  always_ff @(posedge clk)
    if (store)
      storage[write_pointer] <= data_in;

  always_ff @(posedge clk)
    if (load)
      data_out <= storage[read_pointer];

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid <= 1'b0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == 2'd2) ? '0 : write_pointer + 1'b1;
      if (load)
        read_pointer <= (read_pointer == 2'd2) ? '0 : read_pointer + 1'b1;
      count <= count + 2'(store) - 2'(load);
      valid <= load;
    end

  assign scan_out = 1'b0;

endmodule
