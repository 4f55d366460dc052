module qm_slice (
  input  logic        core_clk,
  input  logic        rst_n,
  output logic        rst_done,
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [44:0] enq_data,
  input  logic        deq_req_valid,
  output logic        deq_req_ready,
  input  logic [5:0]  deq_req_queue,
  output logic        deq_rsp_valid,
  output logic [39:0] deq_rsp_data,
  output logic        occ_enq_valid,
  output logic [1:0]  occ_enq_port,
  output logic [13:0] occ_enq_bytes,
  output logic        occ_deq_valid,
  output logic [1:0]  occ_deq_port,
  output logic [13:0] occ_deq_bytes,
  output logic [3:0]  poisoned_ports,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [9:0]  reg_req_address,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,
  input  logic        ecc_inject_valid,
  input  logic [2:0]  ecc_inject_memory,
  input  logic        ecc_inject_double,
  output logic        ecc_event_valid,
  output logic        ecc_event_uncorrectable,
  output logic [2:0]  ecc_event_memory,
  output logic [7:0]  ecc_event_address,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);
  localparam int STAGES = 3;

  logic [11:0] stage [STAGES];

  always_ff @(posedge core_clk) begin
    stage[0] <= scan_in;
    for (int index = 1; index < STAGES; index++) begin
      stage[index] <= stage[index - 1];
    end
  end

  assign scan_out = stage[STAGES - 1];

  assign rst_done = 1'b0;
  assign enq_ready = 1'b0;
  assign deq_req_ready = 1'b0;
  assign deq_rsp_valid = 1'b0;
  assign deq_rsp_data = '0;
  assign occ_enq_valid = 1'b0;
  assign occ_enq_port = '0;
  assign occ_enq_bytes = '0;
  assign occ_deq_valid = 1'b0;
  assign occ_deq_port = '0;
  assign occ_deq_bytes = '0;
  assign poisoned_ports = '0;
  assign reg_rsp_valid = 1'b0;
  assign reg_rsp_rdata = '0;
  assign reg_rsp_error = 1'b0;
  assign ecc_event_valid = 1'b0;
  assign ecc_event_uncorrectable = 1'b0;
  assign ecc_event_memory = '0;
  assign ecc_event_address = '0;
endmodule
