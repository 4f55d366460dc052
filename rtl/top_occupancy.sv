module top_occupancy (
  input  logic         core_clk,
  input  logic         reset_early,
  input  logic         core_ready,
  input  logic         scan_en,

  input  logic [31:0]   written,
  input  logic [1439:0] written_data,
  input  logic [7:0]   drop_event_valid,
  input  logic [15:0]  drop_event_port,
  input  logic [111:0] drop_event_bytes,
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
  logic [39:0] lane_word [8];

  always_ff @(posedge core_clk)
    reset <= reset_early;

  // Per port sums beside each slice. An enqueue counts from its write into the skid fifo, so a wait in the
  // fifo does not delay it, and an answered packet or an enqueue that a poisoned queue drops leaves when
  // the slice reports it. The reports are taken into flops first, since a slice output reaches the spine
  // late in the cycle. The fifo writes are read back from the fifo's entries, a cycle after the write, so
  // that they need no registers of their own and the top's flops stay within its 32 scan chains of 500.
  for (genvar slice = 0; slice < 8; slice++) begin : gen_lane
    localparam bit FAR = FAR_SLICES[slice];

    logic [179:0]    write_data;
    logic [3:0]      write_valid;
    logic            drop_valid;
    logic [1:0]      drop_port;
    logic [13:0]     drop_bytes;
    logic            deq_valid;
    logic [1:0]      deq_port;
    logic [13:0]     deq_bytes;
    wire [3:0][13:0] port_packets;
    wire [3:0][23:0] port_bytes;

    assign write_valid = written[4*slice +: 4];
    assign write_data = written_data[180*slice +: 180];

    always_ff @(posedge core_clk) begin
      if (reset) begin
        drop_valid <= 1'b0;
        deq_valid <= 1'b0;
      end else begin
        drop_valid <= drop_event_valid[slice];
        deq_valid <= deq_event_valid[slice];
      end
      drop_port <= drop_event_port[2*slice +: 2];
      drop_bytes <= drop_event_bytes[14*slice +: 14];
      deq_port <= deq_event_port[2*slice +: 2];
      deq_bytes <= deq_event_bytes[14*slice +: 14];
    end

    for (genvar port = 0; port < 4; port++) begin : gen_port
      logic [3:0]  hit;
      logic [13:0] lane_add [4];
      logic [2:0]  added_packets;
      logic [15:0] added_bytes;
      logic        drop;
      logic        answer;
      logic [1:0]  removed_packets;
      logic [14:0] removed_bytes;
      logic [16:0] delta;
      logic [12:0] low_sum;
      logic [13:0] packets;
      logic [11:0] bytes_low;
      logic [11:0] bytes_high;
      logic        carry;

      // fifo writes of this port
      always_comb
        for (int lane = 0; lane < 4; lane++) begin
          hit[lane] = write_valid[lane] & (write_data[45*lane + 4 +: 2] == 2'(port));
          lane_add[lane] = hit[lane] ? write_data[45*lane + 29 +: 14] : 14'd0;
        end

      assign added_packets = 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);
      assign added_bytes = (16'(lane_add[0]) + 16'(lane_add[1])) + (16'(lane_add[2]) + 16'(lane_add[3]));

      assign drop = drop_valid & (drop_port == 2'(port));
      assign answer = deq_valid & (deq_port == 2'(port));
      assign removed_packets = 2'(drop) + 2'(answer);
      assign removed_bytes = (drop ? 15'(drop_bytes) : 15'd0) + (answer ? 15'(deq_bytes) : 15'd0);

      // The byte sum is kept in two halves, and the carry out of the low half enters the high half a cycle
      // later, so that no carry runs through all 24 bits in the cycle of the additions. The reported sum
      // takes the pending carry in.
      assign delta = 17'(added_bytes) - 17'(removed_bytes);
      assign low_sum = {1'b0, bytes_low} + {1'b0, delta[11:0]};

      always_ff @(posedge core_clk)
        if (reset) begin
          packets <= '0;
          bytes_low <= '0;
          bytes_high <= '0;
          carry <= 1'b0;
        end else begin
          packets <= packets + 14'(added_packets) - 14'(removed_packets);
          bytes_low <= low_sum[11:0];
          carry <= low_sum[12];
          bytes_high <= bytes_high + {{7{delta[16]}}, delta[16:12]} + 12'(carry);
        end

      assign port_packets[port] = packets;
      assign port_bytes[port] = {bytes_high + 12'(carry), bytes_low};
    end

    // Report one port a cycle, in turn. An answer leaves the report a cycle before it leaves the sums, so that
    // a lane that gives a kept word of the port still drops it within its bound.
    logic [1:0]  report_port;
    logic        report_answer;
    logic [13:0] report_packets;
    logic [23:0] report_bytes;
    logic [39:0] report;

    always_ff @(posedge core_clk)
      if (reset)
        report_port <= '0;
      else
        report_port <= report_port + 1'b1;

    assign report_answer = deq_valid & (deq_port == report_port);
    assign report_packets = port_packets[report_port] - 14'(report_answer);
    assign report_bytes = port_bytes[report_port] - (report_answer ? 24'(deq_bytes) : 24'd0);

    // all ones in packets while the port has a poisoned queue
    always_ff @(posedge core_clk)
      report <= {report_port, poisoned_ports[4*slice + report_port] ? 14'h3fff : report_packets, report_bytes};

    // east half lanes pass a station at the spine centre
    if (FAR) begin : gen_station
      logic [39:0] station;

      always_ff @(posedge core_clk)
        station <= report;

      assign lane_word[slice] = station;
    end else begin : gen_direct
      assign lane_word[slice] = report;
    end
  end

  // west port registers
  always_ff @(posedge core_clk)
    occ_valid <= {8{~reset_early & ~reset & core_ready}};

  // Each lane loads the word of the next port in turn at every transfer, so the rotation follows the
  // transfers and not the cycles. It takes the arriving word when that is of the port due, and otherwise
  // the last word of that port to arrive, kept in one register a port and at most three cycles old, since
  // the ports arrive in a fixed turn. occ_ready reaches only the gate enables, not the 40 data bits.
  for (genvar slice = 0; slice < 8; slice++) begin : gen_output
    logic             output_clk;
    logic [1:0]       held_port;
    logic [1:0]       next_port;
    logic [1:0]       arriving_port;
    wire [3:0][37:0]  kept;

    assign arriving_port = lane_word[slice][39:38];
    assign held_port = occ_data[40*slice + 38 +: 2];
    assign next_port = held_port + 1'b1;

    for (genvar port = 0; port < 4; port++) begin : gen_kept
      logic        kept_clk;
      logic [37:0] word;

      qm_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (arriving_port == 2'(port)),
        .test_enable (scan_en),
        .gated_clk   (kept_clk)
      );

      always_ff @(posedge kept_clk)
        word <= lane_word[slice][37:0];

      assign kept[port] = word;
    end

    qm_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (~occ_valid[slice] | occ_ready[slice]),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      occ_data[40*slice + 38 +: 2] <= reset ? 2'd3 : next_port;
      occ_data[40*slice +: 38] <= arriving_port == next_port ? lane_word[slice][37:0] : kept[next_port];
    end
  end

endmodule
