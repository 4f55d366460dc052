module slice_enqueue
  import qm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  ready_allowed,

  input  logic                                  enq_valid,
  output logic                                  enq_ready,
  input  logic [44:0]                           enq_data,
  input  logic [TIME_BITS-1:0]                  time_base,

  input  logic [QUEUE_SLOTS-1:0]                open,
  input  logic [QUEUE_SLOTS-1:0]                tail_valid,
  input  logic [QUEUE_SLOTS-1:0][INDEX_BITS-1:0] tail_index,
  input  logic [QUEUE_SLOTS-1:0]                drained,
  input  logic [QUEUE_SLOTS-1:0]                poisoned,
  input  logic [QUEUE_SLOTS-1:0]                seal_clear,
  input  logic [QUEUE_SLOTS-1:0]                drain_set,
  input  logic [QUEUE_SLOTS-1:0]                poison_set,
  input  logic                                  seal_valid,
  input  logic [QUEUE_BITS-1:0]                 seal_queue,
  input  logic [INDEX_BITS-1:0]                 seal_index,

  output logic                                  enqueue_open,
  output logic                                  enqueue_post,
  output logic                                  enqueue_poison,
  output logic [QUEUE_BITS-1:0]                 enqueue_queue,
  output logic [INDEX_BITS-1:0]                 enqueue_index,
  output logic                                  enqueue_post_free,
  output logic [INDEX_BITS-1:0]                 enqueue_post_old,
  input  logic                                  enqueue_room,

  input  logic                                  alloc_available,
  input  logic [INDEX_BITS-1:0]                 alloc_index,
  output logic                                  alloc_take,
  input  logic [8:0]                            free_count,

  output logic                                  tail_read_enable,
  output logic [QUEUE_BITS-1:0]                 tail_read_address,
  input  logic [WORD_BITS-1:0]                  tail_read_data_0,
  input  logic [WORD_BITS-1:0]                  tail_read_data_1,
  output logic                                  tail_write_enable,
  output logic [QUEUE_BITS-1:0]                 tail_write_address,
  output logic [WORD_BITS-1:0]                  tail_write_data_0,
  output logic [WORD_BITS-1:0]                  tail_write_data_1,
  output logic                                  descriptor_write_enable,
  output logic [INDEX_BITS-1:0]                 descriptor_write_index,
  output logic [WORD_BITS-1:0]                  descriptor_write_data,
  output logic [WORD_BITS-1:0]                  length_write_data,
  output logic                                  next_write_enable,
  output logic [5:0]                            next_write_address,
  output logic [WORD_BITS-1:0]                  next_write_data,
  output logic [7:0]                            next_write_byte_mask,

  output logic                                  stored_valid,
  output logic [QUEUE_BITS-1:0]                 stored_queue,
  output logic [13:0]                           stored_bytes,
  output logic                                  poison_drop,
  output logic                                  exhaustion_event,
  output logic                                  error_valid,
  output logic                                  error_double,
  output logic [7:0]                            error_address
);

  // checks start after the first reset, since a random power-up state is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  typedef struct packed {
    logic [COLOR_BITS-1:0]  color;
    logic [LENGTH_BITS-1:0] length;
    logic [PAGE_BITS-1:0]   page;
    logic [QUEUE_BITS-1:0]  queue;
  } packet_t;

  logic    accept;
  logic    e0_valid;
  packet_t e0;
  logic    e1_valid;
  logic    e1_read;
  packet_t e1;
  logic    e2_valid;
  logic    e2_read;
  packet_t e2;

  // open-tail register and the older write entries
  logic                  e3_valid;
  logic [QUEUE_BITS-1:0] e3_queue;
  logic [INDEX_BITS-1:0] e3_index;
  run_t                  e3_run;
  logic                  e3_link;
  logic [INDEX_BITS-1:0] e3_link_old;
  logic                  f1_valid;
  logic [QUEUE_BITS-1:0] f1_queue;
  run_t                  f1_run;
  run_t                  f2_run;

  // input register
  assign accept = enq_valid & enq_ready;

  always_ff @(posedge clk)
    if (rst)
      e0_valid <= 1'b0;
    else
      e0_valid <= accept;

  always_ff @(posedge clk)
    e0 <= enq_data;

  // the tail word is read only where the queue may be open, so no unwritten word is read
  assign tail_read_enable = e0_valid & open[e0.queue];
  assign tail_read_address = e0.queue;

  always_ff @(posedge clk)
    if (rst)
      e1_valid <= 1'b0;
    else
      e1_valid <= e0_valid;

  always_ff @(posedge clk) begin
    e1 <= e0;
    e1_read <= tail_read_enable;
  end

  // tail word correction
  logic [WORD_DATA_BITS-1:0] tail_word_0;
  logic [WORD_DATA_BITS-1:0] tail_word_1;
  logic [1:0]                tail_single;
  logic [1:0]                tail_double;

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_tail_decode_0 (
    .codeword     (tail_read_data_0),
    .data_out     (tail_word_0),
    .error_single (tail_single[0]),
    .error_double (tail_double[0])
  );

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_tail_decode_1 (
    .codeword     (tail_read_data_1),
    .data_out     (tail_word_1),
    .error_single (tail_single[1]),
    .error_double (tail_double[1])
  );

  // forwarding selects, made a cycle ahead of the merge
  logic match_e2;
  logic match_e3;
  logic match_f1;

  assign match_e2 = e2_valid && e2.queue == e1.queue;
  assign match_e3 = e3_valid && e3_queue == e1.queue;
  assign match_f1 = f1_valid && f1_queue == e1.queue;

  logic  select_e3;
  logic  select_f1;
  logic  select_f2;
  logic  select_memory;
  head_t e2_memory;
  logic  e2_single;
  logic  e2_double;

  always_ff @(posedge clk)
    if (rst)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;

  always_ff @(posedge clk) begin
    e2 <= e1;
    e2_read <= e1_read;
    e2_memory <= state_from_words({tail_word_1, tail_word_0});
    e2_single <= |tail_single;
    e2_double <= |tail_double;
    select_e3 <= match_e2;
    select_f1 <= !match_e2 && match_e3;
    select_f2 <= !match_e2 && !match_e3 && match_f1;
    select_memory <= !match_e2 && !match_e3 && !match_f1;
  end

  // source run of the merge
  run_t source;

  assign source = select_e3 ? e3_run
                : select_f1 ? f1_run
                : select_f2 ? f2_run
                : e2_memory.run;

  // per-queue flags, read in E1 with the updates of that cycle, so they are current in E2
  logic                  open_now;
  logic                  tail_valid_now;
  logic [INDEX_BITS-1:0] tail_now;
  logic                  drained_now;
  logic                  poisoned_now;
  logic                  allocate;
  logic                  same_allocate;

  assign same_allocate = match_e2 & allocate;

  always_ff @(posedge clk) begin
    open_now <= same_allocate | (open[e1.queue] & ~seal_clear[e1.queue]);
    tail_valid_now <= same_allocate | tail_valid[e1.queue];
    tail_now <= same_allocate ? alloc_index : tail_index[e1.queue];
    drained_now <= ~same_allocate & (drained[e1.queue] | drain_set[e1.queue]);
    poisoned_now <= poisoned[e1.queue] | poison_set[e1.queue];
  end

  // merge compare
  logic page_equal;
  logic run_full;
  logic seal_hit;
  logic merge_match;

  // each source is compared on its own, so the select follows the compare
  assign page_equal = (select_e3 & (e3_run.page == e2.page))
                      | (select_f1 & (f1_run.page == e2.page))
                      | (select_f2 & (f2_run.page == e2.page))
                      | (select_memory & (e2_memory.run.page == e2.page));
  assign run_full = source.count == 2'(RUN_PACKETS - 1);
  assign seal_hit = seal_valid && seal_queue == e2.queue && seal_index == tail_now;
  assign merge_match = page_equal & ~run_full & open_now & ~seal_hit;

  // decision
  logic memory_used;
  logic drop;
  logic store;
  run_t merged;
  run_t fresh;
  run_t next_run;

  assign memory_used = e2_valid & select_memory & open_now;
  assign drop = e2_valid & (poisoned_now | (memory_used & e2_double));
  assign store = e2_valid & ~drop;
  assign allocate = store & ~merge_match;

  always_comb begin
    merged = source;
    merged.count = source.count + 2'd1;
    for (int k = 0; k < RUN_PACKETS; k++)
      if (2'(k) == merged.count)
        merged.lengths[k] = e2.length;
  end

  always_comb begin
    fresh = '0;
    fresh.page = e2.page;
    fresh.color = e2.color;
    fresh.timestamp = time_base;
    fresh.lengths[0] = e2.length;
  end

  assign next_run = merge_match ? merged : fresh;

  // allocation, link and refill post
  assign alloc_take = allocate;
  assign enqueue_open = allocate;
  assign enqueue_queue = e2.queue;
  assign enqueue_index = alloc_index;
  assign enqueue_poison = memory_used & e2_double & ~poisoned_now;
  assign enqueue_post = allocate & (~tail_valid_now | drained_now);
  assign enqueue_post_free = tail_valid_now;
  assign enqueue_post_old = tail_now;

  // events
  assign stored_valid = store;
  assign stored_queue = e2.queue;
  assign stored_bytes = e2.length;
  assign poison_drop = drop;
  assign error_valid = memory_used & (e2_single | e2_double);
  assign error_double = e2_double;
  assign error_address = {2'b0, e2.queue};

  // write register
  always_ff @(posedge clk)
    if (rst) begin
      e3_valid <= 1'b0;
      f1_valid <= 1'b0;
    end else begin
      e3_valid <= store;
      f1_valid <= e3_valid;
    end

  always_ff @(posedge clk) begin
    e3_queue <= e2.queue;
    e3_index <= merge_match ? tail_now : alloc_index;
    e3_run <= next_run;
    e3_link <= allocate & tail_valid_now;
    e3_link_old <= tail_now;
    f1_queue <= e3_queue;
    f1_run <= e3_run;
    f2_run <= f1_run;
  end

  // write-through of the open run
  head_t                       tail_state;
  logic [2*WORD_DATA_BITS-1:0] tail_words;
  logic [WORD_BITS-1:0]        descriptor_code;
  logic [WORD_BITS-1:0]        length_code;
  logic [POINTER_BITS-1:0]     pointer_code;

  always_comb begin
    tail_state.index = e3_index;
    tail_state.popped = '0;
    tail_state.run = e3_run;
  end

  assign tail_words = state_words(tail_state);

  slice_ecc_encode #(.DATA_BITS(WORD_DATA_BITS)) u_tail_encode_0 (
    .data_in  (tail_words[WORD_DATA_BITS-1:0]),
    .codeword (tail_write_data_0)
  );

  slice_ecc_encode #(.DATA_BITS(WORD_DATA_BITS)) u_tail_encode_1 (
    .data_in  (tail_words[2*WORD_DATA_BITS-1:WORD_DATA_BITS]),
    .codeword (tail_write_data_1)
  );

  slice_ecc_encode #(.DATA_BITS(WORD_DATA_BITS)) u_descriptor_encode (
    .data_in  (descriptor_word(e3_run)),
    .codeword (descriptor_code)
  );

  slice_ecc_encode #(.DATA_BITS(WORD_DATA_BITS)) u_length_encode (
    .data_in  (length_word(e3_run)),
    .codeword (length_code)
  );

  slice_ecc_encode #(.DATA_BITS(POINTER_DATA_BITS)) u_pointer_encode (
    .data_in  (e3_index),
    .codeword (pointer_code)
  );

  assign tail_write_enable = e3_valid;
  assign tail_write_address = e3_queue;
  assign descriptor_write_enable = e3_valid;
  assign descriptor_write_index = e3_index;
  assign descriptor_write_data = descriptor_code;
  assign length_write_data = length_code;

  // link, written alone by byte mask
  assign next_write_enable = e3_valid & e3_link;
  assign next_write_address = e3_link_old[7:2];
  assign next_write_data = {4{3'b0, pointer_code}};
  assign next_write_byte_mask = 8'b11 << (2 * e3_link_old[1:0]);

  // descriptor stop: five free after every enqueue in flight. The accepted enqueue itself is
  // counted, not the open ready, so that the ready does not fall and rise with no input.
  localparam int DESCRIPTOR_RESERVE = 5;

  logic [2:0] in_flight;
  logic       descriptors_ok;

  assign in_flight = 3'(e0_valid) + 3'(e1_valid) + 3'(e2_valid) + 3'(accept);
  assign descriptors_ok = free_count >= 9'(in_flight) + 9'(DESCRIPTOR_RESERVE);
  assign exhaustion_event = enq_ready & ready_allowed & ~descriptors_ok;

  always_ff @(posedge clk)
    if (rst)
      enq_ready <= 1'b0;
    else
      enq_ready <= ready_allowed & descriptors_ok & enqueue_room;

  always_ff @(posedge clk)
    if (reset_seen && !rst) begin
      assert (!e2_valid || open_now == open[e2.queue]);
      assert (!e2_valid || tail_valid_now == tail_valid[e2.queue]);
      assert (!e2_valid || !tail_valid_now || tail_now == tail_index[e2.queue]);
      assert (!e2_valid || drained_now == drained[e2.queue]);
      assert (!e2_valid || poisoned_now == poisoned[e2.queue]);
      assert (!allocate || alloc_available);
      assert (!memory_used || e2_read);
    end

endmodule
