module slice_registers_tb;
  logic clk = 0;
  logic rst = 1;
  logic reg_req_valid = 0, reg_req_write = 0;
  logic [9:0] reg_req_address = 0;
  logic [31:0] reg_req_wdata = 0;
  logic reg_rsp_valid, reg_rsp_error;
  logic [31:0] reg_rsp_rdata;
  logic [79:0] thresholds;
  logic [5:0] counter_queue;
  logic [10:0] counter_packets;
  logic [23:0] counter_bytes;
  logic poison_drop = 0, exhaustion_event = 0;
  logic [8:0] free_count = 9'd200;
  logic [63:0] poisoned = 64'h8000_0001_0000_0002;
  int errors = 0;
  int cycle = 0;
  int request_cycle;

  slice_registers dut (.*);

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // counter stand-in with the read register of the counters
  always_ff @(posedge clk) begin
    counter_packets <= 11'(counter_queue) + 11'd100;
    counter_bytes <= 24'(counter_queue) + 24'd5000;
  end

  always @(posedge clk)
    if (reg_rsp_valid && cycle != request_cycle + 3) begin
      errors++;
      $display("response in cycle %0d for request in %0d", cycle, request_cycle);
    end

  task automatic access(input logic write, input int address, input logic [31:0] wdata, input logic [31:0] expected, input logic error);
    @(negedge clk);
    reg_req_valid = 1; reg_req_write = write; reg_req_address = 10'(address); reg_req_wdata = wdata;
    request_cycle = cycle;
    @(negedge clk);
    reg_req_valid = 0;
    reg_req_address = 'x;
    while (!reg_rsp_valid) @(negedge clk);
    if (reg_rsp_error !== error || (!write && reg_rsp_rdata !== expected)) begin
      errors++;
      $display("address %h write %b rdata %h error %b, expected %h %b", address, write, reg_rsp_rdata, reg_rsp_error, expected, error);
    end
  endtask

  task automatic pulses(input int drops, input int exhaustions);
    for (int i = 0; i < drops || i < exhaustions; i++) begin
      @(negedge clk);
      poison_drop = i < drops;
      exhaustion_event = i < exhaustions;
    end
    @(negedge clk);
    poison_drop = 0;
    exhaustion_event = 0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 0;
    if (thresholds !== '1) begin errors++; $display("threshold reset %h", thresholds); end
    access(0, 'h000, 0, 32'hFFFFF, 0);
    access(1, 'h002, 32'hFFF12345, 0, 0);
    access(0, 'h002, 0, 32'h12345, 0);
    if (thresholds[59:40] !== 20'h12345 || thresholds[39:0] !== '1) begin errors++; $display("thresholds %h", thresholds); end
    access(0, 'h006, 0, 200, 0);
    access(1, 'h006, 5, 0, 0);
    access(0, 'h006, 0, 200, 0);
    access(0, 'h008, 0, 32'h0000_0002, 0);
    access(0, 'h009, 0, 32'h8000_0001, 0);
    access(0, 'h040 + 7, 0, 107, 0);
    access(0, 'h080 + 63, 0, 5063, 0);
    access(0, 'h007, 0, 0, 1);
    access(1, 'h007, 1, 0, 1);
    access(0, 'h0C0, 0, 0, 1);
    access(0, 'h3FF, 0, 0, 1);
    pulses(5, 3);
    access(0, 'h004, 0, 5, 0);
    access(0, 'h005, 0, 3, 0);
    access(1, 'h004, 0, 0, 0);
    access(0, 'h004, 0, 0, 0);
    access(0, 'h005, 0, 3, 0);
    access(1, 'h005, 0, 0, 0);
    access(0, 'h005, 0, 0, 0);
    pulses(2, 0);
    access(0, 'h004, 0, 2, 0);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
