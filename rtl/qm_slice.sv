module qm_slice
  import qm_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        rst_done,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [44:0] enq_data,

  input  logic        deq_req_valid,
  output logic        deq_req_ready,
  input  logic [5:0]  deq_req_queue,
  output logic        deq_rsp_valid,
  output logic [39:0] deq_rsp_data,

  output logic        occ_enq_valid,
  output logic [1:0]  occ_enq_port,
  output logic [13:0] occ_enq_bytes,
  output logic        occ_deq_valid,
  output logic [1:0]  occ_deq_port,
  output logic [13:0] occ_deq_bytes,
  output logic [3:0]  poisoned_ports,

  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [9:0]  reg_req_address,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,

  input  logic        ecc_inject_valid,
  input  logic [2:0]  ecc_inject_memory,
  input  logic        ecc_inject_double,
  output logic        ecc_event_valid,
  output logic        ecc_event_uncorrectable,
  output logic [2:0]  ecc_event_memory,
  output logic [7:0]  ecc_event_address,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic clk;
  assign clk = core_clk;

  // reset pipeline
  logic rst_sample;
  logic rst;
  logic ready_allowed;

  always_ff @(posedge clk) begin
    rst_sample <= rst_n;
    rst <= ~rst_sample;
    rst_done <= rst_sample & ~rst;
  end

  assign ready_allowed = rst_sample & ~rst;

  // time base, one step every 16 cycles
  logic [3:0]           time_prescale;
  logic [TIME_BITS-1:0] time_base;

  always_ff @(posedge clk)
    if (rst) begin
      time_prescale <= '0;
      time_base <= '0;
    end else begin
      time_prescale <= time_prescale + 4'd1;
      if (time_prescale == 4'd15)
        time_base <= time_base + 1'b1;
    end

  // per-queue state
  logic [QUEUE_SLOTS-1:0]                 open;
  logic [QUEUE_SLOTS-1:0]                 tail_valid;
  logic [QUEUE_SLOTS-1:0][INDEX_BITS-1:0] tail_index;
  logic [QUEUE_SLOTS-1:0]                 drained;
  logic [QUEUE_SLOTS-1:0][2:0]            head_remaining;
  logic [QUEUE_SLOTS-1:0]                 poisoned;
  logic [QUEUE_SLOTS-1:0]                 seal_clear;
  logic [QUEUE_SLOTS-1:0]                 drain_set;
  logic [QUEUE_SLOTS-1:0]                 poison_set;

  logic                  enqueue_open;
  logic                  enqueue_post;
  logic                  enqueue_poison;
  logic [QUEUE_BITS-1:0] enqueue_queue;
  logic [INDEX_BITS-1:0] enqueue_index;
  logic                  enqueue_post_free;
  logic [INDEX_BITS-1:0] enqueue_post_old;
  logic                  enqueue_room;

  logic                  pop_valid;
  logic [QUEUE_BITS-1:0] pop_queue;
  logic                  exhaust_valid;
  logic                  exhaust_successor;
  logic [QUEUE_BITS-1:0] exhaust_queue;
  logic [INDEX_BITS-1:0] exhaust_index;
  logic                  dequeue_poison;
  logic [QUEUE_BITS-1:0] dequeue_poison_queue;
  logic                  dequeue_room;

  logic                  seal_valid;
  logic [QUEUE_BITS-1:0] seal_queue;
  logic [INDEX_BITS-1:0] seal_index;
  logic                  refill_done;
  logic [QUEUE_BITS-1:0] refill_done_queue;
  logic [2:0]            refill_done_remaining;
  logic                  next_poison;
  logic [QUEUE_BITS-1:0] next_poison_queue;
  logic                  load_poison;
  logic [QUEUE_BITS-1:0] load_poison_queue;

  slice_queue_state u_queue_state (
    .clk                   (clk),
    .rst                   (rst),
    .enqueue_open          (enqueue_open),
    .enqueue_poison        (enqueue_poison),
    .enqueue_queue         (enqueue_queue),
    .enqueue_index         (enqueue_index),
    .pop_valid             (pop_valid),
    .pop_queue             (pop_queue),
    .exhaust_valid         (exhaust_valid),
    .exhaust_successor     (exhaust_successor),
    .exhaust_queue         (exhaust_queue),
    .dequeue_poison        (dequeue_poison),
    .dequeue_poison_queue  (dequeue_poison_queue),
    .seal_valid            (seal_valid),
    .seal_queue            (seal_queue),
    .seal_index            (seal_index),
    .refill_done           (refill_done),
    .refill_done_queue     (refill_done_queue),
    .refill_done_remaining (refill_done_remaining),
    .next_poison           (next_poison),
    .next_poison_queue     (next_poison_queue),
    .load_poison           (load_poison),
    .load_poison_queue     (load_poison_queue),
    .open                  (open),
    .tail_valid            (tail_valid),
    .tail_index            (tail_index),
    .drained               (drained),
    .head_remaining        (head_remaining),
    .poisoned              (poisoned),
    .seal_clear            (seal_clear),
    .drain_set             (drain_set),
    .poison_set            (poison_set)
  );

  // free list
  logic                  alloc_available;
  logic [INDEX_BITS-1:0] alloc_index;
  logic                  alloc_take;
  logic                  free_valid;
  logic [INDEX_BITS-1:0] free_index;
  logic [8:0]            free_count;

  slice_free_list u_free_list (
    .clk             (clk),
    .rst             (rst),
    .alloc_available (alloc_available),
    .alloc_index     (alloc_index),
    .alloc_take      (alloc_take),
    .free_valid      (free_valid),
    .free_index      (free_index),
    .free_count      (free_count)
  );

  // memory ports
  logic                  tail_read_enable;
  logic [QUEUE_BITS-1:0] tail_read_address;
  logic [WORD_BITS-1:0]  tail_read_data_0;
  logic [WORD_BITS-1:0]  tail_read_data_1;
  logic                  tail_write_enable;
  logic [QUEUE_BITS-1:0] tail_write_address;
  logic [WORD_BITS-1:0]  tail_write_data_0;
  logic [WORD_BITS-1:0]  tail_write_data_1;

  logic                  head_read_enable;
  logic [QUEUE_BITS-1:0] head_read_address;
  logic [WORD_BITS-1:0]  head_read_data_0;
  logic [WORD_BITS-1:0]  head_read_data_1;
  logic                  head_write_enable;
  logic [QUEUE_BITS-1:0] head_write_address;
  logic [WORD_BITS-1:0]  head_write_data_0;
  logic [WORD_BITS-1:0]  head_write_data_1;

  logic                  descriptor_write_enable;
  logic [INDEX_BITS-1:0] descriptor_write_index;
  logic [WORD_BITS-1:0]  descriptor_write_data;
  logic [WORD_BITS-1:0]  length_write_data;
  logic                  descriptor_read_enable;
  logic [INDEX_BITS-1:0] descriptor_read_index;
  logic [WORD_BITS-1:0]  descriptor_read_data_lo;
  logic [WORD_BITS-1:0]  descriptor_read_data_hi;
  logic [WORD_BITS-1:0]  length_read_data_lo;
  logic [WORD_BITS-1:0]  length_read_data_hi;

  logic                  next_write_enable;
  logic [5:0]            next_write_address;
  logic [WORD_BITS-1:0]  next_write_data;
  logic [7:0]            next_write_byte_mask;
  logic                  next_read_enable;
  logic [5:0]            next_read_address;
  logic [WORD_BITS-1:0]  next_read_data;

  logic                  head_refill_valid;
  logic [QUEUE_BITS-1:0] head_refill_queue;
  head_t                 head_refill_state;
  logic                  head_refill_accept;

  // enqueue pipeline
  logic                  enqueue_stored;
  logic [QUEUE_BITS-1:0] enqueue_stored_queue;
  logic [13:0]           enqueue_stored_bytes;
  logic                  poison_drop;
  logic                  exhaustion_event;
  logic                  tail_error_valid;
  logic                  tail_error_double;
  logic [7:0]            tail_error_address;

  slice_enqueue u_enqueue (
    .clk                     (clk),
    .rst                     (rst),
    .ready_allowed           (ready_allowed),
    .enq_valid               (enq_valid),
    .enq_ready               (enq_ready),
    .enq_data                (enq_data),
    .time_base               (time_base),
    .open                    (open),
    .tail_valid              (tail_valid),
    .tail_index              (tail_index),
    .drained                 (drained),
    .poisoned                (poisoned),
    .seal_clear              (seal_clear),
    .drain_set               (drain_set),
    .poison_set              (poison_set),
    .seal_valid              (seal_valid),
    .seal_queue              (seal_queue),
    .seal_index              (seal_index),
    .enqueue_open            (enqueue_open),
    .enqueue_post            (enqueue_post),
    .enqueue_poison          (enqueue_poison),
    .enqueue_queue           (enqueue_queue),
    .enqueue_index           (enqueue_index),
    .enqueue_post_free    (enqueue_post_free),
    .enqueue_post_old        (enqueue_post_old),
    .enqueue_room            (enqueue_room),
    .alloc_available         (alloc_available),
    .alloc_index             (alloc_index),
    .alloc_take              (alloc_take),
    .free_count              (free_count),
    .tail_read_enable        (tail_read_enable),
    .tail_read_address       (tail_read_address),
    .tail_read_data_0        (tail_read_data_0),
    .tail_read_data_1        (tail_read_data_1),
    .tail_write_enable       (tail_write_enable),
    .tail_write_address      (tail_write_address),
    .tail_write_data_0       (tail_write_data_0),
    .tail_write_data_1       (tail_write_data_1),
    .descriptor_write_enable (descriptor_write_enable),
    .descriptor_write_index  (descriptor_write_index),
    .descriptor_write_data   (descriptor_write_data),
    .length_write_data       (length_write_data),
    .next_write_enable       (next_write_enable),
    .next_write_address      (next_write_address),
    .next_write_data         (next_write_data),
    .next_write_byte_mask    (next_write_byte_mask),
    .stored_valid            (enqueue_stored),
    .stored_queue            (enqueue_stored_queue),
    .stored_bytes            (enqueue_stored_bytes),
    .poison_drop             (poison_drop),
    .exhaustion_event        (exhaustion_event),
    .error_valid             (tail_error_valid),
    .error_double            (tail_error_double),
    .error_address           (tail_error_address)
  );

  // dequeue pipeline
  logic [79:0]           thresholds;
  logic                  dequeue_sent;
  logic [QUEUE_BITS-1:0] dequeue_sent_queue;
  logic [13:0]           dequeue_sent_bytes;
  logic                  head_error_valid;
  logic                  head_error_double;
  logic [7:0]            head_error_address;

  slice_dequeue u_dequeue (
    .clk                  (clk),
    .rst                  (rst),
    .ready_allowed        (ready_allowed),
    .deq_req_valid        (deq_req_valid),
    .deq_req_ready        (deq_req_ready),
    .deq_req_queue        (deq_req_queue),
    .deq_rsp_valid        (deq_rsp_valid),
    .deq_rsp_data         (deq_rsp_data),
    .time_base            (time_base),
    .thresholds           (thresholds),
    .head_remaining       (head_remaining),
    .tail_valid           (tail_valid),
    .drained              (drained),
    .poisoned             (poisoned),
    .poison_set           (poison_set),
    .tail_index           (tail_index),
    .enqueue_open         (enqueue_open),
    .enqueue_queue        (enqueue_queue),
    .enqueue_index        (enqueue_index),
    .pop_valid            (pop_valid),
    .pop_queue            (pop_queue),
    .exhaust_valid        (exhaust_valid),
    .exhaust_successor    (exhaust_successor),
    .exhaust_queue        (exhaust_queue),
    .exhaust_index        (exhaust_index),
    .dequeue_poison       (dequeue_poison),
    .dequeue_poison_queue (dequeue_poison_queue),
    .dequeue_room         (dequeue_room),
    .head_refill_valid    (head_refill_valid),
    .head_refill_queue    (head_refill_queue),
    .head_refill_state    (head_refill_state),
    .head_refill_accept   (head_refill_accept),
    .head_read_enable     (head_read_enable),
    .head_read_address    (head_read_address),
    .head_read_data_0     (head_read_data_0),
    .head_read_data_1     (head_read_data_1),
    .head_write_enable    (head_write_enable),
    .head_write_address   (head_write_address),
    .head_write_data_0    (head_write_data_0),
    .head_write_data_1    (head_write_data_1),
    .sent_valid           (dequeue_sent),
    .sent_queue           (dequeue_sent_queue),
    .sent_bytes           (dequeue_sent_bytes),
    .error_valid          (head_error_valid),
    .error_double         (head_error_double),
    .error_address        (head_error_address)
  );

  // refill pipeline
  logic       next_error_valid;
  logic       next_error_double;
  logic [7:0] next_error_address;
  logic       descriptor_error_valid;
  logic       descriptor_error_double;
  logic       length_error_valid;
  logic       length_error_double;
  logic [7:0] descriptor_error_address;

  slice_refill u_refill (
    .clk                      (clk),
    .rst                      (rst),
    .enqueue_post             (enqueue_post),
    .enqueue_queue            (enqueue_queue),
    .enqueue_index            (enqueue_index),
    .enqueue_post_free     (enqueue_post_free),
    .enqueue_post_old         (enqueue_post_old),
    .enqueue_room             (enqueue_room),
    .dequeue_post             (exhaust_valid & exhaust_successor),
    .dequeue_queue            (exhaust_queue),
    .dequeue_post_index       (exhaust_index),
    .dequeue_room             (dequeue_room),
    .poisoned                 (poisoned),
    .next_read_enable         (next_read_enable),
    .next_read_address        (next_read_address),
    .next_read_data           (next_read_data),
    .next_write_enable        (next_write_enable),
    .next_write_address       (next_write_address),
    .free_valid               (free_valid),
    .free_index               (free_index),
    .seal_valid               (seal_valid),
    .seal_queue               (seal_queue),
    .seal_index               (seal_index),
    .descriptor_read_enable   (descriptor_read_enable),
    .descriptor_read_index    (descriptor_read_index),
    .descriptor_read_data_lo  (descriptor_read_data_lo),
    .descriptor_read_data_hi  (descriptor_read_data_hi),
    .length_read_data_lo      (length_read_data_lo),
    .length_read_data_hi      (length_read_data_hi),
    .head_refill_valid        (head_refill_valid),
    .head_refill_queue        (head_refill_queue),
    .head_refill_state        (head_refill_state),
    .head_refill_accept       (head_refill_accept),
    .refill_done              (refill_done),
    .refill_done_queue        (refill_done_queue),
    .refill_done_remaining    (refill_done_remaining),
    .next_poison              (next_poison),
    .next_poison_queue        (next_poison_queue),
    .load_poison              (load_poison),
    .load_poison_queue        (load_poison_queue),
    .next_error_valid         (next_error_valid),
    .next_error_double        (next_error_double),
    .next_error_address       (next_error_address),
    .descriptor_error_valid   (descriptor_error_valid),
    .descriptor_error_double  (descriptor_error_double),
    .length_error_valid       (length_error_valid),
    .length_error_double      (length_error_double),
    .descriptor_error_address (descriptor_error_address)
  );

  // error injection arming, one pending injection per memory
  logic [4:0] inject_armed;
  logic [4:0] inject_double;
  logic [4:0] memory_written;
  logic [4:0] inject_fire_single;
  logic [4:0] inject_fire_double;

  assign memory_written[0] = descriptor_write_enable;
  assign memory_written[1] = descriptor_write_enable;
  assign memory_written[2] = next_write_enable;
  assign memory_written[3] = head_write_enable;
  assign memory_written[4] = tail_write_enable;

  assign inject_fire_single = inject_armed & ~inject_double & memory_written;
  assign inject_fire_double = inject_armed & inject_double & memory_written;

  always_ff @(posedge clk)
    if (rst) begin
      inject_armed <= '0;
      inject_double <= '0;
    end else
      for (int m = 0; m < 5; m++)
        if (ecc_inject_valid && ecc_inject_memory == 3'(m)) begin
          inject_armed[m] <= 1'b1;
          inject_double[m] <= ecc_inject_double;
        end else if (memory_written[m])
          inject_armed[m] <= 1'b0;

  // descriptor memories, index bit 7 selects the macro
  qm_sram_128x64 u_descriptor_lo (
    .clk             (clk),
    .read_enable     (descriptor_read_enable & ~descriptor_read_index[7]),
    .read_address    (descriptor_read_index[6:0]),
    .read_data       (descriptor_read_data_lo),
    .write_enable    (descriptor_write_enable & ~descriptor_write_index[7]),
    .write_address   (descriptor_write_index[6:0]),
    .write_data      (descriptor_write_data),
    .write_byte_mask (8'hFF),
    .inject_single   (inject_fire_single[0]),
    .inject_double   (inject_fire_double[0])
  );

  qm_sram_128x64 u_descriptor_hi (
    .clk             (clk),
    .read_enable     (descriptor_read_enable & descriptor_read_index[7]),
    .read_address    (descriptor_read_index[6:0]),
    .read_data       (descriptor_read_data_hi),
    .write_enable    (descriptor_write_enable & descriptor_write_index[7]),
    .write_address   (descriptor_write_index[6:0]),
    .write_data      (descriptor_write_data),
    .write_byte_mask (8'hFF),
    .inject_single   (inject_fire_single[0]),
    .inject_double   (inject_fire_double[0])
  );

  // length packs, same index as the descriptor
  qm_sram_128x64 u_length_lo (
    .clk             (clk),
    .read_enable     (descriptor_read_enable & ~descriptor_read_index[7]),
    .read_address    (descriptor_read_index[6:0]),
    .read_data       (length_read_data_lo),
    .write_enable    (descriptor_write_enable & ~descriptor_write_index[7]),
    .write_address   (descriptor_write_index[6:0]),
    .write_data      (length_write_data),
    .write_byte_mask (8'hFF),
    .inject_single   (inject_fire_single[1]),
    .inject_double   (inject_fire_double[1])
  );

  qm_sram_128x64 u_length_hi (
    .clk             (clk),
    .read_enable     (descriptor_read_enable & descriptor_read_index[7]),
    .read_address    (descriptor_read_index[6:0]),
    .read_data       (length_read_data_hi),
    .write_enable    (descriptor_write_enable & descriptor_write_index[7]),
    .write_address   (descriptor_write_index[6:0]),
    .write_data      (length_write_data),
    .write_byte_mask (8'hFF),
    .inject_single   (inject_fire_single[1]),
    .inject_double   (inject_fire_double[1])
  );

  // next pointers, one 16-bit field per descriptor
  qm_sram_64x64 u_next_pointer (
    .clk             (clk),
    .read_enable     (next_read_enable),
    .read_address    (next_read_address),
    .read_data       (next_read_data),
    .write_enable    (next_write_enable),
    .write_address   (next_write_address),
    .write_data      (next_write_data),
    .write_byte_mask (next_write_byte_mask),
    .inject_single   (inject_fire_single[2]),
    .inject_double   (inject_fire_double[2])
  );

  // head state in word halves, errors injected into word 0
  qm_sram_64x64 u_head_state_0 (
    .clk             (clk),
    .read_enable     (head_read_enable),
    .read_address    (head_read_address),
    .read_data       (head_read_data_0),
    .write_enable    (head_write_enable),
    .write_address   (head_write_address),
    .write_data      (head_write_data_0),
    .write_byte_mask (8'hFF),
    .inject_single   (inject_fire_single[3]),
    .inject_double   (inject_fire_double[3])
  );

  qm_sram_64x64 u_head_state_1 (
    .clk             (clk),
    .read_enable     (head_read_enable),
    .read_address    (head_read_address),
    .read_data       (head_read_data_1),
    .write_enable    (head_write_enable),
    .write_address   (head_write_address),
    .write_data      (head_write_data_1),
    .write_byte_mask (8'hFF),
    .inject_single   (1'b0),
    .inject_double   (1'b0)
  );

  // tail state
  qm_sram_64x64 u_tail_state_0 (
    .clk             (clk),
    .read_enable     (tail_read_enable),
    .read_address    (tail_read_address),
    .read_data       (tail_read_data_0),
    .write_enable    (tail_write_enable),
    .write_address   (tail_write_address),
    .write_data      (tail_write_data_0),
    .write_byte_mask (8'hFF),
    .inject_single   (inject_fire_single[4]),
    .inject_double   (inject_fire_double[4])
  );

  qm_sram_64x64 u_tail_state_1 (
    .clk             (clk),
    .read_enable     (tail_read_enable),
    .read_address    (tail_read_address),
    .read_data       (tail_read_data_1),
    .write_enable    (tail_write_enable),
    .write_address   (tail_write_address),
    .write_data      (tail_write_data_1),
    .write_byte_mask (8'hFF),
    .inject_single   (1'b0),
    .inject_double   (1'b0)
  );

  // counters and registers
  logic [QUEUE_BITS-1:0] counter_queue;
  logic [10:0]           counter_packets;
  logic [23:0]           counter_bytes;

  slice_counters u_counters (
    .clk           (clk),
    .rst           (rst),
    .enq_valid     (enqueue_stored),
    .enq_queue     (enqueue_stored_queue),
    .enq_bytes     (enqueue_stored_bytes),
    .deq_valid     (dequeue_sent),
    .deq_queue     (dequeue_sent_queue),
    .deq_bytes     (dequeue_sent_bytes),
    .read_queue    (counter_queue),
    .read_packets  (counter_packets),
    .read_bytes    (counter_bytes),
    .scan_en       (scan_en)
  );

  slice_registers u_registers (
    .clk              (clk),
    .rst              (rst),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_address  (reg_req_address),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .reg_rsp_error    (reg_rsp_error),
    .thresholds       (thresholds),
    .counter_queue    (counter_queue),
    .counter_packets  (counter_packets),
    .counter_bytes    (counter_bytes),
    .poison_drop      (poison_drop),
    .exhaustion_event (exhaustion_event),
    .free_count       (free_count),
    .poisoned         (poisoned)
  );

  // occupancy events. The top counts an enqueue from its skid fifo, so the enqueue side reports only the
  // packets that a poisoned queue drops.
  always_ff @(posedge clk)
    if (rst) begin
      occ_enq_valid <= 1'b0;
      occ_deq_valid <= 1'b0;
    end else begin
      occ_enq_valid <= poison_drop;
      occ_deq_valid <= dequeue_sent;
    end

  always_ff @(posedge clk) begin
    occ_enq_port <= enqueue_stored_queue[5:4];
    occ_enq_bytes <= enqueue_stored_bytes;
    occ_deq_port <= dequeue_sent_queue[5:4];
    occ_deq_bytes <= dequeue_sent_bytes;
  end

  // poisoned ports
  always_ff @(posedge clk)
    if (rst)
      poisoned_ports <= '0;
    else
      for (int p = 0; p < PORTS; p++)
        poisoned_ports[p] <= |poisoned[16*p +: 16];

  // error events, one register per memory, then the first by memory order
  logic [4:0]      event_valid;
  logic [4:0]      event_double;
  logic [4:0][7:0] event_address;

  always_ff @(posedge clk)
    if (rst)
      event_valid <= '0;
    else
      event_valid <= {tail_error_valid, head_error_valid, next_error_valid, length_error_valid,
                      descriptor_error_valid};

  always_ff @(posedge clk) begin
    event_double <= {tail_error_double, head_error_double, next_error_double, length_error_double,
                     descriptor_error_double};
    event_address <= {tail_error_address, head_error_address, next_error_address,
                      descriptor_error_address, descriptor_error_address};
  end

  always_ff @(posedge clk)
    if (rst) begin
      ecc_event_valid <= 1'b0;
      ecc_event_uncorrectable <= 1'b0;
      ecc_event_memory <= '0;
      ecc_event_address <= '0;
    end else begin
      ecc_event_valid <= |event_valid;
      for (int m = 4; m >= 0; m--)
        if (event_valid[m]) begin
          ecc_event_uncorrectable <= event_double[m];
          ecc_event_memory <= 3'(m);
          ecc_event_address <= event_address[m];
        end
    end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
