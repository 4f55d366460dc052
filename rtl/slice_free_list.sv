module slice_free_list (
  input  logic       clk,
  input  logic       rst,
  output logic       alloc_available,
  output logic [7:0] alloc_index,
  input  logic       alloc_take,
  input  logic       free_valid,
  input  logic [7:0] free_index,
  output logic [8:0] free_count
);
  logic [255:0] free_map;
  logic [255:0] remaining_map;
  logic [255:0] free_bit;
  logic         second_found;
  logic [7:0]   second_index;
  logic         take;
  logic         free_below_first;
  logic         free_below_second;
  logic         next_available;
  logic [7:0]   next_index;

  assign take = alloc_take & alloc_available;

  // free map without the offered entry
  always_comb begin
    remaining_map = free_map;
    remaining_map[alloc_index] = 1'b0;
  end

  // lowest entry of the remaining map
  always_comb begin
    logic [255:0] found;
    logic [255:0][7:0] index;
    found = remaining_map;
    index = '0;
    for (int level = 0; level < 8; level++)
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1] | 8'(1 << level);
        found[i] = found[2*i] | found[2*i+1];
      end
    second_found = found[0];
    second_index = index[0];
  end

  // the take only steers the last select
  assign free_below_first = !alloc_available || free_index < alloc_index;
  assign free_below_second = !second_found || free_index < second_index;

  always_comb
    if (take) begin
      next_available = second_found | free_valid;
      next_index = (free_valid && free_below_second) ? free_index : second_index;
    end else begin
      next_available = alloc_available | free_valid;
      next_index = (free_valid && free_below_first) ? free_index : alloc_index;
    end

  always_comb begin
    free_bit = '0;
    free_bit[free_index] = free_valid;
  end

  always_ff @(posedge clk)
    if (rst) begin
      free_map <= '1;
      alloc_available <= 1'b1;
      alloc_index <= '0;
      free_count <= 9'd256;
    end else begin
      free_map <= (take ? remaining_map : free_map) | free_bit;
      alloc_available <= next_available;
      alloc_index <= next_index;
      free_count <= free_count + 9'(free_valid) - 9'(take);
    end
endmodule
