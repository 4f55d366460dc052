module qm_sram_tb;
  logic clk = 0;
  logic read_enable = 0, write_enable = 0, inject_single = 0, inject_double = 0;
  logic [6:0] read_address = 0, write_address = 0;
  logic [63:0] read_data, write_data = 0;
  logic [7:0] write_byte_mask = 0;
  int errors = 0;

  qm_sram_128x64 dut (.*);

  always #5 clk = ~clk;

  task automatic write(input int address, input logic [63:0] data, input logic [7:0] mask, input logic single, input logic double);
    @(negedge clk);
    write_enable = 1; write_address = 7'(address); write_data = data; write_byte_mask = mask;
    inject_single = single; inject_double = double;
    @(negedge clk);
    write_enable = 0; inject_single = 0; inject_double = 0;
  endtask

  task automatic read(input int address, input logic [63:0] expected);
    @(negedge clk);
    read_enable = 1; read_address = 7'(address);
    @(negedge clk);
    read_enable = 0;
    if (read_data !== expected) begin errors++; $display("address %0d read %h expected %h", address, read_data, expected); end
  endtask

  initial begin
    write(3, 64'h0123456789ABCDEF, 8'hFF, 0, 0);
    read(3, 64'h0123456789ABCDEF);
    write(3, 64'hFFFFFFFFFFFFFFFF, 8'h0C, 0, 0);
    read(3, 64'h01234567FFFFCDEF);
    write(5, 64'h0, 8'hFF, 1, 0);
    read(5, 64'h1);
    write(5, 64'h0, 8'h30, 0, 1);
    read(5, 64'h0000_0003_0000_0001);
    write(6, 64'h0, 8'h80, 1, 0);
    @(negedge clk);
    read_enable = 1; read_address = 3; write_enable = 1; write_address = 3; write_byte_mask = 8'h01; write_data = '0;
    @(negedge clk);
    read_enable = 0; write_enable = 0;
    if (read_data !== 'x) begin errors++; $display("collision read %h", read_data); end
    @(negedge clk);
    if (read_data !== 'x) begin errors++; $display("idle read %h", read_data); end
    read(3, 64'h01234567FFFFCD00);
    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end
endmodule
