package qm_tb_pkg;

  localparam int SLICES = 8;
  localparam int PORTS = 32;
  localparam int QUEUE_IDS = 512;
  localparam int HISTORY = 256;

  // a packet as the reference model keeps it
  typedef struct packed {
    logic [22:0] page;
    logic [13:0] length;
    logic [3:0]  colors;
    int          mark_earliest;
    int          mark_latest;
    int          visible_by;
    int          run;
  } packet_t;

  typedef struct packed {
    logic [5:0]  queue;
    int          cycle;
    int          bytes_bound;
  } request_t;

  typedef struct packed {
    logic [8:0]  queue;
    logic [22:0] page;
    logic [13:0] length;
    logic [1:0]  color;
    int          not_before;
  } enqueue_item_t;

  typedef struct packed {
    logic [5:0]  queue;
    int          not_before;
  } request_item_t;

  // top registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] ECC_INJECT = 16'h0010;
  localparam logic [15:0] ECC_CORRECTED = 16'h0014;
  localparam logic [15:0] ECC_UNCORRECTED = 16'h0018;
  localparam logic [15:0] ECC_FIRST = 16'h001C;
  localparam logic [15:0] ENQ_RANGE_DROPS = 16'h0020;
  localparam logic [15:0] DEQ_RANGE_REQUESTS = 16'h0024;

  // slice window registers
  localparam logic [15:0] THRESHOLD = 16'h000;
  localparam logic [15:0] POISON_DROPS = 16'h010;
  localparam logic [15:0] EXHAUSTION = 16'h014;
  localparam logic [15:0] FREE_DESCRIPTORS = 16'h018;
  localparam logic [15:0] POISONED_LO = 16'h020;
  localparam logic [15:0] POISONED_HI = 16'h024;
  localparam logic [15:0] QUEUE_PACKETS = 16'h100;
  localparam logic [15:0] QUEUE_BYTES = 16'h200;

  localparam logic [31:0] ID_VALUE = 32'h514D_0001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [15:0] slice_address(int slice, logic [15:0] offset);
    return 16'h1000 + 16'(slice) * 16'h0400 + offset;
  endfunction

  // traffic keeps one color per page, so runs never mix colors by accident
  function automatic logic [1:0] page_color(logic [22:0] page);
    return page[1:0] ^ page[3:2] ^ page[5:4];
  endfunction

endpackage
