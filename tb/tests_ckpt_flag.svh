// ------------------------------------------------------------------------------
// tests_ckpt_flag.svh
// Checkpoint passes left unclean by a burst flag
// ------------------------------------------------------------------------------

  // Every line passes every other frame with CKPT_INTERVAL = 1, so every
  // adapting pass is a checkpoint pass. A flag that rises inside D .. D + 26
  // makes the pass unclean while V is still 0 or 1, which must leave V as it
  // was. The flag at D + 12 also blocks writes, the one at D + 26 is an event
  // alone. All sixteen lines run the sequence together, because each line has
  // its own V and its own next-state logic for it.
  localparam int CKPT_FLAG_STEP   = 6000;
  localparam int CKPT_FLAG_EARLY  = 12;
  localparam int CKPT_FLAG_LAST   = 26;
  localparam int CKPT_FLAG_HIGH   = 3;

  // Flag after the freeze has ended at the residual near D + 393 and before
  // the next decision point
  localparam int CKPT_FLAG_GAP    = 472;

  longint ckpt_flag_decision[LINES];
  int     ckpt_flag_live[LINES];
  int     ckpt_flag_order[$];

  // ------------------------------------------------------------------------------
  // Unclean checkpoint passes
  // ------------------------------------------------------------------------------

  // Decision points of every line in the next frame of passes, earliest first
  function automatic void ckpt_flag_plan(longint from);
    longint decision;
    ckpt_flag_order.delete();
    for (int l = 0; l < LINES; l++) begin
      decision = next_dp(l, from);
      if (hold_frame(decision) % 2 != 0)
        decision += 256;
      ckpt_flag_decision[l] = decision;
      ckpt_flag_order.push_back(l);
    end
    ckpt_flag_order.sort() with (ckpt_flag_decision[item]);
  endfunction

  // Line state after an unclean checkpoint pass at V = count: V and L as at
  // the decision point, the line frozen, and a rollback marked only for V >= 1
  task automatic ckpt_flag_judge(int line, int count, string when, inout int held);
    bit [5:0] state;
    bit       marked;
    marked = (count >= 1);
    hold_line_state(line, state);
    if (state[5:4] == 2'(count) && state[3:2] == 2'(ckpt_flag_live[line]))
      held++;
    else
      bench_fail($sformatf("line %0d reads V = %0d and L = %0d %s, V = %0d and L = %0d required",
                           line, state[5:4], state[3:2], when, count, ckpt_flag_live[line]));
    if (state[1:0] != {marked, 1'b1})
      bench_fail($sformatf("line %0d reads rollback %0d and frozen %0d %s, rollback %0d and frozen 1 required",
                           line, state[1], state[0], when, marked));
  endtask

  // Next pass of every free line with V = count, with a flag from D + flag_at.
  // A read takes longer than the 16 edges between the lines' decision points,
  // so each line is read right after its own pass end, while it is still
  // frozen, or later by the caller.
  task automatic ckpt_flag_pass(int count, int flag_at, bit judge);
    int     line;
    longint rollbacks[LINES];
    int     held;

    ckpt_flag_plan(drive_edge + 2);
    foreach (ckpt_flag_order[i])
      pulse_flag(ckpt_flag_order[i], ckpt_flag_decision[ckpt_flag_order[i]] + flag_at, CKPT_FLAG_HIGH);

    // decision points
    foreach (ckpt_flag_order[i]) begin
      line = ckpt_flag_order[i];
      pass_edge_reached(ckpt_flag_decision[line] - 1);
      require(model.valid_ckpt[line] == count && !model.frozen[line] && !model.rollback[line],
              $sformatf("line %0d free with V = %0d at its decision point", line, count));
      ckpt_flag_live[line] = model.live[line];
      rollbacks[line]      = model.stat_expected(line, ST_ROLLBACK);
    end

    // pass ends
    held = 0;
    foreach (ckpt_flag_order[i]) begin
      line = ckpt_flag_order[i];
      pass_edge_reached(ckpt_flag_decision[line] + PASS_END + 4);
      require(model.pass_decision[line] == ckpt_flag_decision[line] && model.pass_kind[line] == KIND_CHECKPOINT &&
              model.pass_adapts[line] && model.pass_event[line],
              $sformatf("checkpoint pass of line %0d with an event at D + %0d", line, flag_at));
      require(model.stat_expected(line, ST_ROLLBACK) == rollbacks[line] + ((count >= 1) ? 1 : 0),
              $sformatf("line %0d %s", line, (count >= 1) ? "marks one rollback" : "marks no rollback"));
      if (judge)
        ckpt_flag_judge(line, count, "after an unclean checkpoint pass", held);
    end
    if (judge)
      $display("checkpoint passes with a flag from D + %0d at V = %0d: V and L unchanged on %0d of %0d lines",
               flag_at, count, held, LINES);
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  task automatic test_ckpt_flag();
    int       line;
    int       held;
    longint   rollbacks[LINES];
    bit [5:0] state;

    bring_up();
    no_impulses();
    reg_write(A_HOLDOFF, 32'd1);
    configure(CKPT_FLAG_STEP, 1);
    for (int l = 0; l < LINES; l++)
      hold_lock(l);
    wait_frames(4);

    // V = 0 after a rewrite of CKPT_INTERVAL
    hold_gap();
    reg_write(A_CKPT, 32'd1);
    ckpt_flag_pass(0, CKPT_FLAG_EARLY, 0);

    // An event on the free line still finds V = 0. The line is read after
    // this flag, which leaves V, L and the rollback as the pass left them.
    foreach (ckpt_flag_order[i])
      pulse_flag(ckpt_flag_order[i], ckpt_flag_decision[ckpt_flag_order[i]] + CKPT_FLAG_GAP, CKPT_FLAG_HIGH);
    foreach (ckpt_flag_order[i]) begin
      line = ckpt_flag_order[i];
      pass_edge_reached(ckpt_flag_decision[line] + CKPT_FLAG_GAP - 3);
      require(!model.frozen[line] && model.valid_ckpt[line] == 0,
              $sformatf("line %0d free with V = 0 after its freeze", line));
      rollbacks[line] = model.stat_expected(line, ST_ROLLBACK);
    end
    held = 0;
    foreach (ckpt_flag_order[i]) begin
      line = ckpt_flag_order[i];
      pass_edge_reached(ckpt_flag_decision[line] + CKPT_FLAG_GAP + 3);
      ckpt_flag_judge(line, 0, "after an unclean checkpoint pass and a later flag", held);
      require(model.stat_expected(line, ST_ROLLBACK) == rollbacks[line], $sformatf("line %0d marks no rollback", line));
    end
    $display("checkpoint passes with a flag from D + %0d at V = 0, then a flag at D + %0d: V and L unchanged on %0d of %0d lines",
             CKPT_FLAG_EARLY, CKPT_FLAG_GAP, held, LINES);

    // V = 1 after one clean checkpoint pass
    line = ckpt_flag_order[LINES - 1];
    pass_edge_reached(ckpt_flag_decision[line] + 2 * HOLD_PERIOD + PASS_END + 4);
    hold_gap();
    ckpt_flag_pass(1, CKPT_FLAG_LAST, 1);

    // the restore passes leave every line free
    foreach (ckpt_flag_order[i]) begin
      line = ckpt_flag_order[i];
      pass_edge_reached(ckpt_flag_decision[line] + HOLD_PERIOD + PASS_END + 4);
      require(model.pass_decision[line] == ckpt_flag_decision[line] + HOLD_PERIOD && model.pass_kind[line] == KIND_RESTORE,
              $sformatf("restore pass of line %0d", line));
      hold_line_state(line, state);
      require(state[1:0] == 2'b00, $sformatf("line %0d free after its restore pass", line));
    end

    // burst events, rollbacks and clean checkpoint passes
    traffic_drain(STAT_LAG + 100);
    for (int l = 0; l < LINES; l++)
      for (int i = ST_BURST; i <= ST_CHECKPOINT; i++)
        check_read(stat_addr(l, i));
    check_read(A_FROZEN);
    finish_run();
  endtask
