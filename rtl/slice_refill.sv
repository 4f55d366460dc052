module slice_refill
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  enqueue_post,
  input  logic [QUEUE_BITS-1:0] enqueue_queue,
  input  logic [INDEX_BITS-1:0] enqueue_index,
  input  logic                  enqueue_post_free,
  input  logic [INDEX_BITS-1:0] enqueue_post_old,
  output logic                  enqueue_room,
  input  logic                  dequeue_post,
  input  logic [QUEUE_BITS-1:0] dequeue_queue,
  input  logic [INDEX_BITS-1:0] dequeue_post_index,
  output logic                  dequeue_room,
  input  logic [QUEUE_SLOTS-1:0] poisoned,

  output logic                  next_read_enable,
  output logic [5:0]            next_read_address,
  input  logic [WORD_BITS-1:0]  next_read_data,
  input  logic                  next_write_enable,
  input  logic [5:0]            next_write_address,
  output logic                  free_valid,
  output logic [INDEX_BITS-1:0] free_index,

  output logic                  seal_valid,
  output logic [QUEUE_BITS-1:0] seal_queue,
  output logic [INDEX_BITS-1:0] seal_index,

  output logic                  descriptor_read_enable,
  output logic [INDEX_BITS-1:0] descriptor_read_index,
  input  logic [WORD_BITS-1:0]  descriptor_read_data_lo,
  input  logic [WORD_BITS-1:0]  descriptor_read_data_hi,
  input  logic [WORD_BITS-1:0]  length_read_data_lo,
  input  logic [WORD_BITS-1:0]  length_read_data_hi,

  output logic                  head_refill_valid,
  output logic [QUEUE_BITS-1:0] head_refill_queue,
  output head_t                 head_refill_state,
  input  logic                  head_refill_accept,
  output logic                  refill_done,
  output logic [QUEUE_BITS-1:0] refill_done_queue,
  output logic [2:0]            refill_done_remaining,

  output logic                  next_poison,
  output logic [QUEUE_BITS-1:0] next_poison_queue,
  output logic                  load_poison,
  output logic [QUEUE_BITS-1:0] load_poison_queue,
  output logic                  next_error_valid,
  output logic                  next_error_double,
  output logic [7:0]            next_error_address,
  output logic                  descriptor_error_valid,
  output logic                  descriptor_error_double,
  output logic                  length_error_valid,
  output logic                  length_error_double,
  output logic [7:0]            descriptor_error_address
);

  // checks start after the first reset, since a random power-up state is not judged
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [QUEUE_BITS-1:0] queue;
    logic                  follow;
    logic                  free_old;
    logic [INDEX_BITS-1:0] index;
    logic [INDEX_BITS-1:0] old;
  } refill_t;

  // posted refills, one FIFO per pipeline
  refill_t [DEPTH-1:0] enqueue_fifo;
  logic [2:0] enqueue_write;
  logic [2:0] enqueue_read;
  logic [3:0] enqueue_count;
  refill_t [DEPTH-1:0] dequeue_fifo;
  logic [2:0] dequeue_write;
  logic [2:0] dequeue_read;
  logic [3:0] dequeue_count;

  logic       take;
  logic       take_dequeue;
  logic       take_enqueue_fifo;
  logic       take_dequeue_fifo;
  logic       prefer_dequeue;
  refill_t    head;

  // five posts can follow the cycle that lowers enq_ready, six after deq_req_ready
  assign enqueue_room = enqueue_count <= 4'(DEPTH - 5);
  assign dequeue_room = dequeue_count <= 4'(DEPTH - 6);

  always_ff @(posedge clk) begin
    if (enqueue_post)
      enqueue_fifo[enqueue_write] <= '{enqueue_queue, 1'b0, enqueue_post_free, enqueue_index, enqueue_post_old};
    if (dequeue_post)
      dequeue_fifo[dequeue_write] <= '{dequeue_queue, 1'b1, 1'b1, dequeue_post_index, dequeue_post_index};
  end

  always_ff @(posedge clk)
    if (rst) begin
      enqueue_write <= '0;
      enqueue_read <= '0;
      enqueue_count <= '0;
      dequeue_write <= '0;
      dequeue_read <= '0;
      dequeue_count <= '0;
      prefer_dequeue <= 1'b0;
    end else begin
      enqueue_write <= enqueue_write + 3'(enqueue_post);
      enqueue_read <= enqueue_read + 3'(take_enqueue_fifo);
      enqueue_count <= enqueue_count + 4'(enqueue_post) - 4'(take_enqueue_fifo);
      dequeue_write <= dequeue_write + 3'(dequeue_post);
      dequeue_read <= dequeue_read + 3'(take_dequeue_fifo);
      dequeue_count <= dequeue_count + 4'(dequeue_post) - 4'(take_dequeue_fifo);
      if (take)
        prefer_dequeue <= ~take_dequeue;
    end

  // stage A: next-pointer read of the FIFO head, round robin between the FIFOs
  logic                  a_valid;
  logic                  b_valid;
  logic                  b_follow;
  logic                  b_free_old;
  logic [INDEX_BITS-1:0] b_old;
  logic                  b_collided;
  logic [QUEUE_BITS-1:0] b_queue;
  logic [INDEX_BITS-1:0] b_index;
  logic                  b_leave;
  logic                  b_reissue;
  logic                  collided;

  assign a_valid = enqueue_count != 0 || dequeue_count != 0;
  assign take_dequeue = dequeue_count != 0 && (prefer_dequeue || enqueue_count == 0);
  assign head = take_dequeue ? dequeue_fifo[dequeue_read] : enqueue_fifo[enqueue_read];
  assign take = a_valid & (~b_valid | b_leave);
  assign take_enqueue_fifo = take & ~take_dequeue;
  assign take_dequeue_fifo = take & take_dequeue;

  // a read that meets a link write to its word returns nothing and is repeated
  assign next_read_enable = b_reissue | (take & head.follow);
  assign next_read_address = b_reissue ? b_index[7:2] : head.index[7:2];
  assign collided = next_write_enable && next_write_address == next_read_address;

  always_ff @(posedge clk)
    if (rst)
      b_valid <= 1'b0;
    else if (take)
      b_valid <= 1'b1;
    else if (b_leave)
      b_valid <= 1'b0;

  always_ff @(posedge clk) begin
    if (take) begin
      b_queue <= head.queue;
      b_follow <= head.follow;
      b_free_old <= head.free_old;
      b_index <= head.index;
      b_old <= head.old;
    end
    b_collided <= collided;
  end

  // stage B: next-pointer field
  // Errors and poison of the field act in stage C, which keeps them off the read path.
  logic [POINTER_DATA_BITS-1:0] pointer;
  logic                         pointer_single;
  logic                         pointer_double;
  logic                         b_data;
  logic                         c_valid;
  logic                         c_accept;
  logic                         c_leave;
  logic                         c_drop;
  logic                         c_free_old;
  logic                         c_single;
  logic                         c_double;
  logic                         c_poisoned;
  logic [QUEUE_BITS-1:0]        c_queue;
  logic [INDEX_BITS-1:0]        c_index;
  logic [INDEX_BITS-1:0]        c_old;

  slice_ecc_decode #(.DATA_BITS(POINTER_DATA_BITS)) u_pointer_decode (
    .codeword     (next_read_data[16*b_index[1:0] +: POINTER_BITS]),
    .data_out     (pointer),
    .error_single (pointer_single),
    .error_double (pointer_double)
  );

  assign b_data = b_valid & (~b_follow | ~b_collided);
  assign b_leave = b_data & c_accept;
  assign b_reissue = b_valid & b_follow & ~b_leave;

  // stage C: seal and free of the old head
  // The seal comes a cycle before the descriptor read, so the last merge write of the run has landed.
  logic       d_valid;
  logic [1:0] d_count;

  // stage D holds two entries, so C moves on by a registered count and no ready runs back
  // through all stages in one cycle
  assign c_drop = c_poisoned | c_double;
  assign c_leave = c_valid & (c_drop | d_count != 2'd2);
  assign c_accept = ~c_valid | c_leave;

  always_ff @(posedge clk)
    if (rst)
      c_valid <= 1'b0;
    else if (c_accept)
      c_valid <= b_leave;

  always_ff @(posedge clk)
    if (c_accept) begin
      c_queue <= b_queue;
      c_free_old <= b_free_old;
      c_index <= b_follow ? pointer : b_index;
      c_old <= b_old;
      c_single <= b_follow & pointer_single;
      c_double <= b_follow & pointer_double;
      c_poisoned <= poisoned[b_queue];
    end

  assign seal_valid = c_valid & ~c_drop;
  assign seal_queue = c_queue;
  assign seal_index = c_index;

  assign free_valid = c_leave & ~c_drop & c_free_old;
  assign free_index = c_old;
  assign next_poison = c_leave & c_double;
  assign next_poison_queue = c_queue;
  assign next_error_valid = c_leave & (c_single | c_double);
  assign next_error_double = c_double;
  assign next_error_address = {2'b0, c_old[7:2]};

  // stage D: descriptor and length-pack read
  logic [1:0][QUEUE_BITS-1:0] d_queues;
  logic [1:0][INDEX_BITS-1:0] d_indexes;
  logic                  d_write;
  logic                  d_read;
  logic                  d_push;
  logic [QUEUE_BITS-1:0] d_queue;
  logic [INDEX_BITS-1:0] d_index;
  logic                  e_valid;
  logic                  e_leave;
  logic [QUEUE_BITS-1:0] e_queue;
  logic [INDEX_BITS-1:0] e_index;
  logic                  d_issue;

  assign d_push = c_leave & ~c_drop;
  assign d_valid = d_count != 2'd0;
  assign d_queue = d_queues[d_read];
  assign d_index = d_indexes[d_read];
  assign d_issue = d_valid & (~e_valid | e_leave);
  assign descriptor_read_enable = d_issue | (e_valid & ~e_leave);
  assign descriptor_read_index = (e_valid & ~e_leave) ? e_index : d_index;

  always_ff @(posedge clk)
    if (rst) begin
      d_count <= '0;
      d_write <= 1'b0;
      d_read <= 1'b0;
    end else begin
      d_count <= d_count + 2'(d_push) - 2'(d_issue);
      d_write <= d_write ^ d_push;
      d_read <= d_read ^ d_issue;
    end

  always_ff @(posedge clk)
    if (d_push) begin
      d_queues[d_write] <= c_queue;
      d_indexes[d_write] <= c_index;
    end

  // stage E: correction and the new head word
  logic [WORD_DATA_BITS-1:0] descriptor_word_read;
  logic [WORD_DATA_BITS-1:0] length_word_read;
  logic                      descriptor_single;
  logic                      descriptor_double;
  logic                      length_single;
  logic                      length_double;
  logic                      f_valid;
  logic                      f_accept;
  logic                      f_leave;
  logic                      f_drop;
  logic [3:0]                f_errors;
  logic                      f_poisoned;
  head_t                     loaded;

  // both macros of a pair are corrected and the select comes last, off the read path
  logic [1:0][WORD_DATA_BITS-1:0] descriptor_corrected;
  logic [1:0][WORD_DATA_BITS-1:0] length_corrected;
  logic [1:0]                     descriptor_singles;
  logic [1:0]                     descriptor_doubles;
  logic [1:0]                     length_singles;
  logic [1:0]                     length_doubles;

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_descriptor_decode_lo (
    .codeword     (descriptor_read_data_lo),
    .data_out     (descriptor_corrected[0]),
    .error_single (descriptor_singles[0]),
    .error_double (descriptor_doubles[0])
  );

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_descriptor_decode_hi (
    .codeword     (descriptor_read_data_hi),
    .data_out     (descriptor_corrected[1]),
    .error_single (descriptor_singles[1]),
    .error_double (descriptor_doubles[1])
  );

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_length_decode_lo (
    .codeword     (length_read_data_lo),
    .data_out     (length_corrected[0]),
    .error_single (length_singles[0]),
    .error_double (length_doubles[0])
  );

  slice_ecc_decode #(.DATA_BITS(WORD_DATA_BITS)) u_length_decode_hi (
    .codeword     (length_read_data_hi),
    .data_out     (length_corrected[1]),
    .error_single (length_singles[1]),
    .error_double (length_doubles[1])
  );

  assign descriptor_word_read = descriptor_corrected[e_index[7]];
  assign length_word_read = length_corrected[e_index[7]];
  assign descriptor_single = descriptor_singles[e_index[7]];
  assign descriptor_double = descriptor_doubles[e_index[7]];
  assign length_single = length_singles[e_index[7]];
  assign length_double = length_doubles[e_index[7]];

  always_comb begin
    loaded.index = e_index;
    loaded.popped = '0;
    loaded.run = run_from_words(descriptor_word_read, length_word_read);
  end

  assign e_leave = e_valid & f_accept;

  always_ff @(posedge clk)
    if (rst)
      e_valid <= 1'b0;
    else if (d_issue)
      e_valid <= 1'b1;
    else if (e_leave)
      e_valid <= 1'b0;

  always_ff @(posedge clk)
    if (d_issue) begin
      e_queue <= d_queue;
      e_index <= d_index;
    end

  // stage F: head-state write in a free slot
  assign f_drop = f_poisoned | f_errors[1] | f_errors[3];
  assign f_leave = f_valid & (f_drop | head_refill_accept);
  assign f_accept = ~f_valid | f_leave;

  always_ff @(posedge clk)
    if (rst)
      f_valid <= 1'b0;
    else if (f_accept)
      f_valid <= e_leave;

  always_ff @(posedge clk)
    if (f_accept) begin
      head_refill_queue <= e_queue;
      head_refill_state <= loaded;
      f_errors <= {length_double, length_single, descriptor_double, descriptor_single};
      f_poisoned <= poisoned[e_queue];
    end

  assign head_refill_valid = f_valid & ~f_drop;
  assign refill_done = head_refill_valid & head_refill_accept;
  assign refill_done_queue = head_refill_queue;
  assign refill_done_remaining = 3'(head_refill_state.run.count) + 3'd1;

  assign load_poison = f_leave & (f_errors[1] | f_errors[3]);
  assign load_poison_queue = head_refill_queue;
  assign descriptor_error_valid = f_leave & (f_errors[0] | f_errors[1]);
  assign descriptor_error_double = f_errors[1];
  assign length_error_valid = f_leave & (f_errors[2] | f_errors[3]);
  assign length_error_double = f_errors[3];
  assign descriptor_error_address = head_refill_state.index;

  always_ff @(posedge clk)
    if (reset_seen && !rst) begin
      assert (!(enqueue_post && enqueue_count == 4'(DEPTH)));
      assert (!(dequeue_post && dequeue_count == 4'(DEPTH)));
    end

endmodule
