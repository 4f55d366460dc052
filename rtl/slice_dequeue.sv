module slice_dequeue
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  ready_allowed,

  input  logic                                  deq_req_valid,
  output logic                                  deq_req_ready,
  input  logic [QUEUE_BITS-1:0]                 deq_req_queue,
  output logic                                  deq_rsp_valid,
  output logic [39:0]                           deq_rsp_data,
  input  logic [TIME_BITS-1:0]                  time_base,
  input  logic [79:0]                           thresholds,

  input  logic [QUEUE_SLOTS-1:0][2:0]           head_remaining,
  input  logic [QUEUE_SLOTS-1:0]                tail_valid,
  input  logic [QUEUE_SLOTS-1:0]                drained,
  input  logic [QUEUE_SLOTS-1:0]                poisoned,
  input  logic [QUEUE_SLOTS-1:0]                poison_set,
  input  logic [QUEUE_SLOTS-1:0][INDEX_BITS-1:0] tail_index,
  input  logic                                  enqueue_open,
  input  logic [QUEUE_BITS-1:0]                 enqueue_queue,
  input  logic [INDEX_BITS-1:0]                 enqueue_index,

  output logic                                  pop_valid,
  output logic [QUEUE_BITS-1:0]                 pop_queue,
  output logic                                  exhaust_valid,
  output logic                                  exhaust_successor,
  output logic [QUEUE_BITS-1:0]                 exhaust_queue,
  output logic [INDEX_BITS-1:0]                 exhaust_index,
  output logic                                  dequeue_poison,
  output logic [QUEUE_BITS-1:0]                 dequeue_poison_queue,
  input  logic                                  dequeue_room,

  input  logic                                  head_refill_valid,
  input  logic [QUEUE_BITS-1:0]                 head_refill_queue,
  input  head_t                                 head_refill_state,
  output logic                                  head_refill_accept,

  output logic                                  head_read_enable,
  output logic [QUEUE_BITS-1:0]                 head_read_address,
  input  logic [WORD_BITS-1:0]                  head_read_data_0,
  input  logic [WORD_BITS-1:0]                  head_read_data_1,
  output logic                                  head_write_enable,
  output logic [QUEUE_BITS-1:0]                 head_write_address,
  output logic [WORD_BITS-1:0]                  head_write_data_0,
  output logic [WORD_BITS-1:0]                  head_write_data_1,

  output logic                                  sent_valid,
  output logic [QUEUE_BITS-1:0]                 sent_queue,
  output logic [13:0]                           sent_bytes,
  output logic                                  error_valid,
  output logic                                  error_double,
  output logic [7:0]                            error_address
);

  // checks start after the first reset, since a random power-up state is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  logic                  accept;
  logic                  skid_valid;
  logic [QUEUE_BITS-1:0] skid_queue;
  logic                  d0_valid;
  logic [QUEUE_BITS-1:0] d0_queue;

  logic                  d1_valid;
  logic                  d1_pop;
  logic                  d1_exhausting;
  logic [QUEUE_BITS-1:0] d1_queue;
  logic                  select_d2;
  logic                  select_f1;

  // head run register
  logic                  d2_valid;
  logic                  d2_pop;
  logic                  d2_exhausting;
  logic                  d2_bad;
  logic [QUEUE_BITS-1:0] d2_queue;
  logic [1:0]            d2_slot;
  head_t                 d2_head;

  head_t                 f1_head;

  logic split_write;

  // request decision
  logic in_range;
  logic pop;
  logic hold;
  logic advance;
  logic d0_free;
  logic skid_next;

  assign accept = deq_req_valid & deq_req_ready;
  assign in_range = queue_in_range(d0_queue);
  assign pop = d0_valid & in_range & ~poisoned[d0_queue] & (head_remaining[d0_queue] != 3'd0);
  assign hold = d0_valid & in_range & ~poisoned[d0_queue] & (head_remaining[d0_queue] == 3'd0)
                & tail_valid[d0_queue] & ~drained[d0_queue];
  assign advance = d0_valid & ~hold;
  assign d0_free = ~d0_valid | advance;
  assign skid_next = skid_valid ? ~d0_free : accept & ~d0_free;

  assign pop_valid = pop;
  assign pop_queue = d0_queue;
  assign head_read_enable = pop;
  assign head_read_address = d0_queue;

  // input register and skid entry
  always_ff @(posedge clk)
    if (rst) begin
      d0_valid <= 1'b0;
      skid_valid <= 1'b0;
      deq_req_ready <= 1'b0;
    end else begin
      if (d0_free)
        d0_valid <= skid_valid | accept;
      skid_valid <= skid_next;
      deq_req_ready <= ready_allowed & ~skid_next & dequeue_room;
    end

  always_ff @(posedge clk) begin
    if (d0_free)
      d0_queue <= skid_valid ? skid_queue : deq_req_queue;
    if (accept && !d0_free)
      skid_queue <= deq_req_queue;
  end

  // forwarding selects, made in the read stage
  always_ff @(posedge clk)
    if (rst)
      d1_valid <= 1'b0;
    else
      d1_valid <= advance;

  always_ff @(posedge clk) begin
    d1_pop <= pop;
    d1_exhausting <= head_remaining[d0_queue] == 3'd1;
    d1_queue <= d0_queue;
    select_d2 <= d1_valid && d1_pop && !d1_exhausting && d1_queue == d0_queue;
    select_f1 <= !(d1_valid && d1_pop && !d1_exhausting && d1_queue == d0_queue)
                 && split_write && d2_queue == d0_queue;
  end

  // head word correction
  logic [WORD_DATA_BITS-1:0] head_word_0;
  logic [WORD_DATA_BITS-1:0] head_word_1;
  logic [1:0]                head_single;
  logic [1:0]                head_double;

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_head_decode_0 (
    .codeword     (head_read_data_0),
    .data_out     (head_word_0),
    .error_single (head_single[0]),
    .error_double (head_double[0])
  );

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_head_decode_1 (
    .codeword     (head_read_data_1),
    .data_out     (head_word_1),
    .error_single (head_single[1]),
    .error_double (head_double[1])
  );

  // pop
  head_t source;
  head_t popped;
  logic  memory_used;

  assign source = select_d2 ? d2_head
                : select_f1 ? f1_head
                : state_from_words({head_word_1, head_word_0});

  always_comb begin
    popped = source;
    popped.popped = source.popped + 2'd1;
  end

  assign memory_used = d1_valid & d1_pop & ~select_d2 & ~select_f1;
  assign error_valid = memory_used & ((|head_single) | (|head_double));
  assign error_double = |head_double;
  assign error_address = {2'b0, d1_queue};

  always_ff @(posedge clk)
    if (rst)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;

  always_ff @(posedge clk) begin
    d2_pop <= d1_pop;
    d2_exhausting <= d1_exhausting;
    d2_bad <= memory_used & (|head_double);
    d2_queue <= d1_queue;
    d2_slot <= source.popped;
    d2_head <= popped;
  end

  // an uncorrectable head word poisons its queue from D2, off the read path
  assign dequeue_poison = d2_valid & d2_bad;
  assign dequeue_poison_queue = d2_queue;

  // poison and tail of the queue, read in D1 with the updates of that cycle
  logic                  d2_poisoned;
  logic [INDEX_BITS-1:0] d2_tail;

  always_ff @(posedge clk) begin
    d2_poisoned <= poisoned[d1_queue] | poison_set[d1_queue];
    d2_tail <= (enqueue_open && enqueue_queue == d1_queue) ? enqueue_index : tail_index[d1_queue];
  end

  // response
  logic                   answer;
  logic [LENGTH_BITS-1:0] length;
  logic [TIME_BITS-1:0]   delay;
  logic [TIME_BITS-1:0]   threshold;
  logic                   mark;

  assign answer = d2_valid & d2_pop & ~d2_bad & ~d2_poisoned;
  assign length = d2_head.run.lengths[d2_slot];
  assign delay = time_base - d2_head.run.timestamp;
  assign threshold = thresholds[20*d2_queue[5:4] +: 20];
  assign mark = delay > threshold;

  always_ff @(posedge clk)
    if (rst)
      deq_rsp_valid <= 1'b0;
    else
      deq_rsp_valid <= d2_valid;

  always_ff @(posedge clk)
    if (answer)
      deq_rsp_data <= {mark, d2_head.run.color, length, d2_head.run.page};
    else
      deq_rsp_data <= '0;

  assign sent_valid = answer;
  assign sent_queue = d2_queue;
  assign sent_bytes = length;

  // exhausted head: a descriptor allocated for the queue in this cycle counts as successor
  logic successor;

  assign successor = d2_head.index != d2_tail | (enqueue_open & enqueue_queue == d2_queue);
  assign exhaust_valid = answer & d2_exhausting;
  assign exhaust_successor = successor;
  assign exhaust_queue = d2_queue;
  assign exhaust_index = d2_head.index;

  // one head-state write a cycle: the split, else a waiting refill
  head_t                       write_state;
  logic [2*WORD_DATA_BITS-1:0] write_words;

  assign split_write = answer & ~d2_exhausting;
  assign head_refill_accept = ~split_write;
  assign head_write_enable = split_write | head_refill_valid;
  assign head_write_address = split_write ? d2_queue : head_refill_queue;
  assign write_state = split_write ? d2_head : head_refill_state;
  assign write_words = state_words(write_state);

  slice_ecc_encode #(.DATA_BITS(WORD_DATA_BITS)) u_head_encode_0 (
    .data_in  (write_words[WORD_DATA_BITS-1:0]),
    .codeword (head_write_data_0)
  );

  slice_ecc_encode #(.DATA_BITS(WORD_DATA_BITS)) u_head_encode_1 (
    .data_in  (write_words[2*WORD_DATA_BITS-1:WORD_DATA_BITS]),
    .codeword (head_write_data_1)
  );

  always_ff @(posedge clk)
    f1_head <= d2_head;

  always_ff @(posedge clk)
    if (reset_seen && !rst) begin
      assert (!(accept && skid_valid));
      assert (!d2_valid || d2_poisoned == poisoned[d2_queue]);
      assert (!(d2_valid && d2_pop && !d2_poisoned) || d2_tail == tail_index[d2_queue]);
      assert (!(d2_valid && d2_pop && !d2_bad && d2_head.popped == 2'd0 && !d2_exhausting));
      assert (!(answer && d2_exhausting && d2_slot != d2_head.run.count));
    end

endmodule
