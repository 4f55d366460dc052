module top_ecc_log (
  input  logic        core_clk,
  input  logic        reset_early,

  input  logic [7:0]  event_valid,
  input  logic [7:0]  event_uncorrectable,
  input  logic [23:0] event_memory,
  input  logic [63:0] event_address,

  output logic [7:0]  inject_valid,
  output logic [2:0]  inject_memory,
  output logic        inject_double,

  input  logic        inject_write,
  input  logic [31:0] write_data,
  input  logic        corrected_clear,
  input  logic        uncorrected_clear,
  input  logic        first_clear,
  output logic [6:0]  inject_setting,
  output logic [31:0] corrected,
  output logic [31:0] uncorrected,
  output logic [31:0] first
);

  logic        reset;
  logic [7:0]  sample_valid;
  logic [7:0]  sample_uncorrectable;
  logic [7:0][2:0] sample_memory;
  logic [7:0][7:0] sample_address;
  logic [3:0]  corrected_sum;
  logic [3:0]  uncorrected_sum;
  logic [3:0]  corrected_count;
  logic [3:0]  uncorrected_count;
  logic        first_valid;
  logic [31:0] first_capture;

  always_ff @(posedge core_clk)
    reset <= reset_early;

  // event registers
  always_ff @(posedge core_clk) begin
    if (reset)
      sample_valid <= '0;
    else
      sample_valid <= event_valid;
    sample_uncorrectable <= event_uncorrectable;
    for (int slice = 0; slice < 8; slice++) begin
      sample_memory[slice] <= event_memory[3*slice +: 3];
      sample_address[slice] <= event_address[8*slice +: 8];
    end
  end

  // saturating counts, the events of a cycle are summed a cycle ahead
  always_comb begin
    corrected_sum = '0;
    uncorrected_sum = '0;
    for (int slice = 0; slice < 8; slice++) begin
      corrected_sum = corrected_sum + 4'({sample_valid[slice] & ~sample_uncorrectable[slice]});
      uncorrected_sum = uncorrected_sum + 4'(sample_valid[slice] & sample_uncorrectable[slice]);
    end
  end

  always_ff @(posedge core_clk)
    if (reset) begin
      corrected_count <= '0;
      uncorrected_count <= '0;
    end else begin
      corrected_count <= corrected_sum;
      uncorrected_count <= uncorrected_sum;
    end

  top_event_counter u_corrected (
    .clk   (core_clk),
    .reset (reset),
    .clear (corrected_clear),
    .count (corrected_count),
    .value (corrected)
  );

  top_event_counter u_uncorrected (
    .clk   (core_clk),
    .reset (reset),
    .clear (uncorrected_clear),
    .count (uncorrected_count),
    .value (uncorrected)
  );

  // first error, lowest slice wins within a cycle
  always_comb begin
    first_capture = '0;
    for (int slice = 7; slice >= 0; slice--)
      if (sample_valid[slice])
        first_capture = {1'b1, sample_uncorrectable[slice], 3'b000, 3'(slice), 5'b00000,
                         sample_memory[slice], 8'h00, sample_address[slice]};
  end

  assign first_valid = first[31] & ~first_clear;

  always_ff @(posedge core_clk)
    if (reset)
      first <= '0;
    else if (!first_valid)
      first <= first_capture;

  // injection, one pulse to the chosen slice
  always_ff @(posedge core_clk)
    if (reset) begin
      inject_setting <= '0;
      inject_valid <= '0;
    end else begin
      inject_valid <= '0;
      if (inject_write) begin
        inject_setting <= write_data[6:0];
        inject_valid <= {7'b0, write_data[31]} << write_data[6:4];
      end
    end

  assign inject_memory = inject_setting[2:0];
  assign inject_double = inject_setting[3];

endmodule
