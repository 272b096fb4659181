// ------------------------------------------------------------------------------
// tests_step_race.svh
// STEP writes swept across a decision point
// ------------------------------------------------------------------------------

  // ------------------------------------------------------------------------------
  // R3-2: STEP write against the decision point of an adapting pass
  // ------------------------------------------------------------------------------

  // A pass builds its update term from STEP as held at its decision point D
  // (specification, Filter and adaptation). A write performed by D - 1 changes
  // the term of the pass at D, and a later one starts with the next pass, the
  // same rule that a CKPT_INTERVAL write of 1 follows. Both registers are
  // written through one crossing, so the last address phase that changes the
  // pass at D must be the same for both. The two sweeps are interleaved on one
  // line, trial by trial.
  //
  // The line passes every other frame, so that the residual of a pass shows its
  // estimate before the next pass reads the coefficients it wrote.

  localparam int STEP_RACE_LINE     = 6;
  localparam int STEP_RACE_SPACING  = 512;
  localparam int STEP_RACE_LEAD     = 40;
  localparam int STEP_RACE_ANSWER   = 300;
  localparam int STEP_RACE_SCALE    = 8;
  localparam int STEP_RACE_LOW      = 1024;
  localparam int STEP_RACE_HIGH     = 2048;
  localparam int STEP_RACE_WARMUP   = 8;

  localparam int STEP_RACE_NONE     = 0;
  localparam int STEP_RACE_STEP     = 1;
  localparam int STEP_RACE_CKPT     = 2;

  int     step_race_value;
  longint step_race_next;

  // References alternate in sign with the pass number, so that every active tap
  // moves the estimate by |x| times the change of the update term, in one
  // direction. The two STEP values then give estimates far apart.
  function automatic void step_race_reference(int line, longint decision);
    int magnitude;
    magnitude = rand_range(8, 15);
    ref_extra.push_back('{decision - STEP_RACE_LEAD, line,
                          (model.passes[line] % 2 == 0) ? magnitude : -magnitude});
  endfunction

  // Received sample at full scale against the sign of the estimate. With SCALE 8
  // every residual stays large enough to adapt and below saturation, so the
  // residual shows the estimate.
  function automatic int step_race_answer(int line, longint decision);
    int received;
    received = (model.held_value[line][0] > 0) ? -32768 : 32767;
    rx_pending.push_back('{decision + STEP_RACE_ANSWER, line, received});
    return received;
  endfunction

  function automatic int step_race_residual(int line, int received, int estimate);
    return int'(saturate(((longint'(received) - longint'(estimate)) * longint'(model.scale[line])) >>> 4, 16));
  endfunction

  // The model as it stands before the pass at D, decided on its own with one
  // STEP value. Its complaints are silenced, since it sees no traffic.
  function automatic ec_model step_race_option(int line, longint decision, int value);
    ec_model option;
    option = new model;
    option.error_limit = 0;
    option.trace       = 0;
    option.changes.delete();
    option.step[line]  = 16'(value);
    option.now         = decision;
    option.decide(line);
    return option;
  endfunction

  // The pass at D took the new STEP while the model, which stores a write only at
  // its response, used the old one. The pass's coefficients, its estimate and
  // the residual in flight are taken over from the ports.
  function automatic void step_race_adopt(int line, ec_model option, int residual);
    if (model.held_number[line][0] != option.store_number[line] || model.pipe.size() != 1 ||
        model.pipe[0].line != line) begin
      bench_fail("STEP race: the pass at D cannot be taken over into the model");
      return;
    end
    for (int t = 0; t < TAPS; t++)
      model.coef[line][option.pass_write_slot[line]][t] = option.pass_coef[line][t];
    model.held_value[line][0] = option.store_value[line];
    model.pipe[0].e = residual;
  endfunction

  // Residual of edge at, read from the ports half a nanosecond before the core
  // driver samples it for the model
  task automatic step_race_peek(longint at, output bit valid, output int line, output int data);
    while (drive_edge < at - 1)
      @(posedge clk);
    @(negedge clk);
    #0.5;
    if (drive_edge != at)
      bench_fail($sformatf("STEP race: residual of edge %0d read at edge %0d", at, drive_edge));
    valid = (res_valid === 1'b1);
    line  = int'(res_line);
    data  = int'($signed(res_data));
  endtask

  // One pass of the line, every other frame. A trial writes STEP or CKPT_INTERVAL
  // with its address phase ending near D + offset, and reports the offset reached
  // and whether the pass at D took the new value.
  task automatic step_race_pass(int line, int kind, int offset, output int reached, output bit taken);
    longint     decision;
    ec_model    option[2];
    ec_transfer write;
    int         value;
    int         received;
    int         expected[2];
    bit         guess;
    bit         valid;
    int         seen_line;
    int         seen;

    decision       = step_race_next;
    step_race_next = decision + STEP_RACE_SPACING;
    reached        = 0;
    taken          = 0;
    if (drive_edge >= decision - STEP_RACE_LEAD - 2)
      bench_fail("STEP race: trial started too late for its reference");
    step_race_reference(line, decision);

    // race write
    if (kind == STEP_RACE_CKPT)
      race_trial(line, 1, offset, 0, reached, taken);
    else if (kind == STEP_RACE_STEP) begin
      value = (step_race_value == STEP_RACE_LOW) ? STEP_RACE_HIGH : STEP_RACE_LOW;
      pass_edge_reached(decision - 30);
      option[0] = step_race_option(line, decision, step_race_value);
      option[1] = step_race_option(line, decision, value);

      write = make_transfer(1'b1, A_STEP + 12'(4 * line), 32'(value));
      race_write = write;
      while (drive_edge + 1 < decision + offset)
        @(posedge ahb_hclk);
      ahb_queue.push_back(write);
      while (!write.done && !write.lost)
        @(posedge ahb_hclk);
      race_write = null;
      reached = int'(write.addr_edge - decision);
      require(!write.error, "STEP write answered OKAY");
      step_race_value = value;
    end

    pass_edge_reached(decision + STORE_EDGE + 2);
    if (kind != STEP_RACE_NONE)
      require(model.pass_decision[line] == decision && model.pass_adapts[line], "adapting pass at the write");
    received = step_race_answer(line, decision);
    if (kind != STEP_RACE_STEP)
      return;

    // model's choice, then the residual at the ports
    guess = (model.store_value[line] == option[1].store_value[line]);
    if (model.store_value[line] != option[guess].store_value[line])
      bench_fail("STEP race: the model's pass at D used neither STEP value");
    for (int k = 0; k < 2; k++)
      expected[k] = step_race_residual(line, received, option[k].store_value[line]);
    require(expected[0] != expected[1], "both STEP values seen in the residual of the pass at D");

    while (accepted_at[line] < decision + STEP_RACE_ANSWER)
      @(posedge clk);
    step_race_peek(accepted_at[line] + 4, valid, seen_line, seen);
    if (!valid || seen_line != line)
      bench_fail("STEP race: no residual of the line 4 edges after its sample");
    taken = (seen == expected[1]);
    if (seen != expected[0] && seen != expected[1])
      bench_fail($sformatf("STEP race: residual %0d of the pass at D is neither %0d (old STEP) nor %0d (new STEP)",
                           seen, expected[0], expected[1]));
    else if (taken != guess) begin
      if (guess)
        bench_fail("STEP race: the model's pass at D used the new STEP, the ports show the old one");
      else if (reached >= 0)
        bench_fail("STEP race: a write whose address phase ends at D or later changed the pass at D");
      else
        step_race_adopt(line, option[1], seen);
    end
    check_read(A_STEP + 12'(4 * line));
  endtask

  task automatic test_step_race();
    int    line;
    int    reached;
    bit    taken;
    int    last_taken[2];
    int    first_missed[2];
    int    kinds[2];
    string names[2];

    line  = STEP_RACE_LINE;
    kinds = '{STEP_RACE_STEP, STEP_RACE_CKPT};
    names = '{"STEP", "CKPT_INTERVAL 1"};
    bring_up();
    no_impulses();
    reg_write(A_STEP + 12'(4 * line), 32'(STEP_RACE_LOW));
    reg_write(A_SCALE + 12'(4 * line), 32'(STEP_RACE_SCALE));
    step_race_value = STEP_RACE_LOW;
    step_race_next  = next_dp(line, drive_edge + 100);

    // history and kept residuals
    for (int i = 0; i < STEP_RACE_WARMUP; i++)
      step_race_pass(line, STEP_RACE_NONE, 0, reached, taken);

    for (int k = 0; k < 2; k++) begin
      last_taken[k]   = -1000;
      first_missed[k] = 1000;
    end

    // Both parities of the offset, the second after the fabric clock moves by
    // one core period
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        fabric_stretch_ns = period_ns;
        wait_cycles(20);
      end
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset += 2)
        for (int k = 0; k < 2; k++) begin
          step_race_pass(line, kinds[k], offset, reached, taken);
          $display("%s, address phase at D %s %0d: new value at D %s",
                   names[k], reached < 0 ? "-" : "+", reached < 0 ? -reached : reached,
                   taken ? "taken" : "not taken");
          if (taken && reached > last_taken[k])
            last_taken[k] = reached;
          if (!taken && reached < first_missed[k])
            first_missed[k] = reached;
        end
    end

    for (int k = 0; k < 2; k++) begin
      require(last_taken[k] > -1000 && first_missed[k] < 1000,
              $sformatf("both outcomes of a %s write", names[k]));
      require(first_missed[k] == last_taken[k] + 1,
              $sformatf("outcome of a %s write changes once, between adjacent edges", names[k]));
    end
    $display("STEP race: last address phase at D %0d for the new STEP at D, at D %0d for CKPT_INTERVAL 1 at D",
             last_taken[0], last_taken[1]);
    if (last_taken[0] != last_taken[1])
      bench_fail($sformatf("a STEP write must reach the pass at D from the same address phase as CKPT_INTERVAL (%0d edges apart)",
                           last_taken[0] - last_taken[1]));

    traffic_drain(STAT_LAG + 100);
    check_statistics(16'(1) << line, 1);
    finish_run();
  endtask
