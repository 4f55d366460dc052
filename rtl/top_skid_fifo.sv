module top_skid_fifo #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               reset_early,
  input  logic               scan_en,
  input  logic [3:0]         write_valid,
  input  logic [4*WIDTH-1:0] write_data,
  output logic               read_valid,
  output logic [WIDTH-1:0]   read_data,
  input  logic               read_ready,
  output logic               pop,

  output logic [3:0]         written,
  output logic [4*WIDTH-1:0] written_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    reset;
  wire [DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [2:0]              rank [4];
  logic [2:0]              write_count;
  logic [WIDTH-1:0]        bank_data [4];
  logic [DEPTH-1:0]        entry_enable;
  logic                    stored_valid;
  logic                    load;
  logic [POINTER_BITS:0]   count_kept;
  logic [POINTER_BITS:0]   count_taken;

  always_ff @(posedge clk)
    reset <= reset_early;

  // position of each lane among this cycle's writes
  always_comb begin
    rank[0] = 3'd0;
    for (int lane = 1; lane < 4; lane++)
      rank[lane] = rank[lane-1] + {2'b00, write_valid[lane-1]};
    write_count = rank[3] + {2'b00, write_valid[3]};
  end

  // entry e only ever takes bank e mod 4, because four consecutive positions cover every bank once
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = '0;
      for (int lane = 0; lane < 4; lane++)
        if (write_valid[lane] && 2'(write_pointer[1:0] + rank[lane][1:0]) == 2'(bank))
          bank_data[bank] = bank_data[bank] | write_data[WIDTH*lane +: WIDTH];
    end
  end

  always_comb
    for (int entry = 0; entry < DEPTH; entry++)
      entry_enable[entry] = POINTER_BITS'(entry - int'(write_pointer)) < POINTER_BITS'(write_count);

  // one clock gate per entry instead of a hold mux on every bit
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    qm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= bank_data[entry % 4];

    assign storage[entry] = word;
  end

  // The words written at the last edge, one a bank, for the occupancy sums beside the slice. Each bank's
  // row and flag are taken at the write, so that the read-back selects an entry with no pointer arithmetic.
  logic [POINTER_BITS-3:0] written_row [4];

  always_ff @(posedge clk)
    for (int bank = 0; bank < 4; bank++) begin
      // the entry of this bank in the run lies in the next row where the run wraps past it
      if (reset)
        written[bank] <= 1'b0;
      else
        written[bank] <= {1'b0, 2'(2'(bank) - write_pointer[1:0])} < write_count;
      written_row[bank] <= write_pointer[POINTER_BITS-1:2] + (POINTER_BITS-2)'(2'(bank) < write_pointer[1:0]);
    end

  always_comb
    for (int bank = 0; bank < 4; bank++)
      written_data[WIDTH*bank +: WIDTH] = storage[{written_row[bank], 2'(bank)}];

  // output register beside the slice, so that the slice pins see a register and not the read mux.
  // It takes the oldest entry whenever it is empty or the slice takes its word.
  assign stored_valid = count != '0;
  assign load = stored_valid & (~read_valid | read_ready);

  always_ff @(posedge clk)
    if (load)
      read_data <= storage[read_pointer];

  // both counts are ready before the slice's ready arrives, which then only selects one
  assign count_kept = count + (POINTER_BITS+1)'(write_count);
  assign count_taken = count_kept - 1'b1;

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_valid <= 1'b0;
      pop <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      read_pointer <= read_pointer + POINTER_BITS'(load);
      count <= load ? count_taken : count_kept;
      if (~read_valid | read_ready)
        read_valid <= stored_valid;
      pop <= read_valid & read_ready;
    end

endmodule
