module qm_sram_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_byte_mask,
  input  logic        inject_single,
  input  logic        inject_double
);
  logic [7:0]  lowest_byte;
  logic [63:0] flip;
  logic [63:0] bit_mask;

  // error injection into the lowest enabled byte
  assign lowest_byte = write_byte_mask & (~write_byte_mask + 8'd1);

  always_comb
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{write_byte_mask[i]}};
      flip[8*i +: 8] = {6'b0, lowest_byte[i] & inject_double, lowest_byte[i] & (inject_single | inject_double)};
    end

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data ^ flip),
    .wmask_in  (bit_mask)
  );
endmodule
