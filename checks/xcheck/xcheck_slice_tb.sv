`timescale 1ps/1ps

module xcheck_slice_tb;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 120;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  // word address of FREE_DESCRIPTORS in the slice window
  localparam logic [9:0] FREE_DESCRIPTORS = 10'h006;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_done;
  logic        enq_valid = 1'b0;
  logic        enq_ready;
  logic [44:0] enq_data = '0;
  logic        deq_req_valid = 1'b0;
  logic        deq_req_ready;
  logic [5:0]  deq_req_queue = '0;
  logic        deq_rsp_valid;
  logic [39:0] deq_rsp_data;
  logic        occ_enq_valid;
  logic [1:0]  occ_enq_port;
  logic [13:0] occ_enq_bytes;
  logic        occ_deq_valid;
  logic [1:0]  occ_deq_port;
  logic [13:0] occ_deq_bytes;
  logic [3:0]  poisoned_ports;
  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [9:0]  reg_req_address = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;
  logic        ecc_inject_valid = 1'b0;
  logic [2:0]  ecc_inject_memory = '0;
  logic        ecc_inject_double = 1'b0;
  logic        ecc_event_valid;
  logic        ecc_event_uncorrectable;
  logic [2:0]  ecc_event_memory;
  logic [7:0]  ecc_event_address;
  logic        scan_en = 1'b0;

  qm_slice u_slice (.*, .scan_in('0), .scan_out());

  always #455 core_clk = ~core_clk;

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int missing = 0;
  bit checking = 1'b0;
  int unknown_cycles[string];
  int first_unknown[string];
  int last_unknown[string];

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic check(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) $display("XCHECK X cycle %0d %s = %b", cycle, name, value);
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_cycles[name]++;
      last_unknown[name] = cycle;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      check("rst_done", rst_done);
      check("enq_ready", enq_ready);
      check("deq_req_ready", deq_req_ready);
      check("deq_rsp_valid", deq_rsp_valid);
      check("occ_enq_valid", occ_enq_valid);
      check("occ_deq_valid", occ_deq_valid);
      check("poisoned_ports", poisoned_ports);
      check("reg_rsp_valid", reg_rsp_valid);
      check("ecc_event_valid", ecc_event_valid);
      // the error flag is defined only with its response
      if (reg_rsp_valid === 1'b1) check("reg_rsp_error", reg_rsp_error);
    end
  end

  typedef enum {ENQUEUE_READY, REQUEST_READY, RESPONSE_VALID, REGISTER_VALID} event_kind;

  function automatic logic seen(event_kind kind);
    case (kind)
      ENQUEUE_READY: return enq_ready;
      REQUEST_READY: return deq_req_ready;
      RESPONSE_VALID: return deq_rsp_valid;
      default: return reg_rsp_valid;
    endcase
  endfunction

  task automatic wait_for(string what, event_kind kind);
    int waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (seen(kind) !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (seen(kind) !== 1'b1) begin
      missing++;
      $display("XCHECK MISSING %s", what);
    end
  endtask

  initial begin
    repeat (CHECK_FROM) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    @(negedge core_clk);
    enq_valid = 1'b1;
    enq_data = {2'd0, 14'd100, 23'd5, 6'd0};
    wait_for("enqueue handshake", ENQUEUE_READY);
    @(negedge core_clk);
    enq_valid = 1'b0;

    @(negedge core_clk);
    reg_req_valid = 1'b1;
    reg_req_address = FREE_DESCRIPTORS;
    @(negedge core_clk);
    reg_req_valid = 1'b0;
    wait_for("register response", REGISTER_VALID);

    repeat (8) @(negedge core_clk);
    deq_req_valid = 1'b1;
    deq_req_queue = 6'd0;
    wait_for("request handshake", REQUEST_READY);
    @(negedge core_clk);
    deq_req_valid = 1'b0;
    wait_for("dequeue response", RESPONSE_VALID);

    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    foreach (unknown_cycles[name])
      $display("XCHECK SIGNAL %s unknown=%0d first=%0d last=%0d", name, unknown_cycles[name], first_unknown[name], last_unknown[name]);
    $display("XCHECK RESULT checked=%0d unknown=%0d missing=%0d", checked, unknown, missing);
    $finish;
  end
endmodule
