module top_dequeue_station #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_early,

  input  logic        request_valid,
  input  logic [5:0]  request_queue,
  output logic        request_return,

  output logic        slice_request_valid,
  output logic [5:0]  slice_request_queue,
  input  logic        slice_request_ready,

  input  logic        slice_response_valid,
  input  logic [39:0] slice_response_data,

  output logic        response_valid,
  output logic [39:0] response_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    reset;
  logic [DEPTH-1:0][5:0]   storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    taken;

  always_ff @(posedge clk)
    reset <= reset_early;

  // request skid, absorbs the requests in flight while the slice holds off
  assign slice_request_valid = count != '0;
  assign slice_request_queue = storage[read_pointer];
  assign taken = slice_request_valid & slice_request_ready;

  always_ff @(posedge clk)
    if (request_valid)
      storage[write_pointer] <= request_queue;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      request_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(request_valid);
      read_pointer <= read_pointer + POINTER_BITS'(taken);
      count <= count + (POINTER_BITS+1)'(request_valid) - (POINTER_BITS+1)'(taken);
      request_return <= taken;
    end

  // response station
  always_ff @(posedge clk) begin
    if (reset)
      response_valid <= 1'b0;
    else
      response_valid <= slice_response_valid;
    response_data <= slice_response_data;
  end

endmodule
