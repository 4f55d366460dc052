module slice_counters_tb;
  logic clk = 0;
  logic rst = 1;
  logic enq_valid = 0, deq_valid = 0;
  logic [5:0] enq_queue = 0, deq_queue = 0, read_queue = 0;
  logic [13:0] enq_bytes = 0, deq_bytes = 0;
  logic [10:0] read_packets;
  logic [23:0] read_bytes;
  logic scan_en = 0;
  logic [10:0] model_packets [64];
  logic [23:0] model_bytes [64];
  int errors = 0;
  int same = 0;
  int reads = 0;

  slice_counters dut (.*);

  always #5 clk = ~clk;

  task automatic traffic(input int cycles, input int queues);
    repeat (cycles) begin
      @(negedge clk);
      enq_valid = $urandom % 4 != 0;
      deq_valid = $urandom % 4 != 0;
      enq_queue = 6'($urandom % queues);
      deq_queue = ($urandom % 3 == 0) ? enq_queue : 6'($urandom % queues);
      enq_bytes = 14'($urandom);
      deq_bytes = 14'($urandom);
      @(posedge clk);
      if (enq_valid) begin
        model_packets[enq_queue] += 1;
        model_bytes[enq_queue] += 24'(enq_bytes);
      end
      if (deq_valid) begin
        model_packets[deq_queue] -= 1;
        model_bytes[deq_queue] -= 24'(deq_bytes);
      end
      if (enq_valid && deq_valid && enq_queue == deq_queue) same++;
    end
    @(negedge clk);
    enq_valid = 0;
    deq_valid = 0;
  endtask

  task automatic read_all();
    repeat (2) @(posedge clk);
    for (int q = 0; q < 64; q++) begin
      @(negedge clk) read_queue = 6'(q);
      @(negedge clk);
      reads++;
      if (read_packets !== model_packets[q] || read_bytes !== model_bytes[q]) begin
        errors++;
        if (errors < 10) $display("queue %0d packets %0d bytes %0d, expected %0d %0d", q, read_packets, read_bytes, model_packets[q], model_bytes[q]);
      end
    end
  endtask

  initial begin
    foreach (model_packets[q]) begin model_packets[q] = 0; model_bytes[q] = 0; end
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 0;
    read_all();
    traffic(500, 2);
    read_all();
    traffic(2000, 64);
    read_all();
    traffic(300, 1);
    read_all();
    @(negedge clk) rst = 1;
    @(negedge clk) rst = 0;
    foreach (model_packets[q]) begin model_packets[q] = 0; model_bytes[q] = 0; end
    read_all();
    $display("reads %0d same-queue cycles %0d errors %0d", reads, same, errors);
    if (errors == 0 && same > 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
