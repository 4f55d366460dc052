module slice_queue_state
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  enqueue_open,
  input  logic                                  enqueue_poison,
  input  logic [QUEUE_BITS-1:0]                 enqueue_queue,
  input  logic [INDEX_BITS-1:0]                 enqueue_index,

  input  logic                                  pop_valid,
  input  logic [QUEUE_BITS-1:0]                 pop_queue,
  input  logic                                  exhaust_valid,
  input  logic                                  exhaust_successor,
  input  logic [QUEUE_BITS-1:0]                 exhaust_queue,
  input  logic                                  dequeue_poison,
  input  logic [QUEUE_BITS-1:0]                 dequeue_poison_queue,

  input  logic                                  seal_valid,
  input  logic [QUEUE_BITS-1:0]                 seal_queue,
  input  logic [INDEX_BITS-1:0]                 seal_index,
  input  logic                                  refill_done,
  input  logic [QUEUE_BITS-1:0]                 refill_done_queue,
  input  logic [2:0]                            refill_done_remaining,
  input  logic                                  next_poison,
  input  logic [QUEUE_BITS-1:0]                 next_poison_queue,
  input  logic                                  load_poison,
  input  logic [QUEUE_BITS-1:0]                 load_poison_queue,

  output logic [QUEUE_SLOTS-1:0]                open,
  output logic [QUEUE_SLOTS-1:0]                tail_valid,
  output logic [QUEUE_SLOTS-1:0][INDEX_BITS-1:0] tail_index,
  output logic [QUEUE_SLOTS-1:0]                drained,
  output logic [QUEUE_SLOTS-1:0][2:0]           head_remaining,
  output logic [QUEUE_SLOTS-1:0]                poisoned,

  // updates of this cycle, for pipelines that read the flops a cycle ahead
  output logic [QUEUE_SLOTS-1:0]                seal_clear,
  output logic [QUEUE_SLOTS-1:0]                drain_set,
  output logic [QUEUE_SLOTS-1:0]                poison_set
);

  // checks start after the first reset, since a random power-up state is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue
    if (slot % 16 < QUEUES_PER_PORT) begin : g_used
      logic open_hit;
      logic seal_hit;
      logic drain_hit;
      logic done_hit;
      logic pop_hit;
      logic poison_hit;

      assign open_hit = enqueue_open && enqueue_queue == QUEUE_BITS'(slot);
      assign seal_hit = seal_valid && seal_queue == QUEUE_BITS'(slot) && tail_index[slot] == seal_index;
      assign drain_hit = exhaust_valid && !exhaust_successor && exhaust_queue == QUEUE_BITS'(slot);
      assign done_hit = refill_done && refill_done_queue == QUEUE_BITS'(slot);
      assign pop_hit = pop_valid && pop_queue == QUEUE_BITS'(slot);
      assign poison_hit = (enqueue_poison && enqueue_queue == QUEUE_BITS'(slot))
                          || (dequeue_poison && dequeue_poison_queue == QUEUE_BITS'(slot))
                          || (next_poison && next_poison_queue == QUEUE_BITS'(slot))
                          || (load_poison && load_poison_queue == QUEUE_BITS'(slot));

      // an allocation in the seal cycle opens the new descriptor, so it wins over the seal
      always_ff @(posedge clk)
        if (rst) begin
          open[slot] <= 1'b0;
          tail_valid[slot] <= 1'b0;
          drained[slot] <= 1'b0;
          head_remaining[slot] <= '0;
          poisoned[slot] <= 1'b0;
        end else begin
          if (open_hit)
            open[slot] <= 1'b1;
          else if (seal_hit)
            open[slot] <= 1'b0;

          if (open_hit)
            tail_valid[slot] <= 1'b1;

          if (open_hit)
            drained[slot] <= 1'b0;
          else if (drain_hit)
            drained[slot] <= 1'b1;

          if (done_hit)
            head_remaining[slot] <= refill_done_remaining;
          else if (pop_hit)
            head_remaining[slot] <= head_remaining[slot] - 3'd1;

          if (poison_hit)
            poisoned[slot] <= 1'b1;
        end

      assign seal_clear[slot] = seal_hit;
      assign drain_set[slot] = drain_hit;
      assign poison_set[slot] = poison_hit;

      always_ff @(posedge clk)
        if (open_hit)
          tail_index[slot] <= enqueue_index;

      // one owner of each update
      always_ff @(posedge clk)
        if (reset_seen && !rst) begin
          assert (!(open_hit && drain_hit));
          assert (!(done_hit && pop_hit));
          assert (!(pop_hit && head_remaining[slot] == 3'd0));
        end
    end else begin : g_unused
      assign open[slot] = 1'b0;
      assign tail_valid[slot] = 1'b0;
      assign tail_index[slot] = '0;
      assign drained[slot] = 1'b0;
      assign head_remaining[slot] = '0;
      assign poisoned[slot] = 1'b0;
      assign seal_clear[slot] = 1'b0;
      assign drain_set[slot] = 1'b0;
      assign poison_set[slot] = 1'b0;
    end
  end

endmodule
