module qm_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [3:0]   enq_valid,
  output logic [3:0]   enq_ready,
  input  logic [191:0] enq_data,

  output logic [7:0]   occ_valid,
  input  logic [7:0]   occ_ready,
  output logic [319:0] occ_data,

  input  logic [7:0]   deq_req_valid,
  output logic [7:0]   deq_req_ready,
  input  logic [47:0]  deq_req_queue,
  output logic [7:0]   deq_rsp_valid,
  input  logic [7:0]   deq_rsp_ready,
  output logic [319:0] deq_rsp_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [127:0] scan_in,
  output logic [127:0] scan_out
);

  localparam int FIFO_DEPTH = 16;

  logic         core_reset_early;
  logic         cfg_reset_early;
  logic         core_ready;
  logic [7:0]   slice_rst_n;
  logic [7:0]   slice_rst_done;

  logic [31:0]  fifo_write_valid;
  logic [179:0] near_write_data;
  logic [179:0] far_write_data;
  logic [7:0]   fifo_pop;
  logic [7:0]   slice_enq_valid;
  logic [7:0]   slice_enq_ready;
  logic [359:0] slice_enq_data;

  logic [7:0]   slice_deq_req_valid;
  logic [7:0]   slice_deq_req_ready;
  logic [47:0]  slice_deq_req_queue;
  logic [7:0]   slice_deq_rsp_valid;
  logic [319:0] slice_deq_rsp_data;

  logic [7:0]   occ_enq_valid;
  logic [15:0]  occ_enq_port;
  logic [111:0] occ_enq_bytes;
  logic [7:0]   occ_deq_valid;
  logic [15:0]  occ_deq_port;
  logic [111:0] occ_deq_bytes;
  logic [31:0]  poisoned_ports;
  logic [31:0]  fifo_written;
  logic [1439:0] fifo_written_data;

  logic [7:0]   reg_req_valid;
  logic         reg_req_write;
  logic [9:0]   reg_req_address;
  logic [31:0]  reg_req_wdata;
  logic [7:0]   reg_rsp_valid;
  logic [255:0] reg_rsp_rdata;
  logic [7:0]   reg_rsp_error;

  logic [7:0]   pin_rst_done;
  logic [31:0]  pin_poisoned_ports;
  logic [7:0]   pin_reg_req_valid;
  logic [7:0]   pin_reg_req_write;
  logic [79:0]  pin_reg_req_address;
  logic [159:0] pin_reg_req_wdata;
  logic [7:0]   pin_reg_rsp_valid;
  logic [255:0] pin_reg_rsp_rdata;
  logic [7:0]   pin_reg_rsp_error;
  logic [7:0]   pin_ecc_inject_valid;
  logic [23:0]  pin_ecc_inject_memory;
  logic [7:0]   pin_ecc_inject_double;
  logic [7:0]   pin_ecc_event_valid;
  logic [7:0]   pin_ecc_event_uncorrectable;
  logic [23:0]  pin_ecc_event_memory;
  logic [63:0]  pin_ecc_event_address;

  logic [7:0]   ecc_inject_valid;
  logic [2:0]   ecc_inject_memory;
  logic         ecc_inject_double;
  logic [7:0]   ecc_event_valid;
  logic [7:0]   ecc_event_uncorrectable;
  logic [23:0]  ecc_event_memory;
  logic [63:0]  ecc_event_address;

  logic         ecc_inject_write;
  logic [31:0]  ecc_inject_data;
  logic         ecc_corrected_clear;
  logic         ecc_uncorrected_clear;
  logic         ecc_first_clear;
  logic         enq_range_clear;
  logic         deq_range_clear;
  logic [6:0]   ecc_inject_setting;
  logic [31:0]  ecc_corrected;
  logic [31:0]  ecc_uncorrected;
  logic [31:0]  ecc_first;
  logic [31:0]  enq_range_drops;
  logic [31:0]  deq_range_requests;

  // resets
  top_reset u_reset (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .slice_rst_done   (slice_rst_done),
    .core_reset_early (core_reset_early),
    .slice_rst_n      (slice_rst_n),
    .core_ready       (core_ready),
    .cfg_reset_early  (cfg_reset_early)
  );

  // enqueue
  top_enqueue_distributor #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_enqueue_distributor (
    .core_clk          (core_clk),
    .reset_early       (core_reset_early),
    .core_ready        (core_ready),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .fifo_write_valid  (fifo_write_valid),
    .near_write_data   (near_write_data),
    .far_write_data    (far_write_data),
    .fifo_pop          (fifo_pop),
    .range_drops_clear (enq_range_clear),
    .range_drops       (enq_range_drops)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : gen_fifo
    localparam bit FAR = slice % 4 >= 2;

    top_skid_fifo #(
      .WIDTH (45),
      .DEPTH (FIFO_DEPTH)
    ) u_skid_fifo (
      .clk          (core_clk),
      .reset_early  (core_reset_early),
      .scan_en      (scan_en),
      .write_valid  (fifo_write_valid[4*slice +: 4]),
      .write_data   (FAR ? far_write_data : near_write_data),
      .read_valid   (slice_enq_valid[slice]),
      .read_data    (slice_enq_data[45*slice +: 45]),
      .read_ready   (slice_enq_ready[slice]),
      .pop          (fifo_pop[slice]),
      .written      (fifo_written[4*slice +: 4]),
      .written_data (fifo_written_data[180*slice +: 180])
    );
  end

  // dequeue
  top_dequeue_router u_dequeue_router (
    .core_clk             (core_clk),
    .reset_early          (core_reset_early),
    .core_ready           (core_ready),
    .scan_en              (scan_en),
    .deq_req_valid        (deq_req_valid),
    .deq_req_ready        (deq_req_ready),
    .deq_req_queue        (deq_req_queue),
    .deq_rsp_valid        (deq_rsp_valid),
    .deq_rsp_ready        (deq_rsp_ready),
    .deq_rsp_data         (deq_rsp_data),
    .slice_request_valid  (slice_deq_req_valid),
    .slice_request_queue  (slice_deq_req_queue),
    .slice_request_ready  (slice_deq_req_ready),
    .slice_response_valid (slice_deq_rsp_valid),
    .slice_response_data  (slice_deq_rsp_data),
    .range_requests_clear (deq_range_clear),
    .range_requests       (deq_range_requests)
  );

  // occupancy
  top_occupancy u_occupancy (
    .core_clk         (core_clk),
    .reset_early      (core_reset_early),
    .core_ready       (core_ready),
    .scan_en          (scan_en),
    .written          (fifo_written),
    .written_data     (fifo_written_data),
    .drop_event_valid (occ_enq_valid),
    .drop_event_port  (occ_enq_port),
    .drop_event_bytes (occ_enq_bytes),
    .deq_event_valid  (occ_deq_valid),
    .deq_event_port   (occ_deq_port),
    .deq_event_bytes  (occ_deq_bytes),
    .poisoned_ports   (poisoned_ports),
    .occ_valid        (occ_valid),
    .occ_ready        (occ_ready),
    .occ_data         (occ_data)
  );

  // registers and error log
  top_axi_registers u_axi_registers (
    .cfg_clk               (cfg_clk),
    .cfg_reset_early       (cfg_reset_early),
    .core_clk              (core_clk),
    .core_reset_early      (core_reset_early),
    .core_ready            (core_ready),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .reg_req_valid         (reg_req_valid),
    .reg_req_write         (reg_req_write),
    .reg_req_address       (reg_req_address),
    .reg_req_wdata         (reg_req_wdata),
    .reg_rsp_valid         (reg_rsp_valid),
    .reg_rsp_rdata         (reg_rsp_rdata),
    .reg_rsp_error         (reg_rsp_error),
    .ecc_inject_write      (ecc_inject_write),
    .ecc_inject_data       (ecc_inject_data),
    .ecc_corrected_clear   (ecc_corrected_clear),
    .ecc_uncorrected_clear (ecc_uncorrected_clear),
    .ecc_first_clear       (ecc_first_clear),
    .enq_range_clear       (enq_range_clear),
    .deq_range_clear       (deq_range_clear),
    .ecc_inject_setting    (ecc_inject_setting),
    .ecc_corrected         (ecc_corrected),
    .ecc_uncorrected       (ecc_uncorrected),
    .ecc_first             (ecc_first),
    .enq_range_drops       (enq_range_drops),
    .deq_range_requests    (deq_range_requests)
  );

  top_ecc_log u_ecc_log (
    .core_clk            (core_clk),
    .reset_early         (core_reset_early),
    .event_valid         (ecc_event_valid),
    .event_uncorrectable (ecc_event_uncorrectable),
    .event_memory        (ecc_event_memory),
    .event_address       (ecc_event_address),
    .inject_valid        (ecc_inject_valid),
    .inject_memory       (ecc_inject_memory),
    .inject_double       (ecc_inject_double),
    .inject_write        (ecc_inject_write),
    .write_data          (ecc_inject_data),
    .corrected_clear     (ecc_corrected_clear),
    .uncorrected_clear   (ecc_uncorrected_clear),
    .first_clear         (ecc_first_clear),
    .inject_setting      (ecc_inject_setting),
    .corrected           (ecc_corrected),
    .uncorrected         (ecc_uncorrected),
    .first               (ecc_first)
  );

  // stations beside each slice, so that every slice pin but the readies meets a register in the spine
  for (genvar slice = 0; slice < 8; slice++) begin : gen_station
    top_slice_station u_station (
      .clk                           (core_clk),
      .reset_early                   (core_reset_early),
      .reg_req_valid                 (reg_req_valid[slice]),
      .reg_req_write                 (reg_req_write),
      .reg_req_address               (reg_req_address),
      .reg_req_wdata                 (reg_req_wdata[19:0]),
      .ecc_inject_valid              (ecc_inject_valid[slice]),
      .ecc_inject_memory             (ecc_inject_memory),
      .ecc_inject_double             (ecc_inject_double),
      .slice_reg_req_valid           (pin_reg_req_valid[slice]),
      .slice_reg_req_write           (pin_reg_req_write[slice]),
      .slice_reg_req_address         (pin_reg_req_address[10*slice +: 10]),
      .slice_reg_req_wdata           (pin_reg_req_wdata[20*slice +: 20]),
      .slice_ecc_inject_valid        (pin_ecc_inject_valid[slice]),
      .slice_ecc_inject_memory       (pin_ecc_inject_memory[3*slice +: 3]),
      .slice_ecc_inject_double       (pin_ecc_inject_double[slice]),
      .slice_rst_done                (pin_rst_done[slice]),
      .slice_reg_rsp_valid           (pin_reg_rsp_valid[slice]),
      .slice_reg_rsp_rdata           (pin_reg_rsp_rdata[32*slice +: 32]),
      .slice_reg_rsp_error           (pin_reg_rsp_error[slice]),
      .slice_ecc_event_valid         (pin_ecc_event_valid[slice]),
      .slice_ecc_event_uncorrectable (pin_ecc_event_uncorrectable[slice]),
      .slice_ecc_event_memory        (pin_ecc_event_memory[3*slice +: 3]),
      .slice_ecc_event_address       (pin_ecc_event_address[8*slice +: 8]),
      .slice_poisoned_ports          (pin_poisoned_ports[4*slice +: 4]),
      .rst_done                      (slice_rst_done[slice]),
      .reg_rsp_valid                 (reg_rsp_valid[slice]),
      .reg_rsp_rdata                 (reg_rsp_rdata[32*slice +: 32]),
      .reg_rsp_error                 (reg_rsp_error[slice]),
      .ecc_event_valid               (ecc_event_valid[slice]),
      .ecc_event_uncorrectable       (ecc_event_uncorrectable[slice]),
      .ecc_event_memory              (ecc_event_memory[3*slice +: 3]),
      .ecc_event_address             (ecc_event_address[8*slice +: 8]),
      .poisoned_ports                (poisoned_ports[4*slice +: 4])
    );
  end

  // slices
  qm_slice u_slice_0 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[0]),
    .rst_done                (pin_rst_done[0]),
    .enq_valid               (slice_enq_valid[0]),
    .enq_ready               (slice_enq_ready[0]),
    .enq_data                (slice_enq_data[44:0]),
    .deq_req_valid           (slice_deq_req_valid[0]),
    .deq_req_ready           (slice_deq_req_ready[0]),
    .deq_req_queue           (slice_deq_req_queue[5:0]),
    .deq_rsp_valid           (slice_deq_rsp_valid[0]),
    .deq_rsp_data            (slice_deq_rsp_data[39:0]),
    .occ_enq_valid           (occ_enq_valid[0]),
    .occ_enq_port            (occ_enq_port[1:0]),
    .occ_enq_bytes           (occ_enq_bytes[13:0]),
    .occ_deq_valid           (occ_deq_valid[0]),
    .occ_deq_port            (occ_deq_port[1:0]),
    .occ_deq_bytes           (occ_deq_bytes[13:0]),
    .poisoned_ports          (pin_poisoned_ports[3:0]),
    .reg_req_valid           (pin_reg_req_valid[0]),
    .reg_req_write           (pin_reg_req_write[0]),
    .reg_req_address         (pin_reg_req_address[9:0]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[19:0]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[0]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[31:0]),
    .reg_rsp_error           (pin_reg_rsp_error[0]),
    .ecc_inject_valid        (pin_ecc_inject_valid[0]),
    .ecc_inject_memory       (pin_ecc_inject_memory[2:0]),
    .ecc_inject_double       (pin_ecc_inject_double[0]),
    .ecc_event_valid         (pin_ecc_event_valid[0]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[0]),
    .ecc_event_memory        (pin_ecc_event_memory[2:0]),
    .ecc_event_address       (pin_ecc_event_address[7:0]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[43:32]),
    .scan_out                (scan_out[43:32])
  );

  qm_slice u_slice_1 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[1]),
    .rst_done                (pin_rst_done[1]),
    .enq_valid               (slice_enq_valid[1]),
    .enq_ready               (slice_enq_ready[1]),
    .enq_data                (slice_enq_data[89:45]),
    .deq_req_valid           (slice_deq_req_valid[1]),
    .deq_req_ready           (slice_deq_req_ready[1]),
    .deq_req_queue           (slice_deq_req_queue[11:6]),
    .deq_rsp_valid           (slice_deq_rsp_valid[1]),
    .deq_rsp_data            (slice_deq_rsp_data[79:40]),
    .occ_enq_valid           (occ_enq_valid[1]),
    .occ_enq_port            (occ_enq_port[3:2]),
    .occ_enq_bytes           (occ_enq_bytes[27:14]),
    .occ_deq_valid           (occ_deq_valid[1]),
    .occ_deq_port            (occ_deq_port[3:2]),
    .occ_deq_bytes           (occ_deq_bytes[27:14]),
    .poisoned_ports          (pin_poisoned_ports[7:4]),
    .reg_req_valid           (pin_reg_req_valid[1]),
    .reg_req_write           (pin_reg_req_write[1]),
    .reg_req_address         (pin_reg_req_address[19:10]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[39:20]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[1]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[63:32]),
    .reg_rsp_error           (pin_reg_rsp_error[1]),
    .ecc_inject_valid        (pin_ecc_inject_valid[1]),
    .ecc_inject_memory       (pin_ecc_inject_memory[5:3]),
    .ecc_inject_double       (pin_ecc_inject_double[1]),
    .ecc_event_valid         (pin_ecc_event_valid[1]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[1]),
    .ecc_event_memory        (pin_ecc_event_memory[5:3]),
    .ecc_event_address       (pin_ecc_event_address[15:8]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[55:44]),
    .scan_out                (scan_out[55:44])
  );

  qm_slice u_slice_2 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[2]),
    .rst_done                (pin_rst_done[2]),
    .enq_valid               (slice_enq_valid[2]),
    .enq_ready               (slice_enq_ready[2]),
    .enq_data                (slice_enq_data[134:90]),
    .deq_req_valid           (slice_deq_req_valid[2]),
    .deq_req_ready           (slice_deq_req_ready[2]),
    .deq_req_queue           (slice_deq_req_queue[17:12]),
    .deq_rsp_valid           (slice_deq_rsp_valid[2]),
    .deq_rsp_data            (slice_deq_rsp_data[119:80]),
    .occ_enq_valid           (occ_enq_valid[2]),
    .occ_enq_port            (occ_enq_port[5:4]),
    .occ_enq_bytes           (occ_enq_bytes[41:28]),
    .occ_deq_valid           (occ_deq_valid[2]),
    .occ_deq_port            (occ_deq_port[5:4]),
    .occ_deq_bytes           (occ_deq_bytes[41:28]),
    .poisoned_ports          (pin_poisoned_ports[11:8]),
    .reg_req_valid           (pin_reg_req_valid[2]),
    .reg_req_write           (pin_reg_req_write[2]),
    .reg_req_address         (pin_reg_req_address[29:20]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[59:40]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[2]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[95:64]),
    .reg_rsp_error           (pin_reg_rsp_error[2]),
    .ecc_inject_valid        (pin_ecc_inject_valid[2]),
    .ecc_inject_memory       (pin_ecc_inject_memory[8:6]),
    .ecc_inject_double       (pin_ecc_inject_double[2]),
    .ecc_event_valid         (pin_ecc_event_valid[2]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[2]),
    .ecc_event_memory        (pin_ecc_event_memory[8:6]),
    .ecc_event_address       (pin_ecc_event_address[23:16]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[67:56]),
    .scan_out                (scan_out[67:56])
  );

  qm_slice u_slice_3 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[3]),
    .rst_done                (pin_rst_done[3]),
    .enq_valid               (slice_enq_valid[3]),
    .enq_ready               (slice_enq_ready[3]),
    .enq_data                (slice_enq_data[179:135]),
    .deq_req_valid           (slice_deq_req_valid[3]),
    .deq_req_ready           (slice_deq_req_ready[3]),
    .deq_req_queue           (slice_deq_req_queue[23:18]),
    .deq_rsp_valid           (slice_deq_rsp_valid[3]),
    .deq_rsp_data            (slice_deq_rsp_data[159:120]),
    .occ_enq_valid           (occ_enq_valid[3]),
    .occ_enq_port            (occ_enq_port[7:6]),
    .occ_enq_bytes           (occ_enq_bytes[55:42]),
    .occ_deq_valid           (occ_deq_valid[3]),
    .occ_deq_port            (occ_deq_port[7:6]),
    .occ_deq_bytes           (occ_deq_bytes[55:42]),
    .poisoned_ports          (pin_poisoned_ports[15:12]),
    .reg_req_valid           (pin_reg_req_valid[3]),
    .reg_req_write           (pin_reg_req_write[3]),
    .reg_req_address         (pin_reg_req_address[39:30]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[79:60]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[3]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[127:96]),
    .reg_rsp_error           (pin_reg_rsp_error[3]),
    .ecc_inject_valid        (pin_ecc_inject_valid[3]),
    .ecc_inject_memory       (pin_ecc_inject_memory[11:9]),
    .ecc_inject_double       (pin_ecc_inject_double[3]),
    .ecc_event_valid         (pin_ecc_event_valid[3]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[3]),
    .ecc_event_memory        (pin_ecc_event_memory[11:9]),
    .ecc_event_address       (pin_ecc_event_address[31:24]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[79:68]),
    .scan_out                (scan_out[79:68])
  );

  qm_slice u_slice_4 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[4]),
    .rst_done                (pin_rst_done[4]),
    .enq_valid               (slice_enq_valid[4]),
    .enq_ready               (slice_enq_ready[4]),
    .enq_data                (slice_enq_data[224:180]),
    .deq_req_valid           (slice_deq_req_valid[4]),
    .deq_req_ready           (slice_deq_req_ready[4]),
    .deq_req_queue           (slice_deq_req_queue[29:24]),
    .deq_rsp_valid           (slice_deq_rsp_valid[4]),
    .deq_rsp_data            (slice_deq_rsp_data[199:160]),
    .occ_enq_valid           (occ_enq_valid[4]),
    .occ_enq_port            (occ_enq_port[9:8]),
    .occ_enq_bytes           (occ_enq_bytes[69:56]),
    .occ_deq_valid           (occ_deq_valid[4]),
    .occ_deq_port            (occ_deq_port[9:8]),
    .occ_deq_bytes           (occ_deq_bytes[69:56]),
    .poisoned_ports          (pin_poisoned_ports[19:16]),
    .reg_req_valid           (pin_reg_req_valid[4]),
    .reg_req_write           (pin_reg_req_write[4]),
    .reg_req_address         (pin_reg_req_address[49:40]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[99:80]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[4]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[159:128]),
    .reg_rsp_error           (pin_reg_rsp_error[4]),
    .ecc_inject_valid        (pin_ecc_inject_valid[4]),
    .ecc_inject_memory       (pin_ecc_inject_memory[14:12]),
    .ecc_inject_double       (pin_ecc_inject_double[4]),
    .ecc_event_valid         (pin_ecc_event_valid[4]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[4]),
    .ecc_event_memory        (pin_ecc_event_memory[14:12]),
    .ecc_event_address       (pin_ecc_event_address[39:32]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[91:80]),
    .scan_out                (scan_out[91:80])
  );

  qm_slice u_slice_5 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[5]),
    .rst_done                (pin_rst_done[5]),
    .enq_valid               (slice_enq_valid[5]),
    .enq_ready               (slice_enq_ready[5]),
    .enq_data                (slice_enq_data[269:225]),
    .deq_req_valid           (slice_deq_req_valid[5]),
    .deq_req_ready           (slice_deq_req_ready[5]),
    .deq_req_queue           (slice_deq_req_queue[35:30]),
    .deq_rsp_valid           (slice_deq_rsp_valid[5]),
    .deq_rsp_data            (slice_deq_rsp_data[239:200]),
    .occ_enq_valid           (occ_enq_valid[5]),
    .occ_enq_port            (occ_enq_port[11:10]),
    .occ_enq_bytes           (occ_enq_bytes[83:70]),
    .occ_deq_valid           (occ_deq_valid[5]),
    .occ_deq_port            (occ_deq_port[11:10]),
    .occ_deq_bytes           (occ_deq_bytes[83:70]),
    .poisoned_ports          (pin_poisoned_ports[23:20]),
    .reg_req_valid           (pin_reg_req_valid[5]),
    .reg_req_write           (pin_reg_req_write[5]),
    .reg_req_address         (pin_reg_req_address[59:50]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[119:100]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[5]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[191:160]),
    .reg_rsp_error           (pin_reg_rsp_error[5]),
    .ecc_inject_valid        (pin_ecc_inject_valid[5]),
    .ecc_inject_memory       (pin_ecc_inject_memory[17:15]),
    .ecc_inject_double       (pin_ecc_inject_double[5]),
    .ecc_event_valid         (pin_ecc_event_valid[5]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[5]),
    .ecc_event_memory        (pin_ecc_event_memory[17:15]),
    .ecc_event_address       (pin_ecc_event_address[47:40]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[103:92]),
    .scan_out                (scan_out[103:92])
  );

  qm_slice u_slice_6 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[6]),
    .rst_done                (pin_rst_done[6]),
    .enq_valid               (slice_enq_valid[6]),
    .enq_ready               (slice_enq_ready[6]),
    .enq_data                (slice_enq_data[314:270]),
    .deq_req_valid           (slice_deq_req_valid[6]),
    .deq_req_ready           (slice_deq_req_ready[6]),
    .deq_req_queue           (slice_deq_req_queue[41:36]),
    .deq_rsp_valid           (slice_deq_rsp_valid[6]),
    .deq_rsp_data            (slice_deq_rsp_data[279:240]),
    .occ_enq_valid           (occ_enq_valid[6]),
    .occ_enq_port            (occ_enq_port[13:12]),
    .occ_enq_bytes           (occ_enq_bytes[97:84]),
    .occ_deq_valid           (occ_deq_valid[6]),
    .occ_deq_port            (occ_deq_port[13:12]),
    .occ_deq_bytes           (occ_deq_bytes[97:84]),
    .poisoned_ports          (pin_poisoned_ports[27:24]),
    .reg_req_valid           (pin_reg_req_valid[6]),
    .reg_req_write           (pin_reg_req_write[6]),
    .reg_req_address         (pin_reg_req_address[69:60]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[139:120]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[6]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[223:192]),
    .reg_rsp_error           (pin_reg_rsp_error[6]),
    .ecc_inject_valid        (pin_ecc_inject_valid[6]),
    .ecc_inject_memory       (pin_ecc_inject_memory[20:18]),
    .ecc_inject_double       (pin_ecc_inject_double[6]),
    .ecc_event_valid         (pin_ecc_event_valid[6]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[6]),
    .ecc_event_memory        (pin_ecc_event_memory[20:18]),
    .ecc_event_address       (pin_ecc_event_address[55:48]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[115:104]),
    .scan_out                (scan_out[115:104])
  );

  qm_slice u_slice_7 (
    .core_clk                (core_clk),
    .rst_n                   (slice_rst_n[7]),
    .rst_done                (pin_rst_done[7]),
    .enq_valid               (slice_enq_valid[7]),
    .enq_ready               (slice_enq_ready[7]),
    .enq_data                (slice_enq_data[359:315]),
    .deq_req_valid           (slice_deq_req_valid[7]),
    .deq_req_ready           (slice_deq_req_ready[7]),
    .deq_req_queue           (slice_deq_req_queue[47:42]),
    .deq_rsp_valid           (slice_deq_rsp_valid[7]),
    .deq_rsp_data            (slice_deq_rsp_data[319:280]),
    .occ_enq_valid           (occ_enq_valid[7]),
    .occ_enq_port            (occ_enq_port[15:14]),
    .occ_enq_bytes           (occ_enq_bytes[111:98]),
    .occ_deq_valid           (occ_deq_valid[7]),
    .occ_deq_port            (occ_deq_port[15:14]),
    .occ_deq_bytes           (occ_deq_bytes[111:98]),
    .poisoned_ports          (pin_poisoned_ports[31:28]),
    .reg_req_valid           (pin_reg_req_valid[7]),
    .reg_req_write           (pin_reg_req_write[7]),
    .reg_req_address         (pin_reg_req_address[79:70]),
    .reg_req_wdata           ({reg_req_wdata[31:20], pin_reg_req_wdata[159:140]}),
    .reg_rsp_valid           (pin_reg_rsp_valid[7]),
    .reg_rsp_rdata           (pin_reg_rsp_rdata[255:224]),
    .reg_rsp_error           (pin_reg_rsp_error[7]),
    .ecc_inject_valid        (pin_ecc_inject_valid[7]),
    .ecc_inject_memory       (pin_ecc_inject_memory[23:21]),
    .ecc_inject_double       (pin_ecc_inject_double[7]),
    .ecc_event_valid         (pin_ecc_event_valid[7]),
    .ecc_event_uncorrectable (pin_ecc_event_uncorrectable[7]),
    .ecc_event_memory        (pin_ecc_event_memory[23:21]),
    .ecc_event_address       (pin_ecc_event_address[63:56]),
    .scan_en                 (scan_en),
    .scan_in                 (scan_in[127:116]),
    .scan_out                (scan_out[127:116])
  );

  // top chains are stitched in the layout
  assign scan_out[31:0] = '0;

endmodule
