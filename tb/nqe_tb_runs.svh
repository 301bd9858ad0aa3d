  // queue sets used by several runs

  task automatic make_queues(input int count, input int sq_qsize_value, input int cq_qsize_value);
    for (int c = 0; c < count; c++) begin
      setup_vector(c);
      create_cq(c, cq_qsize_value, c, 1, cq_address(c, 0));
    end
    for (int q = 0; q < count; q++)
      create_sq(q, sq_qsize_value, q, q == 0 ? 0 : q % 4, sq_address(q, 0));
    fw_wait();
    host_wait();
  endtask

  task automatic release_completions();
    for (int t = 0; t < TAGS; t++)
      if (tag_rec[t] >= 0 && rec_due[tag_rec[t]] < 0 && !rec_aer[tag_rec[t]]) begin
        rec_due[tag_rec[t]] = cycle + turnaround + rand_below(turnaround_jitter + 1);
        be_sched.push_back(tag_rec[t]);
      end
  endtask

  task automatic release_tag(input int tag);
    rec_due[tag_rec[tag]] = cycle + 4;
    be_sched.push_back(tag_rec[tag]);
  endtask

  function automatic int outstanding_tags();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      if (tag_rec[t] >= 0)
        count++;
    return count;
  endfunction

  function automatic int total_commands();
    int count;
    count = 0;
    for (int n = 0; n < link_count; n++)
      count += be_commands[n];
    return count;
  endfunction

  function automatic int draining_queues();
    int count;
    count = 0;
    for (int q = 0; q < queue_count; q++)
      count += sq_drain[q] + cq_drain[q];
    return count;
  endfunction

  task automatic wait_drains(input int limit);
    int start;
    start = cycle;
    while (draining_queues() != 0 && cycle - start < limit)
      @(negedge clk);
  endtask

  // SQs first, since a CQ with a bound SQ cannot be disabled
  task automatic remove_queues(input int first, input int last);
    for (int q = first; q <= last; q++)
      if (sq_on[q])
        disable_queue(q, 0);
    fw_wait();
    wait_drains(4000);
    for (int c = first; c <= last; c++)
      if (cq_on[c])
        disable_queue(c, 1);
    fw_wait();
    wait_drains(4000);
    if (draining_queues() != 0)
      fail($sformatf("%0d queues still draining after 4000 cycles", draining_queues()));
  endtask

  task automatic expect_messages(input int vector, input int count);
    if (irq_sent[vector] != count)
      fail($sformatf("vector %0d sent %0d messages, expected %0d", vector, irq_sent[vector], count));
  endtask

  task automatic raw_packet(input logic [127:0] header, input int beats, input logic [15:0] event_value,
                            input logic [15:0] event_mask);
    hf_offset.push_back('0);
    hf_value.push_back('0);
    hf_be.push_back(4'hF);
    hf_length.push_back(1);
    hf_abs.push_back(-1);
    hf_raw.push_back(1);
    hf_header.push_back(header);
    hf_beats.push_back(beats);
    hf_event.push_back(event_value);
    hf_event_mask.push_back(event_mask);
  endtask

  task automatic odd_write(input int offset, input logic [31:0] value, input logic [3:0] be, input int length);
    push_write(offset, value, -1);
    hf_be[hf_be.size() - 1] = be;
    hf_length[hf_length.size() - 1] = length;
  endtask

  // bring a quiet queue's fetch index to a given slot
  task automatic move_fetch(input int q, input int index);
    int size;
    int step;
    size = sq_qsize[q] + 1;
    step = positive_mod(index - sq_fetch[q] % size, size);
    if (step > 0) begin
      post(q, step);
      wait_idle(20000);
    end
  endtask

  task automatic exact_read(input int q, input int count);
    sq_exact[q] = 1;
    post(q, count);
    wait_idle(20000);
    if (sq_exact[q])
      fail($sformatf("SQ %0d read never checked", q));
  endtask

  // sustained traffic on every queue
  task automatic run_workload();
    int per_queue;
    int total;
    real cycles_per_command;
    host_latency = 300;
    host_jitter = 0;
    head_flush = 4000;
    turnaround = 300;
    turnaround_jitter = 0;
    credit_delay = 4;
    error_status_pct = 5;
    max_cycles = 40000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_weights(3, 1, 0);
    send_coalescing(0, 0, 90000);
    for (int c = 0; c < 30; c++) begin
      setup_vector(c);
      create_cq(c, c == 0 ? 31 : 127, c, 1, cq_address(c, 0));
    end
    for (int q = 0; q < queue_count; q++)
      create_sq(q, 63, q < 30 ? q : q - 29, q == 0 ? 0 : (q % 8 == 1 ? 0 : 1 + q % 3), sq_address(q, 0));
    fw_wait();
    host_wait();
    per_queue = 52;
    total = per_queue * QUEUES;
    window_first = completions_written + total / 8;
    window_last = completions_written + total - total / 8;
    for (int q = 0; q < queue_count; q++)
      post(q, per_queue);
    wait_idle(30000);
    cycles_per_command = real'(window_end_cycle - window_start_cycle) / real'(window_last - window_first);
    $display("workload: %0d commands, window %0d to %0d over cycles %0d to %0d, %0d messages",
             completions_written, window_first, window_last, window_start_cycle, window_end_cycle, messages_total);
    $display("FIGURE cycles_per_command %0.2f", cycles_per_command);
    $display("FIGURE outbound_occupancy_pct %0.1f",
             100.0 * real'(window_tx_beats) / real'(window_end_cycle - window_start_cycle));
    $display("FIGURE inbound_occupancy_pct %0.1f",
             100.0 * real'(window_rx_beats) / real'(window_end_cycle - window_start_cycle));
  endtask

  // single commands on a quiet engine
  task automatic run_latency();
    host_latency = 24;
    host_jitter = 0;
    turnaround = 30;
    turnaround_jitter = 0;
    split_mode = 0;
    error_status_pct = 30;
    max_cycles = 20000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_coalescing(0, 0, 90000);
    make_queues(9, 15, 15);
    measure_latency = 1;
    link_check = 1;
    for (int i = 0; i < 24; i++)
      exact_read(i % 9, 1 + i % 3);
    $display("FIGURE doorbell_latency_cycles %0d", worst_doorbell_latency);
    $display("FIGURE completion_latency_cycles %0d", worst_completion_latency);
    measure_latency = 0;
    link_check = 0;
    fetch_order();
  endtask

  // Fetch order. With pcie_tx_ready low, SQs 3 to 8 are rung one at a time, each only after the one before has had
  // time to be picked, so that the engine takes as many reads as it can hold in order and the rest wait eligible;
  // then SQ 1 is rung. Round robin in queue order, after the queue picked last, then reads SQ 1 after SQ 8, for any
  // number of reads held below six. Each queue gets two entries, so that one read empties it.
  task automatic fetch_order();
    int rung[7];
    int order[$];
    int fetched[7];
    int start;
    int t0;
    string text;
    rung = '{3, 4, 5, 6, 7, 8, 1};
    tx_stall_pct = 100;
    for (int i = 0; i < 7; i++) begin
      t0 = sq_tail[rung[i]];
      post(rung[i], 2);
      start = cycle;
      while (sq_tail[rung[i]] == t0 && cycle - start < 400)
        @(negedge clk);
      if (sq_tail[rung[i]] == t0)
        fail($sformatf("bench: tail doorbell of SQ %0d not taken", rung[i]));
      wait_cycles(16);
    end
    for (int i = 0; i < 7; i++)
      fetched[i] = sq_fetch[rung[i]];
    tx_stall_pct = 0;
    start = cycle;
    while (order.size() < 7 && cycle - start < 2000) begin
      @(negedge clk);
      for (int i = 0; i < 7; i++)
        if (sq_fetch[rung[i]] != fetched[i]) begin
          order.push_back(rung[i]);
          fetched[i] = sq_fetch[rung[i]];
        end
    end
    text = "";
    foreach (order[i])
      text = {text, $sformatf(" %0d", order[i])};
    $display("fetch order: entry reads for SQs%s", text);
    if (order.size() != 7)
      fail($sformatf("fetch order: %0d of 7 entry reads seen", order.size()));
    else
      for (int i = 0; i < 7; i++)
        if (order[i] != rung[i])
          fail($sformatf("fetch order: read %0d is for SQ %0d, round robin in queue order expects SQ %0d", i + 1,
                         order[i], rung[i]));
    wait_idle(4000);
  endtask

  // smallest and largest queues, wraps, 4 KiB boundaries
  task automatic run_wrap();
    host_latency = 6;
    host_jitter = 6;
    turnaround = 12;
    turnaround_jitter = 24;
    split_mode = 1;
    max_cycles = 160000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_coalescing(0, 0, 90000);
    for (int c = 0; c < 4; c++)
      setup_vector(c);
    create_cq(0, 1, 0, 1, cq_address(0, 0));
    create_cq(1, 1, 1, 1, cq_address(1, 0));
    create_cq(2, 4095, 2, 1, cq_address(2, 0));
    create_cq(3, 127, 3, 1, cq_address(3, 0));
    create_sq(0, 1, 0, 0, sq_address(0, 0));
    create_sq(1, 1, 1, 1, sq_address(1, 0));
    create_sq(2, 4095, 2, 1, sq_address(2, 0));
    create_sq(3, 127, 3, 2, sq_address(3, 0));
    for (int q = 4; q < 8; q++)
      create_sq(q, 255, 2, 1 + q % 3, sq_address(q, 0));
    fw_wait();
    host_wait();

    // wraps of the small queues while the large ones fill
    post(0, 9);
    post(1, 11);
    post(2, 4100);
    for (int q = 4; q < 8; q++)
      post(q, 300);
    wait_idle(90000);
    if (cq_tail[2] < 4096 || sq_dispatch[2] < 4096)
      fail($sformatf("large queues did not wrap (CQ %0d SQ %0d)", cq_tail[2], sq_dispatch[2]));

    // reads at 61 to 63 mod 64
    move_fetch(3, 61);
    exact_read(3, 4);
    move_fetch(3, 126);
    exact_read(3, 4);
    send_settings(0, 0, 0);
    fw_wait();
    for (int index = 61; index < 64; index++) begin
      move_fetch(3, index);
      exact_read(3, 4);
    end
    move_fetch(3, 127);
    exact_read(3, 3);
    post(3, 40);
    post(1, 5);
    post(0, 3);
    wait_idle(20000);
    small_cqs();
  endtask

  function automatic bit group_full(input int turn, input int fills_before[QUEUES]);
    for (int c = turn % 4; c < queue_count; c += 4)
      if (cq_fills[c] == fills_before[c] && cq_committed[c] < cq_qsize[c] && sq_dispatch[c] < host_target[c] + host_queued[c])
        return 0;
    return 1;
  endfunction

  function automatic bit every_cq_full();
    for (int q = 0; q < queue_count; q++)
      if (cq_committed[sq_cq[q]] < cq_qsize[sq_cq[q]] || rd_open[q])
        return 0;
    return 1;
  endfunction

  // every queue pair with a CQ of 8 to 16 entries, so that every CQ wraps and fills
  task automatic small_cqs();
    int fills_before[QUEUES];
    int start;
    int full_heads;
    int head;
    bring_up(8);
    head_batch = 6;
    head_flush = 600;
    send_settings(0, 1, 0);
    send_weights(1, 2, 0);
    send_coalescing(3, 0, 90000);
    for (int c = 0; c < queue_count; c++) begin
      setup_vector(c);
      create_cq(c, 7 + rand_below(9), c, 1, cq_address(c, 1));
    end
    for (int q = 0; q < queue_count; q++)
      create_sq(q, 15 + rand_below(49), q, q == 0 ? 0 : (q % 11 == 1 ? 0 : 1 + q % 3), sq_address(q, 1));
    fw_wait();
    host_wait();

    // reads of 1 to 3 entries on quiet queues, starting at every slot
    for (int round = 0; round < 6; round++) begin
      for (int q = 0; q < queue_count; q++) begin
        sq_exact[q] = 1;
        post(q, 1 + (round + q) % 3);
      end
      wait_idle(8000);
      for (int q = 0; q < queue_count; q++)
        if (sq_exact[q])
          fail($sformatf("SQ %0d read never checked", q));
    end
    for (int q = 0; q < queue_count; q++)
      if (read_starts[q] != 15)
        fail($sformatf("bench: reads of SQ %0d started only at slots %04b", q, read_starts[q]));

    // slots held behind a full CQ, with the head at each slot in turn
    stall_limit = 3000;
    full_heads = 0;
    for (int round = 0; round < 8; round++) begin
      head = round % 4;
      for (int q = 0; q < queue_count; q++)
        post(q, positive_mod(head - sq_dispatch[q] - cq_qsize[q], 4));
      wait_idle(8000);
      for (int c = 0; c < queue_count; c++)
        cq_hold[c] = 1;
      for (int q = 0; q < queue_count; q++)
        post(q, cq_qsize[q] + 6);
      start = cycle;
      while (!every_cq_full() && cycle - start < 4000)
        @(negedge clk);
      wait_cycles(50);

      // a read cut at the queue's end or a 4 KiB boundary, or a host short of SQ room, can leave fewer slots used
      for (int q = 0; q < queue_count; q++)
        full_heads += sq_delivered[q] - sq_dispatch[q] == 4 && sq_dispatch[q] % 4 == head;
      for (int c = 0; c < queue_count; c++)
        cq_hold[c] = 0;
      wait_idle(20000);
    end
    $display("wrap: %0d of %0d stalls with all four slots full", full_heads, 8 * queue_count);
    if (full_heads < 2 * queue_count)
      fail($sformatf("bench: only %0d stalls with all four slots full", full_heads));

    // a quarter of the CQs held at a time until each fills, with random pauses besides
    consume_pause = 6;
    for (int c = 0; c < queue_count; c++)
      cq_fills[c] = 0;
    for (int turn = 0; turn < 8; turn++) begin
      for (int q = 0; q < queue_count; q++)
        post(q, q % 4 == turn % 4 ? 20 : 4);
      for (int c = turn % 4; c < queue_count; c += 4) begin
        fills_before[c] = cq_fills[c];
        cq_hold[c] = 1;
      end
      start = cycle;
      while (!group_full(turn, fills_before) && cycle - start < 3000)
        @(negedge clk);
      for (int c = turn % 4; c < queue_count; c += 4)
        cq_hold[c] = 0;
    end
    wait_idle(40000);
    consume_pause = 0;
    stall_limit = 0;
    $display("wrap: CQ fills %0d %0d %0d %0d ... %0d, entries %0d %0d %0d %0d ... %0d", cq_fills[0], cq_fills[1],
             cq_fills[2], cq_fills[3], cq_fills[43], cq_tail[0], cq_tail[1], cq_tail[2], cq_tail[3], cq_tail[43]);
    for (int c = 0; c < queue_count; c++)
      if (cq_fills[c] < 2 || cq_tail[c] < 2 * (cq_qsize[c] + 1))
        fail($sformatf("bench: CQ %0d of %0d entries filled %0d times and took %0d entries", c, cq_qsize[c] + 1,
                       cq_fills[c], cq_tail[c]));
  endtask

  // one credit at a time, so that every grant can be predicted
  task automatic single_credit(input int link);
    int commands_before;
    int start;
    commands_before = total_commands();
    start = cycle;
    expect_link = link;
    first_credit_link = link;
    while (total_commands() == commands_before && cycle - start < 300)
      @(negedge clk);
    if (total_commands() == commands_before)
      fail($sformatf("no command after a credit on link %0d", link));
    expect_link = -1;
    wait_cycles(64);
  endtask

  task automatic run_arbitration();
    int grants;
    int budget;
    host_latency = 8;
    host_jitter = 2;
    turnaround = 10;
    turnaround_jitter = 4;
    head_batch = 1;
    error_status_pct = 0;
    max_cycles = 60000;
    for (int n = 0; n < link_count; n++)
      be_hold[n] = 1;
    bring_up(8);
    send_settings(0, 1, 0);
    send_weights(2, 1, 0);
    send_coalescing(0, 0, 90000);
    for (int c = 0; c < 15; c++) begin
      setup_vector(c);
      create_cq(c, c == 14 ? 3 : 255, c, 1, cq_address(c, 0));
    end
    create_sq(0, 31, 0, 0, sq_address(0, 0));
    create_sq(1, 31, 1, 0, sq_address(1, 0));
    create_sq(2, 31, 2, 0, sq_address(2, 0));
    for (int q = 3; q < 6; q++)
      create_sq(q, 31, q, 1, sq_address(q, 0));
    create_sq(6, 31, 6, 2, sq_address(6, 0));
    create_sq(7, 31, 7, 2, sq_address(7, 0));
    for (int q = 8; q < 11; q++)
      create_sq(q, 31, q, 3, sq_address(q, 0));
    create_sq(11, 31, 14, 1, sq_address(11, 0));
    create_sq(12, 31, 14, 1, sq_address(12, 0));
    create_sq(13, 31, 13, 2, sq_address(13, 0));
    fw_wait();
    host_wait();
    cq_hold[14] = 1;
    post(0, 3);
    post(1, 4);
    post(2, 4);
    for (int q = 3; q < 14; q++)
      post(q, 14);
    wait_cycles(1200);
    if (total_commands() != 0)
      fail("commands sent with no credit");

    // exact order while every queue stays fed
    arb_check = 1;
    grants = 0;
    budget = 3 + 8 + 11 * 14;
    while (grants < 120) begin
      single_credit(grants % LINKS);
      grants++;
    end
    $display("arbitration: admin %0d urgent %0d high %0d medium %0d low %0d",
             arb_grants[4], arb_grants[0], arb_grants[1], arb_grants[2], arb_grants[3]);
    if (cq_tail[14] + cq_pending[14] + cq_outstanding[14] != 3)
      fail($sformatf("CQ 14 took %0d commands, its size allows 3", cq_tail[14] + cq_pending[14] + cq_outstanding[14]));

    // the full CQ drains and its queues rejoin
    cq_hold[14] = 0;
    wait_cycles(200);
    send_weights(0, 2, 1);
    fw_wait();
    while (grants < budget) begin
      single_credit(grants % LINKS);
      grants++;
    end
    arb_check = 0;
    $display("arbitration: admin %0d urgent %0d high %0d medium %0d low %0d",
             arb_grants[4], arb_grants[0], arb_grants[1], arb_grants[2], arb_grants[3]);
    for (int n = 0; n < link_count; n++)
      be_hold[n] = 0;
    wait_idle(20000);
  endtask

  // coalescing, masks and pending bits
  task automatic run_interrupts();
    host_latency = 12;
    host_jitter = 4;
    turnaround = 16;
    turnaround_jitter = 8;
    max_cycles = 60000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_coalescing(3, 0, 90000);
    for (int c = 0; c < 8; c++) begin
      setup_vector(c);
      create_cq(c, 31, c == 7 ? 1 : c, c != 6, cq_address(c, 0));
    end
    for (int q = 0; q < 8; q++)
      create_sq(q, 31, q, q % 4, sq_address(q, 0));
    fw_wait();
    host_wait();

    // threshold of four, admin on every entry
    for (int i = 0; i < 12; i++) begin
      post(1, 1);
      wait_idle(4000);
    end
    expect_messages(1, 3);
    for (int i = 0; i < 3; i++) begin
      post(0, 1);
      wait_idle(4000);
    end
    expect_messages(0, 3);
    post(2, 8);
    wait_idle(4000);
    expect_messages(2, 2);
    post(7, 2);
    post(1, 2);
    wait_idle(4000);
    expect_messages(1, 4);

    // timer of three ticks of 40 cycles
    send_coalescing(255, 3, 40);
    fw_wait();
    post(3, 2);
    wait_idle(4000);
    while (irq_count[3] != 0)
      @(negedge clk);
    wait_cycles(300);
    expect_messages(3, 1);
    post(3, 1);
    wait_idle(4000);
    while (irq_count[3] != 0)
      @(negedge clk);
    expect_messages(3, 2);

    // vector mask, table change while masked, pending sent on unmask
    send_coalescing(0, 0, 90000);
    fw_wait();
    write_register(32'h2000 + 16 * 4 + 12, 32'h1);
    host_wait();
    post(4, 5);
    wait_idle(4000);
    expect_messages(4, 0);
    if (!msix_pending[4])
      fail("bench: vector 4 not pending");
    write_register(32'h2000 + 16 * 4, 32'hFEE0_4440);
    write_register(32'h2000 + 16 * 4 + 8, 32'h0000_BEEF);
    write_register(32'h2000 + 16 * 4 + 12, 32'h0);
    host_wait();
    wait_idle(4000);
    expect_messages(4, 1);

    // function mask holds every vector, the admin one too
    send_settings(0, 1, 1);
    fw_wait();
    post(5, 3);
    post(0, 1);
    post(2, 1);
    wait_idle(4000);
    expect_messages(5, 0);
    send_settings(0, 1, 0);
    fw_wait();
    wait_idle(4000);
    expect_messages(5, 1);
    expect_messages(0, 4);

    // interrupts disabled on CQ 6
    post(6, 6);
    wait_idle(4000);
    expect_messages(6, 0);

    // threshold of two across queues at once
    send_coalescing(1, 0, 90000);
    fw_wait();
    for (int q = 1; q < 8; q++)
      post(q, 6);
    wait_idle(8000);
    every_vector();
  endtask

  task automatic messages_since(input int sent_before[QUEUES], input int first, input string phase);
    for (int v = first; v < queue_count; v++)
      if (irq_sent[v] == sent_before[v])
        fail($sformatf("vector %0d sent no message %s", v, phase));
  endtask

  // CQ 7 on the admin vector, then every vector on its own CQ
  task automatic every_vector();
    int sent_before[QUEUES];
    remove_queues(7, 7);
    create_cq(7, 31, 0, 1, cq_address(7, 1));
    create_sq(7, 31, 7, 2, sq_address(7, 1));
    send_coalescing(2, 10, 40);
    fw_wait();
    host_wait();

    // vector 0 by timer and by count, and an admin entry restarting both
    sent_before = irq_sent;
    post(7, 1);
    wait_idle(4000);
    wait_cycles(10 * 40 + 220);
    expect_messages(0, sent_before[0] + 1);
    post(7, 3);
    wait_idle(4000);
    expect_messages(0, sent_before[0] + 2);
    post(7, 2);
    wait_idle(4000);
    post(0, 1);
    wait_idle(4000);
    wait_cycles(10 * 40 + 220);
    expect_messages(0, sent_before[0] + 3);
    post(7, 1);
    wait_idle(4000);
    wait_cycles(10 * 40 + 220);
    expect_messages(0, sent_before[0] + 4);

    remove_queues(1, 7);
    for (int v = 8; v < queue_count; v++)
      setup_vector(v);
    for (int c = 1; c < queue_count; c++)
      create_cq(c, 31, c, 1, cq_address(c, 2));
    for (int q = 1; q < queue_count; q++)
      create_sq(q, 31, q, 1 + q % 3, sq_address(q, 2));
    send_coalescing(2, 0, 90000);
    fw_wait();
    host_wait();

    // threshold of three on every vector
    sent_before = irq_sent;
    for (int q = 0; q < queue_count; q++)
      post(q, 6);
    wait_idle(8000);
    messages_since(sent_before, 0, "with a threshold of three");

    // the timer is set well beyond the spread of one queue's entries under this load, because an entry
    // that arrives while a timer may be expiring can fall in either count
    send_coalescing(255, 40, 40);
    fw_wait();
    sent_before = irq_sent;
    for (int q = 1; q < queue_count; q++) begin
      post(q, 1 + q % 3);
      wait_cycles(7);
    end
    wait_idle(8000);
    wait_cycles(40 * 40 + 220);
    messages_since(sent_before, 1, "on its timer");

    // threshold of four and a timer for the entry left over
    send_coalescing(3, 40, 40);
    fw_wait();
    sent_before = irq_sent;
    for (int q = 1; q < queue_count; q++) begin
      post(q, 5);
      wait_cycles(3);
    end
    wait_idle(8000);
    wait_cycles(40 * 40 + 220);
    messages_since(sent_before, 1, "by count and timer");
  endtask

  // engine reset in mid-traffic
  task automatic run_reset();
    int tags_before;
    int reads_before;
    int queues_before;
    int first_cycle;
    host_latency = 60;
    host_jitter = 10;
    turnaround = 80;
    turnaround_jitter = 30;
    tx_stall_pct = 10;
    ret_gap_pct = 10;
    max_cycles = 40000;
    bring_up(8);
    send_settings(1, 0, 0);
    send_weights(1, 1, 1);
    send_coalescing(1, 0, 90000);
    make_queues(16, 63, 63);
    for (int q = 0; q < 16; q++)
      post(q, 40);
    wait_cycles(900);
    tags_before = outstanding_tags();
    reads_before = 0;
    queues_before = 0;
    for (int q = 0; q < queue_count; q++) begin
      reads_before += rd_open[q];
      queues_before += sq_outstanding[q] != 0;
    end
    $display("reset: %0d commands from %0d SQs and %0d reads in flight", tags_before, queues_before, reads_before);
    if (tags_before == 0 || reads_before == 0)
      fail("reset run found no traffic in flight");

    // reset, with a doorbell, a credit and a packet in the first cycle after it
    request_fall = 1;
    @(negedge clk);
    for (int n = 0; n < link_count; n++)
      be_hold[n] = 1;
    wait_cycles(6);
    rx_gap_pct = 0;
    ret_gap_pct = 0;
    first_credit_link = 0;
    push_write(32'h1000 + 8, 32'h1, -1);
    fw_send(ret_packet(0, 0, 52'h0));
    request_rise = 1;
    @(negedge clk);
    first_cycle = rise_cycle + 6;
    wait_up();
    wait_cycles(2);
    if (rx_accept_cycle != first_cycle || ret_accept_cycle != first_cycle || be_engine_credits[0] != 1)
      fail($sformatf("first-cycle transfers not taken (pcie_rx at %0d, ret at %0d, expected %0d, link 0 credits %0d)",
                     rx_accept_cycle, ret_accept_cycle, first_cycle, be_engine_credits[0]));
    ret_gap_pct = 10;
    wait_cycles(40);

    // completions of commands sent before the reset
    $display("reset: %0d stale tags", stale_tags.size());
    for (int i = 0; i < stale_tags.size() && i < 12; i++)
      fw_send({4'd1, 4'h0, 8'(stale_tags[i]), 15'h0, 1'b0, 32'h1234_0000 + i});
    fw_wait();
    wait_cycles(40);

    // queues again, settings back to their reset values, table kept
    for (int c = 0; c < 16; c++)
      create_cq(c, 63, c, 1, cq_address(c, 1));
    for (int q = 0; q < 16; q++)
      create_sq(q, 63, q, q == 0 ? 0 : q % 4, sq_address(q, 1));
    fw_wait();
    expect_link = 0;
    sq_exact[1] = 1;
    post(1, 4);
    while (be_commands[0] == 0 && cycle < first_cycle + 2000)
      @(negedge clk);
    if (be_commands[0] == 0)
      fail("no command on the credit given in the first cycle");
    wait_cycles(20);
    expect_link = -1;
    for (int n = 0; n < link_count; n++)
      be_hold[n] = 0;
    wait_idle(8000);
    for (int v = 0; v < 16; v++)
      write_register(32'h2000 + 16 * v + 12, 32'h0);
    for (int q = 0; q < 16; q++)
      post(q, 30);
    wait_idle(20000);

    // the queues created after the reset are disabled: each drains once the commands sent since it was created have
    // completed, including the SQs that had commands in flight at the reset
    remove_queues(0, 15);
  endtask

  // queues disabled and created again under traffic
  task automatic run_config();
    int start;
    host_latency = 80;
    host_jitter = 20;
    turnaround = 120;
    turnaround_jitter = 60;
    max_cycles = cycle + 60000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_weights(2, 1, 0);
    send_coalescing(0, 0, 90000);
    for (int c = 0; c < 24; c++)
      setup_vector(c);
    for (int c = 0; c < 22; c++)
      create_cq(c, 31, c, 1, cq_address(c, 0));
    for (int q = 0; q < 22; q++)
      create_sq(q, 31, q, q == 0 ? 0 : q % 4, sq_address(q, 0));

    // refusals on an idle engine
    create_sq(22, 31, 22, 1, sq_address(22, 0));
    disable_queue(23, 1);
    disable_queue(23, 0);
    fw_wait();
    create_cq(22, 31, 22, 1, cq_address(22, 0));
    fw_send(ret_packet(RET_QUEUE_CONTROL, 22, 52'h1));
    fw_wait();
    host_wait();
    for (int q = 0; q < 23; q++)
      post(q, 60);
    wait_cycles(600);

    // SQ 5 with a read open and commands at the back ends
    start = cycle;
    while (!(rd_open[5] && sq_outstanding[5] > 0 && cycle - rd_due[5] < -40) && cycle - start < 4000)
      @(negedge clk);
    if (!rd_open[5])
      fail("SQ 5 never had a read open");
    host_pause[5] = 1;
    disable_queue(5, 0);
    fw_send(ret_packet(RET_SQ_ATTR, 5, {32'h0, 2'd1, 6'd5, 12'd15}));
    fw_send(ret_packet(RET_SQ_BASE, 5, 52'h12345));
    fw_send(ret_packet(RET_QUEUE_CONTROL, 5, 52'h1));
    disable_queue(5, 0);
    disable_queue(5, 1);
    fw_wait();
    while (sq_drain[5])
      @(negedge clk);
    disable_queue(5, 1);
    fw_wait();
    while (cq_drain[5])
      @(negedge clk);
    fw_send(ret_packet(RET_QUEUE_CONTROL, 5, 52'h1));
    fw_wait();
    create_cq(5, 15, 5, 1, cq_address(5, 1));
    create_sq(5, 47, 5, 2, sq_address(5, 1));
    fw_wait();
    host_pause[5] = 0;
    post(5, 40);

    // writes to live queues are refused
    fw_send(ret_packet(RET_SQ_BASE, 7, 52'h777));
    fw_send(ret_packet(RET_CQ_ATTR, 7, {33'h0, 1'b1, 6'd7, 12'd3}));
    fw_send(ret_packet(RET_CQ_BASE, 7, 52'h777));
    fw_send(ret_packet(RET_QUEUE_CONTROL, 7, 52'h3));
    send_weights(0, 3, 7);
    fw_wait();

    // SQ 9 after everything it was given has been read
    host_pause[9] = 1;
    host_wait();
    while (rd_open[9] || sq_fetch[9] != sq_tail[9])
      @(negedge clk);
    disable_queue(9, 0);
    fw_wait();
    while (sq_drain[9])
      @(negedge clk);
    create_sq(9, 31, 9, 3, sq_address(9, 1));
    fw_wait();
    host_pause[9] = 0;
    post(9, 30);

    // coalescing changed in flight
    irq_loose = 1;
    send_coalescing(2, 0, 90000);
    send_weights(5, 0, 2);
    wait_cycles(500);
    send_coalescing(0, 0, 90000);
    wait_idle(30000);
    wait_cycles(200);
    irq_resync();
    irq_loose = 0;
    for (int q = 0; q < 23; q++)
      post(q, 8);
    wait_idle(20000);
    teardown();
    doorbell_sweep();
  endtask

  function automatic bit all_outstanding();
    for (int q = 0; q < queue_count; q++)
      if (sq_outstanding[q] == 0)
        return 0;
    return 1;
  endfunction

  // every queue disabled with commands outstanding, and CQs disabled while their entries wait for pcie_tx
  task automatic teardown();
    int start;
    int stuck;
    for (int c = 23; c < queue_count; c++) begin
      setup_vector(c);
      create_cq(c, 31, c, 1, cq_address(c, 1));
    end
    for (int q = 23; q < queue_count; q++)
      create_sq(q, 31, q, 1 + q % 3, sq_address(q, 1));
    fw_wait();
    host_wait();
    for (int q = 0; q < queue_count; q++)
      post(q, 6);
    wait_idle(20000);

    // SQs disabled with commands held at the back ends and reads open
    hold_completions = 1;
    for (int q = 0; q < queue_count; q++)
      post(q, 1);
    start = cycle;
    while (!all_outstanding() && cycle - start < 4000)
      @(negedge clk);
    if (!all_outstanding())
      fail("bench: some SQ has no command outstanding");
    for (int q = 0; q < queue_count; q++)
      post(q, 2);
    wait_cycles(40);
    reads_at_disable = 0;
    for (int q = 0; q < queue_count; q++)
      disable_queue(q, 0);
    fw_wait();
    $display("config: every SQ disabled, %0d with a read open, %0d commands outstanding", reads_at_disable,
             outstanding_tags());
    if (reads_at_disable == 0)
      fail("bench: no SQ had a read open when it was disabled");

    // completion entries held in the block while the CQs are disabled
    tx_stall_pct = 100;
    hold_completions = 0;
    release_completions();
    start = cycle;
    while (draining_queues() != 0 && cycle - start < 2000)
      @(negedge clk);
    for (int c = 0; c < queue_count; c++)
      disable_queue(c, 1);
    fw_wait();
    wait_cycles(600);
    stuck = 0;
    for (int c = 0; c < queue_count; c++)
      if (cq_drain[c] && cq_pending[c] != 0)
        stuck++;
    $display("config: %0d CQs draining with entries not yet sent", stuck);
    if (stuck == 0)
      fail("bench: no CQ was draining with entries in the block");
    tx_stall_pct = 0;
    wait_drains(4000);
    for (int c = 0; c < queue_count; c++)
      if (cq_on[c])
        disable_queue(c, 1);
    fw_wait();
    wait_drains(4000);
    if (draining_queues() != 0)
      fail($sformatf("%0d queues still draining after 4000 cycles", draining_queues()));
  endtask

  // doorbells for every queue number at every stride, with only even or only odd queues enabled
  task automatic doorbell_sweep();
    int parity;
    for (int stride = 0; stride < 4; stride++) begin
      parity = stride % 2;
      send_settings(stride, 1, 0);
      fw_wait();
      // QSIZE 81h and 901h, so that a head above the low bits tests the upper bits of the size
      for (int c = parity; c < queue_count; c += 2)
        create_cq(c, stride < 2 ? 12'h081 : 12'h901, c, 1, cq_address(c, 2 + stride));
      for (int q = parity; q < queue_count; q += 2)
        create_sq(q, 15, q, q == 0 ? 0 : 1 + q % 3, sq_address(q, 2 + stride));
      fw_wait();

      // a disabled CQ gets the last head it accepted, a value that would pass if the queue were enabled
      for (int y = 0; y < queue_count; y++) begin
        write_register(doorbell_offset(2 * y), sq_on[y] ? 32'd0 : 32'(rand_below(16)));
        write_register(doorbell_offset(2 * y + 1), cq_on[y] ? 32'd0 : 32'(cq_head[y] % (cq_qsize[y] + 1)));
      end
      write_register(doorbell_offset(2 * queue_count + stride), 32'd0);
      if (stride > 0)
        write_register(doorbell_offset(4 * stride + 1) + 4, 32'd0);
      host_wait();
      for (int q = parity; q < queue_count; q += 2)
        post(q, 3 + q % 4);
      wait_idle(8000);
      remove_queues(0, queue_count - 1);
    end
  endtask

  // invalid doorbells, read errors, stray completions and packets
  task automatic run_errors();
    int size;
    host_latency = 20;
    host_jitter = 8;
    turnaround = 24;
    turnaround_jitter = 16;
    max_cycles = 60000;
    bring_up(8);
    send_settings(1, 1, 0);
    send_coalescing(0, 0, 90000);
    make_queues(9, 15, 15);
    for (int q = 0; q < 9; q++)
      post(q, 8);
    wait_idle(20000);

    // doorbell registers and values
    write_register(doorbell_offset(2), 32'd16);
    write_register(doorbell_offset(2), 32'hABCD_E000 | 32'(sq_tail[1] % 16));
    write_register(doorbell_offset(3), 32'((cq_tail[1] + 2) % 16));
    write_register(doorbell_offset(3), 32'hFFFF_F000 | 32'(cq_head[1] % 16));
    write_register(doorbell_offset(30), 32'd1);
    write_register(doorbell_offset(31), 32'd0);
    write_register(32'h1004, 32'd1);
    write_register(doorbell_offset(2 * QUEUES), 32'd1);
    write_register(doorbell_offset(2 * QUEUES + 1), 32'd1);
    write_register(32'h1FFC, 32'd1);
    write_register(32'h0000, 32'd1);
    write_register(32'h0FFC, 32'd1);
    write_register(32'h2000 + 16 * QUEUES, 32'd1);
    write_register(32'h3000, 32'd1);
    odd_write(doorbell_offset(4), 32'd1, 4'h7, 1);
    odd_write(doorbell_offset(4), 32'd1, 4'hF, 2);
    host_wait();
    wait_idle(2000);
    post(1, 4);
    post(2, 4);
    wait_idle(4000);

    // read errors: after two entries, at once, and a timeout
    plan_error_after[2] = 2;
    plan_error_status[2] = 4;
    plan_error_after[3] = 0;
    plan_error_status[3] = 1;
    plan_error_after[4] = 1;
    plan_error_status[4] = 7;
    sq_exact[2] = 1;
    post(2, 8);
    post(3, 4);
    post(4, 3);
    wait_idle(4000);
    if (!sq_stopped[2] || !sq_stopped[3] || !sq_stopped[4])
      fail("bench: read errors not injected");
    if (sq_dispatch[2] != sq_delivered[2] || sq_dispatch[3] != sq_delivered[3])
      fail("entries received before a read error were not dispatched");
    for (int q = 2; q < 5; q++)
      disable_queue(q, 0);
    fw_wait();
    while (sq_drain[2] || sq_drain[3] || sq_drain[4])
      @(negedge clk);
    for (int q = 2; q < 5; q++)
      create_sq(q, 15, q, q % 4, sq_address(q, 1));
    fw_wait();
    for (int q = 2; q < 5; q++)
      post(q, 6);
    wait_idle(4000);

    // completions nobody asked for
    raw_packet(tlp_header(TLP_CPLD, 16, 8'd6, 3'd0, 64, 4'hF, 64'h0), 2, {4'd9, 12'h006}, 16'hF0FF);
    raw_packet(tlp_header(TLP_CPL, 0, 8'd70, 3'd4, 64, 4'hF, 64'h0), 1, {4'd9, 12'h046}, 16'hF0FF);
    fw_send({4'd1, 4'h0, 8'd200, 15'h0, 1'b0, 32'h0});
    fw_send({4'd1, 4'h0, 8'd201, 15'h7, 1'b0, 32'h5});

    // packets of unknown type
    raw_packet(tlp_header(TLP_MRD, 1, 8'd0, 3'd0, 0, 4'hF, 64'h1008), 1, {4'd8, 4'b0100, 8'h20}, 16'hFCFF);
    raw_packet(tlp_header(8'h00, 1, 8'd0, 3'd0, 0, 4'hF, 64'h1008), 1, {4'd8, 4'b0100, 8'h00}, 16'hFCFF);
    raw_packet(tlp_header(8'h4B, 1, 8'd1, 3'd0, 0, 4'hF, 64'h0), 1, {4'd8, 4'b0100, 8'h4B}, 16'hFCFF);
    fw_send(ret_packet(0, 3, 52'h1));
    fw_send(ret_packet(RET_VECTOR_CONFIG, 3, 52'h1));
    fw_send(ret_packet(11, 3, 52'h1));
    fw_send(ret_packet(15, 3, 52'h1));
    wait_idle(4000);

    // two events a cycle overflow the eight-entry event queue
    ev_lossy = 1;
    ev_lost = 0;
    ev_matched = 0;
    for (int i = 0; i < 32; i++) begin
      raw_packet(tlp_header(8'h00, 1, 8'd0, 3'd0, 0, 4'hF, 64'h0), 1, {4'd8, 4'b0100, 8'h00}, 16'hFCFF);
      fw_send(ret_packet(12, 0, 52'h0));
    end
    host_wait();
    fw_wait();
    wait_cycles(200);
    $display("errors: overflow burst, %0d events reported, %0d lost", ev_matched, ev_lost);
    if (ev_lost == 0 || ev_value.size() != ev_lost)
      fail($sformatf("event overflow: %0d events missing, %0d counted as lost", ev_value.size(), ev_lost));
    clear_expectations();
    ev_lossy = 0;

    for (int q = 0; q < 9; q++)
      post(q, 10);
    wait_idle(8000);
  endtask

  // stalls everywhere, credit and tag starvation, full staging
  task automatic run_backpressure();
    int start;
    int peak;
    bit ret_stalled;
    host_latency = 40;
    host_jitter = 40;
    turnaround = 60;
    turnaround_jitter = 120;
    rx_gap_pct = 15;
    rx_beat_gap_pct = 10;
    ret_gap_pct = 25;
    tx_stall_pct = 40;
    credit_delay = 20;
    max_cycles = 60000;
    for (int n = 0; n < link_count; n++)
      be_hold[n] = 1;
    bring_up(8);
    send_settings(0, 1, 0);
    send_weights(1, 1, 1);
    send_coalescing(1, 0, 90000);
    make_queues(32, 31, 63);
    for (int q = 0; q < 32; q++)
      post(q, 30);
    wait_cycles(1500);
    if (total_commands() != 0)
      fail("commands sent with no credit");

    // link 5 alone
    be_hold[5] = 0;
    wait_cycles(1500);
    $display("backpressure: %0d commands on link 5 alone", be_commands[5]);

    // every tag out
    hold_completions = 1;
    for (int n = 0; n < link_count; n++)
      be_hold[n] = 0;
    start = cycle;
    while (outstanding_tags() < TAGS && cycle - start < 6000)
      @(negedge clk);
    wait_cycles(300);
    peak = outstanding_tags();
    if (peak != TAGS)
      fail($sformatf("only %0d tags outstanding with completions held", peak));
    hold_completions = 0;
    release_completions();

    // outbound held while completions pile up
    wait_cycles(100);
    tx_stall_pct = 100;
    ret_stalled = 0;
    start = cycle;
    while (cycle - start < 1200) begin
      if (!ret_ready)
        ret_stalled = 1;
      @(negedge clk);
    end
    $display("backpressure: ret_ready fell while outbound was held: %0d", ret_stalled);
    tx_stall_pct = 40;

    // one full CQ while the others flow
    cq_hold[3] = 1;
    for (int q = 0; q < 32; q++)
      post(q, 10);
    wait_cycles(2000);
    cq_hold[3] = 0;
    wait_idle(30000);
  endtask

  // asynchronous event requests held at the back end
  task automatic run_aer();
    int aer_tags[$];
    host_latency = 16;
    host_jitter = 4;
    turnaround = 20;
    turnaround_jitter = 10;
    head_batch = 1;
    max_cycles = 40000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_coalescing(0, 0, 90000);
    setup_vector(0);
    setup_vector(1);
    create_cq(0, 3, 0, 1, cq_address(0, 0));
    create_cq(1, 15, 1, 1, cq_address(1, 0));
    create_sq(0, 15, 0, 0, sq_address(0, 0));
    create_sq(1, 15, 1, 1, sq_address(1, 0));
    fw_wait();
    host_wait();

    // four requests parked at the back end
    for (int i = 0; i < 4; i++)
      aer_index.push_back(sq_gen[0] * 65536 + i);
    post(0, 4);
    while (sq_dispatch[0] < 4)
      @(negedge clk);
    for (int t = 0; t < TAGS; t++)
      if (tag_rec[t] >= 0 && rec_aer[tag_rec[t]])
        aer_tags.push_back(t);
    if (aer_tags.size() != 4)
      fail($sformatf("%0d requests outstanding, expected 4", aer_tags.size()));

    // admin commands still complete through a CQ of four slots
    post(0, 10);
    wait_idle(8000);
    if (cq_tail[0] != 10)
      fail($sformatf("%0d admin completions with requests outstanding, expected 10", cq_tail[0]));

    // a request completes into a full CQ and waits while others pass
    cq_hold[0] = 1;
    post(0, 3);
    while (cq_tail[0] < 13)
      @(negedge clk);
    release_tag(aer_tags[0]);
    post(1, 6);
    wait_cycles(400);
    if (cq_tail[0] != 13)
      fail("request completion written into a full CQ");
    cq_hold[0] = 0;
    wait_idle(4000);

    // the rest complete, then a new request is parked and completed
    for (int i = 1; i < 4; i++) begin
      release_tag(aer_tags[i]);
      wait_cycles(60);
    end
    wait_idle(4000);
    aer_index.push_back(sq_gen[0] * 65536 + sq_written[0]);
    post(0, 1);
    post(0, 4);
    post(1, 4);
    while (sq_dispatch[0] < sq_written[0] || sq_written[0] < 19)
      @(negedge clk);
    wait_idle(4000);
    for (int t = 0; t < TAGS; t++)
      if (tag_rec[t] >= 0 && rec_aer[tag_rec[t]])
        release_tag(t);
    wait_idle(4000);
  endtask

  // an SQ disabled while a command granted to it, or a read decided for it, is still inside the engine
  task automatic run_drain();
    int start;
    int t0;
    int delivered_before;
    int reads_late;
    int waits_late;
    host_latency = 30;
    host_jitter = 4;
    turnaround = 100;
    turnaround_jitter = 100;
    split_mode = 2;
    max_cycles = cycle + 60000;
    bring_up(8);
    send_settings(0, 1, 0);
    send_coalescing(0, 0, 90000);

    // 16 queue pairs in traffic; SQ 5 given 1 to 3 entries and disabled near the grant of its first entry, so that
    // a read-completion beat of another queue can hold that grant as the disable takes effect
    make_queues(16, 63, 63);
    waits_late = 0;
    for (int i = 0; i < 48; i++) begin
      for (int q = 1; q < 16; q++)
        if (q != 5 && host_target[q] + host_queued[q] - sq_dispatch[q] < 12)
          post(q, 12);
      delivered_before = sq_delivered[5];
      post(5, 1 + i % 3);
      start = cycle;
      while (sq_delivered[5] == delivered_before && cycle - start < 400)
        @(negedge clk);
      wait_cycles(i % 6);
      disable_queue(5, 0);
      fw_wait();
      wait_cycles(12);
      waits_late += sq_outstanding[5] != 0;
      start = cycle;
      while (sq_drain[5] && cycle - start < 2000)
        @(negedge clk);
      if (sq_drain[5])
        fail("SQ 5 never drained");
      create_sq(5, 63, 5, 1, sq_address(5, sq_gen[5] + 1));
      fw_wait();
    end
    $display("drain: %0d of 48 disables of SQ 5 with a command outstanding", waits_late);
    wait_idle(8000);
    remove_queues(0, 15);

    // a tail doorbell, then the disable 2 to 9 edges after it, while the read is at every stage up to pcie_tx,
    // and in the second half with pcie_tx_ready low from the doorbell on, so that the read waits on the port
    host_latency = 120;
    host_jitter = 0;
    turnaround = 20;
    turnaround_jitter = 4;
    split_mode = 0;
    for (int c = 0; c < 4; c++)
      create_cq(c, 15, c, 1, cq_address(c, 1));
    for (int q = 0; q < 4; q++)
      create_sq(q, 15, q, q % 4, sq_address(q, sq_gen[q] + 1));
    fw_wait();
    reads_late = 0;
    waits_late = 0;
    for (int i = 0; i < 16; i++) begin
      post(2, 3);
      wait_idle(4000);
      t0 = sq_tail[2];
      post(2, 4);
      start = cycle;
      while (sq_tail[2] == t0 && cycle - start < 200)
        @(negedge clk);
      if (i >= 8)
        tx_stall_pct = 100;
      wait_cycles(i % 8);
      disable_queue(2, 0);
      fw_wait();
      if (i >= 8) begin
        wait_cycles(40);
        if (pcie_tx_valid && pcie_tx_hdr[7:0] == TLP_MRD && pcie_tx_hdr[31:24] == 2)
          waits_late++;
        tx_stall_pct = 0;
      end
      wait_cycles(12);
      reads_late += rd_open[2];
      start = cycle;
      while (sq_drain[2] && cycle - start < 2000)
        @(negedge clk);
      if (sq_drain[2])
        fail("SQ 2 never drained");
      create_sq(2, 15, 2, 1, sq_address(2, sq_gen[2] + 1));
      fw_wait();
    end
    post(2, 6);
    wait_idle(4000);
    $display("drain: %0d of 16 disables with the read open after it, %0d with the read held on pcie_tx", reads_late,
             waits_late);
    if (reads_late == 0 || waits_late == 0)
      fail("bench: no read left after the disable");
  endtask

  // one link, then two, carrying commands back to back from 28 entries already in the prefetch slots, so that no
  // read completion meets a dispatch read; with a third link given a credit now and then, the link choice alone
  task automatic link_phase(input int first, input int second, input int third);
    int commands_before;
    int start;
    int given;
    for (int q = 1; q < 8; q++)
      post(q, 4);
    start = cycle;
    while (cycle - start < 2000) begin
      @(negedge clk);
      if (hf_offset.size() == 0 && !rx_active && sq_delivered[1] == sq_written[1] && sq_delivered[7] == sq_written[7] &&
          sq_delivered[4] == sq_written[4])
        break;
    end
    for (int q = 1; q < 8; q++)
      if (rd_open[q] || sq_delivered[q] - sq_dispatch[q] != 4)
        fail($sformatf("bench: SQ %0d holds %0d entries, expected 4", q, sq_delivered[q] - sq_dispatch[q]));
    commands_before = total_commands();
    rate_gaps = 0;
    rr_choices = 0;
    rr_pointer = -1;
    rr_check = second >= 0;
    be_last_sop[first] = -1;
    rate_left[first] = third >= 0 ? 0 : second >= 0 ? 13 : 27;
    be_hold[first] = 0;
    if (second >= 0) begin
      be_last_sop[second] = -1;
      rate_left[second] = third >= 0 ? 0 : 13;
      be_hold[second] = 0;
    end
    start = cycle;
    given = 0;
    while (total_commands() < commands_before + 28 && cycle - start < 2000) begin
      @(negedge clk);
      // one credit pulse on the third link after every fifth command: its back end is let go for one cycle
      if (third >= 0) begin
        be_hold[third] = 1;
        if ((total_commands() - commands_before) / 5 > given) begin
          given++;
          be_hold[third] = 0;
        end
      end
    end
    if (third >= 0)
      be_hold[third] = 1;
    $display("link_rate: links %0d, %0d and %0d, %0d commands, %0d gaps checked, %0d link choices checked", first,
             second, third, total_commands() - commands_before, rate_gaps, rr_choices);
    if (total_commands() < commands_before + 28 || rate_gaps != (third >= 0 ? 0 : second >= 0 ? 26 : 27))
      fail("bench: not every command of the phase was checked");
    if (third >= 0 && be_commands[third] == 0)
      fail($sformatf("bench: no command on link %0d", third));
    rr_check = 0;
    for (int n = 0; n < link_count; n++)
      rate_left[n] = 0;
    wait_idle(8000);
  endtask

  task automatic run_link_rate();
    host_latency = 20;
    host_jitter = 4;
    turnaround = 40;
    turnaround_jitter = 8;
    credit_delay = 0;
    max_cycles = cycle + 20000;
    for (int phase = 0; phase < 5; phase++) begin
      for (int n = 0; n < link_count; n++)
        be_hold[n] = 1;
      bring_up(8);
      send_settings(0, 1, 0);
      send_coalescing(0, 0, 90000);
      for (int c = 0; c < 8; c++) begin
        setup_vector(c);
        create_cq(c, 63, c, 1, cq_address(c, phase));
      end
      for (int q = 0; q < 8; q++)
        create_sq(q, 63, q, 0, sq_address(q, phase));
      fw_wait();
      host_wait();
      case (phase)
        0: link_phase(5, -1, -1);
        1: link_phase(0, 7, -1);
        2: link_phase(6, 2, -1);
        3: link_phase(6, 2, 0);
        default: link_phase(0, 7, 3);
      endcase
    end
  endtask

  // a table write and a return-link packet offered at edges f+1, f+2 and f+3 after rst_n falls before edge f+1
  task automatic run_reset_edge();
    logic [31:0] low;
    int sent_before;
    host_latency = 20;
    host_jitter = 4;
    turnaround = 20;
    turnaround_jitter = 8;
    max_cycles = cycle + 20000;
    bring_up(8);
    for (int v = 0; v < 4; v++) begin
      setup_vector(v);
      create_cq(v, 15, v, 1, cq_address(v, 0));
      create_sq(v, 15, v, v == 0 ? 0 : 1, sq_address(v, 0));
    end
    fw_wait();
    host_wait();
    for (int q = 0; q < 4; q++)
      post(q, 3);
    wait_idle(4000);
    // k = 3 first, so that a table write lost at k = 2 cannot hide it
    for (int i = 0; i < 3; i++) begin
      int k;
      k = i == 0 ? 3 : i;
      low = mix(32'(seed * 64 + k) ^ 32'h3C3C_0000);
      low = {low[31:10], 6'(k + 40), low[3:2], 2'(rand_below(4))};
      edge_k = k;
      edge_rx_offset = 64'h2000 + 16 * k;
      edge_rx_value = low;
      edge_rx_live = 1;
      edge_rx_taken = -1;
      edge_ret_packet = {4'(RET_ARBITRATION), 36'h0, 8'd1, 8'd2, 8'd3};
      edge_ret_live = 1;
      edge_ret_taken = -1;
      bring_up(8);
      edge_k = 0;
      $display("reset_edge: offered from edge f+%0d, pcie_rx taken at f+%0d, ret taken at f+%0d (-1: not taken)", k,
               edge_rx_taken, edge_ret_taken);
      // out of reset both readies are high, and they fall with the internal reset, so offers at f+1 and f+2 are taken
      if (k < 3 && (edge_rx_taken != k || edge_ret_taken != k))
        fail($sformatf("transfers offered before edge f+%0d not taken at that edge (pcie_rx f+%0d, ret f+%0d)", k,
                       edge_rx_taken, edge_ret_taken));
      for (int v = 0; v < 4; v++) begin
        create_cq(v, 15, v, 1, cq_address(v, k));
        create_sq(v, 15, v, v == 0 ? 0 : 1, sq_address(v, k));
      end
      fw_wait();
      for (int v = 0; v < 4; v++)
        write_register(32'h2000 + 16 * v + 12, 32'h0);
      host_wait();
      sent_before = irq_sent[k];
      for (int q = 0; q < 4; q++)
        post(q, 4);
      wait_idle(4000);
      if (irq_sent[k] == sent_before)
        fail($sformatf("vector %0d sent no message after the reset", k));
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "wrap": run_wrap();
      "arbitration": begin
        run_arbitration();
        default_knobs();
        run_link_rate();
      end
      "interrupts": run_interrupts();
      "reset": begin
        run_reset();
        default_knobs();
        run_reset_edge();
      end
      "config": begin
        run_drain();
        default_knobs();
        run_config();
      end
      "errors": run_errors();
      "backpressure": run_backpressure();
      "aer": run_aer();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
