module top_slice_station (
  input  logic        clk,
  input  logic        reset_early,

  // register window and error injection, from the spine centre
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [9:0]  reg_req_address,
  input  logic [19:0] reg_req_wdata,
  input  logic        ecc_inject_valid,
  input  logic [2:0]  ecc_inject_memory,
  input  logic        ecc_inject_double,

  // towards the slice
  output logic        slice_reg_req_valid,
  output logic        slice_reg_req_write,
  output logic [9:0]  slice_reg_req_address,
  output logic [19:0] slice_reg_req_wdata,
  output logic        slice_ecc_inject_valid,
  output logic [2:0]  slice_ecc_inject_memory,
  output logic        slice_ecc_inject_double,

  // from the slice
  input  logic        slice_rst_done,
  input  logic        slice_reg_rsp_valid,
  input  logic [31:0] slice_reg_rsp_rdata,
  input  logic        slice_reg_rsp_error,
  input  logic        slice_ecc_event_valid,
  input  logic        slice_ecc_event_uncorrectable,
  input  logic [2:0]  slice_ecc_event_memory,
  input  logic [7:0]  slice_ecc_event_address,
  input  logic [3:0]  slice_poisoned_ports,

  // towards the spine centre and the occupancy sums
  output logic        rst_done,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic        reg_rsp_error,
  output logic        ecc_event_valid,
  output logic        ecc_event_uncorrectable,
  output logic [2:0]  ecc_event_memory,
  output logic [7:0]  ecc_event_address,
  output logic [3:0]  poisoned_ports
);

  logic reset;

  always_ff @(posedge clk)
    reset <= reset_early;

  // valids
  always_ff @(posedge clk)
    if (reset) begin
      slice_reg_req_valid <= 1'b0;
      slice_ecc_inject_valid <= 1'b0;
      reg_rsp_valid <= 1'b0;
      ecc_event_valid <= 1'b0;
    end else begin
      slice_reg_req_valid <= reg_req_valid;
      slice_ecc_inject_valid <= ecc_inject_valid;
      reg_rsp_valid <= slice_reg_rsp_valid;
      ecc_event_valid <= slice_ecc_event_valid;
    end

  // payloads and levels
  always_ff @(posedge clk) begin
    slice_reg_req_write <= reg_req_write;
    slice_reg_req_address <= reg_req_address;
    slice_reg_req_wdata <= reg_req_wdata;
    slice_ecc_inject_memory <= ecc_inject_memory;
    slice_ecc_inject_double <= ecc_inject_double;
    rst_done <= slice_rst_done;
    reg_rsp_rdata <= slice_reg_rsp_rdata;
    reg_rsp_error <= slice_reg_rsp_error;
    ecc_event_uncorrectable <= slice_ecc_event_uncorrectable;
    ecc_event_memory <= slice_ecc_event_memory;
    ecc_event_address <= slice_ecc_event_address;
    poisoned_ports <= slice_poisoned_ports;
  end

endmodule
