// ------------------------------------------------------------------------------
// tests_ckpt_flag.svh
// Checkpoint passes left unclean by a burst flag
// ------------------------------------------------------------------------------

  // One line passes every other frame with CKPT_INTERVAL = 1, so every
  // adapting pass is a checkpoint pass. A flag that rises inside D .. D + 26
  // makes the pass unclean while V is still 0 or 1, which must leave V as it
  // was. The flag at D + 12 also blocks writes, the one at D + 26 is an event
  // alone.
  localparam int CKPT_FLAG_LINE   = 9;
  localparam int CKPT_FLAG_STEP   = 6000;
  localparam int CKPT_FLAG_EARLY  = 12;
  localparam int CKPT_FLAG_LAST   = 26;
  localparam int CKPT_FLAG_HIGH   = 3;

  // Flag after the freeze has ended at the residual near D + 393 and before
  // the next decision point
  localparam int CKPT_FLAG_GAP    = 472;

  // ------------------------------------------------------------------------------
  // Unclean checkpoint pass
  // ------------------------------------------------------------------------------

  // Next pass of a free line with V = count, with a flag from D + flag_at.
  // L and V stay, the line freezes, and a rollback is marked only for V >= 1.
  task automatic ckpt_flag_pass(int line, int count, int flag_at, output longint decision);
    bit [5:0] earlier;
    bit [5:0] later;
    bit       marked;
    longint   rollbacks;

    hold_line_state(line, earlier);
    if (earlier[5:4] != 2'(count) || earlier[1:0] != 2'b00)
      bench_fail($sformatf("line %0d reads V = %0d, rollback %0d and frozen %0d before its pass, V = %0d and free required",
                           line, earlier[5:4], earlier[1], earlier[0], count));
    decision = next_dp(line, drive_edge + 2);
    if (hold_frame(decision) % 2 != 0)
      decision += 256;
    wait_edge(decision);
    require(model.valid_ckpt[line] == count && !model.frozen[line] && !model.rollback[line],
            $sformatf("line %0d free with V = %0d at its decision point", line, count));
    rollbacks = model.stat_expected(line, ST_ROLLBACK);
    pulse_flag(line, decision + flag_at, CKPT_FLAG_HIGH);

    pass_edge_reached(decision + PASS_END + 4);
    require(model.pass_decision[line] == decision && model.pass_kind[line] == KIND_CHECKPOINT &&
            model.pass_adapts[line] && model.pass_event[line],
            $sformatf("checkpoint pass of line %0d with an event at D + %0d", line, flag_at));
    marked = (count >= 1);
    hold_line_state(line, later);
    $display("checkpoint pass with a flag from D + %0d at V = %0d: V = %0d, L = %0d, rollback %s",
             flag_at, count, later[5:4], later[3:2], later[1] ? "marked" : "not marked");
    if (later[5:4] != earlier[5:4] || later[3:2] != earlier[3:2])
      bench_fail($sformatf("line %0d reads V = %0d and L = %0d after an unclean checkpoint pass, V = %0d and L = %0d required",
                           line, later[5:4], later[3:2], earlier[5:4], earlier[3:2]));
    if (later[1:0] != {marked, 1'b1})
      bench_fail($sformatf("line %0d reads rollback %0d and frozen %0d after a flag at V = %0d, rollback %0d and frozen 1 required",
                           line, later[1], later[0], count, marked));
    require(model.stat_expected(line, ST_ROLLBACK) == rollbacks + (marked ? 1 : 0),
            $sformatf("line %0d %s", line, marked ? "marks one rollback" : "marks no rollback"));
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  task automatic test_ckpt_flag();
    int       line;
    longint   decision;
    longint   rollbacks;
    bit [5:0] state;

    line = CKPT_FLAG_LINE;
    bring_up();
    no_impulses();
    reg_write(A_HOLDOFF, 32'd1);
    reg_write(A_STEP + 12'(4 * line), 32'(CKPT_FLAG_STEP));
    reg_write(A_CKPT, 32'd1);
    hold_lock(line);
    wait_frames(4);

    // V = 0 after a rewrite of CKPT_INTERVAL
    hold_gap();
    reg_write(A_CKPT, 32'd1);
    ckpt_flag_pass(line, 0, CKPT_FLAG_EARLY, decision);

    // an event on the free line still finds V = 0
    wait_edge(decision + CKPT_FLAG_GAP - 2);
    require(!model.frozen[line] && model.valid_ckpt[line] == 0,
            $sformatf("line %0d free with V = 0 after its freeze", line));
    rollbacks = model.stat_expected(line, ST_ROLLBACK);
    pulse_flag(line, decision + CKPT_FLAG_GAP, CKPT_FLAG_HIGH);
    wait_edge(decision + CKPT_FLAG_GAP + 4);
    hold_line_state(line, state);
    if (state[5:4] != 2'd0 || state[1:0] != 2'b01)
      bench_fail($sformatf("line %0d reads V = %0d, rollback %0d and frozen %0d after a later flag, V = 0, no rollback and frozen required",
                           line, state[5:4], state[1], state[0]));
    require(model.stat_expected(line, ST_ROLLBACK) == rollbacks, $sformatf("line %0d marks no rollback", line));

    // V = 1 after one clean checkpoint pass
    wait_edge(decision + 2 * HOLD_PERIOD + PASS_END + 4);
    hold_gap();
    ckpt_flag_pass(line, 1, CKPT_FLAG_LAST, decision);

    // the restore pass leaves the line free
    wait_frames(4);
    hold_line_state(line, state);
    require(state[1:0] == 2'b00, $sformatf("line %0d free after its restore pass", line));

    traffic_drain(STAT_LAG + 100);
    check_statistics(16'(1) << line, 1);
    finish_run();
  endtask
