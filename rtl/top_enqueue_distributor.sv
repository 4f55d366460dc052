module top_enqueue_distributor
  import qm_pkg::*;
#(
  parameter int FIFO_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         reset_early,
  input  logic         core_ready,

  input  logic [3:0]   enq_valid,
  output logic [3:0]   enq_ready,
  input  logic [191:0] enq_data,

  output logic [31:0]  fifo_write_valid,
  output logic [179:0] near_write_data,
  output logic [179:0] far_write_data,
  input  logic [7:0]   fifo_pop,

  input  logic         range_drops_clear,
  output logic [31:0]  range_drops
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [7:0] FAR_SLICES = 8'b1100_1100;

  logic                   reset;
  logic [3:0]             lane_valid;
  logic [3:0][47:0]       lane_data;
  logic [3:0]             lane_in_range;
  logic [3:0]             lane_drop;
  logic [31:0]            take;
  logic [179:0]           slice_data;
  logic [31:0]            west_valid;
  logic [179:0]           west_data;
  logic [15:0]            station_valid;
  logic [179:0]           station_data;
  logic [7:0]             credit_return;
  logic [3:0]             station_return;
  logic [CREDIT_BITS-1:0] credit [8];
  logic [CREDIT_BITS-1:0] credit_next [8];
  logic [7:0]             credit_enough;
  logic [2:0]             drop_count;

  // east half slices 2, 3, 6 and 7 as station entries 0 to 3
  function automatic int far_slice(input int far);
    return 4 * (far / 2) + 2 + far % 2;
  endfunction

  function automatic int far_index(input int slice);
    return 2 * (slice / 4) + slice % 2;
  endfunction

  always_ff @(posedge core_clk)
    reset <= reset_early;

  // west port registers
  always_ff @(posedge core_clk) begin
    if (reset)
      lane_valid <= '0;
    else
      lane_valid <= enq_valid & enq_ready;
    for (int lane = 0; lane < 4; lane++)
      lane_data[lane] <= enq_data[48*lane +: 48];
  end

  // range check and slice decode
  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      lane_in_range[lane] = {1'b0, lane_data[lane][3:0]} < 5'(QUEUES_PER_PORT);
      lane_drop[lane] = lane_valid[lane] & ~lane_in_range[lane];
      slice_data[45*lane +: 45] = {lane_data[lane][47:9], lane_data[lane][5:0]};
      for (int slice = 0; slice < 8; slice++)
        take[4*slice+lane] = lane_valid[lane] & lane_in_range[lane]
                             & (lane_data[lane][8:6] == 3'(slice));
    end

  // broadcast from the west end, with one station at the spine centre for the east half
  always_ff @(posedge core_clk) begin
    if (reset) begin
      west_valid <= '0;
      station_valid <= '0;
      station_return <= '0;
    end else begin
      west_valid <= take;
      for (int far = 0; far < 4; far++) begin
        station_valid[4*far +: 4] <= west_valid[4*far_slice(far) +: 4];
        station_return[far] <= fifo_pop[far_slice(far)];
      end
    end
    west_data <= slice_data;
    station_data <= west_data;
  end

  always_comb
    for (int slice = 0; slice < 8; slice++) begin
      fifo_write_valid[4*slice +: 4] = FAR_SLICES[slice] ? station_valid[4*far_index(slice) +: 4]
                                                         : west_valid[4*slice +: 4];
      credit_return[slice] = FAR_SLICES[slice] ? station_return[far_index(slice)] : fifo_pop[slice];
    end

  assign near_write_data = west_data;
  assign far_write_data = station_data;

  // credits per skid fifo
  always_comb
    for (int slice = 0; slice < 8; slice++) begin
      credit_next[slice] = credit[slice]
                           - CREDIT_BITS'(take[4*slice])
                           - CREDIT_BITS'(take[4*slice+1])
                           - CREDIT_BITS'(take[4*slice+2])
                           - CREDIT_BITS'(take[4*slice+3])
                           + CREDIT_BITS'(credit_return[slice]);
      // an open ready may still see four writes to this slice at the coming edge
      credit_enough[slice] = credit_next[slice] >= (enq_ready[0] ? CREDIT_BITS'(8) : CREDIT_BITS'(4));
    end

  always_ff @(posedge core_clk)
    if (reset)
      for (int slice = 0; slice < 8; slice++)
        credit[slice] <= CREDIT_BITS'(FIFO_DEPTH);
    else
      credit <= credit_next;

  always_ff @(posedge core_clk)
    enq_ready <= {4{~reset_early & ~reset & core_ready & (&credit_enough)}};

  // range drops
  assign drop_count = 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);

  top_event_counter u_range_drops (
    .clk   (core_clk),
    .reset (reset),
    .clear (range_drops_clear),
    .count ({1'b0, drop_count}),
    .value (range_drops)
  );

endmodule
