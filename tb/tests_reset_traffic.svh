// ------------------------------------------------------------------------------
// tests_reset_traffic.svh
// Core and fabric resets in mid-traffic
// ------------------------------------------------------------------------------

  // Resets fall from one edge before a planned acceptance to its fourth edge
  // after, so the trials cover the refused sample, the input stage and every
  // stage of the residual in flight.
  localparam int RESET_TRAFFIC_FIRST = -1;
  localparam int RESET_TRAFFIC_LAST  = 4;
  localparam int RESET_TRAFFIC_LEAD  = 30;
  localparam int RESET_TRAFFIC_DELAY = 420;
  localparam int RESET_TRAFFIC_PROBE = 10;

  // Line 7 and line 12 take their samples at frame phases 238 and 62. The
  // probe line has references only, and its stores (phases 172 to 193) stay
  // clear of the samples that follow a fabric reset.
  function automatic int reset_traffic_line(int index);
    return (index == 0) ? 7 : 12;
  endfunction

  // Earliest planned acceptance of a line after an edge, or -1
  function automatic longint reset_traffic_next_sample(int line, longint after);
    longint due;
    due = -1;
    foreach (rx_pending[i])
      if (rx_pending[i].line == line && rx_pending[i].due > after && (due < 0 || rx_pending[i].due < due))
        due = rx_pending[i].due;
    return due;
  endfunction

  // Held estimates of a line whose received sample is still to come
  function automatic int reset_traffic_waiting(int line);
    int next_pair;
    int waiting;
    next_pair = (model.received[line] + int'($signed(model.align[line])) + 256) % 256;
    waiting   = 0;
    for (int k = 0; k < 2; k++)
      if (model.held_valid[line][k] && (model.held_number[line][k] - next_pair + 256) % 256 < 128)
        waiting++;
    return waiting;
  endfunction

  task automatic reset_traffic_start_lines();
    no_impulses();
    for (int k = 0; k < 2; k++)
      reg_write(A_STEP + 12'(4 * reset_traffic_line(k)), 32'd1024);
    reg_write(A_CKPT, 32'd1);
    traffic_on = 1;
    for (int k = 0; k < 2; k++)
      lock(reset_traffic_line(k), RESET_TRAFFIC_LEAD, RESET_TRAFFIC_DELAY);
  endtask

  task automatic reset_traffic_check_lines();
    for (int k = 0; k < 2; k++) begin
      check_read(A_LINE_STATE + 12'(4 * reset_traffic_line(k)));
      check_read(stat_addr(reset_traffic_line(k), ST_CHECKPOINT));
      check_read(stat_addr(reset_traffic_line(k), ST_ALIGN));
    end
  endtask

  // ------------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------------

  // One core reset, first sampled low at the planned acceptance of a sample of
  // the line plus offset, then a sample and an access right after it ends
  task automatic reset_traffic_core_trial(int line, int offset, inout int held_hits, inout int input_hits);
    longint     planned;
    longint     asserted;
    longint     released;
    ec_transfer first;

    // traffic again, read once the line has adapted and taken checkpoints
    reset_traffic_start_lines();
    while (model.received[line] < 3)
      @(posedge clk);
    reset_traffic_check_lines();

    planned  = reset_traffic_next_sample(line, drive_edge + 8);
    asserted = planned + offset;
    wait_edge(asserted);
    rst_drive = 1'b0;
    if (reset_traffic_waiting(line) > 0)
      held_hits++;
    wait_edge(asserted + 1);
    traffic_on = 0;
    traffic_clear();
    all_lines_off();
    if (accepted_at[line] == asserted - 1)
      input_hits++;
    wait_cycles(2);

    // The access is queued a fabric cycle ahead, so that its address phase is
    // the first one sampled after rst_n rises.
    @(posedge ahb_hclk);
    first = make_transfer(1'b0, A_LINE_STATE + 12'(4 * line), 32'd0);
    ahb_queue.push_back(first);
    @(negedge ahb_hclk);
    rst_drive = 1'b1;
    released  = drive_edge + 1;

    // The sample is offered for one cycle only, because rx_ready is low in the
    // sweep and a sample held over it would come before the line's first reference.
    rx_pending.push_back('{released, line, rand_range(-4000, 4000)});
    wait_edge(released + 1);
    require(rx_valid === 1'b1 && rx_line == 4'(line), "received sample offered in the first cycle after a core reset");
    rx_hold = 0;
    while (!first.done && !first.lost)
      @(posedge ahb_hclk);
    require(first.addr_position > real'(released) - 0.5 && first.addr_position < real'(released) + 1.5,
            "access in the first fabric cycle after a core reset");
    require(first.done && first.error, "ERROR in the first fabric cycle after a core reset");

    wait_start();
    traffic_clear();
    reset_traffic_check_lines();
  endtask

  // With test_mode high rst_n reaches the core registers directly, so a pulse
  // between two edges clears them with no edge inside the reset. The pulse
  // falls just after the edge that accepts a sample of the line, and the
  // residual of that sample must not appear.
  task automatic reset_traffic_bypass_trial(int line, inout int input_hits);
    longint     planned;
    ec_transfer first;

    reset_traffic_start_lines();
    while (model.received[line] < 3)
      @(posedge clk);
    reset_traffic_check_lines();
    planned = reset_traffic_next_sample(line, drive_edge + 8);
    wait_edge(planned - 4);
    test_mode = 1'b1;

    // pulse in the high phase of clk after the acceptance
    wait_edge(planned + 1);
    if (accepted_at[line] == drive_edge)
      input_hits++;
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #(period_ns * 0.2);
    rst_n = 1'b1;

    // The model samples rst_n at the edges and misses the pulse, so it is reset
    // here. Its release edge is set two edges early, because the core leaves
    // reset at the next edge instead of after the two synchronizer flops.
    model.in_reset = 1;
    model.clear_core();
    foreach (model.pending[i])
      model.observe(model.pending[i]);
    model.in_reset     = 0;
    model.release_edge = planned - 1;
    accept_edges.delete();
    accept_lines.delete();
    rx_hold    = 0;
    traffic_on = 0;
    traffic_clear();
    all_lines_off();

    first = make_transfer(1'b0, A_LINE_STATE + 12'(4 * line), 32'd0);
    ahb_queue.push_back(first);
    while (!first.done && !first.lost)
      @(posedge ahb_hclk);
    require(first.done && first.error, "ERROR right after a core reset pulse");
    wait_start();
    test_mode = 1'b0;
    traffic_clear();
    reset_traffic_check_lines();
  endtask

  // ------------------------------------------------------------------------------
  // Fabric reset
  // ------------------------------------------------------------------------------

  // One fabric reset of two fabric cycles, asserted before the core edge at
  // the planned acceptance plus offset. A statistics read is in flight when it
  // falls, and a read and a probe sample come in the first cycle after it.
  task automatic reset_traffic_fabric_trial(int line, int offset, inout longint last_probe,
                                            inout int held_hits, inout int input_hits, inout int probe_hits);
    longint     planned;
    longint     asserted;
    longint     probe;
    ec_transfer flight;
    ec_transfer first;

    // next sample of the line that leaves the probe line within its rate
    planned = -1;
    while (planned < 0) begin
      planned = reset_traffic_next_sample(line, (drive_edge + 40 > last_probe + 256) ? drive_edge + 40 : last_probe + 256);
      if (planned < 0)
        wait_cycles(16);
    end
    asserted = planned + offset;

    // Fabric edges fall in the low phase of clk, two core edges apart, so one
    // stretched cycle moves them onto the parity of the target edge.
    while (drive_edge + 1 < asserted - 12)
      @(posedge ahb_hclk);
    if ((asserted - drive_edge - 1) % 2 != 0) begin
      fabric_stretch_ns = period_ns;
      @(posedge ahb_hclk);
    end
    flight = make_transfer(1'b0, stat_addr(line, 0), 32'd0);
    ahb_queue.push_back(flight);
    while (drive_edge + 1 < asserted)
      @(posedge ahb_hclk);
    if (drive_edge + 1 != asserted)
      bench_fail($sformatf("fabric reset aimed at edge %0d falls before edge %0d", asserted, drive_edge + 1));
    fabric_reset_cycles = 2;
    if (reset_traffic_waiting(line) > 0)
      held_hits++;

    probe = asserted + 4;
    rx_pending.push_back('{probe, RESET_TRAFFIC_PROBE, rand_range(-4000, 4000)});
    last_probe = probe;
    first = make_transfer(1'b0, stat_addr(line, ST_ALIGN), 32'd0);
    ahb_queue.push_back(first);
    while (!first.done && !first.lost)
      @(posedge ahb_hclk);
    require(flight.lost, "statistics read cut by a fabric reset");
    require(first.after_release == 1, "access in the first fabric cycle after a fabric reset");
    require(first.done && !first.error, "OKAY in the first fabric cycle after a fabric reset");
    pass_edge_reached(probe + 6);
    if (accepted_at[line] == asserted - 1)
      input_hits++;
    if (accepted_at[RESET_TRAFFIC_PROBE] == probe)
      probe_hits++;
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  // Each reset alone in mid-traffic (specification 7.3, interface 3.1 and
  // 3.2), residuals and numbering after it (interface 6.1 and 6.2)
  task automatic test_reset_traffic();
    int     held_hits[2];
    int     input_hits[2];
    int     pulse_hits[2];
    int     probe_hits[2];
    int     trials;
    longint last_probe;

    // core reset at each edge around an acceptance, lines 7 and 12 in turn
    bring_up();
    trials = 0;
    for (int k = 0; k < 2; k++) begin
      held_hits[k]  = 0;
      input_hits[k] = 0;
    end
    for (int offset = RESET_TRAFFIC_FIRST; offset <= RESET_TRAFFIC_LAST; offset++)
      for (int k = 0; k < 2; k++) begin
        reset_traffic_core_trial(reset_traffic_line(k), offset, held_hits[k], input_hits[k]);
        trials++;
      end
    for (int k = 0; k < 2; k++) begin
      $display("core reset on line %0d: %0d of %0d trials with estimates waiting, %0d with its sample in the input stage",
               reset_traffic_line(k), held_hits[k], trials / 2, input_hits[k]);
      require(held_hits[k] > 0, $sformatf("core reset with estimates of line %0d waiting", reset_traffic_line(k)));
      require(input_hits[k] > 0, $sformatf("core reset with a sample of line %0d in the input stage", reset_traffic_line(k)));
    end

    // core reset pulse between two edges, synchronizer bypassed
    for (int k = 0; k < 2; k++) begin
      pulse_hits[k] = 0;
      reset_traffic_bypass_trial(reset_traffic_line(k), pulse_hits[k]);
    end
    for (int k = 0; k < 2; k++) begin
      $display("core reset pulse on line %0d with test_mode high: %0d of 1 trials with its sample in the input stage",
               reset_traffic_line(k), pulse_hits[k]);
      require(pulse_hits[k] == 1, $sformatf("core reset pulse with a sample of line %0d in the input stage", reset_traffic_line(k)));
    end

    // traffic after the last reset, with the probe line
    reset_traffic_start_lines();
    lock(RESET_TRAFFIC_PROBE, 20, 0);
    avoid_store[RESET_TRAFFIC_PROBE] = 1;
    wait_frames(4);
    traffic_drain(STAT_LAG + 100);
    check_statistics(16'h1080, 1);

    // fabric reset at each edge around an acceptance
    traffic_on = 1;
    relock();
    wait_frames(3);
    last_probe = drive_edge;
    for (int k = 0; k < 2; k++) begin
      held_hits[k]  = 0;
      input_hits[k] = 0;
      probe_hits[k] = 0;
    end
    trials = 0;
    for (int offset = RESET_TRAFFIC_FIRST; offset <= RESET_TRAFFIC_LAST; offset++)
      for (int k = 0; k < 2; k++) begin
        reset_traffic_fabric_trial(reset_traffic_line(k), offset, last_probe, held_hits[k], input_hits[k], probe_hits[k]);
        trials++;
      end
    for (int k = 0; k < 2; k++) begin
      $display("fabric reset on line %0d: %0d of %0d trials with estimates waiting, %0d with its sample in the input stage, %0d probes taken",
               reset_traffic_line(k), held_hits[k], trials / 2, input_hits[k], probe_hits[k]);
      require(held_hits[k] > 0, $sformatf("fabric reset with estimates of line %0d waiting", reset_traffic_line(k)));
      require(input_hits[k] > 0, $sformatf("fabric reset with a sample of line %0d in the input stage", reset_traffic_line(k)));
      require(probe_hits[k] == trials / 2, "sample taken in the first cycle after every fabric reset");
    end
    reset_traffic_check_lines();
    finish_stats_lines(16'h1480);
  endtask
