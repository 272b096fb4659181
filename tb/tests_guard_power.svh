// ------------------------------------------------------------------------------
// tests_guard_power.svh
// Impulse threshold at small residual powers
// ------------------------------------------------------------------------------

  // Squares up to the floor never make an impulse, so small residuals can
  // raise the power from 0. At ratio 255 the squares up to 127^2 lie less
  // than one ratio apart, so one step of the power moves the threshold past
  // a square on either side.
  localparam int GUARD_POWER_RATIO = 255;
  localparam int GUARD_POWER_FLOOR = 49;
  localparam int GUARD_POWER_PLAIN = 0;
  localparam int GUARD_POWER_ABOVE = 1;
  localparam int GUARD_POWER_BELOW = 2;
  localparam int GUARD_POWER_RISES = 3;

  // Rising residuals have squares whose low four bits are not all zero
  localparam int GUARD_POWER_LINES[2] = '{5, 13};
  localparam int GUARD_POWER_STEPS[3] = '{5, 6, 7};

  longint guard_power_after[LINES][$];
  int     guard_power_side[LINES][$];

  function automatic longint guard_power_root(longint value);
    longint root;
    root = 0;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  // Plan one residual and step the power by the rules of the guard
  function automatic void guard_power_add(int line, int residual, int side, ref longint power);
    longint square;
    longint limit;
    bit     impulse;
    square  = longint'(residual) * longint'(residual);
    limit   = power * GUARD_POWER_RATIO;
    if (limit > 64'hFFFF_FFFF)
      limit = 64'hFFFF_FFFF;
    impulse = (square > GUARD_POWER_FLOOR) && (square > limit);
    if (!impulse)
      power = power + ((square - power) >>> 4);
    y_plan[line].push_back(residual);
    guard_power_after[line].push_back(power);
    guard_power_side[line].push_back(side);
  endfunction

  function automatic int guard_power_signed(longint magnitude);
    return (rand32() % 2 == 0) ? int'(magnitude) : -int'(magnitude);
  endfunction

  // Each trial lets the power decay to 0 with zero residuals, raises it with
  // one to three squares whose low four bits are not all zero, and ends with
  // the smallest square above P * 255 or the largest square not above it.
  function automatic void guard_power_plan(int line);
    longint power;
    longint threshold;
    longint root;
    power = 0;
    y_plan[line].delete();
    guard_power_after[line].delete();
    guard_power_side[line].delete();
    for (int i = 0; i < 4; i++)
      guard_power_add(line, 7, GUARD_POWER_PLAIN, power);
    for (int rise = 1; rise <= GUARD_POWER_RISES; rise++)
      for (int side = GUARD_POWER_ABOVE; side <= GUARD_POWER_BELOW; side++) begin
        while (power != 0)
          guard_power_add(line, 0, GUARD_POWER_PLAIN, power);
        for (int i = 0; i < rise; i++)
          guard_power_add(line, guard_power_signed(GUARD_POWER_STEPS[rand32() % 3]), GUARD_POWER_PLAIN, power);
        threshold = power * GUARD_POWER_RATIO;
        root      = guard_power_root(threshold);
        guard_power_add(line, guard_power_signed((side == GUARD_POWER_ABOVE) ? root + 1 : root), side, power);
      end
  endfunction

  // ------------------------------------------------------------------------------
  // Impulse guard at small powers (specification, section 5.2)
  // ------------------------------------------------------------------------------

  task automatic test_guard_power();
    int  above[2];
    int  below[2];
    int  planned[2];
    int  bound;
    bit  pending;

    bring_up();
    reg_write(A_THR_RATIO, 32'(GUARD_POWER_RATIO));
    reg_write(A_THR_FLOOR, 32'(GUARD_POWER_FLOOR));
    reg_write(A_WARMUP, 32'd0);
    reg_write(A_HOLDOFF, 32'd1);
    reg_write(A_MAX_FREEZE, 32'd0);

    // no echo and no adaptation, so each residual is its planned sample
    for (int k = 0; k < 2; k++) begin
      int line;
      line = GUARD_POWER_LINES[k];
      reg_write(A_STEP + 12'(4 * line), 32'd0);
      silence_echo(line);
      guard_power_plan(line);
      above[k]   = 0;
      below[k]   = 0;
      planned[k] = y_plan[line].size();
      lock(line, 20 + 5 * line, 420);
    end

    // outcome of every planned residual, as the model predicts it
    bound   = 256 * ((planned[0] > planned[1]) ? planned[0] + 4 : planned[1] + 4);
    pending = 1;
    for (int wait_edges = 0; wait_edges < bound && pending; wait_edges++) begin
      @(posedge clk);
      if (model.exp_res_valid)
        for (int k = 0; k < 2; k++) begin
          int     line;
          int     side;
          longint power;
          line = GUARD_POWER_LINES[k];
          if (int'(model.exp_res_line) != line || guard_power_side[line].size() == 0)
            continue;
          side  = guard_power_side[line].pop_front();
          power = guard_power_after[line].pop_front();
          if (model.power[line] != power)
            bench_fail($sformatf("power of line %0d is %0d in the model, %0d by the plan",
                                 line, model.power[line], power));
          if (side == GUARD_POWER_ABOVE && model.exp_res_impulse)
            above[k]++;
          if (side == GUARD_POWER_BELOW && !model.exp_res_impulse)
            below[k]++;
        end
      pending = 0;
      for (int k = 0; k < 2; k++)
        if (guard_power_side[GUARD_POWER_LINES[k]].size() > 0)
          pending = 1;
    end

    for (int k = 0; k < 2; k++) begin
      int line;
      line = GUARD_POWER_LINES[k];
      $display("guard power line %0d: %0d residuals, %0d impulses above the threshold, %0d residuals below it without one",
               line, planned[k], above[k], below[k]);
      require(guard_power_side[line].size() == 0, $sformatf("planned residuals of line %0d taken", line));
      require(above[k] == GUARD_POWER_RISES, $sformatf("impulses of line %0d one power step above the threshold", line));
      require(below[k] == GUARD_POWER_RISES, $sformatf("residuals of line %0d one power step below the threshold", line));
    end
    traffic_drain(STAT_LAG + 100);
    check_statistics(16'h2020, 1);
    finish_run();
  endtask
