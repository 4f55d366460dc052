module top_response_buffer #(
  parameter int DEPTH = 9
) (
  input  logic        clk,
  input  logic        reset_early,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [39:0] in_data,

  output logic        out_valid,
  output logic [39:0] out_data,
  input  logic        out_ready,
  output logic        consumed
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    reset;
  wire [DEPTH-1:0][39:0]   storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    out_free;
  logic                    buffer_empty;
  logic                    load;
  logic                    bypass;
  logic                    push;
  logic [39:0]             head_data;
  logic [POINTER_BITS:0]   count_held;
  logic [POINTER_BITS:0]   count_freed;

  always_ff @(posedge clk)
    reset <= reset_early;

  // the output register is the head, the buffer holds what arrives behind it
  assign out_free = ~out_valid | out_ready;
  assign buffer_empty = count == '0;
  assign load = out_free & ~buffer_empty;
  assign bypass = out_free & buffer_empty & in_valid;
  assign push = in_valid & ~bypass;

  // both counts are ready before out_ready arrives, which then only selects one
  assign count_held = count + (POINTER_BITS+1)'(in_valid);
  assign count_freed = buffer_empty ? count : count_held - 1'b1;

  // clock gates on the output register and on every entry
  logic out_clk;

  qm_clock_gate u_out_clock_gate (
    .clk         (clk),
    .enable      (load | bypass),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // the data select does not wait for out_ready, only the gate enable does
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      if (read_pointer == POINTER_BITS'(entry))
        head_data = storage[entry];
  end

  always_ff @(posedge out_clk)
    out_data <= buffer_empty ? in_data : head_data;

  // every arriving word is written at the write pointer, and the read pointer passes over the entry of a
  // word that bypasses to the output register at once. Neither the entry gates nor the write pointer then
  // wait for out_ready, so the entries can lie far from the east port. The slot credits keep the entry free.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [39:0] word;

    qm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= in_data;

    assign storage[entry] = word;
  end

  always_ff @(posedge clk)
    if (reset) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      consumed <= 1'b0;
    end else begin
      out_valid <= ~reset_early & (load | bypass | (out_valid & ~out_ready));
      if (in_valid)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (load | bypass)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= out_free ? count_freed : count_held;
      consumed <= out_valid & out_ready;
    end

endmodule
