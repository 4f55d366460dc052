module top_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [3:0]  count,
  output logic [31:0] value
);

  logic [4:0]  low_sum;
  logic [27:0] high_next;
  logic        saturate;

  // split at bit 4 so the wide part is only an incrementer and an and-tree
  assign low_sum = {1'b0, value[3:0]} + {1'b0, count};
  assign high_next = value[31:4] + 28'(low_sum[4]);
  assign saturate = low_sum[4] & (&value[31:4]);

  // a clear restarts from this cycle's events
  always_ff @(posedge clk)
    if (reset)
      value <= '0;
    else if (clear)
      value <= 32'(count);
    else if (saturate)
      value <= '1;
    else
      value <= {high_next, low_sum[3:0]};

endmodule
