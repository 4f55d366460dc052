module slice_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [9:0]  reg_req_address,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,
  output logic [79:0] thresholds,
  output logic [5:0]  counter_queue,
  input  logic [10:0] counter_packets,
  input  logic [23:0] counter_bytes,
  input  logic        poison_drop,
  input  logic        exhaustion_event,
  input  logic [8:0]  free_count,
  input  logic [63:0] poisoned
);
  // word addresses
  localparam logic [9:0] ADDRESS_POISON_DROPS = 10'h004;
  localparam logic [9:0] ADDRESS_EXHAUSTION = 10'h005;
  localparam logic [9:0] ADDRESS_FREE_DESCRIPTORS = 10'h006;
  localparam logic [9:0] ADDRESS_POISONED_LO = 10'h008;
  localparam logic [9:0] ADDRESS_POISONED_HI = 10'h009;
  localparam logic [3:0] BLOCK_QUEUE_PACKETS = 4'h1;
  localparam logic [3:0] BLOCK_QUEUE_BYTES = 4'h2;

  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_address;
  logic [19:0] request_wdata;
  logic        request_mapped;
  logic        select_valid;
  logic        select_error;
  logic [9:0]  select_address;
  logic        poison_drop_q;
  logic        exhaustion_event_q;
  logic [31:0] poison_drops;
  logic [31:0] exhaustions;
  logic [31:0] read_value;

  // request register
  always_ff @(posedge clk) begin
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= reg_req_valid;
    request_write <= reg_req_write;
    request_address <= reg_req_address;
    request_wdata <= reg_req_wdata[19:0];
  end

  assign counter_queue = request_address[5:0];

  always_comb
    case (request_address)
      10'h000, 10'h001, 10'h002, 10'h003,
      ADDRESS_POISON_DROPS, ADDRESS_EXHAUSTION, ADDRESS_FREE_DESCRIPTORS,
      ADDRESS_POISONED_LO, ADDRESS_POISONED_HI:
        request_mapped = 1'b1;
      default:
        request_mapped = request_address[9:6] == BLOCK_QUEUE_PACKETS || request_address[9:6] == BLOCK_QUEUE_BYTES;
    endcase

  // thresholds
  for (genvar port = 0; port < 4; port++) begin : g_threshold
    always_ff @(posedge clk)
      if (rst)
        thresholds[20*port +: 20] <= '1;
      else if (request_valid && request_write && request_address == 10'(port))
        thresholds[20*port +: 20] <= request_wdata;
  end

  // event counters, saturating; a write clears and an event in the same cycle still counts
  always_ff @(posedge clk)
    if (rst) begin
      poison_drop_q <= 1'b0;
      exhaustion_event_q <= 1'b0;
      poison_drops <= '0;
      exhaustions <= '0;
    end else begin
      poison_drop_q <= poison_drop;
      exhaustion_event_q <= exhaustion_event;
      if (request_valid && request_write && request_address == ADDRESS_POISON_DROPS)
        poison_drops <= 32'(poison_drop_q);
      else if (poison_drop_q && poison_drops != '1)
        poison_drops <= poison_drops + 32'd1;
      if (request_valid && request_write && request_address == ADDRESS_EXHAUSTION)
        exhaustions <= 32'(exhaustion_event_q);
      else if (exhaustion_event_q && exhaustions != '1)
        exhaustions <= exhaustions + 32'd1;
    end

  // select stage, counter data arrives here
  always_ff @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= request_valid;
    select_error <= !request_mapped;
    select_address <= request_address;
  end

  always_comb
    if (select_error)
      read_value = '0;
    else if (select_address[9:6] == BLOCK_QUEUE_PACKETS)
      read_value = 32'(counter_packets);
    else if (select_address[9:6] == BLOCK_QUEUE_BYTES)
      read_value = 32'(counter_bytes);
    else
      case (select_address[3:0])
        4'h0: read_value = 32'(thresholds[19:0]);
        4'h1: read_value = 32'(thresholds[39:20]);
        4'h2: read_value = 32'(thresholds[59:40]);
        4'h3: read_value = 32'(thresholds[79:60]);
        4'h4: read_value = poison_drops;
        4'h5: read_value = exhaustions;
        4'h6: read_value = 32'(free_count);
        4'h8: read_value = poisoned[31:0];
        4'h9: read_value = poisoned[63:32];
        default: read_value = '0;
      endcase

  // response register
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rsp_valid <= 1'b0;
      reg_rsp_error <= 1'b0;
    end else begin
      reg_rsp_valid <= select_valid;
      reg_rsp_error <= select_valid & select_error;
    end
    reg_rsp_rdata <= read_value;
  end
endmodule
