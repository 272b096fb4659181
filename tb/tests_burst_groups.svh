// ------------------------------------------------------------------------------
// tests_burst_groups.svh
// Burst flags against each coefficient write group
// ------------------------------------------------------------------------------

  // ------------------------------------------------------------------------------
  // Checkpoints and rollback, clean passes: a flag at each write edge of a pass
  // ------------------------------------------------------------------------------

  // Flag of a line high from D + rise for hold edges, in a pass of one kind
  typedef struct {
    int kind;
    int rise;
    int hold;
  } burst_groups_trial_t;

  // The write of tap group j is at D + WRITE_EDGE + j and is blocked by the
  // flag sampled two edges earlier.
  localparam int BURST_GROUPS_FIRST = WRITE_EDGE - 2;

  // References lead D by 20 to 44 edges and are answered 430 edges later, so
  // every residual of the run's lines arrives by D + 158.
  localparam int BURST_GROUPS_LEAD = 60;

  int                  burst_groups_lines[4];
  int                  burst_groups_next;
  burst_groups_trial_t burst_groups_plan[LINES][$];
  longint              burst_groups_last_rise[LINES];
  int                  burst_groups_met_count[4];

  function automatic void burst_groups_add(int kind, int rise, int hold);
    int line;
    line = burst_groups_lines[burst_groups_next % 4];
    burst_groups_next++;
    burst_groups_plan[line].push_back('{kind, rise, hold});
  endfunction

  // Kind of the coming pass from the line state that its decision point latches
  function automatic int burst_groups_kind(int line);
    if (model.frozen[line])
      return KIND_FROZEN;
    if (model.rollback[line])
      return KIND_RESTORE;
    if (model.ckpt_interval != 0 && model.interval[line] + 1 >= int'(model.ckpt_interval))
      return KIND_CHECKPOINT;
    return KIND_NORMAL;
  endfunction

  // Rises of one line stay 256 edges apart, as the flag's rate contract requires.
  function automatic int burst_groups_pick(int line, longint decision, int kind, bit early);
    foreach (burst_groups_plan[line][i]) begin
      burst_groups_trial_t trial;
      trial = burst_groups_plan[line][i];
      if (trial.kind == kind && (trial.rise < 0) == early &&
          decision + trial.rise >= burst_groups_last_rise[line] + 256)
        return i;
    end
    return -1;
  endfunction

  // A flag that rises before D freezes the line, so its pass writes nothing.
  function automatic bit burst_groups_met(int line, longint decision, burst_groups_trial_t trial);
    if (!model.pass_active[line] || model.pass_decision[line] != decision)
      return 0;
    if (trial.rise < 0)
      return model.pass_kind[line] == KIND_FROZEN;
    if (model.pass_kind[line] != trial.kind)
      return 0;
    return trial.kind == KIND_RESTORE || model.pass_adapts[line];
  endfunction

  // The restore pass after a flag trial comes less than 256 edges after that
  // flag, so the rate contract keeps a new flag out of its first write groups.
  // A restore trial left waiting therefore gets an event of its own, 60 edges
  // before the next decision point and after the line's residual. That pass is
  // frozen, and the residual after it ends the freeze ahead of a restore pass.
  function automatic void burst_groups_prepare_restore(int line, longint decision);
    longint at;
    bit     waiting;
    at = decision + 256 - BURST_GROUPS_LEAD;
    waiting = 0;
    foreach (burst_groups_plan[line][i])
      if (burst_groups_plan[line][i].kind == KIND_RESTORE)
        waiting = 1;
    if (!waiting || model.frozen[line] || model.rollback[line] || model.valid_ckpt[line] == 0 ||
        at < burst_groups_last_rise[line] + 256)
      return;
    pulse_flag(line, at, 1);
    burst_groups_last_rise[line] = at;
  endfunction

  // One line takes its trials pass by pass. A trial whose pass turns out to be
  // of another kind is planned again.
  task automatic burst_groups_serve(int line, int passes);
    for (int n = 0; n < passes && burst_groups_plan[line].size() > 0; n++) begin
      longint              decision;
      int                  kind;
      int                  pick;
      burst_groups_trial_t trial;

      decision = next_dp(line, drive_edge + 8);
      wait_edge(decision - 3);
      pick = burst_groups_pick(line, decision, burst_groups_kind(line), 1);
      if (pick < 0) begin
        wait_edge(decision);
        pick = burst_groups_pick(line, decision, burst_groups_kind(line), 0);
      end
      if (pick < 0) begin
        burst_groups_prepare_restore(line, decision);
        continue;
      end
      trial = burst_groups_plan[line][pick];
      burst_groups_plan[line].delete(pick);
      pulse_flag(line, decision + trial.rise, trial.hold);
      burst_groups_last_rise[line] = decision + trial.rise;

      wait_edge(decision + 1);
      kind = model.pass_kind[line];
      if (burst_groups_met(line, decision, trial))
        burst_groups_met_count[kind]++;
      else
        burst_groups_plan[line].push_back(trial);

      // line state once the pass end is applied
      wait_edge(decision + STORE_EDGE);
      check_read(A_LINE_STATE + 12'(4 * line));
    end
  endtask

  task automatic burst_groups_serve_all(int passes);
    fork
      burst_groups_serve(burst_groups_lines[0], passes);
      burst_groups_serve(burst_groups_lines[1], passes);
      burst_groups_serve(burst_groups_lines[2], passes);
      burst_groups_serve(burst_groups_lines[3], passes);
    join
  endtask

  function automatic int burst_groups_open();
    int open;
    open = 0;
    for (int k = 0; k < 4; k++)
      open += burst_groups_plan[burst_groups_lines[k]].size();
    return open;
  endfunction

  task automatic test_burst_groups();
    bit [15:0] mask;
    burst_groups_lines = '{1, 5, 9, 13};
    burst_groups_next  = 0;
    mask = '0;
    for (int l = 0; l < LINES; l++) begin
      burst_groups_plan[l].delete();
      burst_groups_last_rise[l] = -1000;
    end
    for (int k = 0; k < 4; k++) begin
      burst_groups_met_count[k] = 0;
      mask[burst_groups_lines[k]] = 1'b1;
    end

    bring_up();
    no_impulses();
    configure(2048, 2);
    reg_write(A_HOLDOFF, 32'd2);
    reg_write(A_MAX_FREEZE, 32'd0);
    for (int k = 0; k < 4; k++)
      lock(burst_groups_lines[k], 20 + 8 * k, 430);
    wait_frames(8);
    for (int k = 0; k < 4; k++)
      require(model.valid_ckpt[burst_groups_lines[k]] >= 1, "checkpoints before the first flag");

    // one write group blocked in checkpoint, adapting and restore passes
    for (int j = 0; j < GROUPS; j++) begin
      burst_groups_add(KIND_CHECKPOINT, BURST_GROUPS_FIRST + j, 1);
      burst_groups_add(KIND_NORMAL, BURST_GROUPS_FIRST + j, 1);
      burst_groups_add(KIND_RESTORE, BURST_GROUPS_FIRST + j, 1);
    end

    // Group 0 alone blocked by a flag that rises at each edge from D on,
    // and flags that rise just before D
    for (int rise = 0; rise < BURST_GROUPS_FIRST; rise++) begin
      burst_groups_add(KIND_CHECKPOINT, rise, BURST_GROUPS_FIRST + 1 - rise);
      burst_groups_add(KIND_RESTORE, rise, BURST_GROUPS_FIRST + 1 - rise);
    end
    for (int rise = -2; rise < 0; rise++)
      burst_groups_add(KIND_CHECKPOINT, rise, BURST_GROUPS_FIRST + 1 - rise);
    burst_groups_serve_all(70);
    require(burst_groups_open() == 0, "every flag trial with checkpoints in its pass kind");

    // Without checkpoints a blocked group stays in the live slot, so the
    // residuals that follow show whether its write was made.
    quiet_write(A_CKPT, 32'd0);
    for (int j = 0; j < GROUPS; j++)
      burst_groups_add(KIND_NORMAL, BURST_GROUPS_FIRST + j, 1);
    burst_groups_serve_all(24);
    require(burst_groups_open() == 0, "every flag trial without checkpoints");
    wait_frames(3);

    $display("burst flag trials met: %0d checkpoint, %0d adapting, %0d restore, %0d frozen",
             burst_groups_met_count[KIND_CHECKPOINT], burst_groups_met_count[KIND_NORMAL],
             burst_groups_met_count[KIND_RESTORE], burst_groups_met_count[KIND_FROZEN]);
    finish_stats_lines(mask);
  endtask
