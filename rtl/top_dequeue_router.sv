module top_dequeue_router
  import qm_pkg::*;
#(
  parameter int STATION_DEPTH = 4,
  parameter int RESPONSE_SLOTS = 10
) (
  input  logic         core_clk,
  input  logic         reset_early,
  input  logic         core_ready,
  input  logic         scan_en,

  input  logic [7:0]   deq_req_valid,
  output logic [7:0]   deq_req_ready,
  input  logic [47:0]  deq_req_queue,
  output logic [7:0]   deq_rsp_valid,
  input  logic [7:0]   deq_rsp_ready,
  output logic [319:0] deq_rsp_data,

  output logic [7:0]   slice_request_valid,
  output logic [47:0]  slice_request_queue,
  input  logic [7:0]   slice_request_ready,
  input  logic [7:0]   slice_response_valid,
  input  logic [319:0] slice_response_data,

  input  logic         range_requests_clear,
  output logic [31:0]  range_requests
);

  localparam int STATION_BITS = $clog2(STATION_DEPTH + 1);
  localparam int SLOT_BITS = $clog2(RESPONSE_SLOTS + 1);

  logic                    reset;
  logic [7:0]              request_valid;
  logic [7:0][5:0]         request_queue;
  logic [7:0]              request_return;
  logic [7:0]              response_valid;
  logic [39:0]             response_data [8];
  logic [7:0]              response_consumed;
  logic [STATION_BITS-1:0] station_credit [8];
  logic [STATION_BITS-1:0] station_credit_next [8];
  logic [SLOT_BITS-1:0]    slot_credit [8];
  logic [SLOT_BITS-1:0]    slot_credit_next [8];
  logic [7:0]              lane_open;
  logic [7:0]              out_of_range;
  logic [3:0]              range_count;

  always_ff @(posedge core_clk)
    reset <= reset_early;

  // east port registers
  always_ff @(posedge core_clk) begin
    if (reset)
      request_valid <= '0;
    else
      request_valid <= deq_req_valid & deq_req_ready;
    for (int lane = 0; lane < 8; lane++)
      request_queue[lane] <= deq_req_queue[6*lane +: 6];
  end

  // credits for the station skid and for the response slots
  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      station_credit_next[lane] = station_credit[lane]
                                  - STATION_BITS'(request_valid[lane])
                                  + STATION_BITS'(request_return[lane]);
      slot_credit_next[lane] = slot_credit[lane]
                               - SLOT_BITS'(request_valid[lane])
                               + SLOT_BITS'(response_consumed[lane]);
      // an open ready may still take one request at the coming edge
      lane_open[lane] = (station_credit_next[lane] > STATION_BITS'(deq_req_ready[lane]))
                        & (slot_credit_next[lane] > SLOT_BITS'(deq_req_ready[lane]));
    end

  always_ff @(posedge core_clk)
    if (reset)
      for (int lane = 0; lane < 8; lane++) begin
        station_credit[lane] <= STATION_BITS'(STATION_DEPTH);
        slot_credit[lane] <= SLOT_BITS'(RESPONSE_SLOTS);
      end
    else begin
      station_credit <= station_credit_next;
      slot_credit <= slot_credit_next;
    end

  always_ff @(posedge core_clk)
    deq_req_ready <= {8{~reset_early & ~reset & core_ready}} & lane_open;

  // lanes: station at the slice column, response buffer at the east end
  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    top_dequeue_station #(
      .DEPTH (STATION_DEPTH)
    ) u_station (
      .clk                  (core_clk),
      .reset_early          (reset_early),
      .request_valid        (request_valid[lane]),
      .request_queue        (request_queue[lane]),
      .request_return       (request_return[lane]),
      .slice_request_valid  (slice_request_valid[lane]),
      .slice_request_queue  (slice_request_queue[6*lane +: 6]),
      .slice_request_ready  (slice_request_ready[lane]),
      .slice_response_valid (slice_response_valid[lane]),
      .slice_response_data  (slice_response_data[40*lane +: 40]),
      .response_valid       (response_valid[lane]),
      .response_data        (response_data[lane])
    );

    top_response_buffer #(
      .DEPTH (RESPONSE_SLOTS - 1)
    ) u_response_buffer (
      .clk         (core_clk),
      .reset_early (reset_early),
      .scan_en     (scan_en),
      .in_valid    (response_valid[lane]),
      .in_data     (response_data[lane]),
      .out_valid   (deq_rsp_valid[lane]),
      .out_data    (deq_rsp_data[40*lane +: 40]),
      .out_ready   (deq_rsp_ready[lane]),
      .consumed    (response_consumed[lane])
    );
  end

  // range requests, answered with length 0 by the slice
  always_comb begin
    range_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      out_of_range[lane] = request_valid[lane]
                           & ({1'b0, request_queue[lane][3:0]} >= 5'(QUEUES_PER_PORT));
      range_count = range_count + 4'(out_of_range[lane]);
    end
  end

  top_event_counter u_range_requests (
    .clk   (core_clk),
    .reset (reset),
    .clear (range_requests_clear),
    .count (range_count),
    .value (range_requests)
  );

endmodule
