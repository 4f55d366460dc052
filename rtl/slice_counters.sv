module slice_counters
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enq_valid,
  input  logic [5:0]  enq_queue,
  input  logic [13:0] enq_bytes,
  input  logic        deq_valid,
  input  logic [5:0]  deq_queue,
  input  logic [13:0] deq_bytes,
  input  logic [5:0]  read_queue,
  output logic [10:0] read_packets,
  output logic [23:0] read_bytes,
  input  logic        scan_en
);
  logic        enq_valid_q;
  logic [5:0]  enq_queue_q;
  logic [13:0] enq_bytes_q;
  logic        deq_valid_q;
  logic [5:0]  deq_queue_q;
  logic [13:0] deq_bytes_q;

  // event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid_q <= 1'b0;
      deq_valid_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_valid;
      deq_valid_q <= deq_valid;
    end
    enq_queue_q <= enq_queue;
    enq_bytes_q <= enq_bytes;
    deq_queue_q <= deq_queue;
    deq_bytes_q <= deq_bytes;
  end

  wire [63:0][10:0] packets;
  wire [63:0][23:0] bytes;
  logic        same_queue;
  logic [10:0] enq_packets_next;
  logic [23:0] enq_bytes_next;
  logic [10:0] deq_packets_next;
  logic [23:0] deq_bytes_next;

  // one update per port, both folded into the enqueue result when they meet
  assign same_queue = deq_valid_q && deq_queue_q == enq_queue_q;
  assign enq_packets_next = packets[enq_queue_q] + 11'd1 - 11'(same_queue);
  assign enq_bytes_next = bytes[enq_queue_q] + 24'(enq_bytes_q) - (same_queue ? 24'(deq_bytes_q) : 24'd0);
  assign deq_packets_next = packets[deq_queue_q] - 11'd1;
  assign deq_bytes_next = bytes[deq_queue_q] - 24'(deq_bytes_q);

  // counter flops, one clock gate per queue
  for (genvar slot = 0; slot < 64; slot++) begin : g_queue
    if (slot % 16 < QUEUES_PER_PORT) begin : g_used
      logic        enq_hit;
      logic        deq_hit;
      logic        update_clk;
      logic [10:0] count_packets;
      logic [23:0] count_bytes;

      assign enq_hit = enq_valid_q && enq_queue_q == 6'(slot);
      assign deq_hit = deq_valid_q && deq_queue_q == 6'(slot);

      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | enq_hit | deq_hit),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
      );

      always_ff @(posedge update_clk)
        if (rst) begin
          count_packets <= '0;
          count_bytes <= '0;
        end else if (enq_hit) begin
          count_packets <= enq_packets_next;
          count_bytes <= enq_bytes_next;
        end else begin
          count_packets <= deq_packets_next;
          count_bytes <= deq_bytes_next;
        end

      assign packets[slot] = count_packets;
      assign bytes[slot] = count_bytes;
    end else begin : g_unused
      assign packets[slot] = '0;
      assign bytes[slot] = '0;
    end
  end

  // register read port
  always_ff @(posedge clk) begin
    read_packets <= packets[read_queue];
    read_bytes <= bytes[read_queue];
  end
endmodule
