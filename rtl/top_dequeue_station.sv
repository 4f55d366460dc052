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

  localparam int SKID = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(SKID);

  logic                    reset;
  logic [SKID-1:0][5:0]    storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    out_free;
  logic                    load;
  logic                    bypass;
  logic                    push;
  logic                    taken;

  always_ff @(posedge clk)
    reset <= reset_early;

  // the slice pins see a register: a request goes straight to it when the skid is empty and the register
  // is free, so an uncontended request still reaches the slice in the cycle after the east port register.
  // The credits allow DEPTH requests here, one in the register and the rest in the skid.
  assign out_free = ~slice_request_valid | slice_request_ready;
  assign load = out_free & (count != '0);
  assign bypass = out_free & (count == '0) & request_valid;
  assign push = request_valid & ~bypass;
  assign taken = slice_request_valid & slice_request_ready;

  always_ff @(posedge clk)
    if (push)
      storage[write_pointer] <= request_queue;

  always_ff @(posedge clk)
    if (load)
      slice_request_queue <= storage[read_pointer];
    else if (bypass)
      slice_request_queue <= request_queue;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      slice_request_valid <= 1'b0;
      request_return <= 1'b0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(SKID - 1)) ? '0 : write_pointer + 1'b1;
      if (load)
        read_pointer <= (read_pointer == POINTER_BITS'(SKID - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(load);
      slice_request_valid <= load | bypass | (slice_request_valid & ~slice_request_ready);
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
