`timescale 1ns/1ps

module qm_top_tb;
  import qm_tb_pkg::*;

  localparam int QUEUES = qm_pkg::QUEUES_PER_PORT;

  // reset figures in edges of the reset's own clock, edge 1 being the first that samples the pin
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CORE_ENTRY_CYCLES = 4;
  localparam int CORE_READY_RELEASE = 10;
  localparam int CORE_PORTS_RELEASE = 11;
  localparam int CFG_READY_ENTRY = 4;
  localparam int CFG_VALID_ENTRY = 5;
  localparam int CFG_RELEASE = 5;

  // request transfer to response transfer without contention
  localparam int LATENCY = 8;
  localparam int LATENCY_LIMIT = 9;
  localparam int REPORT_DELAY = 8;
  localparam int OCCUPANCY_DELAY = 16;
  localparam int ANSWER_DELAY = 13;
  localparam int SETTLE_CYCLES = 24;
  localparam int AXI_TIMEOUT = 400;

  // ports
  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic [3:0]    enq_valid = '0;
  logic [3:0]    enq_ready;
  logic [191:0]  enq_data = '0;
  logic [7:0]    occ_valid;
  logic [7:0]    occ_ready = '0;
  logic [319:0]  occ_data;
  logic [7:0]    deq_req_valid = '0;
  logic [7:0]    deq_req_ready;
  logic [47:0]   deq_req_queue = '0;
  logic [7:0]    deq_rsp_valid;
  logic [7:0]    deq_rsp_ready = '0;
  logic [319:0]  deq_rsp_data;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b0;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b0;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          scan_en = 1'b0;
  logic [127:0]  scan_in = '0;
  logic [127:0]  scan_out;

  qm_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_data(occ_data),
    .deq_req_valid(deq_req_valid),
    .deq_req_ready(deq_req_ready),
    .deq_req_queue(deq_req_queue),
    .deq_rsp_valid(deq_rsp_valid),
    .deq_rsp_ready(deq_rsp_ready),
    .deq_rsp_data(deq_rsp_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks: cfg_clk rises on every second rising edge of core_clk
  real period_ns = 0.909;
  real high_ns = 0.454;
  real drive_ns = 0.1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    drive_ns = $rtoi(period_ns * 125.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // random numbers of the bench's own, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % int'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // mismatches
  int mismatches = 0;
  int cycle = 0;
  int cfg_cycle = 0;
  string test_name = "workload";
  int mismatch_limit = 20;

  function automatic void mismatch(string text);
    mismatches++;
    $display("MISMATCH cycle %0d (%s): %s", cycle, test_name, text);
    if (mismatches >= mismatch_limit) begin
      $display("BENCH FAIL: %0d mismatches, stopped", mismatches);
      $error("too many mismatches");
      $finish;
    end
  endfunction

  // reference model state
  packet_t       model_queue [QUEUE_IDS][$];
  int            outstanding [QUEUE_IDS];
  bit            queue_used [QUEUE_IDS];
  int            poison_state [QUEUE_IDS];
  bit            tail_exists [QUEUE_IDS];
  logic [22:0]   tail_page [QUEUE_IDS];
  int            tail_count [QUEUE_IDS];
  bit            tail_certain [QUEUE_IDS];
  logic [3:0]    tail_colors [QUEUE_IDS];
  int            tail_mark [QUEUE_IDS];
  int            tail_run [QUEUE_IDS];
  int            tail_remaining [QUEUE_IDS];
  int            run_serial = 0;
  logic [19:0]   threshold [SLICES][4];
  bit            slice_leaks [SLICES];
  int            backlog [SLICES];
  int            range_drops = 0;
  int            range_requests = 0;
  int            poison_drops [SLICES];
  int            settle_cycles = SETTLE_CYCLES;
  int            last_visible = 0;

  request_t      pending [SLICES][$];

  // occupancy bounds per port
  int            port_enqueued_packets [PORTS];
  int            port_enqueued_bytes [PORTS];
  int            port_visible_packets [PORTS];
  int            port_visible_bytes [PORTS];
  int            port_answered_packets [PORTS];
  int            port_answered_bytes [PORTS];
  int            port_asked_packets [PORTS];
  int            port_asked_bytes [PORTS];
  int            visible_time [PORTS][$];
  int            visible_length [PORTS][$];
  int            upper_packets [PORTS][HISTORY];
  int            lower_packets [PORTS][HISTORY];
  int            upper_bytes [PORTS][HISTORY];
  int            lower_bytes [PORTS][HISTORY];
  int            history_start = 0;
  int            occupancy_last [SLICES];
  int            occupancy_count [SLICES];
  int            occupancy_seen [SLICES][4];
  int            occupancy_transfers [SLICES];
  bit            occupancy_held [SLICES];
  logic [39:0]   occupancy_word [SLICES];
  int            occupancy_period [SLICES];
  int            occupancy_phase [SLICES];

  // enqueues of one queue whose inclusion in the occupancy of its port is timed
  int            fresh_port = -1;
  logic [8:0]    fresh_queue = '0;
  int            fresh_time [$];
  int            fresh_length [$];
  int            fresh_words = 0;
  int            fresh_complete_words = 0;
  int            poisoned_since [PORTS];

  // one packet alone in a port of each slice, timed against both bounds of the occupancy word
  int            watch_queue [SLICES] = '{default: -1};
  int            watch_length [SLICES];
  int            watch_enqueued [SLICES];
  int            watch_requested [SLICES];
  int            watch_included [SLICES];
  int            watch_cleared [SLICES];
  int            occupancy_low [SLICES][$];
  int            occupancy_shown [SLICES];

  // figures
  int            enqueue_handshakes = 0;
  int            dequeue_answers = 0;
  int            zero_answers = 0;
  int            unsettled_zero_answers = 0;
  int            largest_latency = 0;
  bit            check_latency = 1'b0;

  function automatic void clear_model();
    for (int q = 0; q < QUEUE_IDS; q++) begin
      model_queue[q].delete();
      outstanding[q] = 0;
      queue_used[q] = 1'b0;
      poison_state[q] = 0;
      tail_exists[q] = 1'b0;
      tail_remaining[q] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      pending[s].delete();
      backlog[s] = 0;
      poison_drops[s] = 0;
      slice_leaks[s] = 1'b0;
      occupancy_last[s] = cycle;
      occupancy_count[s] = 0;
      occupancy_held[s] = 1'b0;
      occupancy_transfers[s] = 0;
      watch_queue[s] = -1;
      occupancy_low[s].delete();
      for (int p = 0; p < 4; p++) begin
        threshold[s][p] = 20'hFFFFF;
        occupancy_seen[s][p] = 0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      port_enqueued_packets[p] = 0;
      port_enqueued_bytes[p] = 0;
      port_visible_packets[p] = 0;
      port_visible_bytes[p] = 0;
      port_answered_packets[p] = 0;
      port_answered_bytes[p] = 0;
      port_asked_packets[p] = 0;
      port_asked_bytes[p] = 0;
      visible_time[p].delete();
      visible_length[p].delete();
      poisoned_since[p] = 0;
    end
    range_drops = 0;
    range_requests = 0;
    history_start = cycle + 1;
  endfunction

  function automatic int port_of(logic [8:0] queue);
    return int'(queue[8:4]);
  endfunction

  function automatic int port_poison(int port);
    int level = 0;
    for (int q = 0; q < 16; q++)
      if (poison_state[port * 16 + q] > level)
        level = poison_state[port * 16 + q];
    return level;
  endfunction

  // enqueue into the model, with the run that the slice must build
  function automatic void model_enqueue(logic [47:0] data);
    logic [8:0]  queue = data[8:0];
    logic [22:0] page = data[31:9];
    logic [13:0] length = data[45:32];
    logic [1:0]  color = data[47:46];
    int          slice = int'(queue[8:6]);
    int          port = port_of(queue);
    int          older;
    packet_t     packet;

    if (int'(queue[3:0]) >= QUEUES) begin
      range_drops++;
      return;
    end

    packet.visible_by = cycle + settle_cycles + backlog[slice];
    backlog[slice]++;
    if (packet.visible_by > last_visible)
      last_visible = packet.visible_by;
    if (poison_state[queue] == 2) begin
      poison_drops[slice]++;
      return;
    end

    older = model_queue[queue].size() - tail_remaining[queue];
    if (!tail_exists[queue] || tail_remaining[queue] == 0 || tail_page[queue] != page ||
        (tail_certain[queue] && tail_count[queue] == 4)) begin
      run_serial++;
      tail_exists[queue] = 1'b1;
      tail_page[queue] = page;
      tail_count[queue] = 1;
      tail_certain[queue] = 1'b1;
      tail_colors[queue] = 4'b0001 << color;
      tail_mark[queue] = cycle;
      tail_run[queue] = run_serial;
      packet.colors = tail_colors[queue];
      packet.mark_earliest = cycle;
      packet.mark_latest = cycle;
    end else if (tail_certain[queue] && older > outstanding[queue]) begin
      tail_count[queue]++;
      packet.colors = tail_colors[queue];
      packet.mark_earliest = tail_mark[queue];
      packet.mark_latest = tail_mark[queue];
    end else begin
      // the head may have reached the open run, so a seal can close it at any time
      tail_certain[queue] = 1'b0;
      tail_colors[queue] |= 4'b0001 << color;
      packet.colors = tail_colors[queue];
      packet.mark_earliest = tail_mark[queue];
      packet.mark_latest = cycle;
    end

    packet.page = page;
    packet.length = length;
    packet.run = tail_run[queue];
    model_queue[queue].push_back(packet);
    tail_remaining[queue]++;
    queue_used[queue] = 1'b1;
    port_enqueued_packets[port]++;
    port_enqueued_bytes[port] += int'(length);
    if (queue == fresh_queue && port == fresh_port) begin
      fresh_time.push_back(cycle);
      fresh_length.push_back(int'(length));
    end
    if (int'(queue) == watch_queue[port / 4])
      watch_enqueued[port / 4] = cycle;

    // the sums count a packet from its handshake, whatever waits ahead of it in the skid FIFO
    visible_time[port].push_back(cycle + OCCUPANCY_DELAY - REPORT_DELAY - 1);
    visible_length[port].push_back(int'(length));
  endfunction

  function automatic void model_request(int lane, logic [5:0] field);
    logic [8:0] queue = {3'(lane), field};
    int         port = port_of(queue);
    request_t   request;

    request.queue = field;
    request.cycle = cycle;
    if (int'(queue) == watch_queue[lane])
      watch_requested[lane] = cycle;
    request.bytes_bound = 0;
    if (int'(field[3:0]) >= QUEUES) begin
      range_requests++;
    end else begin
      // an earlier request answered with length 0 leaves its packet to this one, so take the largest it can remove
      if (outstanding[queue] < model_queue[queue].size()) begin
        for (int k = 0; k <= outstanding[queue]; k++)
          if (int'(model_queue[queue][k].length) > request.bytes_bound)
            request.bytes_bound = int'(model_queue[queue][k].length);
      end else
        request.bytes_bound = 16383;
      outstanding[queue]++;
      port_asked_packets[port]++;
      port_asked_bytes[port] += request.bytes_bound;
    end
    pending[lane].push_back(request);
  endfunction

  function automatic void check_mark(packet_t packet, request_t request, logic mark, int port, int slice, string where);
    int longest = cycle - packet.mark_earliest;
    int shortest = request.cycle - packet.mark_latest - settle_cycles;
    int most = longest / 16 + 1;
    int least = (shortest < 16) ? 0 : shortest / 16 - 1;
    int limit = int'(threshold[slice][port % 4]);

    if (mark !== 1'b1 && least > limit)
      mismatch($sformatf("%s: mark clear after at least %0d time units against threshold %0d", where, least, limit));
    if (mark !== 1'b0 && most <= limit)
      mismatch($sformatf("%s: mark set after at most %0d time units against threshold %0d", where, most, limit));
  endfunction

  function automatic void model_response(int lane, logic [39:0] word);
    logic        mark = word[39];
    logic [1:0]  color = word[38:37];
    logic [13:0] length = word[36:23];
    logic [22:0] page = word[22:0];
    request_t    request;
    logic [8:0]  queue;
    int          port;
    packet_t     head;
    string       where;

    if (pending[lane].size() == 0) begin
      mismatch($sformatf("lane %0d: response %h without a request", lane, word));
      return;
    end
    request = pending[lane].pop_front();
    queue = {3'(lane), request.queue};
    port = port_of(queue);
    where = $sformatf("lane %0d queue %0d.%0d.%0d requested at %0d", lane, lane, request.queue[5:4], request.queue[3:0], request.cycle);

    if (cycle - request.cycle > largest_latency)
      largest_latency = cycle - request.cycle;
    if (check_latency && cycle - request.cycle != LATENCY)
      mismatch($sformatf("%s: answered after %0d cycles, expected %0d", where, cycle - request.cycle, LATENCY));

    if (int'(request.queue[3:0]) >= QUEUES) begin
      if (word !== 40'h0)
        mismatch($sformatf("%s: out-of-range request answered %h, expected 0", where, word));
      zero_answers++;
      return;
    end

    outstanding[queue]--;
    port_asked_packets[port]--;
    port_asked_bytes[port] -= request.bytes_bound;

    if (poison_state[queue] == 2) begin
      if (word !== 40'h0)
        mismatch($sformatf("%s: poisoned queue answered %h, expected 0", where, word));
      zero_answers++;
      return;
    end
    if (model_queue[queue].size() == 0) begin
      if (word !== 40'h0)
        mismatch($sformatf("%s: empty queue answered %h, expected 0", where, word));
      zero_answers++;
      return;
    end

    head = model_queue[queue][0];
    if (length === 14'd0) begin
      zero_answers++;
      if (word !== 40'h0)
        mismatch($sformatf("%s: length-0 answer %h with other fields set", where, word));
      if (poison_state[queue] == 1)
        return;
      if (head.visible_by > request.cycle) begin
        unsettled_zero_answers++;
        return;
      end
      mismatch($sformatf("%s: length 0 while the queue holds %0d packets, the first stored by cycle %0d",
                         where, model_queue[queue].size(), head.visible_by));
      return;
    end

    if (page !== head.page || length !== head.length)
      mismatch($sformatf("%s: page %h length %0d, expected page %h length %0d", where, page, length, head.page, head.length));
    if ($isunknown(color) || !head.colors[color])
      mismatch($sformatf("%s: color %0d, expected one of %b", where, color, head.colors));
    check_mark(head, request, mark, port, lane, where);

    void'(model_queue[queue].pop_front());
    if (head.run == tail_run[queue])
      tail_remaining[queue]--;
    port_answered_packets[port]++;
    port_answered_bytes[port] += int'(length);
    dequeue_answers++;
  endfunction

  // The watched packet is in its port's word from OCCUPANCY_DELAY edges after its enqueue handshake until its
  // request handshake, and out of it from ANSWER_DELAY edges after that. The bounds count to the first edge at
  // which the word is shown, since a lane holds its word while occ_ready is low.
  function automatic void check_watch(int lane, int packets, int bytes);
    int enqueued = watch_enqueued[lane];
    int requested = watch_requested[lane];
    int shown = occupancy_shown[lane];

    if (enqueued >= 0 && requested < 0 && shown >= enqueued + OCCUPANCY_DELAY) begin
      watch_included[lane]++;
      if (packets != 1 || bytes != watch_length[lane])
        mismatch($sformatf("occupancy lane %0d: word of port %0d shown from edge %0d holds %0d packets and %0d bytes, expected 1 and %0d from the enqueue at edge %0d",
                           lane, watch_queue[lane] / 16 % 4, shown, packets, bytes, watch_length[lane], enqueued));
    end
    if (requested >= 0 && shown >= requested + ANSWER_DELAY) begin
      watch_cleared[lane]++;
      if (packets != 0 || bytes != 0)
        mismatch($sformatf("occupancy lane %0d: word of port %0d shown from edge %0d holds %0d packets and %0d bytes, expected none after the request at edge %0d",
                           lane, watch_queue[lane] / 16 % 4, shown, packets, bytes, requested));
    end
  endfunction

  // occupancy report against the model's bounds over the report delay
  function automatic void model_occupancy(int lane, logic [39:0] word);
    int port = lane * 4 + int'(word[39:38]);
    int packets = int'(word[37:24]);
    int bytes = int'(word[23:0]);
    int first = occupancy_last[lane] - REPORT_DELAY;
    int lowest_packets = 1 << 30;
    int highest_packets = -1;
    int lowest_bytes = 1 << 30;
    int highest_bytes = -1;
    int poison = port_poison(port);

    if ($isunknown(word)) begin
      mismatch($sformatf("occupancy lane %0d: unknown word %h", lane, word));
      return;
    end
    if (port == fresh_port)
      check_fresh(port, packets, bytes);
    if (watch_queue[lane] >= 0 && port == int'(watch_queue[lane]) / 16)
      check_watch(lane, packets, bytes);

    // every transfer is followed by the next port, whatever the cycles without a transfer between them
    occupancy_count[lane]++;
    occupancy_transfers[lane]++;
    for (int k = 3; k > 0; k--)
      occupancy_seen[lane][k] = occupancy_seen[lane][k - 1];
    occupancy_seen[lane][0] = int'(word[39:38]);
    if (occupancy_count[lane] >= 2 && occupancy_seen[lane][0] != (occupancy_seen[lane][1] + 1) % 4)
      mismatch($sformatf("occupancy lane %0d: port %0d taken after port %0d, expected port %0d", lane,
                         occupancy_seen[lane][0], occupancy_seen[lane][1], (occupancy_seen[lane][1] + 1) % 4));

    if (first < history_start)
      first = history_start;
    if (first < cycle - HISTORY + 1)
      first = cycle - HISTORY + 1;
    occupancy_last[lane] = cycle;
    if (first > cycle - 1)
      return;
    for (int t = first; t <= cycle - 1; t++) begin
      int index = t % HISTORY;
      if (lower_packets[port][index] < lowest_packets)
        lowest_packets = lower_packets[port][index];
      if (upper_packets[port][index] > highest_packets)
        highest_packets = upper_packets[port][index];
      if (lower_bytes[port][index] < lowest_bytes)
        lowest_bytes = lower_bytes[port][index];
      if (upper_bytes[port][index] > highest_bytes)
        highest_bytes = upper_bytes[port][index];
    end
    if (lowest_packets > 16383)
      lowest_packets = 16383;
    if (highest_packets > 16383)
      highest_packets = 16383;

    if (poison == 2 && cycle - poisoned_since[port] > REPORT_DELAY) begin
      if (packets != 16383)
        mismatch($sformatf("occupancy port %0d: packets %0d while a queue is poisoned, expected all ones", port, packets));
      return;
    end
    if (poison != 0) begin
      if (packets != 16383 && (packets < lowest_packets || packets > highest_packets))
        mismatch($sformatf("occupancy port %0d: packets %0d outside %0d..%0d", port, packets, lowest_packets, highest_packets));
      return;
    end
    if (packets < lowest_packets || packets > highest_packets)
      mismatch($sformatf("occupancy port %0d: packets %0d outside %0d..%0d", port, packets, lowest_packets, highest_packets));
    if (bytes < lowest_bytes || bytes > highest_bytes)
      mismatch($sformatf("occupancy port %0d: bytes %0d outside %0d..%0d", port, bytes, lowest_bytes, highest_bytes));
  endfunction

  function automatic void record_history();
    int index = cycle % HISTORY;

    for (int p = 0; p < PORTS; p++) begin
      while (visible_time[p].size() > 0 && visible_time[p][0] <= cycle) begin
        port_visible_packets[p]++;
        port_visible_bytes[p] += visible_length[p][0];
        void'(visible_time[p].pop_front());
        void'(visible_length[p].pop_front());
      end
      upper_packets[p][index] = port_enqueued_packets[p] - port_answered_packets[p];
      upper_bytes[p][index] = port_enqueued_bytes[p] - port_answered_bytes[p];
      lower_packets[p][index] = port_visible_packets[p] - port_answered_packets[p] - port_asked_packets[p];
      lower_bytes[p][index] = port_visible_bytes[p] - port_answered_bytes[p] - port_asked_bytes[p];
      if (lower_packets[p][index] < 0)
        lower_packets[p][index] = 0;
      if (lower_bytes[p][index] < 0)
        lower_bytes[p][index] = 0;
    end
    for (int s = 0; s < SLICES; s++)
      if (backlog[s] > 0)
        backlog[s]--;
  endfunction

  // stimulus queues and traffic modes
  enqueue_item_t enqueue_items [4][$];
  request_item_t request_items [SLICES][$];
  bit            enqueue_busy [4];
  bit            request_busy [SLICES];
  int            enqueue_mode = 0;
  int            request_mode = 0;
  int            request_percent = 50;
  int            enqueue_percent = 50;
  int            ready_percent = 100;
  int            request_credit [SLICES];
  int            request_turn [SLICES];
  logic [5:0]    active [SLICES][$];
  logic [22:0]   page_serial = 23'h100;
  logic [22:0]   lane_page [4];
  logic [8:0]    lane_queue [4];
  int            lane_block [4];
  logic [22:0]   queue_page [QUEUE_IDS];

  localparam int MODE_OFF = 0;
  localparam int MODE_RUNS = 1;
  localparam int MODE_SINGLE = 2;
  localparam int MODE_RANDOM = 3;

  // a fresh serial number in the low bits keeps consecutive pages apart, random high bits exercise every stored bit
  function automatic logic [22:0] new_page();
    page_serial = page_serial + 23'd1;
    return {12'(random_word()), page_serial[10:0]};
  endfunction

  function automatic logic [13:0] new_length();
    return 14'(1 + random_below(16383));
  endfunction

  function automatic logic [47:0] lane_word(logic [8:0] queue, logic [22:0] page, logic [13:0] length, logic [1:0] color);
    return {color, length, page, queue};
  endfunction

  function automatic void choose_active(int count);
    for (int q = 0; q < QUEUE_IDS; q++)
      queue_page[q] = '0;
    for (int l = 0; l < 4; l++)
      lane_block[l] = -1;
    for (int s = 0; s < SLICES; s++) begin
      active[s].delete();
      for (int k = 0; k < count; k++)
        active[s].push_back(6'({2'(k % 4), 4'((k / 4 * 5 + s) % QUEUES)}));
    end
  endfunction

  function automatic bit available(logic [8:0] queue);
    int index = outstanding[queue];
    return poison_state[queue] == 0 && model_queue[queue].size() > index && model_queue[queue][index].visible_by <= cycle;
  endfunction

  function automatic bit generate_enqueue(int lane, output enqueue_item_t item);
    int          block;
    int          slice;
    logic [5:0]  field;

    item.not_before = 0;
    item.length = new_length();
    case (enqueue_mode)
      MODE_RUNS: begin
        // runs of four packets, lane l feeds slice l or l + 4, staggered so a merge happens every cycle
        block = (cycle + 1 + lane) / 4;
        if (block != lane_block[lane]) begin
          lane_block[lane] = block;
          slice = lane + 4 * (block % 2);
          field = active[slice][random_below(active[slice].size())];
          lane_queue[lane] = {3'(slice), field};
          lane_page[lane] = new_page();
        end
        item.queue = lane_queue[lane];
        item.page = lane_page[lane];
      end
      MODE_SINGLE: begin
        slice = lane;
        lane_block[lane] = (lane_block[lane] + 1) % active[slice].size();
        item.queue = {3'(slice), active[slice][lane_block[lane]]};
        item.page = new_page();
      end
      MODE_RANDOM: begin
        if (!chance(enqueue_percent))
          return 1'b0;
        slice = random_below(SLICES);
        field = active[slice][random_below(active[slice].size())];
        item.queue = {3'(slice), field};
        if (chance(30) || queue_page[item.queue] === 23'h0)
          queue_page[item.queue] = new_page();
        item.page = queue_page[item.queue];
      end
      default:
        return 1'b0;
    endcase
    item.color = page_color(item.page);
    return 1'b1;
  endfunction

  function automatic bit generate_request(int lane, output request_item_t item);
    int count = active[lane].size();

    item.not_before = 0;
    case (request_mode)
      MODE_RUNS, MODE_SINGLE: begin
        if (request_credit[lane] < 1)
          return 1'b0;
        for (int k = 1; k <= count; k++) begin
          int turn = (request_turn[lane] + k) % count;
          if (available({3'(lane), active[lane][turn]})) begin
            request_turn[lane] = turn;
            request_credit[lane]--;
            item.queue = active[lane][turn];
            return 1'b1;
          end
        end
        return 1'b0;
      end
      MODE_RANDOM: begin
        if (!chance(request_percent))
          return 1'b0;
        item.queue = active[lane][random_below(count)];
        return 1'b1;
      end
      default:
        return 1'b0;
    endcase
  endfunction

  // core domain reset tracking
  bit core_closed = 1'b1;
  bit core_open = 1'b0;
  int core_fall_cycle = 0;
  int core_rise_cycle = 0;
  int core_open_cycle = 0;
  bit core_pin_low = 1'b1;
  bit cfg_closed = 1'b1;
  bit cfg_pin_low = 1'b1;
  int cfg_fall_cycle = 0;
  int cfg_rise_cycle = 0;

  // core domain: sample at the edge, drive a little later
  always @(posedge core_clk) begin
    cycle++;
    core_monitor();
    #(drive_ns);
    core_drive();
  end

  task automatic core_monitor();
    bit ports_high;

    ports_high = (enq_ready !== 4'h0) || (deq_req_ready !== 8'h00) || (occ_valid !== 8'h00) || (deq_rsp_valid !== 8'h00);

    // no transfer while the logic behind a port is in reset
    if (core_closed) begin
      if (core_pin_low ? (ports_high && cycle > core_fall_cycle + CORE_ENTRY_CYCLES) :
          ((enq_ready !== 4'h0 || deq_req_ready !== 8'h00) && cycle <= core_rise_cycle + CORE_PORTS_RELEASE) ||
          (occ_valid !== 8'h00 && cycle <= core_rise_cycle + CORE_READY_RELEASE) || deq_rsp_valid !== 8'h00)
        mismatch($sformatf("core reset: port outputs enq_ready %b deq_req_ready %b occ_valid %b deq_rsp_valid %b at edge %0d after %s",
                           enq_ready, deq_req_ready, occ_valid, deq_rsp_valid,
                           cycle - (core_pin_low ? core_fall_cycle : core_rise_cycle), core_pin_low ? "assertion" : "release"));
      // the first open edge is modeled, so an access offered through the reset is checked
      if (!core_pin_low && enq_ready === 4'hF && deq_req_ready === 8'hFF && occ_valid === 8'hFF) begin
        core_closed = 1'b0;
        core_open = 1'b1;
        core_open_cycle = cycle;
        clear_model();
      end else begin
        if (!core_pin_low && cycle > core_rise_cycle + CORE_PORTS_RELEASE) begin
          mismatch($sformatf("core reset: ports still closed %0d cycles after release", cycle - core_rise_cycle));
          core_rise_cycle = cycle;
        end
        for (int l = 0; l < 4; l++)
          if (enq_valid[l] && enq_ready[l] === 1'b1)
            enqueue_busy[l] = 1'b0;
        for (int l = 0; l < SLICES; l++)
          if (deq_req_valid[l] && deq_req_ready[l] === 1'b1)
            request_busy[l] = 1'b0;
        record_history();
        return;
      end
    end

    if ($isunknown({enq_ready, deq_req_ready, occ_valid, deq_rsp_valid}))
      mismatch($sformatf("unknown handshake outputs enq_ready %b deq_req_ready %b occ_valid %b deq_rsp_valid %b",
                         enq_ready, deq_req_ready, occ_valid, deq_rsp_valid));
    if (enq_ready !== 4'h0 && enq_ready !== 4'hF)
      mismatch($sformatf("enq_ready %b differs between lanes", enq_ready));
    if (occ_valid !== 8'hFF)
      mismatch($sformatf("occ_valid %b while the core is ready", occ_valid));

    // a held word stays as it is, and scan shift moves the words without a transfer
    for (int l = 0; l < SLICES; l++) begin
      if (scan_en)
        occupancy_count[l] = 0;
      else if (occupancy_held[l] && occ_valid[l] === 1'b1 && occ_data[40 * l +: 40] !== occupancy_word[l])
        mismatch($sformatf("occupancy lane %0d: word %h changed to %h while occ_ready was low", l, occupancy_word[l],
                           occ_data[40 * l +: 40]));
      if (occ_valid[l] === 1'b1 && occ_ready[l])
        model_occupancy(l, occ_data[40 * l +: 40]);
      occupancy_held[l] = occ_valid[l] === 1'b1 && !occ_ready[l] && !scan_en;
      if (!occupancy_held[l])
        occupancy_shown[l] = cycle + 1;
      occupancy_word[l] = occ_data[40 * l +: 40];
    end

    for (int l = 0; l < 4; l++)
      if (enq_valid[l] && enq_ready[l] === 1'b1) begin
        enqueue_busy[l] = 1'b0;
        enqueue_handshakes++;
        model_enqueue(enq_data[48 * l +: 48]);
      end

    for (int l = 0; l < SLICES; l++)
      if (deq_rsp_valid[l] === 1'b1 && deq_rsp_ready[l])
        model_response(l, deq_rsp_data[40 * l +: 40]);

    for (int l = 0; l < SLICES; l++)
      if (deq_req_valid[l] && deq_req_ready[l] === 1'b1) begin
        request_busy[l] = 1'b0;
        model_request(l, deq_req_queue[6 * l +: 6]);
      end

    record_history();
  endtask

  task automatic core_drive();
    enqueue_item_t enqueue;
    request_item_t request;

    for (int l = 0; l < 4; l++) begin
      if (!enqueue_busy[l]) begin
        enq_valid[l] = 1'b0;
        if (enqueue_items[l].size() > 0) begin
          if (enqueue_items[l][0].not_before <= cycle + 1) begin
            enqueue = enqueue_items[l].pop_front();
            enqueue_busy[l] = 1'b1;
          end
        end else if (generate_enqueue(l, enqueue)) begin
          enqueue_busy[l] = 1'b1;
        end
        if (enqueue_busy[l]) begin
          enq_valid[l] = 1'b1;
          enq_data[48 * l +: 48] = lane_word(enqueue.queue, enqueue.page, enqueue.length, enqueue.color);
        end
      end
    end

    for (int l = 0; l < SLICES; l++) begin
      if ((request_mode == MODE_RUNS && (cycle + l) % 2 == 0) || request_mode == MODE_SINGLE)
        if (request_credit[l] < 4)
          request_credit[l]++;
      if (!request_busy[l]) begin
        deq_req_valid[l] = 1'b0;
        if (request_items[l].size() > 0) begin
          if (request_items[l][0].not_before <= cycle + 1) begin
            request = request_items[l].pop_front();
            request_busy[l] = 1'b1;
          end
        end else if (generate_request(l, request)) begin
          request_busy[l] = 1'b1;
        end
        if (request_busy[l]) begin
          deq_req_valid[l] = 1'b1;
          deq_req_queue[6 * l +: 6] = request.queue;
        end
      end
    end

    for (int l = 0; l < SLICES; l++) begin
      deq_rsp_ready[l] = chance(ready_percent);
      if (occupancy_period[l] > 0)
        occ_ready[l] = (cycle + 1 + occupancy_phase[l]) % occupancy_period[l] == 0;
      else if (occupancy_period[l] < 0)
        occ_ready[l] = !(cycle + 1 inside {occupancy_low[l]});
      else
        occ_ready[l] = chance(ready_percent);
    end
  endtask

  // cfg domain: reset gating of the AXI outputs
  always @(posedge cfg_clk) begin
    bit readies;
    bit valids;

    cfg_cycle++;
    readies = s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0;
    valids = s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0;
    if (cfg_closed && ((!cfg_pin_low && cfg_cycle <= cfg_rise_cycle + CFG_RELEASE && (readies || valids)) ||
                       (cfg_pin_low && ((readies && cfg_cycle > cfg_fall_cycle + CFG_READY_ENTRY) ||
                                        (valids && cfg_cycle > cfg_fall_cycle + CFG_VALID_ENTRY)))))
      mismatch($sformatf("cfg reset: AXI outputs awready %b wready %b arready %b bvalid %b rvalid %b at cfg edge %0d after %s",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                         cfg_cycle - (cfg_pin_low ? cfg_fall_cycle : cfg_rise_cycle), cfg_pin_low ? "assertion" : "release"));
    if (!cfg_pin_low && cfg_cycle > cfg_rise_cycle + CFG_RELEASE)
      cfg_closed = 1'b0;
  end

  // AXI4-Lite master; the latency counts cfg edges from the complete request to the response transfer
  int axi_latency = 0;
  int axi_slow_ready = 1;

  // 0 ready at once, 1 random, 2 late by two cycles with the other channel's ready high
  function automatic int ready_delay();
    return axi_slow_ready == 2 ? 2 : axi_slow_ready == 1 ? random_below(3) : 0;
  endfunction

  function automatic bit other_ready();
    return axi_slow_ready == 2 || (axi_slow_ready == 1 && chance(50));
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit done);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    int complete = 0;
    int held = 0;

    // bready may come late and rready may idle high, as another master's would
    int delay = ready_delay();

    done = 1'b0;
    response = 2'bxx;
    @(posedge cfg_clk);
    #(drive_ns);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = delay == 0;
    s_axi_rready = other_ready();
    while (!done) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        #(drive_ns);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (address_done && data_done && s_axi_bvalid === 1'b1) begin
        if (s_axi_bready) begin
          response = s_axi_bresp;
          done = 1'b1;
          axi_latency = cfg_cycle - complete - held;
        end else begin
          delay--;
          held++;
        end
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && complete == 0)
        complete = cfg_cycle;
      if (++waited > AXI_TIMEOUT) begin
        mismatch($sformatf("AXI write %h: no response after %0d cfg cycles", address, AXI_TIMEOUT));
        break;
      end
      #(drive_ns);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      s_axi_bready = !done && delay <= 0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // hold keeps the request up through a cfg reset instead of dropping it
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit done,
                          input bit hold = 1'b0);
    bit address_done = 1'b0;
    int waited = 0;
    int complete = 0;
    int held = 0;
    int delay = ready_delay();

    done = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(posedge cfg_clk);
    #(drive_ns);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = delay == 0;
    s_axi_bready = other_ready();
    while (!done) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n && !hold) begin
        #(drive_ns);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (address_done && s_axi_rvalid === 1'b1) begin
        if (s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          done = 1'b1;
          axi_latency = cfg_cycle - complete - held;
        end else begin
          delay--;
          held++;
        end
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1 && !address_done) begin
        address_done = 1'b1;
        complete = cfg_cycle;
      end
      if (++waited > AXI_TIMEOUT) begin
        mismatch($sformatf("AXI read %h: no response after %0d cfg cycles", address, AXI_TIMEOUT));
        break;
      end
      #(drive_ns);
      if (address_done)
        s_axi_arvalid = 1'b0;
      s_axi_rready = !done && delay <= 0;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         done;

    axi_write(address, data, 4'hF, response, done);
    if (done && response !== OKAY)
      mismatch($sformatf("AXI write %h = %h: response %b, expected OKAY", address, data, response));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;

    axi_read(address, data, response, done);
    if (done && response !== OKAY)
      mismatch($sformatf("AXI read %h: response %b, expected OKAY", address, response));
    if (done && $isunknown(data))
      mismatch($sformatf("AXI read %h: unknown data %h", address, data));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      mismatch($sformatf("%s (AXI %h): read %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic expect_error(logic [15:0] address, bit write, string what);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;

    if (write)
      axi_write(address, 32'h0000_0001, 4'hF, response, done);
    else
      axi_read(address, data, response, done);
    if (done && response !== SLVERR)
      mismatch($sformatf("%s (AXI %h): response %b, expected SLVERR", what, address, response));
    if (done && !write && data !== 32'h0)
      mismatch($sformatf("%s (AXI %h): read data %h, expected 0", what, address, data));
  endtask

  // test helpers
  // the test thread acts between the sampling edge and the drive
  task automatic step(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #(drive_ns / 2.0);
    end
  endtask

  function automatic void enqueue(int lane, logic [8:0] queue, logic [22:0] page, logic [13:0] length, int not_before);
    enqueue_item_t item;

    item.queue = queue;
    item.page = page;
    item.length = length;
    item.color = page_color(page);
    item.not_before = not_before;
    enqueue_items[lane].push_back(item);
  endfunction

  function automatic void enqueue_color(int lane, logic [8:0] queue, logic [22:0] page, logic [13:0] length,
                                        logic [1:0] color, int not_before);
    enqueue_item_t item;

    item.queue = queue;
    item.page = page;
    item.length = length;
    item.color = color;
    item.not_before = not_before;
    enqueue_items[lane].push_back(item);
  endfunction

  function automatic void request(logic [8:0] queue, int not_before);
    request_item_t item;

    item.queue = queue[5:0];
    item.not_before = not_before;
    request_items[queue[8:6]].push_back(item);
  endfunction

  function automatic logic [8:0] queue_id(int slice, int port, int field);
    return {3'(slice), 2'(port), 4'(field)};
  endfunction

  function automatic bit traffic_busy();
    if (enqueue_mode != MODE_OFF || request_mode != MODE_OFF)
      return 1'b1;
    for (int l = 0; l < 4; l++)
      if (enqueue_items[l].size() > 0 || enqueue_busy[l])
        return 1'b1;
    for (int l = 0; l < SLICES; l++)
      if (request_items[l].size() > 0 || request_busy[l] || pending[l].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // waits until every transfer is answered and every packet is surely stored and reported
  task automatic wait_idle();
    int waited = 0;

    while (traffic_busy()) begin
      step(1);
      if (++waited > 5000) begin
        mismatch("traffic did not finish within 5000 cycles");
        return;
      end
    end
    while (cycle < last_visible + 2 * REPORT_DELAY + 4)
      step(1);
    step(REPORT_DELAY + 8);
  endtask

  // requests every stored packet, interleaving the queues of each slice
  task automatic drain();
    int most;

    wait_idle();
    most = 0;
    for (int q = 0; q < QUEUE_IDS; q++)
      if (poison_state[q] == 0 && model_queue[q].size() > most)
        most = model_queue[q].size();
    for (int k = 0; k < most; k++)
      for (int q = 0; q < QUEUE_IDS; q++)
        if (poison_state[q] == 0 && model_queue[q].size() > k)
          request(9'(q), 0);
    wait_idle();
    for (int q = 0; q < QUEUE_IDS; q++)
      if (poison_state[q] == 0 && model_queue[q].size() > 0)
        mismatch($sformatf("queue %0d keeps %0d packets that were never answered", q, model_queue[q].size()));
  endtask

  function automatic int kept_descriptors(int slice);
    int count = 0;

    for (int q = slice * 64; q < slice * 64 + 64; q++)
      if (queue_used[q])
        count++;
    return count;
  endfunction

  // after a drain every used queue keeps exactly its last descriptor
  task automatic check_descriptors(int slice);
    if (slice_leaks[slice])
      return;
    expect_register(slice_address(slice, FREE_DESCRIPTORS), 32'(256 - kept_descriptors(slice)), 32'hFFFF_FFFF,
                    $sformatf("slice %0d free descriptors after drain", slice));
  endtask

  task automatic check_counters(logic [8:0] queue);
    int bytes = 0;

    if (poison_state[queue] != 0)
      return;
    for (int k = 0; k < model_queue[queue].size(); k++)
      bytes += int'(model_queue[queue][k].length);
    expect_register(slice_address(int'(queue[8:6]), QUEUE_PACKETS + 16'(4 * queue[5:0])), 32'(model_queue[queue].size()),
                    32'hFFFF_FFFF, $sformatf("queue %0d packet counter", queue));
    expect_register(slice_address(int'(queue[8:6]), QUEUE_BYTES + 16'(4 * queue[5:0])), 32'(bytes),
                    32'hFFFF_FFFF, $sformatf("queue %0d byte counter", queue));
  endtask

  task automatic write_threshold(int slice, int port, logic [19:0] value);
    write_register(slice_address(slice, THRESHOLD + 16'(4 * port)), 32'(value));
    step(4);
    threshold[slice][port] = value;
  endtask

  task automatic wait_core_open();
    int waited = 0;

    while (!core_open) begin
      step(1);
      if (++waited > 200) begin
        mismatch("the core ports never opened after reset");
        return;
      end
    end
  endtask

  // resets are asserted between clock edges, as an outside pin would be
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b0;
    core_pin_low = 1'b1;
    core_closed = 1'b1;
    core_open = 1'b0;
    core_fall_cycle = cycle;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    core_pin_low = 1'b0;
    core_rise_cycle = cycle;
  endtask

  task automatic assert_cfg_reset();
    @(posedge cfg_clk);
    #(period_ns * 0.7);
    cfg_rst_n = 1'b0;
    cfg_pin_low = 1'b1;
    cfg_closed = 1'b1;
    cfg_fall_cycle = cfg_cycle;
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #(period_ns * 0.4);
    cfg_rst_n = 1'b1;
    cfg_pin_low = 1'b0;
    cfg_rise_cycle = cfg_cycle;
  endtask

  // the pin is sampled low at exactly the given number of edges
  task automatic core_reset_pulse(int cycles);
    assert_core_reset();
    step(cycles - 1);
    release_core_reset();
  endtask

  task automatic cfg_reset_pulse(int cycles);
    assert_cfg_reset();
    repeat (cycles - 1) @(posedge cfg_clk);
    release_cfg_reset();
  endtask

  // packets of one queue, a new page every run packets
  task automatic fill_queue(int lane, logic [8:0] queue, int packets, int run);
    logic [22:0] page = new_page();

    for (int k = 0; k < packets; k++) begin
      if (k % run == 0 && k > 0)
        page = new_page();
      enqueue(lane, queue, page, new_length(), 0);
    end
  endtask

  `include "qm_top_tb_tests.svh"

  // watchdog, about twice the length of each run
  int watchdog_cycles = 8000;

  initial begin
    step(1);
    while (cycle < watchdog_cycles)
      step(1);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
    $error("watchdog");
    $finish;
  end

  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    // gate-level runs fill every variable without an initial value
    for (int s = 0; s < SLICES; s++) begin
      request_busy[s] = 1'b0;
      request_credit[s] = 0;
      request_turn[s] = 0;
      occupancy_period[s] = 0;
      occupancy_phase[s] = 0;
      for (int p = 0; p < 4; p++)
        threshold[s][p] = 20'hFFFFF;
    end
    for (int l = 0; l < 4; l++)
      enqueue_busy[l] = 1'b0;
    clear_model();
    choose_active(16);

    // both resets from time zero
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_fall_cycle = 0;
    step(CORE_RESET_CYCLES + 4);
    release_cfg_reset();
    release_core_reset();
    wait_core_open();
    step(4);

    case (test_name)
      "hazards":      watchdog_cycles = 36000;
      "latency":      watchdog_cycles = 24000;
      "occupancy_stall": watchdog_cycles = 20000;
      "exhaust":      watchdog_cycles = 14000;
      "ecc":          watchdog_cycles = 20000;
      "reset_both":   watchdog_cycles = 16000;
      "registers":    watchdog_cycles = 60000;
      "shift":        watchdog_cycles = 20000;
      "mark_long":    watchdog_cycles = 1200000;
      default:        watchdog_cycles = 8000;
    endcase

    // a bench holds twelve runs at most, so three runs end with a test of their own after a core reset
    case (test_name)
      "workload":     test_workload();
      "latency":      begin
        test_latency();
        restart_core();
        test_occupancy_fresh();
        restart_core();
        test_occupancy_stall();
      end
      "hazards":      test_hazards();
      "ecc":          test_ecc();
      "exhaust":      begin
        test_exhaust();
        restart_core();
        test_descriptor_stop();
      end
      "range":        test_range();
      "registers":    test_registers();
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "reset_both":   test_reset_both();
      "backpressure": begin
        test_backpressure();
        restart_core();
        test_occupancy_rotation();
      end
      "random":       test_random();
      "mark_long":    test_mark_long();
      "shift":        test_shift();
      "occupancy_rotation": test_occupancy_rotation();
      "occupancy_fresh":    test_occupancy_fresh();
      "occupancy_stall":    test_occupancy_stall();
      "descriptor_stop":    test_descriptor_stop();
      default:        mismatch($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    if (test_name != "ecc" && core_open) begin
      expect_register(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "corrected errors without injection");
      expect_register(ECC_UNCORRECTED, 32'h0, 32'hFFFF_FFFF, "uncorrectable errors without injection");
      expect_register(ECC_FIRST, 32'h0, 32'h8000_0000, "first error without injection");
    end
    $display("bench %s: %0d cycles, %0d enqueues, %0d packets answered, %0d length-0 answers (%0d before the packet was stored)",
             test_name, cycle, enqueue_handshakes, dequeue_answers, zero_answers, unsettled_zero_answers);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", mismatches);
      $error("%0d mismatches", mismatches);
    end
    $finish;
  end


endmodule
