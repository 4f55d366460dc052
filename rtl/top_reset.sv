module top_reset (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  input  logic [7:0] slice_rst_done,
  output logic       core_reset_early,
  output logic [7:0] slice_rst_n,
  output logic       core_ready,
  output logic       cfg_reset_early
);

  logic       core_rst_sync_n;
  logic       cfg_rst_sync_n;
  logic       core_reset;
  logic [7:0] slice_reset_stage;

  // pin synchronizers
  qm_sync #(.WIDTH(1)) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  qm_sync #(.WIDTH(1)) u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_sync_n)
  );

  // root stages
  always_ff @(posedge core_clk) begin
    core_reset_early <= ~core_rst_sync_n;
    core_reset <= core_reset_early;
  end

  always_ff @(posedge cfg_clk)
    cfg_reset_early <= ~cfg_rst_sync_n;

  // slice reset, two spine stages
  always_ff @(posedge core_clk) begin
    slice_reset_stage <= {8{core_reset_early}};
    slice_rst_n <= ~slice_reset_stage;
  end

  // release flag
  always_ff @(posedge core_clk)
    core_ready <= ~core_reset_early & ~core_reset & (&slice_rst_done);

endmodule
