  // packets known to be stored once the slice is seen to have taken them
  function automatic void settle_all_now();
    for (int q = 0; q < QUEUE_IDS; q++)
      for (int k = 0; k < model_queue[q].size(); k++)
        if (model_queue[q][k].visible_by > cycle)
          model_queue[q][k].visible_by = cycle;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < visible_time[p].size(); k++)
        if (visible_time[p][k] > cycle)
          visible_time[p][k] = cycle;
    last_visible = cycle;
  endfunction

  task automatic check_all_descriptors();
    for (int s = 0; s < SLICES; s++)
      check_descriptors(s);
  endtask

  task automatic print_rate(string figure, int count, int cycles);
    $display("FIGURE %s %0.3f", figure, real'(count) / real'(cycles));
  endtask

  task automatic test_workload();
    int start;
    int enqueues;
    int answers;
    int window = 1600;

    choose_active(16);

    // fill, then enqueue and dequeue together
    enqueue_mode = MODE_RUNS;
    step(300);
    request_mode = MODE_RUNS;
    step(200);
    start = cycle;
    enqueues = enqueue_handshakes;
    answers = dequeue_answers;
    step(window);
    enqueues = enqueue_handshakes - enqueues;
    answers = dequeue_answers - answers;
    print_rate("enqueues_per_cycle", enqueues, cycle - start);
    print_rate("dequeues_per_cycle", answers, cycle - start);
    enqueue_mode = MODE_OFF;
    request_mode = MODE_OFF;
    drain();
    check_all_descriptors();

    // one-packet runs on four slices, so every pop needs a refill
    for (int l = 0; l < 4; l++)
      lane_block[l] = 0;
    enqueue_mode = MODE_SINGLE;
    step(120);
    enqueue_mode = MODE_OFF;
    wait_idle();
    request_mode = MODE_SINGLE;
    step(10);
    start = cycle;
    answers = dequeue_answers;
    step(100);
    print_rate("single_run_dequeues_per_cycle", dequeue_answers - answers, cycle - start);
    request_mode = MODE_OFF;
    drain();
    check_all_descriptors();
  endtask

  task automatic test_latency();
    int base;

    for (int s = 0; s < SLICES; s++) begin
      fill_queue(s % 4, queue_id(s, 0, 2), 8, 4);
      fill_queue(s % 4, queue_id(s, 3, QUEUES - 1), 8, 1);
    end
    wait_idle();

    largest_latency = 0;
    check_latency = 1'b1;
    base = cycle + 4;
    for (int k = 0; k < 96; k++) begin
      int s = k % SLICES;
      case ((k / SLICES) % 3)
        0: request(queue_id(s, 0, 2), base + 3 * k);
        1: request(queue_id(s, 3, QUEUES - 1), base + 3 * k);
        2: request(queue_id(s, 1, 0), base + 3 * k);
      endcase
    end
    wait_idle();
    check_latency = 1'b0;
    $display("FIGURE dequeue_latency_cycles %0d", largest_latency);
    if (largest_latency > LATENCY_LIMIT)
      mismatch($sformatf("dequeue latency %0d cycles, limit %0d", largest_latency, LATENCY_LIMIT));
    drain();
    check_all_descriptors();
  endtask

  // hazards of the two state pipelines and of the descriptor lists
  task automatic hazard_enqueue_order();
    logic [8:0]  a = queue_id(2, 0, 1);
    logic [8:0]  b = queue_id(2, 1, 2);
    logic [8:0]  c = queue_id(2, 2, 3);
    logic [22:0] pa;
    logic [22:0] pb;
    logic [22:0] pc;
    int          t;

    for (int deep = 0; deep < 2; deep++) begin
      if (deep == 1) begin
        fill_queue(0, a, 1, 1);
        fill_queue(0, b, 1, 1);
        fill_queue(0, c, 1, 1);
        wait_idle();
      end
      pa = new_page();
      pb = new_page();
      pc = new_page();
      t = cycle + 4;

      // A B A and A B C A, back to back on one lane
      enqueue(0, a, pa, new_length(), t);
      enqueue(0, b, pb, new_length(), t + 1);
      enqueue(0, a, pa, new_length(), t + 2);
      enqueue(0, a, pa, new_length(), t + 3);
      enqueue(0, b, pb, new_length(), t + 4);
      enqueue(0, c, pc, new_length(), t + 5);
      enqueue(0, a, pa, new_length(), t + 6);
      enqueue(0, a, pa, new_length(), t + 7);
      enqueue(0, b, pb, new_length(), t + 8);
      enqueue(0, a, new_page(), new_length(), t + 9);
      enqueue(0, c, pc, new_length(), t + 10);
      enqueue(0, b, pb, new_length(), t + 11);
      enqueue(0, c, pc, new_length(), t + 12);

      // the same orders from lanes in turn
      enqueue(1, a, pa, new_length(), t + 14);
      enqueue(2, b, pb, new_length(), t + 15);
      enqueue(3, a, pa, new_length(), t + 16);
      enqueue(0, c, pc, new_length(), t + 17);
      enqueue(1, a, pa, new_length(), t + 18);
      wait_idle();
      check_counters(a);
      check_counters(b);
      check_counters(c);
    end
    drain();
    check_descriptors(2);
  endtask

  task automatic hazard_dequeue_order();
    logic [8:0] a = queue_id(3, 0, 0);
    logic [8:0] b = queue_id(3, 1, 0);
    logic [8:0] c = queue_id(3, 2, 0);
    logic [8:0] order [$];
    int         t;

    fill_queue(0, a, 16, 4);
    fill_queue(1, b, 16, 4);
    fill_queue(2, c, 16, 2);
    wait_idle();
    order = '{a, b, a, a, b, c, a, a, a, b, a, b, c, c, a, b, b, a, c, a, b, c, a, b};
    t = cycle + 4;
    foreach (order[k])
      request(order[k], t + k);
    wait_idle();
    drain();
    check_descriptors(3);
  endtask

  task automatic hazard_interleave();
    logic [8:0]  queues [2];
    logic [22:0] pages [2];
    int          t = cycle + 4;

    queues[0] = queue_id(4, 0, 4);
    queues[1] = queue_id(4, 1, 4);
    pages[0] = new_page();
    pages[1] = new_page();
    for (int k = 0; k < 300; k++) begin
      int which = random_below(2);
      if (chance(70)) begin
        if (chance(25))
          pages[which] = new_page();
        enqueue(0, queues[which], pages[which], new_length(), t + k);
      end
      if (chance(60))
        request(queues[random_below(2)], t + k);
    end
    wait_idle();
    drain();
    check_descriptors(4);
  endtask

  // the last pop of a queue meets a new enqueue at offsets around it
  task automatic hazard_last_pop();
    for (int depth = 1; depth <= 2; depth++)
      for (int offset = -6; offset <= 6; offset++) begin
        logic [8:0] q = queue_id(5, (offset + 6) % 4, (offset + 6) / 4 + 4 * (depth - 1));
        int         t;

        if ((offset + 6) / 4 + 4 * (depth - 1) >= QUEUES)
          continue;
        fill_queue(0, q, depth, 1);
        wait_idle();
        t = cycle + 4;
        for (int k = 0; k < depth; k++)
          request(q, t + k);
        enqueue(1, q, new_page(), new_length(), t + depth - 1 + offset);
        wait_idle();
        request(q, 0);
        wait_idle();
        enqueue(1, q, new_page(), new_length(), 0);
        enqueue(1, q, new_page(), new_length(), 0);
        wait_idle();
        request(q, 0);
        request(q, 0);
        wait_idle();
      end
    drain();
    check_descriptors(5);
  endtask

  // descriptors freed by one queue and taken by another
  task automatic hazard_reuse();
    logic [8:0] a = queue_id(6, 0, 0);
    logic [8:0] b = queue_id(6, 1, 0);
    logic [8:0] c = queue_id(6, 2, 0);

    for (int round = 0; round < 3; round++) begin
      fill_queue(0, b, 6, 1);
      wait_idle();
      for (int k = 0; k < 6; k++)
        request(b, 0);
      fill_queue(1, a, 6, 1);
      wait_idle();
      for (int k = 0; k < 3; k++)
        request(a, 0);
      fill_queue(2, b, 3, 1);
      fill_queue(3, c, 4, 2);
      wait_idle();
      drain();
    end
    check_descriptors(6);
  endtask

  // two queues whose descriptors share next-pointer words, linked and followed together
  task automatic hazard_pointer_words();
    logic [8:0] a = queue_id(7, 0, 1);
    logic [8:0] b = queue_id(7, 2, 1);
    int         t;

    for (int k = 0; k < 16; k++) begin
      enqueue(0, a, new_page(), new_length(), 0);
      enqueue(0, b, new_page(), new_length(), 0);
    end
    wait_idle();
    t = cycle + 4;
    for (int k = 0; k < 120; k++) begin
      enqueue(1, b, new_page(), new_length(), t + k);
      if (k % 2 == 0)
        enqueue(2, a, new_page(), new_length(), t + k);
      request(k % 3 == 0 ? b : a, t + k);
    end
    wait_idle();
    drain();
    check_descriptors(7);
  endtask

  // back-to-back requests of one queue wait for each refill
  task automatic hazard_refill_stall();
    logic [8:0] a = queue_id(1, 3, 2);
    logic [8:0] b = queue_id(1, 3, 3);
    int         t;

    fill_queue(0, a, 8, 1);
    fill_queue(0, b, 8, 3);
    wait_idle();
    t = cycle + 4;
    for (int k = 0; k < 8; k++)
      request(a, t + k);
    for (int k = 0; k < 8; k++)
      request(k % 2 == 0 ? a : b, t + 8 + k);
    wait_idle();
    drain();
    check_descriptors(1);
  endtask

  task automatic read_free(int slice, output int count);
    logic [31:0] data;

    read_register(slice_address(slice, FREE_DESCRIPTORS), data);
    count = int'(data);
  endtask

  // one descriptor per four packets in a deep queue, one or two in a shallow one
  task automatic hazard_burst_descriptors();
    logic [8:0]  deep = queue_id(0, 0, 5);
    logic [8:0]  shallow = queue_id(0, 1, 5);
    logic [22:0] page;
    int          earlier;
    int          later;
    int          t;

    fill_queue(0, deep, 3, 1);
    wait_idle();
    read_free(0, earlier);
    page = new_page();
    t = cycle + 4;
    for (int k = 0; k < 4; k++)
      enqueue(0, deep, page, new_length(), t + k);
    wait_idle();
    read_free(0, later);
    if (earlier - later != 1)
      mismatch($sformatf("burst of four into a deep queue took %0d descriptors, expected 1", earlier - later));
    earlier = later;
    page = new_page();
    t = cycle + 4;
    for (int k = 0; k < 8; k++)
      enqueue(0, deep, page, new_length(), t + k);
    wait_idle();
    read_free(0, later);
    if (earlier - later != 2)
      mismatch($sformatf("burst of eight into a deep queue took %0d descriptors, expected 2", earlier - later));

    earlier = later;
    page = new_page();
    t = cycle + 4;
    for (int k = 0; k < 4; k++)
      enqueue(0, shallow, page, new_length(), t + k);
    wait_idle();
    read_free(0, later);
    if (earlier - later < 1 || earlier - later > 2)
      mismatch($sformatf("burst of four into an empty queue took %0d descriptors, expected 1 or 2", earlier - later));
    drain();
    check_descriptors(0);
  endtask

  // a same-page burst behind one stored packet takes one descriptor in every queue of slice 0
  task automatic hazard_burst_every_queue();
    logic [22:0] page;
    int          queues = 0;
    int          earlier;
    int          later;

    for (int q = 0; q < 64; q++)
      if (q % 16 < QUEUES) begin
        enqueue(q % 4, {3'd0, 6'(q)}, new_page(), new_length(), 0);
        queues++;
      end
    wait_idle();
    read_free(0, earlier);
    for (int q = 0; q < 64; q++)
      if (q % 16 < QUEUES) begin
        page = new_page();
        for (int k = 0; k < 4; k++)
          enqueue(q % 4, {3'd0, 6'(q)}, page, new_length(), 0);
      end
    wait_idle();
    read_free(0, later);
    if (earlier - later != queues)
      mismatch($sformatf("bursts of four into %0d deep queues took %0d descriptors, expected %0d", queues, earlier - later, queues));
    drain();
    check_descriptors(0);
  endtask

  // counterexamples of the protocol models, with the marked cycle swept over three cycles either way
  task automatic hazard_protocol_cases();
    for (int scenario = 1; scenario <= 8; scenario++) begin
      int slice = (scenario == 6) ? 6 : (scenario == 7) ? 7 : (scenario == 8) ? 5 : scenario;

      for (int offset = -3; offset <= 3; offset++) begin
        logic [8:0]  a = queue_id(slice, 0, offset + 3);
        logic [8:0]  b = queue_id(slice, 1, offset + 3);
        logic [22:0] first = new_page();
        logic [22:0] second = new_page();
        int          t = cycle + 6;

        case (scenario)
          // free of a drained descriptor against a link in flight
          1: begin
            enqueue(0, a, first, new_length(), t);
            enqueue(0, a, second, new_length(), t + 1);
            request(a, t + 2 + offset);
            request(a, t + 3 + offset);
          end
          // two frees in one cycle
          2: begin
            enqueue(0, a, first, new_length(), t);
            enqueue(0, a, second, new_length(), t + 1);
            enqueue(0, b, first, new_length(), t + 2);
            request(a, t + 2);
            request(b, t + 8 + offset);
          end
          // last pop against an allocating enqueue
          3: begin
            enqueue(0, a, first, new_length(), t);
            request(a, t + 2);
            enqueue(0, a, first, new_length(), t + 4 + offset);
          end
          // merge against seal, then a read in the seal cycle
          4: begin
            enqueue(0, a, first, new_length(), t);
            enqueue(0, a, first, new_length(), t + 4 + offset);
          end
          5: begin
            enqueue(0, a, first, new_length(), t);
            request(a, t + 3 + offset);
          end
          // next-pointer read against a link to a neighbouring field
          6: begin
            enqueue(0, a, first, new_length(), t);
            enqueue(0, a, first, new_length(), t + 2);
            enqueue(0, a, second, new_length(), t + 4);
            for (int k = 0; k < 3; k++)
              request(a, t + 2 + offset + k);
          end
          // next-pointer read against the link of a drained queue
          7: begin
            enqueue(0, a, first, new_length(), t);
            enqueue(0, b, first, new_length(), t + 1);
            enqueue(0, b, first, new_length(), t + 2);
            request(a, t + 2);
            enqueue(0, a, first, new_length(), t + 6 + offset);
          end
          // the longest stall, behind the refills of two queues
          8: begin
            for (int k = 0; k < 12; k++) begin
              enqueue(0, a, first, new_length(), t + k);
              if (k != 5)
                request(a, t + k + offset + 3);
            end
            enqueue(1, b, second, new_length(), t + 4);
            request(b, t + 8 + offset);
          end
        endcase
        wait_idle();
        for (int k = 0; k < model_queue[a].size(); k++)
          request(a, 0);
        wait_idle();
      end
      drain();
      check_descriptors(slice);
    end
  endtask

  task automatic test_hazards();
    hazard_protocol_cases();
    hazard_enqueue_order();
    hazard_dequeue_order();
    hazard_interleave();
    hazard_last_pop();
    hazard_reuse();
    hazard_pointer_words();
    hazard_refill_stall();
    hazard_burst_descriptors();
    hazard_burst_every_queue();
  endtask

  // error injection
  function automatic logic [31:0] inject_word(int slice, int memory, bit double);
    return {1'b1, 24'b0, 3'(slice), double, 3'(memory)};
  endfunction

  task automatic clear_ecc_log();
    write_register(ECC_CORRECTED, 32'h0);
    write_register(ECC_UNCORRECTED, 32'h0);
    write_register(ECC_FIRST, 32'h0);
  endtask

  // cycles taken by a fixed set of requests spread over four queues of a slice
  task automatic measure_rate(int slice, int round, output int cycles);
    int start;

    for (int k = 0; k < 4; k++)
      fill_queue(k, queue_id(slice, k, 10 + round), 12, 4);
    wait_idle();
    start = cycle;
    for (int n = 0; n < 12; n++)
      for (int k = 0; k < 4; k++)
        request(queue_id(slice, k, 10 + round), 0);
    while (traffic_busy())
      step(1);
    cycles = cycle - start;
  endtask

  task automatic ecc_case(int slice, int memory, bit double);
    logic [8:0]  q = queue_id(slice, 1, 3);
    logic [8:0]  neighbour = q ^ 9'h4;
    int          port = port_of(q);
    logic [22:0] page = new_page();
    logic [31:0] data;
    int          earlier;
    int          later;
    int          drops;
    string       what = $sformatf("%s error in memory %0d of slice %0d", double ? "double" : "single", memory, slice);

    if (double)
      measure_rate(slice, 0, earlier);
    clear_ecc_log();

    // a stored packet ahead of the corrupted write where the read needs one
    if (memory == 2 || memory == 4) begin
      enqueue(0, q, new_page(), new_length(), 0);
      wait_idle();
    end

    if (double)
      poison_state[q] = 1;
    write_register(ECC_INJECT, inject_word(slice, memory, double));
    step(24);

    case (memory)
      0, 1: begin
        enqueue(0, q, page, new_length(), 0);
        wait_idle();
      end
      2: begin
        enqueue(0, q, page, new_length(), 0);
        wait_idle();
        request(q, 0);
        wait_idle();
      end
      3: begin
        enqueue(0, q, page, new_length(), 0);
        wait_idle();
        request(q, 0);
        wait_idle();
      end
      4: begin
        enqueue(0, q, page, new_length(), 0);
        wait_idle();
        enqueue(0, q, page, new_length(), 0);
        wait_idle();
      end
    endcase

    // the log
    expect_register(ECC_CORRECTED, double ? 32'd0 : 32'd1, 32'hFFFF_FFFF, {what, ": corrected count"});
    expect_register(ECC_UNCORRECTED, double ? 32'd1 : 32'd0, 32'hFFFF_FFFF, {what, ": uncorrected count"});
    read_register(ECC_FIRST, data);
    if (data[31] !== 1'b1 || data[30] !== double || data[26:24] !== 3'(slice) || data[18:16] !== 3'(memory))
      mismatch($sformatf("%s: first error %h, expected valid, uncorrectable %0d, slice %0d, memory %0d", what, data, double, slice, memory));
    if ((memory == 3 || memory == 4) && data[7:0] !== 8'(q[5:0]))
      mismatch($sformatf("%s: first error address %0d, expected queue %0d", what, data[7:0], q[5:0]));

    if (!double) begin
      drain();
      check_descriptors(slice);
      return;
    end

    // the poisoned queue
    poison_state[q] = 2;
    slice_leaks[slice] = 1'b1;
    poisoned_since[port] = cycle;
    expect_register(slice_address(slice, q[5] ? POISONED_HI : POISONED_LO), 32'(1) << q[4:0], 32'hFFFF_FFFF,
                    {what, ": poisoned flags"});
    expect_register(slice_address(slice, q[5] ? POISONED_LO : POISONED_HI), 32'h0, 32'hFFFF_FFFF,
                    {what, ": poisoned flags of the other half"});
    request(q, 0);
    request(q, 0);
    enqueue(0, q, new_page(), new_length(), 0);
    enqueue(0, q, page, new_length(), 0);

    // as many drops again as the skid FIFO has entries, so every entry last held the poisoned queue
    for (int k = 0; k < 16; k++)
      enqueue(k % 4, q, new_page(), new_length(), 0);
    wait_idle();
    read_register(slice_address(slice, POISON_DROPS), data);
    drops = poison_drops[slice];
    if (int'(data) < drops || int'(data) > drops + (memory == 4 ? 1 : 0))
      mismatch($sformatf("%s: %0d poison drops counted, expected %0d", what, data, drops));
    write_register(slice_address(slice, POISON_DROPS), 32'h0);
    expect_register(slice_address(slice, POISON_DROPS), 32'h0, 32'hFFFF_FFFF, {what, ": poison drops after clear"});
    poison_drops[slice] = 0;
    step(2 * REPORT_DELAY);

    // a queue four slots away keeps its packets
    enqueue(0, neighbour, new_page(), new_length(), 0);
    wait_idle();
    request(neighbour, 0);
    wait_idle();

    // the rest of the slice keeps its rate
    measure_rate(slice, 1, later);
    if (later > earlier + 2)
      mismatch($sformatf("%s: requests of other queues took %0d cycles, %0d before the error", what, later, earlier));
    drain();
  endtask

  function automatic logic [31:0] first_word(int slice, int memory, bit double, logic [7:0] address);
    return {1'b1, double, 3'b0, 3'(slice), 5'b0, 3'(memory), 8'b0, address};
  endfunction

  // the bench cannot see which descriptor is allocated, so each next-pointer word address is
  // compared with the index that a descriptor or length-pack error gave for the same descriptor
  task automatic ecc_addresses();
    logic [8:0]  holder = queue_id(0, 3, 0);
    logic [31:0] data;
    logic [7:0]  index;

    // half the descriptors held, so the rounds reach the upper macros
    for (int k = 0; k < 132; k++)
      enqueue(k % 4, queue_id(0, 2, k % 4), new_page(), new_length(), 0);
    wait_idle();

    for (int round = 0; round < 6; round++) begin
      logic [8:0] q = queue_id(0, 3, round + 1);
      int         memory = round % 2;
      string      what = $sformatf("single error in memory %0d of slice 0, round %0d", memory, round);

      // one more held descriptor moves the next allocation along
      enqueue(0, holder, new_page(), new_length(), 0);
      write_register(ECC_CORRECTED, 32'h0);
      write_register(ECC_FIRST, 32'h0);
      write_register(ECC_INJECT, inject_word(0, memory, 1'b0));
      enqueue(0, q, new_page(), new_length(), 0);
      wait_idle();
      expect_register(ECC_CORRECTED, 32'd1, 32'hFFFF_FFFF, {what, ": corrected count"});
      read_register(ECC_FIRST, data);
      if (data[31:8] !== first_word(0, memory, 1'b0, 8'h0)[31:8])
        mismatch($sformatf("%s: first error %h, expected valid, correctable, slice 0, memory %0d", what, data, memory));
      index = data[7:0];

      // the link written into that descriptor
      write_register(ECC_CORRECTED, 32'h0);
      write_register(ECC_FIRST, 32'h0);
      write_register(ECC_INJECT, inject_word(0, 2, 1'b0));
      enqueue(0, q, new_page(), new_length(), 0);
      wait_idle();
      request(q, 0);
      wait_idle();
      expect_register(ECC_CORRECTED, 32'd1, 32'hFFFF_FFFF,
                      $sformatf("single error in the link of descriptor %0d: corrected count", index));
      expect_register(ECC_FIRST, first_word(0, 2, 1'b0, index >> 2), 32'hFFFF_FFFF,
                      $sformatf("single error in the link of descriptor %0d: first error", index));
    end
    drain();
    check_descriptors(0);
  endtask

  task automatic test_ecc();
    // singles in slices 0 to 4, doubles in slices 3 to 7 and in the next pointers of slice 0
    for (int memory = 0; memory < 5; memory++)
      ecc_case(memory, memory, 1'b0);
    ecc_addresses();
    for (int memory = 0; memory < 5; memory++)
      ecc_case(memory + 3, memory, 1'b1);
    ecc_case(0, 2, 1'b1);

    // a core reset clears the poison and the log
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_open();
    step(4);
    expect_register(ECC_UNCORRECTED, 32'h0, 32'hFFFF_FFFF, "uncorrected count after the core reset");
    expect_register(ECC_FIRST, 32'h0, 32'h8000_0000, "first error after the core reset");
    for (int s = 0; s < SLICES; s++) begin
      expect_register(slice_address(s, POISONED_LO), 32'h0, 32'hFFFF_FFFF, "poisoned flags after the core reset");
      expect_register(slice_address(s, POISON_DROPS), 32'h0, 32'hFFFF_FFFF, "poison drops after the core reset");
      fill_queue(0, queue_id(s, 1, 3), 5, 2);
    end
    drain();
    check_all_descriptors();
    ecc_every_slice();
  endtask

  // one slice runs out of descriptors and recovers
  int enqueue_stall = 0;
  int longest_enqueue_stall = 0;

  always @(posedge core_clk)
    if (core_open && enq_ready === 4'h0) begin
      enqueue_stall++;
      if (enqueue_stall > longest_enqueue_stall)
        longest_enqueue_stall = enqueue_stall;
    end else begin
      enqueue_stall = 0;
    end

  task automatic test_exhaust();
    logic [31:0] data;
    int          waited = 0;

    settle_cycles = 100000;
    for (int k = 0; k < 320; k++)
      enqueue(k % 4, {3'd0, active[0][k % active[0].size()]}, new_page(), new_length(), 0);
    for (int k = 0; k < 16; k++)
      enqueue(k % 4, queue_id(3, k % 4, 1), new_page(), new_length(), 0);
    step(600);
    if (longest_enqueue_stall < 100)
      mismatch($sformatf("enq_ready fell for at most %0d cycles, expected a stall for lack of descriptors", longest_enqueue_stall));
    read_register(slice_address(0, EXHAUSTION), data);
    if (data == 0)
      mismatch("no exhaustion counted in slice 0");
    write_register(slice_address(0, EXHAUSTION), 32'h0);
    expect_register(slice_address(0, EXHAUSTION), 32'h0, 32'hFFFF_FFFF, "exhaustion count after clear");
    read_register(slice_address(0, FREE_DESCRIPTORS), data);
    $display("bench exhaust: %0d free descriptors in slice 0 while stalled", data);

    // pops free descriptors and the stalled enqueues go on
    settle_cycles = SETTLE_CYCLES;
    for (int k = 0; k < 160; k++)
      request({3'd0, active[0][k % active[0].size()]}, 0);
    while ((enqueue_items[0].size() > 0 || enqueue_items[1].size() > 0 || enqueue_items[2].size() > 0 ||
            enqueue_items[3].size() > 0 || enqueue_busy[0] || enqueue_busy[1] || enqueue_busy[2] || enqueue_busy[3]) &&
           waited < 4000) begin
      step(1);
      waited++;
    end
    if (waited >= 4000)
      mismatch("enqueues still stalled after requests freed descriptors");
    step(200);
    settle_all_now();
    drain();
    check_all_descriptors();
    exhaust_deep_slices();
  endtask

  task automatic test_range();
    int t = cycle + 4;

    if (QUEUES == 16)
      $display("bench range: QUEUES_PER_PORT is 16, so no queue field is out of range");
    for (int f = QUEUES; f < 16; f++)
      for (int l = 0; l < 4; l++) begin
        enqueue(l, queue_id((f + l) % SLICES, l, f), new_page(), new_length(), t);
        enqueue(l, queue_id((f + l + 4) % SLICES, 3 - l, f), new_page(), new_length(), t + 1);
        t += 2;
      end
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 4; p++) begin
        fill_queue(s % 4, queue_id(s, p, QUEUES - 1), 2, 1);
        for (int f = QUEUES; f < 16; f++)
          request(queue_id(s, p, f), 0);
      end
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 4; p++) begin
        for (int f = QUEUES; f < 16; f++)
          request(queue_id(s, p, f), 0);
        request(queue_id(s, p, QUEUES - 1), 0);
      end
    wait_idle();
    expect_register(ENQ_RANGE_DROPS, 32'(range_drops), 32'hFFFF_FFFF, "out-of-range enqueues dropped");
    expect_register(DEQ_RANGE_REQUESTS, 32'(range_requests), 32'hFFFF_FFFF, "out-of-range requests answered");
    write_register(ENQ_RANGE_DROPS, 32'h0);
    write_register(DEQ_RANGE_REQUESTS, 32'h0);
    expect_register(ENQ_RANGE_DROPS, 32'h0, 32'hFFFF_FFFF, "out-of-range drops after clear");
    expect_register(DEQ_RANGE_REQUESTS, 32'h0, 32'hFFFF_FFFF, "out-of-range requests after clear");
    drain();
    check_all_descriptors();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [8:0]  q;
    logic [8:0]  deep;
    logic [22:0] page;
    int          start;

    // response latencies, one cfg edge more from transfer to transfer than the response table gives,
    // not counting the edges at which the bench held its ready low
    for (int mode = 0; mode <= 2; mode += 2) begin
      axi_slow_ready = mode;
      expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      check_axi_latency(1, "ID read");
      expect_register(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "corrected count");
      check_axi_latency(2, "top register read");
      write_register(ENQ_RANGE_DROPS, 32'h0);
      check_axi_latency(2, "top register write");
      expect_register(slice_address(3, THRESHOLD), 32'h000F_FFFF, 32'hFFFF_FFFF, "threshold reset value");
      check_axi_latency(5, "slice register read");
      write_register(slice_address(3, THRESHOLD), 32'h000F_FFFF);
      check_axi_latency(5, "slice register write");
      expect_error(16'h0008, 1'b0, "unmapped top register");
      check_axi_latency(1, "unmapped read");
      expect_error(16'h0008, 1'b1, "unmapped top register");
      check_axi_latency(1, "unmapped write");
    end
    axi_slow_ready = 1;

    // read-only registers ignore writes, the low address bits are ignored
    write_register(ID, 32'h0);
    expect_register(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    write_register(slice_address(2, FREE_DESCRIPTORS), 32'h0);
    expect_register(slice_address(2, FREE_DESCRIPTORS), 32'd256, 32'hFFFF_FFFF, "free descriptors after a write");
    expect_register(ID + 16'h3, ID_VALUE, 32'hFFFF_FFFF, "ID at an unaligned address");
    write_register(ECC_INJECT, 32'h0000_0075);
    expect_register(ECC_INJECT, 32'h0000_0075, 32'hFFFF_FFFF, "injection setting");
    write_register(ECC_INJECT, 32'h0000_0000);
    for (int f = QUEUES; f < 16; f++)
      expect_register(slice_address(4, QUEUE_PACKETS + 16'(4 * f)), 32'h0, 32'hFFFF_FFFF, "counter of an out-of-range queue");

    // thresholds
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 4; p++)
        expect_register(slice_address(s, THRESHOLD + 16'(4 * p)), 32'h000F_FFFF, 32'hFFFF_FFFF, "threshold reset value");
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 4; p++)
        write_register(slice_address(s, THRESHOLD + 16'(4 * p)), 32'h0001_2340 + 32'(s * 16 + p));
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 4; p++)
        expect_register(slice_address(s, THRESHOLD + 16'(4 * p)), 32'h0001_2340 + 32'(s * 16 + p), 32'hFFFF_FFFF,
                        $sformatf("threshold of slice %0d port %0d", s, p));
    write_register(slice_address(7, THRESHOLD + 16'h4), 32'hFFFF_FFFF);
    expect_register(slice_address(7, THRESHOLD + 16'h4), 32'h000F_FFFF, 32'hFFFF_FFFF, "threshold holds 20 bits");

    // partial writes and unmapped addresses
    axi_write(slice_address(0, THRESHOLD), 32'h0000_0005, 4'h3, response, done);
    if (response !== SLVERR)
      mismatch($sformatf("partial write: response %b, expected SLVERR", response));
    expect_register(slice_address(0, THRESHOLD), 32'h0001_2340, 32'hFFFF_FFFF, "threshold after a partial write");
    expect_error(16'h0008, 1'b0, "unmapped top register");
    expect_error(16'h0028, 1'b0, "unmapped top register");
    expect_error(16'h0FFC, 1'b0, "unmapped top register");
    expect_error(slice_address(3, 16'h01C), 1'b0, "unmapped slice register");
    expect_error(slice_address(3, 16'h028), 1'b0, "unmapped slice register");
    expect_error(slice_address(5, 16'h0FC), 1'b0, "unmapped slice register");
    expect_error(slice_address(5, 16'h300), 1'b0, "unmapped slice register");
    expect_error(16'h3000, 1'b0, "address past the slices");
    expect_error(16'hFFFC, 1'b0, "address past the slices");
    expect_error(16'h0008, 1'b1, "write to an unmapped top register");
    expect_error(slice_address(2, 16'h3FC), 1'b1, "write to an unmapped slice register");
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < 4; p++)
        write_register(slice_address(s, THRESHOLD + 16'(4 * p)), 32'h000F_FFFF);

    // counters of stored packets
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 3; k++)
        fill_queue(s % 4, queue_id(s, k, 2 * k + 1), 3 + k, 2);
    wait_idle();
    for (int s = 0; s < SLICES; s += 3)
      for (int k = 0; k < 3; k++)
        check_counters(queue_id(s, k, 2 * k + 1));
    check_counters(queue_id(7, 3, 0));
    for (int s = 0; s < SLICES; s++) begin
      expect_register(slice_address(s, POISON_DROPS), 32'h0, 32'hFFFF_FFFF, "poison drops");
      expect_register(slice_address(s, EXHAUSTION), 32'h0, 32'hFFFF_FFFF, "exhaustion count");
      expect_register(slice_address(s, POISONED_LO), 32'h0, 32'hFFFF_FFFF, "poisoned flags");
      expect_register(slice_address(s, POISONED_HI), 32'h0, 32'hFFFF_FFFF, "poisoned flags");
    end
    expect_register(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "corrected count");
    expect_register(ECC_FIRST, 32'h0, 32'h8000_0000, "first error valid");
    drain();
    check_all_descriptors();
    for (int s = 0; s < SLICES; s += 3)
      check_counters(queue_id(s, 1, 3));

    // the mark against a short threshold, counted from the first packet of the run
    write_threshold(2, 1, 20'd8);
    write_threshold(2, 2, 20'd0);
    q = queue_id(2, 1, 0);
    deep = queue_id(2, 1, 1);
    enqueue(0, q, new_page(), new_length(), 0);
    enqueue(0, deep, new_page(), new_length(), 0);
    wait_idle();
    page = new_page();
    enqueue_color(0, deep, page, new_length(), 2'd1, 0);
    step(400);
    enqueue(0, q, new_page(), new_length(), 0);
    enqueue_color(0, deep, page, new_length(), 2'd3, 0);
    wait_idle();
    request(q, 0);
    request(q, 0);
    request(deep, 0);
    request(deep, 0);
    request(deep, 0);
    enqueue(1, queue_id(2, 2, 0), new_page(), new_length(), 0);
    wait_idle();
    step(40);
    request(queue_id(2, 2, 0), 0);
    wait_idle();
    write_threshold(2, 1, 20'hFFFFF);
    write_threshold(2, 2, 20'hFFFFF);

    // a window around the threshold in every slice, so each time base is checked
    for (int s = 0; s < SLICES; s++)
      write_threshold(s, 3, 20'd20);
    start = cycle + 4;
    for (int s = 0; s < SLICES; s++) begin
      enqueue(s % 4, queue_id(s, 3, 4), new_page(), new_length(), start + s / 4);
      enqueue(s % 4, queue_id(s, 3, 5), new_page(), new_length(), start + 2 + s / 4);
      request(queue_id(s, 3, 4), start + 14 * 16);
      request(queue_id(s, 3, 5), start + 30 * 16);
    end
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      write_threshold(s, 3, 20'hFFFFF);

    // every queue counter, full and drained, one descriptor a packet so the upper macros fill too
    for (int q = 0; q < QUEUE_IDS; q++)
      if (int'(q % 16) < QUEUES)
        fill_queue(q % 4, 9'(q), 1 + q % 4, 1);
    wait_idle();
    for (int q = 0; q < QUEUE_IDS; q++)
      if (int'(q % 16) < QUEUES)
        check_counters(9'(q));
    drain();
    for (int q = 0; q < QUEUE_IDS; q++)
      if (int'(q % 16) < QUEUES)
        expect_register(slice_address(q / 64, QUEUE_BYTES + 16'(4 * (q % 64))), 32'h0, 32'hFFFF_FFFF,
                        $sformatf("queue %0d byte counter after the drain", q));

    // a write clears a count
    write_register(ECC_CORRECTED, 32'h0);
    expect_register(ECC_CORRECTED, 32'h0, 32'hFFFF_FFFF, "corrected count after clear");
    drain();
    check_all_descriptors();
  endtask

  task automatic check_axi_latency(int cycles, string what);
    if (axi_latency != cycles + 1)
      mismatch($sformatf("%s: response taken %0d cfg cycles after the request, expected %0d", what, axi_latency, cycles + 1));
  endtask

  // resets
  task automatic start_random_traffic();
    enqueue_percent = 60;
    request_percent = 40;
    enqueue_mode = MODE_RANDOM;
    request_mode = MODE_RANDOM;
  endtask

  task automatic stop_traffic();
    enqueue_mode = MODE_OFF;
    request_mode = MODE_OFF;
  endtask

  // valid on every port while the reset ends, so each is taken in the first open cycle
  function automatic void offer_every_port();
    for (int l = 0; l < 4; l++)
      enqueue(l, queue_id(l * 2, l, 0), new_page(), new_length(), 0);
    for (int s = 0; s < SLICES; s++)
      request(queue_id(s, 2, 1), 0);
  endfunction

  task automatic read_slice_after_release(int slice);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;

    axi_read(slice_address(slice, THRESHOLD), data, response, done);
    if (!done)
      mismatch($sformatf("AXI read of slice %0d right after the core reset: no response", slice));
    else if (response === OKAY && data !== 32'h000F_FFFF)
      mismatch($sformatf("AXI read of slice %0d right after the core reset: %h with OKAY, expected the reset value", slice, data));
    else if (response !== OKAY && response !== SLVERR)
      mismatch($sformatf("AXI read of slice %0d right after the core reset: response %b", slice, response));
  endtask

  task automatic test_reset_core();
    for (int round = 0; round < 3; round++) begin
      start_random_traffic();
      step(250 + 37 * round);
      stop_traffic();
      assert_core_reset();
      step(CORE_ENTRY_CYCLES + 1);
      offer_every_port();
      step(CORE_RESET_CYCLES - CORE_ENTRY_CYCLES - 2);
      fork
        release_core_reset();
        begin
          wait (core_rst_n === 1'b1);
          read_slice_after_release(round == 1 ? 7 : 0);
          read_slice_after_release(round == 1 ? 0 : 7);
        end
      join
      wait_core_open();
      expect_register(slice_address(0, THRESHOLD), 32'h000F_FFFF, 32'hFFFF_FFFF, "slice 0 after the core reset");
      expect_register(slice_address(7, THRESHOLD), 32'h000F_FFFF, 32'hFFFF_FFFF, "slice 7 after the core reset");
      expect_register(STATUS, 32'h1, 32'h1, "core ready after the core reset");
      start_random_traffic();
      step(200);
      stop_traffic();
      drain();
      check_all_descriptors();
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    logic [31:0] old_value;
    logic [31:0] new_value;

    old_value = 32'h000F_FFFF;
    start_random_traffic();
    for (int round = 0; round < 6; round++) begin
      new_value = 32'h0000_1000 + 32'(round);
      fork
        axi_write(slice_address(1, THRESHOLD), new_value, 4'hF, response, done);
        begin
          step(3 * round + 1);
          assert_cfg_reset();
          fork
            begin
              repeat (CFG_RESET_CYCLES - 1) @(posedge cfg_clk);
              release_cfg_reset();
            end
            begin
              // a read held through the reset must be taken only after the release
              repeat (CFG_READY_ENTRY + 1) @(posedge cfg_clk);
              axi_read(ID, data, response, done, 1'b1);
              if (!done || response !== OKAY || data !== ID_VALUE)
                mismatch($sformatf("ID read held through the cfg reset: %h response %b", data, response));
            end
          join
        end
      join
      axi_read(ID, data, response, done);
      if (!done || response !== OKAY || data !== ID_VALUE)
        mismatch($sformatf("ID read after the cfg reset: %h response %b", data, response));
      read_register(slice_address(1, THRESHOLD), data);
      if (data !== old_value && data !== new_value)
        mismatch($sformatf("threshold after a cfg reset during its write: %h, expected %h or %h", data, old_value, new_value));
      old_value = data;
      threshold[1][0] = data[19:0];
      step(20);
    end
    write_register(slice_address(1, THRESHOLD), 32'h000F_FFFF);
    threshold[1][0] = 20'hFFFFF;
    stop_traffic();
    drain();
    check_all_descriptors();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          start;
    int          span;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [8:0]  q;

    // length of one slice register write, in core cycles
    start = cycle;
    write_register(slice_address(7, THRESHOLD + 16'h8), 32'h0000_0077);
    span = cycle - start + 2;
    old_value = 32'h0000_0077;
    threshold[7][2] = 20'h77;

    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < span; offset++) begin
        new_value = 32'h0000_2000 + 32'(which * 256 + offset);
        fork
          axi_write(slice_address(7, THRESHOLD + 16'h8), new_value, 4'hF, response, done);
          begin
            step(offset);
            fork
              if (which != 1) core_reset_pulse(CORE_RESET_CYCLES);
              if (which != 0) cfg_reset_pulse(CFG_RESET_CYCLES);
            join
          end
        join
        if (which != 1)
          wait_core_open();
        step(4);
        read_register(slice_address(7, THRESHOLD + 16'h8), data);
        if (which != 1) begin
          if (data !== 32'h000F_FFFF && !(done && response === OKAY && data === new_value))
            mismatch($sformatf("threshold after a core reset at offset %0d: %h, expected the reset value", offset, data));
        end else if (data !== old_value && data !== new_value) begin
          mismatch($sformatf("threshold after a cfg reset at offset %0d: %h, expected %h or %h", offset, data, old_value, new_value));
        end
        old_value = data;
        threshold[7][2] = data[19:0];

        // the block works again
        q = queue_id(offset % SLICES, which, offset % QUEUES);
        enqueue(offset % 4, q, new_page(), new_length(), 0);
        wait_idle();
        request(q, 0);
        wait_idle();
      end
    drain();
    check_all_descriptors();
  endtask

  task automatic test_backpressure();
    ready_percent = 50;
    start_random_traffic();
    request_percent = 60;
    step(1500);
    stop_traffic();
    wait_idle();
    drain();
    ready_percent = 100;
    step(REPORT_DELAY * 4);
    check_all_descriptors();
  endtask

  task automatic test_random();
    logic [31:0] data;

    choose_active(6);
    enqueue_percent = 40 + random_below(50);
    request_percent = 30 + random_below(50);
    enqueue_mode = MODE_RANDOM;
    request_mode = MODE_RANDOM;
    fork
      step(1500);
      for (int k = 0; k < 20; k++) begin
        read_register(STATUS, data);
        read_register(slice_address(random_below(SLICES), FREE_DESCRIPTORS), data);
      end
    join
    stop_traffic();
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      check_counters({3'(s), active[s][random_below(active[s].size())]});
    drain();
    check_all_descriptors();
  endtask

  // outside the sign-off runs: 1 ms is 68,757 time units and 0.5 ms is 34,378
  task automatic test_mark_long();
    logic [8:0] held = queue_id(2, 1, 0);
    logic [8:0] shorter = queue_id(2, 1, 1);

    write_threshold(2, 1, 20'd34378);
    enqueue(0, held, new_page(), new_length(), 0);
    wait_idle();
    step(16 * (68757 - 27500));
    enqueue(0, shorter, new_page(), new_length(), 0);
    step(16 * 27500);
    request(held, 0);
    request(shorter, 0);
    wait_idle();
    write_threshold(2, 1, 20'hFFFFF);
  endtask

  // every slice holds 248 descriptors at once, so each free list allocates through its upper entries
  task automatic exhaust_deep_slices();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 248; k++)
        enqueue(s % 4, queue_id(s, k % 4, (k / 4) % QUEUES), new_page(), new_length(), 0);
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      expect_register(slice_address(s, FREE_DESCRIPTORS), 32'd8, 32'hFFFF_FFFF,
                      $sformatf("slice %0d free descriptors while 248 are held", s));
    drain();
    check_all_descriptors();
  endtask

  // mode shift in the RTL, which has no scan chains: scan_en opens every clock gate, so each queue counter
  // takes its dequeue update at every edge and each occupancy word moves although occ_ready is low
  localparam int SHIFT_CYCLES = 32;

  task automatic test_shift();
    logic [39:0] held [SLICES];
    bit          moved [SLICES];
    logic [31:0] data;

    // one to four packets in every queue, and a request in every slice, so no dequeue register is left unknown
    for (int q = 0; q < QUEUE_IDS; q++)
      if (int'(q % 16) < QUEUES)
        fill_queue(q % 4, 9'(q), 1 + q % 4, 1);
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      request(queue_id(s, 0, 0), 0);
    wait_idle();

    // occupancy words hold while occ_ready is low
    ready_percent = 0;
    step(4);
    for (int s = 0; s < SLICES; s++)
      held[s] = occ_data[40 * s +: 40];
    step(8);
    for (int s = 0; s < SLICES; s++) begin
      if (occ_data[40 * s +: 40] !== held[s])
        mismatch($sformatf("occupancy lane %0d changed while occ_ready was low", s));
      moved[s] = 1'b0;
    end

    // shift without traffic
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      step(1);
      for (int s = 0; s < SLICES; s++)
        if (occ_data[40 * s +: 40] !== held[s])
          moved[s] = 1'b1;
    end
    scan_en = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (!moved[s])
        mismatch($sformatf("occupancy lane %0d held its word with scan_en high", s));

    // no packet counter keeps its count
    for (int q = 0; q < QUEUE_IDS; q++)
      if (int'(q % 16) < QUEUES) begin
        read_register(slice_address(q / 64, QUEUE_PACKETS + 16'(4 * (q % 64))), data);
        if (data === 32'(model_queue[q].size()))
          mismatch($sformatf("queue %0d packet counter kept %0d with scan_en high", q, data));
      end

    // A core reset restores the empty state. occ_ready stays low until then, because the shift leaves the
    // occupancy sums and the lanes' kept words undefined.
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_open();
    ready_percent = 100;
    step(4);
    for (int s = 0; s < SLICES; s++)
      fill_queue(s % 4, queue_id(s, s % 4, 3), 3, 2);
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      check_counters(queue_id(s, s % 4, 3));
    drain();
    check_all_descriptors();
  endtask

  // single errors in the head state of every slice, read by requests of one cycle, three rounds, so the
  // corrected count carries past its low four bits
  task automatic ecc_every_slice();
    logic [8:0] q;
    int         t;

    clear_ecc_log();
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++)
        write_register(ECC_INJECT, inject_word(s, 3, 1'b0));
      step(24);
      for (int s = 0; s < SLICES; s++)
        fill_queue(s % 4, queue_id(s, 2, 6), 2, 2);
      wait_idle();
      t = cycle + 4;
      for (int s = 0; s < SLICES; s++)
        request(queue_id(s, 2, 6), t);
      wait_idle();
      drain();
    end
    q = queue_id(0, 2, 6);
    expect_register(ECC_CORRECTED, 32'd24, 32'hFFFF_FFFF, "corrected count after errors of eight slices in one cycle");
    expect_register(ECC_UNCORRECTED, 32'd0, 32'hFFFF_FFFF, "uncorrected count after errors of eight slices in one cycle");
    expect_register(ECC_FIRST, first_word(0, 3, 1'b0, 8'(q[5:0])), 32'hFFFF_FFFF, "first of errors of eight slices in one cycle");
    check_all_descriptors();
  endtask

  // the next run starts from the state after reset, as after power-up
  task automatic restart_core();
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_core_open();
    step(4);
  endtask

  // occupancy lanes under occ_ready patterns
  task automatic occupancy_pattern(string what, int transfers);
    int waited = 0;
    bit short;

    for (int s = 0; s < SLICES; s++)
      occupancy_transfers[s] = 0;
    do begin
      step(1);
      waited++;
      short = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (occupancy_transfers[s] < transfers)
          short = 1'b1;
    end while (short && waited < 2000);
    if (short)
      mismatch($sformatf("occupancy lanes with occ_ready %s: fewer than %0d transfers in %0d cycles", what, transfers, waited));
  endtask

  // every lane names the next port after each transfer, so the ports follow in turn whatever the pattern
  task automatic test_occupancy_rotation();
    int periods [3] = '{2, 4, 3};

    // the lanes together, as in the case of the fault
    foreach (periods[k]) begin
      for (int s = 0; s < SLICES; s++) begin
        occupancy_period[s] = periods[k];
        occupancy_phase[s] = 0;
      end
      occupancy_pattern($sformatf("high every %0d cycles", periods[k]), 40);
    end

    // each lane with a pattern of its own, and one always high
    for (int s = 0; s < SLICES; s++) begin
      occupancy_period[s] = s % 5 + 1;
      occupancy_phase[s] = s;
    end
    occupancy_pattern("high every 1 to 5 cycles by lane", 40);
    for (int s = 0; s < SLICES; s++)
      occupancy_period[s] = 1;
    occupancy_pattern("always high", 40);

    // random occ_ready under traffic, so the words are also held to their bounds
    for (int s = 0; s < SLICES; s++)
      occupancy_period[s] = 0;
    ready_percent = 40;
    start_random_traffic();
    occupancy_pattern("random under traffic", 200);
    stop_traffic();
    wait_idle();
    drain();
    ready_percent = 100;
    step(REPORT_DELAY * 4);
    check_all_descriptors();
  endtask

  // a word counts every enqueue of the timed queue from OCCUPANCY_DELAY edges after its handshake
  function automatic void check_fresh(int port, int packets, int bytes);
    int least_packets = 0;
    int least_bytes = 0;
    int total_bytes = 0;

    for (int k = 0; k < fresh_time.size(); k++) begin
      total_bytes += fresh_length[k];
      if (fresh_time[k] <= cycle - OCCUPANCY_DELAY) begin
        least_packets++;
        least_bytes += fresh_length[k];
      end
    end
    if (fresh_time.size() == 0)
      return;
    fresh_words++;
    if (least_packets == fresh_time.size())
      fresh_complete_words++;
    if (packets < least_packets || bytes < least_bytes || packets > fresh_time.size() || bytes > total_bytes)
      mismatch($sformatf("occupancy port %0d taken at edge %0d: %0d packets and %0d bytes, expected %0d to %0d packets and %0d to %0d bytes for enqueues at edges %0d to %0d",
                         port, cycle, packets, bytes, least_packets, fresh_time.size(), least_bytes, total_bytes,
                         fresh_time[0], fresh_time[fresh_time.size() - 1]));
  endfunction

  // all four lanes send to one empty queue for four cycles, so the last packets wait in the skid FIFO
  task automatic occupancy_burst(int slice, int port);
    logic [8:0] queue = queue_id(slice, port, QUEUES - 2);
    int         t = cycle + 4;

    fresh_time.delete();
    fresh_length.delete();
    fresh_words = 0;
    fresh_complete_words = 0;
    fresh_queue = queue;
    fresh_port = port_of(queue);
    for (int k = 0; k < 4; k++)
      for (int l = 0; l < 4; l++)
        enqueue(l, queue, new_page(), new_length(), t + k);
    wait_idle();
    if (fresh_time.size() != 16)
      mismatch($sformatf("occupancy burst to slice %0d port %0d: %0d of 16 enqueues taken", slice, port, fresh_time.size()));
    else if (fresh_time[15] - fresh_time[0] != 3)
      mismatch($sformatf("occupancy burst to slice %0d port %0d: enqueues taken over %0d cycles, expected 4",
                         slice, port, fresh_time[15] - fresh_time[0] + 1));
    if (fresh_complete_words < 4)
      mismatch($sformatf("occupancy burst to slice %0d port %0d: %0d words taken after the last inclusion bound, expected 4 or more",
                         slice, port, fresh_complete_words));
    $display("bench occupancy_fresh: slice %0d port %0d, %0d words checked, %0d with every packet due", slice, port,
             fresh_words, fresh_complete_words);
    fresh_port = -1;
    drain();
  endtask

  task automatic test_occupancy_fresh();
    occupancy_burst(1, 2);
    occupancy_burst(6, 1);
    occupancy_burst(3, 0);
    check_all_descriptors();
  endtask

  // One packet alone in a port of every slice, enqueued and then requested, while occ_ready of each lane is low
  // for the given edges around each handshake. Every word of the port is held to both bounds.
  task automatic occupancy_stall_case(int index, int enqueue_low [$], int request_low [$]);
    int t = cycle + 8;
    int waited = 0;
    bit busy;

    for (int s = 0; s < SLICES; s++) begin
      watch_queue[s] = int'(queue_id(s, (s + index) % 4, index % QUEUES));
      watch_length[s] = int'(new_length());
      watch_enqueued[s] = -1;
      watch_requested[s] = -1;
      watch_included[s] = 0;
      watch_cleared[s] = 0;
      occupancy_period[s] = -1;
      occupancy_low[s].delete();
      foreach (enqueue_low[k])
        occupancy_low[s].push_back(t + s / 4 + enqueue_low[k]);
      enqueue(s % 4, 9'(watch_queue[s]), new_page(), 14'(watch_length[s]), t + s / 4);
    end
    step(OCCUPANCY_DELAY + 16);

    t = cycle + 8;
    for (int s = 0; s < SLICES; s++) begin
      occupancy_low[s].delete();
      foreach (request_low[k])
        occupancy_low[s].push_back(t + request_low[k]);
      request(9'(watch_queue[s]), t);
    end
    do begin
      step(1);
      waited++;
      busy = 1'b0;
      for (int s = 0; s < SLICES; s++)
        if (watch_requested[s] < 0 || cycle < watch_requested[s] + ANSWER_DELAY + 12)
          busy = 1'b1;
    end while (busy && waited < 200);

    for (int s = 0; s < SLICES; s++) begin
      if (watch_enqueued[s] < 0 || watch_requested[s] < 0)
        mismatch($sformatf("occupancy stall case %0d: lane %0d enqueue or request not taken", index, s));
      else if (watch_included[s] == 0 || watch_cleared[s] == 0)
        mismatch($sformatf("occupancy stall case %0d: lane %0d gave %0d words past the enqueue bound and %0d past the answer bound",
                           index, s, watch_included[s], watch_cleared[s]));
      watch_queue[s] = -1;
      occupancy_period[s] = 1;
    end
  endtask

  task automatic test_occupancy_stall();
    int enqueue_low [$];
    int request_low [$];
    int index = 0;

    // one to five low edges, starting from six edges before the handshake to fourteen after it
    for (int length = 1; length <= 5; length++)
      for (int offset = -6; offset <= 14; offset++) begin
        enqueue_low.delete();
        request_low.delete();
        for (int k = 0; k < length; k++) begin
          enqueue_low.push_back(offset + k);
          request_low.push_back(offset + k);
        end
        occupancy_stall_case(index++, enqueue_low, request_low);
      end

    // short stalls at random, and occ_ready low at random in 30% to 50% of the edges
    for (int round = 0; round < 24; round++) begin
      enqueue_low.delete();
      request_low.delete();
      for (int edge_index = -8; edge_index <= 24; edge_index++) begin
        if (chance(30 + round % 3 * 10))
          enqueue_low.push_back(edge_index);
        if (chance(30 + round % 3 * 10))
          request_low.push_back(edge_index);
      end
      occupancy_stall_case(index++, enqueue_low, request_low);
    end
    check_all_descriptors();
  endtask

  // one-packet runs offered slowly until the slice stops for lack of descriptors
  task automatic test_descriptor_stop();
    logic [8:0]  queue = queue_id(2, 1, 7);
    logic [31:0] data;
    int          lowest = 256;
    int          waited = 0;
    int          t;

    // the packets that wait in the skid FIFO are stored only after the stop
    settle_cycles = 100000;
    for (int k = 0; k < 232; k++)
      enqueue(0, queue, new_page(), new_length(), 0);
    while (enqueue_items[0].size() > 0 || enqueue_busy[0])
      step(1);
    step(40);
    expect_register(slice_address(2, FREE_DESCRIPTORS), 32'd24, 32'hFFFF_FFFF, "free descriptors after 232 one-packet runs");
    expect_register(slice_address(2, EXHAUSTION), 32'd0, 32'hFFFF_FFFF, "exhaustion count with 24 descriptors free");

    // one packet every ten cycles, free descriptors read throughout
    t = cycle + 4;
    for (int k = 0; k < 48; k++)
      enqueue(0, queue, new_page(), new_length(), t + 10 * k);
    while (enqueue_stall < 64 && waited < 1500) begin
      read_free(2, data);
      if (int'(data) < lowest)
        lowest = int'(data);
      waited = cycle - t;
    end
    if (enqueue_stall < 64)
      mismatch("enq_ready never stayed low for lack of descriptors");
    if (lowest < 4)
      mismatch($sformatf("slice 2 took enqueues down to %0d free descriptors, expected the stop at 4", lowest));

    // one stop, counted once
    for (int k = 0; k < 4; k++) begin
      expect_register(slice_address(2, EXHAUSTION), 32'd1, 32'hFFFF_FFFF, $sformatf("exhaustion count, read %0d while stalled", k));
      read_free(2, data);
      if (int'(data) < 4)
        mismatch($sformatf("slice 2 has %0d free descriptors while stalled, read %0d, expected 4 or more", data, k));
      step(32);
    end
    if (enqueue_stall < 100)
      mismatch($sformatf("enq_ready rose again after %0d cycles with no request", enqueue_stall));

    // requests free descriptors and the waiting packets are taken
    settle_cycles = SETTLE_CYCLES;
    for (int k = 0; k < 64; k++)
      request(queue, 0);
    waited = 0;
    while ((enqueue_items[0].size() > 0 || enqueue_busy[0]) && waited < 3000) begin
      step(1);
      waited++;
    end
    if (waited >= 3000)
      mismatch("enqueues still stalled after requests freed descriptors");
    step(200);
    settle_all_now();
    drain();
    check_descriptors(2);
  endtask
