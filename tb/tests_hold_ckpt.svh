// ------------------------------------------------------------------------------
// tests_hold_ckpt.svh
// CKPT_INTERVAL write in flight at a checkpoint pass
// ------------------------------------------------------------------------------

  // Every line passes every other frame, adapts with its own STEP, and with
  // CKPT_INTERVAL = 1 every adapting pass is a checkpoint pass. The writes of
  // a trial are placed by the bench, which tells the model the edge at which
  // the core performs each of them, because the ports do not show it.
  localparam int HOLD_CKPT_LINE      = 5;
  localparam int HOLD_CKPT_STEP      = 4000;
  localparam int HOLD_CKPT_STEP_ADD  = 500;

  // The core performs a write at the sixth core edge after the last one at or
  // before the end of its address phase: one fabric cycle to raise the
  // request, two synchronizer stages and the EXECUTE state.
  localparam int HOLD_CKPT_CROSSING  = 6;

  // Fabric edges fall 0.3 ns after core edges. A fabric phase shortened by
  // 0.6 ns between the two writes, as a fast fabric clock drifts, moves the
  // second write one core edge earlier, so that it follows the first by 19
  // edges instead of 20.
  localparam real HOLD_CKPT_OFFSET_NS  = 0.3;
  localparam real HOLD_CKPT_ADVANCE_NS = 0.6;

  // First edge after the pass end, and a burst flag late enough to find the
  // line settled
  localparam int HOLD_CKPT_END       = 28;
  localparam int HOLD_CKPT_LATE      = 88;
  localparam int HOLD_CKPT_LATE_HIGH = 472;

  // ------------------------------------------------------------------------------
  // Fabric phase and placed writes
  // ------------------------------------------------------------------------------

  // Last core edge at or before the present time
  function automatic longint hold_ckpt_floor();
    return (edge_time <= $realtime) ? drive_edge : drive_edge - 1;
  endfunction

  // Fabric edges moved to HOLD_CKPT_OFFSET_NS after the core edges
  task automatic hold_ckpt_phase();
    real offset;
    real stretch;
    @(posedge ahb_hclk);
    offset  = $realtime - ((edge_time <= $realtime) ? edge_time : edge_time - period_ns);
    stretch = HOLD_CKPT_OFFSET_NS - offset;
    while (stretch <= 0.05)
      stretch += period_ns;
    fabric_stretch_ns = stretch;
    wait_cycles(10);
  endtask

  // Address phases that end at core edges of the parity of target
  task automatic hold_ckpt_parity(longint target);
    @(posedge ahb_hclk);
    if ((hold_ckpt_floor() - target) % 2 != 0) begin
      fabric_stretch_ns = period_ns;
      wait_cycles(10);
    end
  endtask

  // Edge at which the core performs a write once its address phase has ended.
  // The model is given the write at that edge, after it has taken the edge.
  task automatic hold_ckpt_perform(ec_transfer write, output longint at);
    while (!write.taken)
      @(posedge ahb_hclk);
    at = hold_ckpt_floor() + HOLD_CKPT_CROSSING;
    pass_edge_reached(at);
    model.reg_store(write.addr, write.wdata);
  endtask

  // Next pass of the line, in an even frame
  function automatic longint hold_ckpt_decision(int line);
    longint decision;
    decision = next_dp(line, drive_edge + 100);
    if (hold_frame(decision) % 2 != 0)
      decision += 256;
    return decision;
  endfunction

  // Gap in which the line is free with three valid checkpoints and HOLD is 0
  task automatic hold_ckpt_ready(int line);
    for (int guard = 0; guard < 40; guard++) begin
      hold_gap();
      if (model.valid_ckpt[line] == 3 && !model.frozen[line] && !model.rollback[line] && !model.hold)
        return;
      wait_cycles(HOLD_GAP_LATE);
    end
    bench_fail($sformatf("line %0d never reached V = 3", line));
  endtask

  function automatic string hold_ckpt_at(longint at, longint decision);
    return hold_at(int'(at - decision));
  endfunction

  // ------------------------------------------------------------------------------
  // CKPT_INTERVAL alone at the decision point
  // ------------------------------------------------------------------------------

  // A write performed at D - 1 comes before the pass, which adds its
  // checkpoint. One performed at D is in flight, so V stays 0.
  task automatic hold_ckpt_alone(int line, int offset);
    longint     decision;
    ec_transfer write;
    longint     performed;
    bit [5:0]   earlier;
    bit [5:0]   later;
    bit [1:0]   required;

    hold_ckpt_ready(line);
    hold_line_state(line, earlier);
    decision = hold_ckpt_decision(line);
    hold_ckpt_parity(decision + offset);
    write = make_transfer(1'b1, A_CKPT, 32'd1);
    unchecked.push_back(write);
    while (hold_ckpt_floor() + 2 + HOLD_CKPT_CROSSING < decision + offset)
      @(posedge ahb_hclk);
    ahb_queue.push_back(write);
    hold_ckpt_perform(write, performed);
    while (!write.done && !write.lost)
      @(posedge ahb_hclk);
    require(write.done && !write.error, "CKPT_INTERVAL write answered OKAY");
    require(performed == decision + offset, $sformatf("CKPT_INTERVAL write performed at %s", hold_at(offset)));

    pass_edge_reached(decision + HOLD_CKPT_END + 20);
    require(model.pass_decision[line] == decision && model.pass_kind[line] == KIND_CHECKPOINT,
            $sformatf("checkpoint pass of line %0d at the write", line));
    hold_line_state(line, later);
    required = (offset < 0) ? 2'd1 : 2'd0;
    $display("CKPT_INTERVAL alone performed at %s: V = %0d and L = %0d after the pass, V = %0d required",
             hold_ckpt_at(performed, decision), later[5:4], later[3:2], required);
    if (later[5:4] != required || later[3:2] != earlier[3:2] + 2'd1)
      bench_fail($sformatf("line %0d reads V = %0d and L = %0d after a CKPT_INTERVAL write at %s, V = %0d and L = %0d required",
                           line, later[5:4], later[3:2], hold_ckpt_at(performed, decision), required, earlier[3:2] + 2'd1));
  endtask

  // ------------------------------------------------------------------------------
  // HOLD at D + 8, then CKPT_INTERVAL, and a burst flag
  // ------------------------------------------------------------------------------

  // HOLD is performed at D + 8, so the pass at D still adapts. CKPT_INTERVAL
  // follows 20 edges later at D + 28, the first edge after the pass end, or 19
  // edges later with the fabric advanced, at D + 27 in flight. A flag that
  // rises at D + 27 sees V before the pass end, one at D + 28 sees it after
  // the end and before the clear of a write at D + 28, and one at D + 29 sees
  // that clear.
  task automatic hold_ckpt_pair(int line, bit advance, int flag_at, int flag_high, bit marked);
    longint     decision;
    ec_transfer hold_write;
    ec_transfer ckpt_write;
    longint     hold_edge;
    longint     ckpt_edge;
    bit [5:0]   earlier;
    bit [5:0]   later;
    longint     rollbacks;

    hold_ckpt_ready(line);
    hold_line_state(line, earlier);
    require(earlier[5:4] == 2'd3 && earlier[1:0] == 2'b00, $sformatf("line %0d free with V = 3 before the writes", line));
    decision  = hold_ckpt_decision(line);
    rollbacks = model.stat_expected(line, ST_ROLLBACK);
    hold_ckpt_parity(decision + HOLD_EDGE);
    pulse_flag(line, decision + flag_at, flag_high);

    hold_write = make_transfer(1'b1, A_FROZEN, HOLD_BIT);
    ckpt_write = make_transfer(1'b1, A_CKPT, 32'd1);
    unchecked.push_back(hold_write);
    unchecked.push_back(ckpt_write);
    while (hold_ckpt_floor() + 2 + HOLD_CKPT_CROSSING < decision + HOLD_EDGE)
      @(posedge ahb_hclk);
    ahb_queue.push_back(hold_write);
    ahb_queue.push_back(ckpt_write);
    hold_ckpt_perform(hold_write, hold_edge);
    if (advance)
      fabric_advance_ns = HOLD_CKPT_ADVANCE_NS;
    hold_ckpt_perform(ckpt_write, ckpt_edge);
    while (!ckpt_write.done && !ckpt_write.lost)
      @(posedge ahb_hclk);
    require(hold_write.done && !hold_write.error && ckpt_write.done && !ckpt_write.error,
            "HOLD and CKPT_INTERVAL writes answered OKAY");
    require(hold_edge == decision + HOLD_EDGE, "HOLD write performed at D + 8");
    require(ckpt_edge == decision + HOLD_CKPT_END - (advance ? 1 : 0),
            $sformatf("CKPT_INTERVAL write performed at D + %0d", HOLD_CKPT_END - (advance ? 1 : 0)));
    if (advance)
      fabric_stretch_ns = HOLD_CKPT_ADVANCE_NS;

    // the pass adapted, so its checkpoint predates the held set
    pass_edge_reached(decision + HOLD_CKPT_END + 20);
    require(model.pass_decision[line] == decision && model.pass_kind[line] == KIND_CHECKPOINT &&
            model.pass_adapts[line] && !model.pass_held[line],
            $sformatf("adapting checkpoint pass of line %0d with HOLD performed at its D + 8", line));
    hold_snapshot(line);
    hold_line_state(line, later);
    $display("HOLD performed at %s, CKPT_INTERVAL %0d edges later at %s, pass end at %s, flag from %s: V = %0d, L = %0d, rollback %s",
             hold_ckpt_at(hold_edge, decision), ckpt_edge - hold_edge, hold_ckpt_at(ckpt_edge, decision),
             hold_at(PASS_END + 1), hold_at(flag_at), later[5:4], later[3:2], later[1] ? "marked" : "not marked");
    if (later[5:4] != 2'd0 || later[3:2] != earlier[3:2] + 2'd1)
      bench_fail($sformatf("line %0d reads V = %0d and L = %0d after the pass, V = 0 and L = %0d required",
                           line, later[5:4], later[3:2], earlier[3:2] + 2'd1));
    if (flag_at <= HOLD_CKPT_END + 1 && later[1:0] != {marked, 1'b1})
      bench_fail($sformatf("line %0d reads frozen %0d and rollback %0d after a flag from %s, frozen 1 and rollback %0d required",
                           line, later[0], later[1], hold_at(flag_at), marked));

    // late flag: the line freezes on the held set and marks no rollback
    if (flag_at > HOLD_CKPT_END + 1) begin
      wait_edge(decision + flag_at + 20);
      hold_line_state(line, later);
      if (later != {2'd0, earlier[3:2] + 2'd1, 2'b01})
        bench_fail($sformatf("line %0d reads LINE_STATE 0x%02h after its flag, frozen with no rollback, V = 0 and L = %0d required",
                             line, later, earlier[3:2] + 2'd1));
      wait_edge(decision + 300);
      hold_judge_slot(line, "checkpoint");
      wait_frames(4);
      hold_line_state(line, later);
      require(later[1:0] == 2'b00, $sformatf("line %0d free after its flag", line));
      require(hold_unchanged(line), $sformatf("coefficients of line %0d are the held set after its flag", line));
    end
    require(model.stat_expected(line, ST_ROLLBACK) == rollbacks + (marked ? 1 : 0),
            $sformatf("line %0d %s", line, marked ? "marks one rollback" : "marks no rollback"));

    wait_frames(2);
    hold_gap();
    reg_write(A_FROZEN, 32'd0);
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  task automatic test_hold_ckpt();
    int line;

    line = HOLD_CKPT_LINE;
    bring_up();
    no_impulses();
    reg_write(A_HOLDOFF, 32'd1);
    for (int l = 0; l < LINES; l++)
      reg_write(A_STEP + 12'(4 * l), 32'(HOLD_CKPT_STEP + HOLD_CKPT_STEP_ADD * l));
    reg_write(A_CKPT, 32'd1);
    for (int l = 0; l < LINES; l++)
      hold_lock(l);
    hold_ckpt_phase();
    wait_frames(6);

    hold_ckpt_alone(line, 0);
    hold_ckpt_pair(line, 1'b0, HOLD_CKPT_END, 3, 1'b1);
    hold_ckpt_pair(line, 1'b0, HOLD_CKPT_END + 1, 3, 1'b0);
    hold_ckpt_pair(line, 1'b1, HOLD_CKPT_END - 1, 3, 1'b1);
    hold_ckpt_pair(line, 1'b1, HOLD_CKPT_END, 3, 1'b0);
    hold_ckpt_pair(line, 1'b1, HOLD_CKPT_LATE, HOLD_CKPT_LATE_HIGH, 1'b0);
    hold_ckpt_alone(line, -1);

    traffic_drain(STAT_LAG + 100);
    check_statistics(16'(1) << line, 1);
    finish_run();
  endtask
