`timescale 1ns/1ps

module slice_smoke_tb;
  import qm_pkg::*;

  localparam int MARGIN = 6;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_done;
  logic        enq_valid = 1'b0;
  logic        enq_ready;
  logic [44:0] enq_data = '0;
  logic        deq_req_valid = 1'b0;
  logic        deq_req_ready;
  logic [5:0]  deq_req_queue = '0;
  logic        deq_rsp_valid;
  logic [39:0] deq_rsp_data;
  logic        occ_enq_valid;
  logic [1:0]  occ_enq_port;
  logic [13:0] occ_enq_bytes;
  logic        occ_deq_valid;
  logic [1:0]  occ_deq_port;
  logic [13:0] occ_deq_bytes;
  logic [3:0]  poisoned_ports;
  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [9:0]  reg_req_address = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic        reg_rsp_error;
  logic        ecc_inject_valid = 1'b0;
  logic [2:0]  ecc_inject_memory = '0;
  logic        ecc_inject_double = 1'b0;
  logic        ecc_event_valid;
  logic        ecc_event_uncorrectable;
  logic [2:0]  ecc_event_memory;
  logic [7:0]  ecc_event_address;
  logic [11:0] scan_out;

  qm_slice dut (
    .core_clk                (core_clk),
    .rst_n                   (rst_n),
    .rst_done                (rst_done),
    .enq_valid               (enq_valid),
    .enq_ready               (enq_ready),
    .enq_data                (enq_data),
    .deq_req_valid           (deq_req_valid),
    .deq_req_ready           (deq_req_ready),
    .deq_req_queue           (deq_req_queue),
    .deq_rsp_valid           (deq_rsp_valid),
    .deq_rsp_data            (deq_rsp_data),
    .occ_enq_valid           (occ_enq_valid),
    .occ_enq_port            (occ_enq_port),
    .occ_enq_bytes           (occ_enq_bytes),
    .occ_deq_valid           (occ_deq_valid),
    .occ_deq_port            (occ_deq_port),
    .occ_deq_bytes           (occ_deq_bytes),
    .poisoned_ports          (poisoned_ports),
    .reg_req_valid           (reg_req_valid),
    .reg_req_write           (reg_req_write),
    .reg_req_address         (reg_req_address),
    .reg_req_wdata           (reg_req_wdata),
    .reg_rsp_valid           (reg_rsp_valid),
    .reg_rsp_rdata           (reg_rsp_rdata),
    .reg_rsp_error           (reg_rsp_error),
    .ecc_inject_valid        (ecc_inject_valid),
    .ecc_inject_memory       (ecc_inject_memory),
    .ecc_inject_double       (ecc_inject_double),
    .ecc_event_valid         (ecc_event_valid),
    .ecc_event_uncorrectable (ecc_event_uncorrectable),
    .ecc_event_memory        (ecc_event_memory),
    .ecc_event_address       (ecc_event_address),
    .scan_en                 (1'b0),
    .scan_in                 (12'b0),
    .scan_out                (scan_out)
  );

  always #0.4545 core_clk = ~core_clk;

  // reference model: packets per queue, with the cycle they were accepted
  logic [38:0] model_packet [64][$];
  int          model_time [64][$];
  int          last_enqueue [64];
  int          empty_outstanding [64];
  logic [38:0] expected [$];
  int          request_time [$];
  int          request_queue [$];
  int          cycle = 0;
  int          errors = 0;
  int          enqueued = 0;
  int          dequeued = 0;
  int          empty_answers = 0;
  int          latency_min = 1000;
  int          latency_max = 0;
  int          stall_cycles = 0;
  int          occ_enq_events = 0;
  int          occ_deq_events = 0;
  int          pending_request = -1;
  int          corrected [8];
  logic        checking = 1'b0;
  logic        trace;

  // traffic shape
  int enqueue_percent = 0;
  int dequeue_percent = 0;
  int queue_span = 8;
  int page_span = 2;
  int fixed_queue = -1;
  logic draining = 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;

  int trace_from = 0;
  int trace_to = 0;
  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end
  assign trace = cycle >= trace_from && cycle < trace_to;

  function automatic logic [38:0] packet_of(logic [44:0] data);
    return {data[44:43], data[42:29], data[28:6]};
  endfunction

  // acceptance and checks, then the drivers, so that drivers see the model after this edge
  always @(posedge core_clk) begin
    observe();
    drive();
  end

  task automatic observe();
    if (enq_valid && enq_ready) begin
      model_packet[enq_data[5:0]].push_back(packet_of(enq_data));
      model_time[enq_data[5:0]].push_back(cycle);
      last_enqueue[enq_data[5:0]] = cycle;
      enqueued++;
    end

    if (deq_req_valid && deq_req_ready) begin
      int q;
      q = deq_req_queue;
      if (!queue_in_range(6'(q)) || model_packet[q].size() == 0) begin
        expected.push_back('0);
        empty_outstanding[q]++;
      end
      else begin
        expected.push_back(model_packet[q].pop_front());
        void'(model_time[q].pop_front());
      end
      request_time.push_back(cycle);
      request_queue.push_back(q);
      if (trace)
        $display("cycle %0d request %0d expect %h", cycle, q, expected[$]);
    end

    if (trace && enq_valid && enq_ready)
      $display("cycle %0d enqueue %0d page %0d length %0d", cycle, enq_data[5:0], enq_data[28:6], enq_data[42:29]);

    if (deq_req_valid && !deq_req_ready && checking)
      stall_cycles++;
    if (enq_valid && !enq_ready && checking)
      enqueue_wait++;

    if (trace && deq_rsp_valid)
      $display("cycle %0d response %h", cycle, deq_rsp_data);

    if (deq_rsp_valid && checking) begin
      logic [38:0] want;
      int latency;
      int answered;
      if (expected.size() == 0) begin
        $display("MISMATCH response without request at cycle %0d", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        answered = request_queue.pop_front();
        if (want == 0)
          empty_outstanding[answered]--;
        latency = cycle - request_time.pop_front();
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if ({deq_rsp_data[36:0], deq_rsp_data[39]} !== {want[36:0], 1'b0}) begin
          $display("MISMATCH cycle %0d queue %0d: response %h, expected %h", cycle, answered, deq_rsp_data, {1'b0, want});
          errors++;
        end
        if (want[36:23] == 0)
          empty_answers++;
        else
          dequeued++;
      end
    end

    if (ecc_event_valid && checking) begin
      if (ecc_event_uncorrectable) begin
        $display("MISMATCH uncorrectable event in memory %0d", ecc_event_memory);
        errors++;
      end else
        corrected[ecc_event_memory]++;
    end

    if (occ_enq_valid && checking) occ_enq_events++;
    if (occ_deq_valid && checking) occ_deq_events++;
  endtask

  // drivers
  function automatic int pick_queue();
    if (fixed_queue >= 0)
      return fixed_queue;
    if (draining) begin
      int start;
      start = $urandom % 64;
      for (int i = 0; i < 64; i++)
        if (model_packet[(start + i) % 64].size() != 0)
          return (start + i) % 64;
    end
    return 16 * ($urandom % 4) + ($urandom % queue_span);
  endfunction

  // a request is only offered where the model answer is certain
  function automatic logic request_certain(int q);
    if (!queue_in_range(6'(q)))
      return 1'b1;
    if (model_packet[q].size() == 0)
      return cycle - last_enqueue[q] > MARGIN && !(enq_valid && enq_data[5:0] == 6'(q));
    return cycle - model_time[q][0] > MARGIN;
  endfunction

  task automatic drive();
    int chosen;
    chosen = -1;
    if (checking) begin
      if (!enq_valid || enq_ready) begin
        enq_valid <= 1'b0;
        if ($urandom % 100 < enqueue_percent) begin
          int q;
          q = pick_queue();
          // a request held behind a refill sees enqueues that follow it, so none are sent then
          if (queue_in_range(6'(q))
              && ((q != pending_request && empty_outstanding[q] == 0) || model_packet[q].size() != 0)) begin
            chosen = q;
            enq_valid <= 1'b1;
            enq_data <= {2'($urandom), 14'(1 + $urandom % 16383), 23'($urandom % page_span), 6'(q)};
          end
        end
      end

      if (!deq_req_valid || deq_req_ready) begin
        deq_req_valid <= 1'b0;
        pending_request <= -1;
        if ($urandom % 100 < dequeue_percent) begin
          int q;
          q = pick_queue();
          if (request_certain(q) && !(q == chosen && model_packet[q].size() == 0)) begin
            deq_req_valid <= 1'b1;
            deq_req_queue <= 6'(q);
            pending_request <= q;
          end
        end
      end
    end
  endtask

  int window_start;
  int window_enqueued;
  int window_dequeued;
  int window_empty;
  int window_stall;
  int window_enqueue_wait;
  int enqueue_wait = 0;

  task automatic measure(string name, int cycles);
    window_start = cycle;
    window_enqueued = enqueued;
    window_dequeued = dequeued;
    window_empty = empty_answers;
    window_stall = stall_cycles;
    window_enqueue_wait = enqueue_wait;
    idle(cycles);
    $display("%s: %0.2f enqueues and %0.2f packets out per cycle, %0.2f empty answers, %0.2f request stalls, %0.2f enqueue waits",
             name, real'(enqueued - window_enqueued) / cycles, real'(dequeued - window_dequeued) / cycles,
             real'(empty_answers - window_empty) / cycles, real'(stall_cycles - window_stall) / cycles,
             real'(enqueue_wait - window_enqueue_wait) / cycles);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic settle();
    enqueue_percent = 0;
    dequeue_percent = 0;
    idle(40);
  endtask

  task automatic drain();
    enqueue_percent = 0;
    dequeue_percent = 100;
    fixed_queue = -1;
    draining = 1'b1;
    for (int round = 0; round < 2000; round++) begin
      int left;
      left = 0;
      for (int q = 0; q < 64; q++)
        left += model_packet[q].size();
      if (left == 0)
        dequeue_percent = 0;
      if (left == 0 && expected.size() == 0 && !deq_req_valid)
        break;
      if (round == 1999) begin
        $display("MISMATCH drain stuck with %0d packets, request valid %b ready %b", left, deq_req_valid,
                 deq_req_ready);
        errors++;
        for (int q = 0; q < 64; q++)
          if (model_packet[q].size() != 0)
            $display("  queue %0d holds %0d", q, model_packet[q].size());
      end
      idle(1);
    end
    draining = 1'b0;
    settle();
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    @(posedge core_clk);
    reg_req_valid <= 1'b1;
    reg_req_write <= 1'b0;
    reg_req_address <= address;
    @(posedge core_clk);
    reg_req_valid <= 1'b0;
    while (!reg_rsp_valid) @(posedge core_clk);
    data = reg_rsp_rdata;
  endtask

  task automatic send(int q, int page, int length);
    @(posedge core_clk);
    while (enq_valid && !enq_ready) @(posedge core_clk);
    enq_valid <= 1'b1;
    enq_data <= {2'd1, 14'(length), 23'(page), 6'(q)};
    @(posedge core_clk);
    while (!enq_ready) @(posedge core_clk);
    enq_valid <= 1'b0;
  endtask

  int free_descriptors;
  int queues_with_tail;

  initial begin
    for (int m = 0; m < 8; m++)
      corrected[m] = 0;
    for (int q = 0; q < 64; q++) begin
      last_enqueue[q] = -100;
      empty_outstanding[q] = 0;
    end
    idle(8);
    rst_n <= 1'b1;
    idle(1);
    while (!rst_done) @(posedge core_clk);
    checking = 1'b1;

    // same queue, one page: merges
    for (int i = 0; i < 6; i++)
      send(3, 5, 100 + i);
    idle(20);
    fixed_queue = 3;
    dequeue_percent = 100;
    idle(30);
    settle();

    // A, B, A enqueues and dequeues
    fixed_queue = -1;
    for (int i = 0; i < 12; i++) begin
      send(1, 7, 200 + i);
      send(17, 7, 300 + i);
    end
    idle(20);
    drain();

    // one queue at full rate both ways
    fixed_queue = 5;
    page_span = 1;
    enqueue_percent = 100;
    dequeue_percent = 100;
    idle(50);
    measure("one queue", 350);
    drain();

    // full runs spread over queues
    fixed_queue = -1;
    queue_span = 16;
    page_span = 1;
    enqueue_percent = 100;
    dequeue_percent = 100;
    idle(100);
    measure("spread runs", 1400);
    drain();

    // one-packet runs spread over queues
    fixed_queue = -1;
    queue_span = 16;
    page_span = 1000;
    enqueue_percent = 100;
    dequeue_percent = 100;
    idle(100);
    measure("one-packet runs", 1400);
    drain();

    // random mix on few queues
    queue_span = 3;
    page_span = 2;
    enqueue_percent = 70;
    dequeue_percent = 70;
    idle(3000);
    drain();

    // random mix, out-of-range queues offered too, with single-bit errors in every memory
    queue_span = 16;
    page_span = 3;
    enqueue_percent = 60;
    dequeue_percent = 80;
    for (int round = 0; round < 15; round++) begin
      @(posedge core_clk);
      ecc_inject_valid <= 1'b1;
      ecc_inject_memory <= 3'(round % 5);
      ecc_inject_double <= 1'b0;
      @(posedge core_clk);
      ecc_inject_valid <= 1'b0;
      idle(200);
    end
    drain();
    for (int m = 0; m < 5; m++) begin
      $display("corrected errors in memory %0d: %0d", m, corrected[m]);
      if (corrected[m] == 0) begin
        $display("MISMATCH no corrected error seen in memory %0d", m);
        errors++;
      end
    end

    // leak check: only drained queues keep a descriptor
    read_register(10'h006, free_descriptors);
    $display("free descriptors %0d", free_descriptors);

    $display("enqueued %0d dequeued %0d empty answers %0d stall cycles %0d", enqueued, dequeued,
             empty_answers, stall_cycles);
    $display("latency min %0d max %0d occupancy events %0d %0d", latency_min, latency_max,
             occ_enq_events, occ_deq_events);
    if (occ_enq_events != enqueued || occ_deq_events != dequeued) begin
      $error("occupancy events do not match");
      errors++;
    end
    if (free_descriptors < 256 - 64) begin
      $error("descriptors leaked");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
