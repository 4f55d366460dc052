module top_occupancy (
  input  logic         core_clk,
  input  logic         reset_early,
  input  logic         core_ready,
  input  logic         scan_en,

  input  logic [7:0]   enq_event_valid,
  input  logic [15:0]  enq_event_port,
  input  logic [111:0] enq_event_bytes,
  input  logic [7:0]   deq_event_valid,
  input  logic [15:0]  deq_event_port,
  input  logic [111:0] deq_event_bytes,
  input  logic [31:0]  poisoned_ports,

  output logic [7:0]   occ_valid,
  input  logic [7:0]   occ_ready,
  output logic [319:0] occ_data
);

  localparam logic [7:0] FAR_SLICES = 8'b1100_1100;

  logic        reset;
  wire  [31:0][13:0] port_packets;
  wire  [31:0][23:0] port_bytes;
  logic [39:0]       lane_word [8];

  always_ff @(posedge core_clk)
    reset <= reset_early;

  // slice events are taken into flops first, since a slice output reaches the spine late in the cycle
  logic [7:0]   enq_valid;
  logic [15:0]  enq_port;
  logic [111:0] enq_bytes;
  logic [7:0]   deq_valid;
  logic [15:0]  deq_port;
  logic [111:0] deq_bytes;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      enq_valid <= '0;
      deq_valid <= '0;
    end else begin
      enq_valid <= enq_event_valid;
      deq_valid <= deq_event_valid;
    end
    enq_port <= enq_event_port;
    enq_bytes <= enq_event_bytes;
    deq_port <= deq_event_port;
    deq_bytes <= deq_event_bytes;
  end

  // per port sums beside each slice
  for (genvar index = 0; index < 32; index++) begin : gen_port
    localparam int SLICE = index / 4;
    localparam int PORT = index % 4;

    logic [13:0] packets;
    logic [23:0] bytes;
    logic        add;
    logic        remove;
    logic [13:0] add_bytes;
    logic [13:0] remove_bytes;
    logic        step_up;
    logic        step_down;

    assign add = enq_valid[SLICE] & (enq_port[2*SLICE +: 2] == 2'(PORT));
    assign remove = deq_valid[SLICE] & (deq_port[2*SLICE +: 2] == 2'(PORT));
    assign add_bytes = add ? enq_bytes[14*SLICE +: 14] : 14'd0;
    assign remove_bytes = remove ? deq_bytes[14*SLICE +: 14] : 14'd0;
    assign step_up = add & ~remove & (packets != '1);
    assign step_down = remove & ~add & (packets != '0);

    always_ff @(posedge core_clk)
      if (reset) begin
        packets <= '0;
        bytes <= '0;
      end else begin
        if (step_up)
          packets <= packets + 1'b1;
        else if (step_down)
          packets <= packets - 1'b1;
        bytes <= bytes + 24'(add_bytes) - 24'(remove_bytes);
      end

    assign port_packets[index] = packets;
    assign port_bytes[index] = bytes;
  end

  // report one port per cycle, all ones in packets while the port is poisoned
  for (genvar slice = 0; slice < 8; slice++) begin : gen_lane
    logic [1:0]  report_port;
    logic [39:0] report;

    always_ff @(posedge core_clk) begin
      if (reset)
        report_port <= '0;
      else
        report_port <= report_port + 1'b1;
      report <= {report_port,
                 poisoned_ports[4*slice + report_port] ? 14'h3fff : port_packets[4*slice + report_port],
                 port_bytes[4*slice + report_port]};
    end

    // east half lanes pass a station at the spine centre
    if (FAR_SLICES[slice]) begin : gen_station
      logic [39:0] station;

      always_ff @(posedge core_clk)
        station <= report;

      assign lane_word[slice] = station;
    end else begin : gen_direct
      assign lane_word[slice] = report;
    end
  end

  // west port registers, a lane holds its word until taken
  always_ff @(posedge core_clk)
    occ_valid <= {8{~reset_early & ~reset & core_ready}};

  // occ_ready reaches only the gate enable, not the 40 data bits
  for (genvar slice = 0; slice < 8; slice++) begin : gen_output
    logic output_clk;

    qm_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (~occ_valid[slice] | occ_ready[slice]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk)
      occ_data[40*slice +: 40] <= lane_word[slice];
  end

endmodule
