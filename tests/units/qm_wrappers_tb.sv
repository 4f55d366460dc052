module qm_wrappers_tb;
  logic clk = 0;
  logic enable = 0, test_enable = 0, gated_clk;
  logic [2:0] d = 0, q;
  int gated_edges = 0;
  int errors = 0;

  qm_clock_gate u_gate (.clk, .enable, .test_enable, .gated_clk);
  qm_sync #(.WIDTH(3)) u_sync (.clk, .d, .q);

  always #5 clk = ~clk;
  always @(posedge gated_clk) gated_edges++;

  initial begin
    @(negedge clk) d = 3'd5;
    @(posedge clk) #1 if (q === 3'd5) errors++;
    @(posedge clk) #1 if (q !== 3'd5) errors++;
    repeat (4) @(posedge clk);
    @(negedge clk) enable = 1;
    repeat (6) @(posedge clk);
    @(negedge clk) enable = 0; test_enable = 1;
    repeat (3) @(posedge clk);
    @(negedge clk) test_enable = 0;
    repeat (3) @(posedge clk);
    #1 if (gated_edges != 9) begin errors++; $display("gated edges %0d", gated_edges); end
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
