module slice_free_list_tb;
  logic clk = 0;
  logic rst = 1;
  logic alloc_available;
  logic [7:0] alloc_index;
  logic alloc_take = 0;
  logic free_valid = 0;
  logic [7:0] free_index = 0;
  logic [8:0] free_count;
  bit model_free [256];
  int owned [$];
  int errors = 0;
  int takes = 0;
  int frees = 0;
  int both = 0;
  int empty_cycles = 0;

  slice_free_list dut (.*);

  always #5 clk = ~clk;

  function automatic int lowest_free();
    for (int i = 0; i < 256; i++)
      if (model_free[i]) return i;
    return -1;
  endfunction

  function automatic int model_count();
    int count = 0;
    foreach (model_free[i]) count += model_free[i];
    return count;
  endfunction

  task automatic check();
    int expected = lowest_free();
    if (alloc_available !== (expected >= 0) || (expected >= 0 && alloc_index !== 8'(expected)) || free_count !== 9'(model_count())) begin
      errors++;
      if (errors < 10) $display("%0t available %b index %0d count %0d, expected %0d count %0d", $time, alloc_available, alloc_index, free_count, expected, model_count());
    end
  endtask

  // take with probability take_percent, free with free_percent
  task automatic run(input int cycles, input int take_percent, input int free_percent);
    repeat (cycles) begin
      @(negedge clk);
      check();
      alloc_take = alloc_available && ($urandom % 100) < take_percent;
      free_valid = owned.size() > 0 && ($urandom % 100) < free_percent;
      if (free_valid) begin
        int pick = $urandom % owned.size();
        free_index = 8'(owned[pick]);
        owned.delete(pick);
      end
      @(posedge clk);
      if (!alloc_available) empty_cycles++;
      if (alloc_take) begin
        model_free[alloc_index] = 0;
        owned.push_back(alloc_index);
        takes++;
      end
      if (free_valid) begin
        model_free[free_index] = 1;
        frees++;
      end
      if (alloc_take && free_valid) both++;
    end
  endtask

  initial begin
    foreach (model_free[i]) model_free[i] = 1;
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 0;
    run(300, 100, 0);
    run(40, 100, 100);
    run(20, 0, 100);
    run(300, 100, 50);
    run(3000, 60, 60);
    run(400, 0, 100);
    run(10, 0, 0);
    @(negedge clk) check();
    $display("takes %0d frees %0d both %0d empty cycles %0d errors %0d", takes, frees, both, empty_cycles, errors);
    if (errors == 0 && empty_cycles > 0 && both > 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
