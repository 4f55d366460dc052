module top_axi_registers
  import qm_pkg::*;
(
  input  logic         cfg_clk,
  input  logic         cfg_reset_early,
  input  logic         core_clk,
  input  logic         core_reset_early,
  input  logic         core_ready,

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

  output logic [7:0]   reg_req_valid,
  output logic         reg_req_write,
  output logic [9:0]   reg_req_address,
  output logic [31:0]  reg_req_wdata,
  input  logic [7:0]   reg_rsp_valid,
  input  logic [255:0] reg_rsp_rdata,
  input  logic [7:0]   reg_rsp_error,

  output logic         ecc_inject_write,
  output logic [31:0]  ecc_inject_data,
  output logic         ecc_corrected_clear,
  output logic         ecc_uncorrected_clear,
  output logic         ecc_first_clear,
  output logic         enq_range_clear,
  output logic         deq_range_clear,
  input  logic [6:0]   ecc_inject_setting,
  input  logic [31:0]  ecc_corrected,
  input  logic [31:0]  ecc_uncorrected,
  input  logic [31:0]  ecc_first,
  input  logic [31:0]  enq_range_drops,
  input  logic [31:0]  deq_range_requests
);

  localparam logic [31:0] IDENTITY = 32'h514d_0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_CORE,
    CFG_RESPOND
  } cfg_state_t;

  logic        cfg_reset;
  cfg_state_t  cfg_state;
  logic        have_aw;
  logic        have_w;
  logic        have_ar;
  logic [13:0] aw_word;
  logic [13:0] ar_word;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        have_aw_next;
  logic        have_w_next;
  logic        have_ar_next;
  logic        write_done;
  logic        read_done;
  logic        start_write;
  logic        start_read;
  logic [13:0] start_word;
  logic        word_local;
  logic        word_core;
  logic [31:0] local_data;
  logic        op_write;
  logic        core_request;
  logic        core_write;
  logic [13:0] core_word;
  logic [31:0] core_wdata;

  logic        core_reset;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        core_waiting;
  logic [2:0]  core_slice;
  logic        core_start;
  logic        core_word_slice;
  logic [31:0] core_top_data;

  // address map
  function automatic logic slice_word(input logic [13:0] word);
    return word[13:12] == 2'b00 && (word[11:10] == 2'b01 || word[11:10] == 2'b10);
  endfunction

  always_comb begin
    start_write = have_aw & have_w;
    start_read = ~start_write & have_ar;
    start_word = start_write ? aw_word : ar_word;
    word_local = start_word <= 14'h0001;
    word_core = (start_word >= 14'h0004 && start_word <= 14'h0009) || slice_word(start_word);
    local_data = start_word[0] ? {19'b0, 5'(QUEUES_PER_PORT), 7'b0, core_ready} : IDENTITY;
  end

  // channel holding registers
  assign have_aw_next = have_aw ? ~write_done : s_axi_awvalid & s_axi_awready;
  assign have_w_next = have_w ? ~write_done : s_axi_wvalid & s_axi_wready;
  assign have_ar_next = have_ar ? ~read_done : s_axi_arvalid & s_axi_arready;
  assign write_done = s_axi_bvalid & s_axi_bready;
  assign read_done = s_axi_rvalid & s_axi_rready;

  always_ff @(posedge cfg_clk)
    cfg_reset <= cfg_reset_early;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      have_aw <= 1'b0;
      have_w <= 1'b0;
      have_ar <= 1'b0;
    end else begin
      have_aw <= have_aw_next;
      have_w <= have_w_next;
      have_ar <= have_ar_next;
    end
    s_axi_awready <= ~cfg_reset_early & ~cfg_reset & ~have_aw_next;
    s_axi_wready <= ~cfg_reset_early & ~cfg_reset & ~have_w_next;
    s_axi_arready <= ~cfg_reset_early & ~cfg_reset & ~have_ar_next;
    if (s_axi_awvalid && s_axi_awready)
      aw_word <= s_axi_awaddr[15:2];
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready)
      ar_word <= s_axi_araddr[15:2];
  end

  // one access at a time; core accesses use a four-phase request and acknowledge
  always_ff @(posedge cfg_clk)
    if (cfg_reset) begin
      cfg_state <= CFG_IDLE;
      core_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      case (cfg_state)
        CFG_IDLE:
          if (start_write || start_read) begin
            op_write <= start_write;
            s_axi_rdata <= '0;
            if (!word_local && !word_core || start_write && w_strb != 4'hf) begin
              s_axi_bresp <= SLVERR;
              s_axi_rresp <= SLVERR;
              s_axi_bvalid <= start_write;
              s_axi_rvalid <= start_read;
              cfg_state <= CFG_RESPOND;
            end else if (word_local) begin
              s_axi_rdata <= local_data;
              s_axi_bresp <= OKAY;
              s_axi_rresp <= OKAY;
              s_axi_bvalid <= start_write;
              s_axi_rvalid <= start_read;
              cfg_state <= CFG_RESPOND;
            end else if (!core_ready) begin
              s_axi_bresp <= SLVERR;
              s_axi_rresp <= SLVERR;
              s_axi_bvalid <= start_write;
              s_axi_rvalid <= start_read;
              cfg_state <= CFG_RESPOND;
            end else if (!core_ack) begin
              core_request <= 1'b1;
              core_write <= start_write;
              core_word <= start_word;
              core_wdata <= w_data;
              cfg_state <= CFG_CORE;
            end
          end

        CFG_CORE:
          if (core_ack || !core_ready) begin
            core_request <= 1'b0;
            s_axi_rdata <= (core_ack && !core_error) ? core_rdata : '0;
            s_axi_bresp <= (core_ack && !core_error) ? OKAY : SLVERR;
            s_axi_rresp <= (core_ack && !core_error) ? OKAY : SLVERR;
            s_axi_bvalid <= op_write;
            s_axi_rvalid <= ~op_write;
            cfg_state <= CFG_RESPOND;
          end

        default:
          if (write_done || read_done) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
      endcase
    end

  // core side of the access
  always_ff @(posedge core_clk)
    core_reset <= core_reset_early;

  assign core_start = core_request & ~core_ack & ~core_waiting & core_ready;
  assign core_word_slice = slice_word(core_word);

  always_comb
    case (core_word[3:0])
      4'h4:    core_top_data = {25'b0, ecc_inject_setting};
      4'h5:    core_top_data = ecc_corrected;
      4'h6:    core_top_data = ecc_uncorrected;
      4'h7:    core_top_data = ecc_first;
      4'h8:    core_top_data = enq_range_drops;
      default: core_top_data = deq_range_requests;
    endcase

  always_ff @(posedge core_clk)
    if (core_reset) begin
      core_ack <= 1'b0;
      core_waiting <= 1'b0;
      reg_req_valid <= '0;
      ecc_inject_write <= 1'b0;
      ecc_corrected_clear <= 1'b0;
      ecc_uncorrected_clear <= 1'b0;
      ecc_first_clear <= 1'b0;
      enq_range_clear <= 1'b0;
      deq_range_clear <= 1'b0;
    end else begin
      reg_req_valid <= '0;
      ecc_inject_write <= 1'b0;
      ecc_corrected_clear <= 1'b0;
      ecc_uncorrected_clear <= 1'b0;
      ecc_first_clear <= 1'b0;
      enq_range_clear <= 1'b0;
      deq_range_clear <= 1'b0;

      if (core_ack && !core_request)
        core_ack <= 1'b0;

      if (core_start && core_word_slice) begin
        reg_req_valid <= 8'b1 << {core_word[11], core_word[9:8]};
        core_slice <= {core_word[11], core_word[9:8]};
        core_waiting <= 1'b1;
      end else if (core_start) begin
        core_rdata <= core_top_data;
        core_error <= 1'b0;
        core_ack <= 1'b1;
        ecc_inject_write <= core_write & (core_word[3:0] == 4'h4);
        ecc_corrected_clear <= core_write & (core_word[3:0] == 4'h5);
        ecc_uncorrected_clear <= core_write & (core_word[3:0] == 4'h6);
        ecc_first_clear <= core_write & (core_word[3:0] == 4'h7);
        enq_range_clear <= core_write & (core_word[3:0] == 4'h8);
        deq_range_clear <= core_write & (core_word[3:0] == 4'h9);
      end

      if (core_waiting && reg_rsp_valid[core_slice]) begin
        core_rdata <= reg_rsp_rdata[32*core_slice +: 32];
        core_error <= reg_rsp_error[core_slice];
        core_waiting <= 1'b0;
        core_ack <= 1'b1;
      end
    end

  always_ff @(posedge core_clk)
    if (core_start) begin
      reg_req_write <= core_write;
      reg_req_address <= {2'b00, core_word[7:0]};
      reg_req_wdata <= core_wdata;
    end

  assign ecc_inject_data = reg_req_wdata;

endmodule
