package qm_pkg;

  // sizing
  localparam int QUEUES_PER_PORT = 16;
  localparam int PORTS = 4;
  localparam int QUEUE_SLOTS = 64;

  // field widths
  localparam int QUEUE_BITS = 6;
  localparam int INDEX_BITS = 8;
  localparam int PAGE_BITS = 23;
  localparam int LENGTH_BITS = 14;
  localparam int COLOR_BITS = 2;
  localparam int TIME_BITS = 20;
  localparam int RUN_PACKETS = 4;

  // protected words
  localparam int WORD_DATA_BITS = 57;
  localparam int WORD_BITS = 64;
  localparam int POINTER_DATA_BITS = 8;
  localparam int POINTER_BITS = 13;

  // memory numbers for injection and error events
  localparam logic [2:0] MEMORY_DESCRIPTOR = 3'd0;
  localparam logic [2:0] MEMORY_LENGTH = 3'd1;
  localparam logic [2:0] MEMORY_NEXT = 3'd2;
  localparam logic [2:0] MEMORY_HEAD = 3'd3;
  localparam logic [2:0] MEMORY_TAIL = 3'd4;

  typedef struct packed {
    logic [RUN_PACKETS-1:0][LENGTH_BITS-1:0] lengths;
    logic [TIME_BITS-1:0]                    timestamp;
    logic [COLOR_BITS-1:0]                   color;
    logic [1:0]                              count;
    logic [PAGE_BITS-1:0]                    page;
  } run_t;

  typedef struct packed {
    logic [INDEX_BITS-1:0] index;
    logic [1:0]            popped;
    run_t                  run;
  } head_t;

  // a queue field above the parameter has no state
  function automatic logic queue_in_range(logic [QUEUE_BITS-1:0] queue);
    return {1'b0, queue[3:0]} < 5'(QUEUES_PER_PORT);
  endfunction

  // descriptor word: {timestamp, color, count, page}, padded
  function automatic logic [WORD_DATA_BITS-1:0] descriptor_word(run_t run);
    return {10'b0, run.timestamp, run.color, run.count, run.page};
  endfunction

  // length pack: length k of the run at bits 14k
  function automatic logic [WORD_DATA_BITS-1:0] length_word(run_t run);
    return {1'b0, run.lengths};
  endfunction

  function automatic run_t run_from_words(logic [WORD_DATA_BITS-1:0] descriptor,
                                          logic [WORD_DATA_BITS-1:0] lengths);
    run_t run;
    run.page = descriptor[22:0];
    run.count = descriptor[24:23];
    run.color = descriptor[26:25];
    run.timestamp = descriptor[46:27];
    run.lengths = lengths[55:0];
    return run;
  endfunction

  // head and tail state: word 0 {popped, timestamp, color, count, page, index}, word 1 lengths
  function automatic logic [2*WORD_DATA_BITS-1:0] state_words(head_t head);
    return {1'b0, head.run.lengths,
            head.popped, head.run.timestamp, head.run.color, head.run.count, head.run.page, head.index};
  endfunction

  function automatic head_t state_from_words(logic [2*WORD_DATA_BITS-1:0] words);
    head_t head;
    head.index = words[7:0];
    head.run.page = words[30:8];
    head.run.count = words[32:31];
    head.run.color = words[34:33];
    head.run.timestamp = words[54:35];
    head.popped = words[56:55];
    head.run.lengths = words[112:57];
    return head;
  endfunction

endpackage
