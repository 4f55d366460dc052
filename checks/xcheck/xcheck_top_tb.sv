`timescale 1ps/1ps

module xcheck_top_tb;
  // reset figures in edges of each reset's own clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CHECK_FROM = 10;
  localparam int IDLE_CYCLES = 200;
  localparam int TRAFFIC_CYCLES = 120;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [3:0]    enq_valid = '0;
  logic [3:0]    enq_ready;
  logic [191:0]  enq_data = '0;
  logic [7:0]    occ_valid;
  logic [7:0]    occ_ready = '1;
  logic [319:0]  occ_data;
  logic [7:0]    deq_req_valid = '0;
  logic [7:0]    deq_req_ready;
  logic [47:0]   deq_req_queue = '0;
  logic [7:0]    deq_rsp_valid;
  logic [7:0]    deq_rsp_ready = '1;
  logic [319:0]  deq_rsp_data;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en = 1'b0;

  qm_top u_top (.*, .scan_in('0), .scan_out());

  // cfg_clk rises on every second rising edge of core_clk
  initial begin
    forever begin
      #455;
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #455;
      core_clk = 1'b0;
    end
  end

  int cycle = 0;
  int checked = 0;
  int unknown = 0;
  int missing = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;

  int unknown_cycles[string];
  int first_unknown[string];
  int last_unknown[string];

  task automatic check(string name, logic [7:0] value);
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

  task automatic summary();
    foreach (unknown_cycles[name])
      $display("XCHECK SIGNAL %s unknown=%0d first=%0d last=%0d", name, unknown_cycles[name], first_unknown[name], last_unknown[name]);
    $display("XCHECK RESULT checked=%0d unknown=%0d missing=%0d", checked, unknown, missing);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      check("enq_ready", enq_ready);
      check("occ_valid", occ_valid);
      check("deq_req_ready", deq_req_ready);
      check("deq_rsp_valid", deq_rsp_valid);
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_bresp", s_axi_bresp);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      check("s_axi_rresp", s_axi_rresp);
    end
  end

  typedef enum {ENQUEUE_READY, REQUEST_READY, RESPONSE_VALID} event_kind;

  function automatic logic seen(event_kind kind);
    case (kind)
      ENQUEUE_READY: return enq_ready[0];
      REQUEST_READY: return deq_req_ready[0];
      default: return deq_rsp_valid[0];
    endcase
  endfunction

  task automatic wait_core(string what, event_kind kind);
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

  task automatic enqueue_and_request();
    @(negedge core_clk);
    enq_valid[0] = 1'b1;
    enq_data[47:0] = {2'd0, 14'd100, 23'd5, 9'd0};
    wait_core("enqueue handshake", ENQUEUE_READY);
    @(negedge core_clk);
    enq_valid[0] = 1'b0;

    repeat (8) @(negedge core_clk);
    deq_req_valid[0] = 1'b1;
    deq_req_queue[5:0] = 6'd0;
    wait_core("request handshake", REQUEST_READY);
    @(negedge core_clk);
    deq_req_valid[0] = 1'b0;
    wait_core("dequeue response", RESPONSE_VALID);
  endtask

  task automatic axi_read(logic [15:0] address);
    int waited = 0;
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT_CYCLES);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      missing++;
      $display("XCHECK MISSING read response %h", address);
    end
  endtask

  initial begin
    repeat (CHECK_FROM) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
  end

  // by core edge 16 cfg_clk has risen 8 times, so both resets are held for exactly their minimum
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    fork
      enqueue_and_request();
      begin
        axi_read(16'h0004);
        axi_read(16'h1018);
      end
    join
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    summary();
    $finish;
  end
endmodule
