// ------------------------------------------------------------------------------
// tests_hold.svh
// Adaptation hold, FROZEN bit 16
// ------------------------------------------------------------------------------

  // Lines pass every other frame, in the frames of even number counted from S,
  // so the odd frames hold no decision point and no use of HOLD. Register
  // writes that passes use are made in those gaps, where the model knows their
  // outcome. References lead D by 30 edges and are answered 420 edges later.
  localparam int HOLD_LEAD       = 30;
  localparam int HOLD_DELAY      = 420;
  localparam int HOLD_PERIOD     = 512;
  localparam int HOLD_GAP_START  = 30;
  localparam int HOLD_GAP_LATE   = 90;
  localparam int HOLD_STEP       = 65535;

  localparam bit [31:0] HOLD_BIT = 32'h0001_0000;

  // Impulse lines: halved echo, a floor above it, and a checkpoint every six
  // adapting passes
  localparam int HOLD_EVENT_STEP     = 65535;
  localparam int HOLD_EVENT_INTERVAL = 6;
  localparam int HOLD_EVENT_HELD     = 2;

  // Address phases of the sweep, from D, for HOLD and for the STEP writes
  // that locate the crossing
  localparam int HOLD_RACE_FIRST  = -2;
  localparam int HOLD_RACE_LAST   = 5;
  localparam int HOLD_RACE_STEP   = -8;
  localparam int HOLD_RACE_TRIALS = 3 * ((HOLD_RACE_LAST - HOLD_RACE_FIRST + 1) / 2);

  int hold_coef[LINES][TAPS];

  // ------------------------------------------------------------------------------
  // Traffic and gaps
  // ------------------------------------------------------------------------------

  function automatic longint hold_frame(longint at);
    return (at - model.start_edge) / 256;
  endfunction

  function automatic void hold_lock(int line);
    longint decision;
    decision = next_dp(line, drive_edge + 300);
    if (hold_frame(decision) % 2 != 0)
      decision += 256;
    line_on[line]    = 1;
    ref_next[line]   = (decision - HOLD_LEAD) * 100;
    ref_period[line] = HOLD_PERIOD * 100;
    rx_delay[line]   = HOLD_DELAY;
    rx_jitter[line]  = 0;
  endfunction

  // Next edge from which a gap has room for a few transfers
  task automatic hold_gap();
    longint at;
    longint place;
    at    = drive_edge + 2;
    place = (at - model.start_edge) % HOLD_PERIOD - 256;
    if (place < HOLD_GAP_START || place > HOLD_GAP_LATE)
      wait_edge(at + (HOLD_GAP_START - place + 2 * HOLD_PERIOD) % HOLD_PERIOD);
  endtask

  function automatic bit [15:0] hold_frozen_lines();
    bit [15:0] lines;
    for (int l = 0; l < LINES; l++)
      lines[l] = model.frozen[l];
    return lines;
  endfunction

  function automatic void hold_snapshot(int line);
    for (int t = 0; t < TAPS; t++)
      hold_coef[line][t] = model.coef[line][model.live[line]][t];
  endfunction

  function automatic bit hold_unchanged(int line);
    for (int t = 0; t < TAPS; t++)
      if (model.coef[line][model.live[line]][t] != hold_coef[line][t])
        return 0;
    return 1;
  endfunction

  // FROZEN written, then read back and judged apart from the model
  task automatic hold_write_frozen(bit [31:0] data, bit [31:0] expected);
    bit [31:0] value;
    reg_write(A_FROZEN, data);
    reg_read(A_FROZEN, value);
    if (value != expected)
      bench_fail($sformatf("FROZEN reads 0x%08h after a write of 0x%08h, 0x%08h required", value, data, expected));
  endtask

  task automatic hold_expect(bit value, string when);
    bit [31:0] word;
    reg_read(A_FROZEN, word);
    if (word[16] != value)
      bench_fail($sformatf("HOLD reads %0d %s, %0d required", word[16], when, value));
    if (word[31:17] != 0)
      bench_fail($sformatf("FROZEN bits 31:17 read 0x%04h %s", word[31:17], when));
  endtask

  // ------------------------------------------------------------------------------
  // Hold on every line in mid-traffic
  // ------------------------------------------------------------------------------

  task automatic hold_all_lines();
    int     held[LINES];
    int     adapting[LINES];
    longint checkpoints[LINES];

    no_impulses();
    configure(HOLD_STEP, 3);
    reg_write(A_HOLDOFF, 32'd2);
    traffic_on = 1;
    for (int l = 0; l < LINES; l++)
      hold_lock(l);
    wait_frames(20);

    // set, then clear
    for (int value = 1; value >= 0; value--) begin
      hold_gap();
      reg_write(A_FROZEN, value ? HOLD_BIT : 32'd0);
      for (int l = 0; l < LINES; l++) begin
        held[l]        = model.line_held[l];
        adapting[l]    = model.line_adapting[l];
        checkpoints[l] = model.stat_expected(l, ST_CHECKPOINT);
        if (value)
          hold_snapshot(l);
      end
      hold_expect(1'(value), "after a write");
      wait_frames(value ? 12 : 8);
      hold_gap();
      for (int l = 0; l < LINES; l++)
        if (value) begin
          require(model.line_held[l] - held[l] >= 4,
                  $sformatf("held update terms that would have moved the estimate of line %0d", l));
          require(model.stat_expected(l, ST_CHECKPOINT) > checkpoints[l],
                  $sformatf("checkpoint passes of line %0d under the hold", l));
          require(hold_unchanged(l), $sformatf("coefficients of line %0d unchanged under the hold", l));
        end else
          require(model.line_held[l] == held[l] && model.line_adapting[l] - adapting[l] >= 3 && !hold_unchanged(l),
                  $sformatf("adaptation of line %0d resumed after the hold", l));
    end
    check_line_states(0, 15);
  endtask

  // ------------------------------------------------------------------------------
  // Read-back of bit 16, line bits read-only
  // ------------------------------------------------------------------------------

  // Lines 8 to 15 are frozen by their flags and lines 0 to 7 are free, so a
  // write that reached bits 15:0 would change the word either way. The second
  // write is followed by a write with bit 16 set to the unmapped 0x83C, which
  // differs from FROZEN in address bit 5 alone, and the third by reads of
  // FROZEN and ID queued behind statistics reads.
  task automatic hold_readback();
    longint     at;
    bit [31:0]  data[4];
    bit [31:0]  expected[4];
    ec_transfer reads[4];

    data     = '{32'h0001_00FF, 32'hFFFE_00FF, 32'h0001_FFFF, 32'h0000_0000};
    expected = '{32'h0001_FF00, 32'h0000_FF00, 32'h0001_FF00, 32'h0000_FF00};
    at = drive_edge + 4;
    for (int l = 8; l < LINES; l++)
      pulse_flag(l, at, 4 * HOLD_PERIOD);
    wait_edge(at + 4);
    require(hold_frozen_lines() == 16'hFF00, "lines 8 to 15 frozen by their flags, lines 0 to 7 free");

    for (int i = 0; i < 4; i++) begin
      if (i % 2 == 0)
        hold_gap();
      hold_write_frozen(data[i], expected[i]);
      if (i == 1) begin
        illegal(1'b1, 12'h83C, 3'd2);
        hold_expect(0, "after a write to 0x83C");
      end
      if (i != 2)
        continue;
      reads[0] = make_transfer(1'b0, stat_addr(8, ST_BURST), 32'd0);
      reads[1] = make_transfer(1'b0, A_FROZEN, 32'd0);
      reads[2] = make_transfer(1'b0, stat_addr(0, 3), 32'd0);
      reads[3] = make_transfer(1'b0, A_ID, 32'd0);
      foreach (reads[k])
        ahb_queue.push_back(reads[k]);
      while (!reads[3].done && !reads[3].lost)
        @(posedge ahb_hclk);
      if (reads[1].rdata != expected[i])
        bench_fail($sformatf("FROZEN behind a statistics read reads 0x%08h, 0x%08h required", reads[1].rdata, expected[i]));
      if (reads[3].rdata != {ID_IDENTIFIER, ID_REVISION, ID_LANE_COUNT})
        bench_fail($sformatf("ID behind a statistics read reads 0x%08h", reads[3].rdata));
    end
    require(hold_frozen_lines() == 16'hFF00, "line bits of FROZEN kept through its writes");
    wait_frames(16);
    check_line_states(0, 15);
  endtask

  // ------------------------------------------------------------------------------
  // Each reset alone in mid-traffic with HOLD set
  // ------------------------------------------------------------------------------

  // A read and then a write of FROZEN in the first fabric cycle after a fabric
  // reset. The read finds HOLD kept, and the write clears it.
  task automatic hold_fabric_reset();
    ec_transfer first;
    int         held[LINES];

    hold_gap();
    reg_write(A_FROZEN, HOLD_BIT);
    wait_frames(2);
    for (int k = 0; k < 2; k++) begin
      hold_gap();
      for (int l = 0; l < LINES; l++)
        held[l] = model.line_held[l];
      fabric_reset_cycles = 2;
      first = make_transfer(1'(k), A_FROZEN, 32'd0);
      ahb_queue.push_back(first);
      while (!first.done && !first.lost)
        @(posedge ahb_hclk);
      require(first.after_release == 1, "access in the first fabric cycle after a fabric reset");
      require(first.done && !first.error, "OKAY in the first fabric cycle after a fabric reset");
      if (k == 0 && first.rdata[16] != 1'b1)
        bench_fail("HOLD reads 0 in the first cycle after a fabric reset, kept at 1 required");
      hold_expect(1'(k == 0), "after a fabric reset and an access in its first cycle");
      wait_frames(4);
      for (int l = 0; l < LINES; l++)
        require((model.line_held[l] > held[l]) == (k == 0),
                $sformatf("line %0d %s after the fabric reset", l, k == 0 ? "held" : "adapting"));
    end
    traffic_drain(STAT_LAG + 100);
    check_statistics(16'hFFFF, 0);
  endtask

  // The write in the first fabric cycle after the release is answered with
  // ERROR and must not be performed, so HOLD reads 0 after the sweep whether
  // the reset or the write was mishandled.
  task automatic hold_core_reset();
    ec_transfer first;
    longint     released;
    longint     at;

    traffic_on = 1;
    for (int l = 0; l < LINES; l++)
      hold_lock(l);
    wait_frames(4);
    hold_gap();
    reg_write(A_FROZEN, HOLD_BIT);
    hold_expect(1, "before the core reset");

    // reset in an even frame, with passes in flight
    at = drive_edge + 2;
    at = at + (HOLD_PERIOD + 100 - (at - model.start_edge) % HOLD_PERIOD) % HOLD_PERIOD;
    wait_edge(at);
    rst_drive = 1'b0;
    wait_cycles(3);
    traffic_on = 0;
    traffic_clear();
    all_lines_off();

    @(posedge ahb_hclk);
    first = make_transfer(1'b1, A_FROZEN, HOLD_BIT);
    ahb_queue.push_back(first);
    @(negedge ahb_hclk);
    rst_drive = 1'b1;
    released  = drive_edge + 1;

    // offered for one cycle, before the line's first reference
    rx_pending.push_back('{released, 0, 1234});
    wait_edge(released + 1);
    require(rx_valid === 1'b1 && rx_line == 4'd0, "received sample offered in the first cycle after a core reset");
    rx_hold = 0;
    while (!first.done && !first.lost)
      @(posedge ahb_hclk);
    require(first.addr_position > real'(released) - 0.5 && first.addr_position < real'(released) + 1.5,
            "access in the first fabric cycle after a core reset");
    require(first.done && first.error, "ERROR for a write in the first fabric cycle after a core reset");

    wait_start();
    traffic_clear();
    hold_expect(0, "after a core reset");
  endtask

  // ------------------------------------------------------------------------------
  // Impulse under a hold, with and without the rewrite of CKPT_INTERVAL
  // ------------------------------------------------------------------------------

  task automatic hold_line_state(int line, output bit [5:0] state);
    bit [31:0] word;
    reg_read(A_LINE_STATE + 12'(4 * line), word);
    state = word[5:0];
  endtask

  // Gap after a pass that left valid checkpoints and two adapting passes
  // since the newest one
  task automatic hold_event_ready(int line, int adapting);
    for (int guard = 0; guard < 40; guard++) begin
      hold_gap();
      if (model.valid_ckpt[line] >= 1 && model.interval[line] == 2 && !model.frozen[line] &&
          !model.rollback[line] && model.line_adapting[line] >= adapting)
        return;
      wait_cycles(HOLD_GAP_LATE);
    end
    bench_fail($sformatf("line %0d never reached two passes after a checkpoint", line));
  endtask

  // Received sample far from the newest estimate, for an impulse
  function automatic void hold_spike(int line);
    y_plan[line].push_back((model.held_value[line][0] > 0) ? -32768 : 32767);
  endfunction

  // Estimate of the pass in flight as another slot would give it
  function automatic int hold_estimate_from(int line, int slot);
    ec_model option;
    option = new model;
    option.error_limit = 0;
    option.pass_read_slot[line] = slot;
    return option.filter_pass(line, 0);
  endfunction

  // The residual that answers the next pass of a line is read at the ports and
  // must not be the one that the other slot's estimate would give.
  task automatic hold_judge_slot(int line, string slot_name);
    longint decision;
    int     other;
    bit     valid;
    int     seen_line;
    int     seen;
    int     alternative;

    decision = next_dp(line, drive_edge + 2);
    pass_edge_reached(decision + STORE_EDGE + 2);
    require(model.pass_decision[line] == decision && model.pass_kind[line] == KIND_FROZEN,
            $sformatf("frozen pass of line %0d after its impulse", line));
    other = hold_estimate_from(line, slot_name == "live" ? model.live[line] : (model.live[line] + 3) % SLOTS);
    require(other != model.held_value[line][0],
            $sformatf("estimates of line %0d from its live set and its checkpoint differ", line));

    while (accepted_at[line] <= decision)
      @(posedge clk);
    step_race_peek(accepted_at[line] + 4, valid, seen_line, seen);
    if (model.pipe.size() == 0 || model.pipe[0].line != line || model.pipe[0].align_error ||
        model.pipe[0].number != model.held_number[line][0]) begin
      bench_fail($sformatf("residual of line %0d does not answer its frozen pass", line));
      return;
    end
    alternative = step_race_residual(line, model.pipe[0].y, other);
    require(alternative != model.pipe[0].e, $sformatf("both slots of line %0d seen in its residual", line));
    if (!valid || seen_line != line)
      bench_fail($sformatf("no residual of line %0d 4 edges after its sample", line));
    else if (seen == alternative)
      bench_fail($sformatf("residual %0d of line %0d after its impulse comes from the %s slot", seen, line, slot_name));
  endtask

  // One impulse under a hold. Without the rewrite the line rolls back to the
  // checkpoint taken before the hold, and with it the line freezes on its
  // live slot and marks no rollback.
  task automatic hold_event(int line, bit rewrite, int adapting);
    bit [5:0]  earlier;
    bit [5:0]  later;
    bit [31:0] rollbacks;
    bit [31:0] count;
    longint    impulses;
    longint    marked;
    int        checkpoint[TAPS];
    longint    start;

    hold_event_ready(line, adapting);
    start = drive_edge;
    hold_line_state(line, earlier);
    require(earlier[5:4] >= 2'd1, $sformatf("valid checkpoints on line %0d before the hold", line));
    reg_read(stat_addr(line, ST_ROLLBACK), rollbacks);
    reg_write(A_FROZEN, HOLD_BIT);
    if (rewrite) begin
      reg_write(A_CKPT, 32'(HOLD_EVENT_INTERVAL));
      hold_line_state(line, later);
      if (later[5:4] != 2'd0)
        bench_fail($sformatf("line %0d keeps V = %0d after CKPT_INTERVAL was written under the hold", line, later[5:4]));
    end else
      wait_edge(start + HOLD_EVENT_HELD * HOLD_PERIOD);
    for (int t = 0; t < TAPS; t++)
      checkpoint[t] = model.coef[line][(model.live[line] + 3) % SLOTS][t];

    // impulse
    impulses = model.stat_expected(line, ST_IMPULSE);
    marked   = model.stat_expected(line, ST_ROLLBACK);
    hold_spike(line);
    for (int guard = 0; guard < HOLD_PERIOD && model.stat_expected(line, ST_IMPULSE) == impulses; guard++)
      @(posedge clk);
    require(model.stat_expected(line, ST_IMPULSE) == impulses + 1, $sformatf("impulse on line %0d under the hold", line));
    require(model.stat_expected(line, ST_ROLLBACK) == marked + (rewrite ? 0 : 1),
            $sformatf("line %0d %s", line, rewrite ? "marks no rollback" : "marks one rollback"));
    hold_line_state(line, later);
    if (later[0] != 1'b1)
      bench_fail($sformatf("line %0d not frozen after its impulse", line));
    if (later[1] != !rewrite)
      bench_fail($sformatf("line %0d rollback pending reads %0d after its impulse, %0d required", line, later[1], !rewrite));
    if (later[5:2] != (rewrite ? {2'd0, earlier[3:2]} : earlier[5:2]))
      bench_fail($sformatf("line %0d reads V = %0d and L = %0d after its impulse, V = %0d and L = %0d required",
                           line, later[5:4], later[3:2], rewrite ? 0 : earlier[5:4], earlier[3:2]));

    hold_judge_slot(line, rewrite ? "checkpoint" : "live");

    // statistics count and the state once the freeze has ended
    wait_frames(8);
    reg_read(stat_addr(line, ST_ROLLBACK), count);
    if (count != rollbacks + (rewrite ? 0 : 1))
      bench_fail($sformatf("line %0d counts %0d rollbacks after its impulse, %0d required", line, count,
                           rollbacks + (rewrite ? 0 : 1)));
    hold_line_state(line, later);
    require(later[1:0] == 2'b00, $sformatf("line %0d free with no rollback pending", line));
    if (!rewrite)
      for (int t = 0; t < TAPS; t++)
        if (model.coef[line][model.live[line]][t] != checkpoint[t]) begin
          bench_fail($sformatf("line %0d live set is not its checkpoint from before the hold", line));
          break;
        end

    hold_gap();
    reg_write(A_FROZEN, 32'd0);
  endtask

  task automatic hold_events();
    for (int l = 2; l < 4; l++) begin
      reg_write(A_STEP + 12'(4 * l), 32'(HOLD_EVENT_STEP));
      halve_echo(l);
    end
    reg_write(A_CKPT, 32'(HOLD_EVENT_INTERVAL));
    reg_write(A_WARMUP, 32'd4);
    reg_write(A_HOLDOFF, 32'd1);
    reg_write(A_THR_RATIO, 32'd8);
    reg_write(A_THR_FLOOR, 32'h1000_0000);
    traffic_on = 1;
    hold_lock(2);
    hold_lock(3);
    wait_frames(8);

    // line 2 without the rewrite, then line 3 with it, three adapting passes
    // after HOLD was cleared again
    for (int k = 0; k < 2; k++)
      hold_event(2 + k, 1'(k), (k == 0) ? 0 : model.line_adapting[3] + 3);
    traffic_drain(STAT_LAG + 100);
    check_statistics(16'h000C, 1);
  endtask

  // ------------------------------------------------------------------------------
  // HOLD write against the sampling edge D + 8
  // ------------------------------------------------------------------------------

  // The pass's term takes HOLD as sampled at D + 8, while STEP is taken at D.
  // Both are written through one crossing, so a HOLD write reaches the pass at
  // D from every address phase up to 8 edges later than the last one from
  // which a STEP write reaches it. Trials use the step_race line and schedule.

  function automatic ec_model hold_race_option(int line, longint decision, bit value);
    ec_model option;
    option = new model;
    option.error_limit = 0;
    option.trace       = 0;
    option.changes.delete();
    option.hold        = value;
    option.now         = decision;
    option.decide(line);
    return option;
  endfunction

  task automatic hold_race_pass(int line, bit value, int offset, output int reached, output bit taken);
    longint     decision;
    ec_model    option[2];
    ec_transfer write;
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
      bench_fail("HOLD race: trial started too late for its reference");
    step_race_reference(line, decision);

    pass_edge_reached(decision - 30);
    option[0] = hold_race_option(line, decision, !value);
    option[1] = hold_race_option(line, decision, value);
    write = make_transfer(1'b1, A_FROZEN, value ? HOLD_BIT : 32'd0);
    race_write = write;
    while (drive_edge + 1 < decision + offset)
      @(posedge ahb_hclk);
    ahb_queue.push_back(write);
    while (!write.done && !write.lost)
      @(posedge ahb_hclk);
    race_write = null;
    reached = int'(write.addr_edge - decision);
    require(!write.error, "HOLD write answered OKAY");

    pass_edge_reached(decision + STORE_EDGE + 2);
    require(model.pass_decision[line] == decision && model.pass_adapts[line], "adapting pass at the write");
    received = step_race_answer(line, decision);

    // model's choice, then the residual at the ports
    guess = (model.store_value[line] == option[1].store_value[line]);
    if (model.store_value[line] != option[guess].store_value[line])
      bench_fail("HOLD race: the model's pass at D used neither HOLD value");
    for (int k = 0; k < 2; k++)
      expected[k] = step_race_residual(line, received, option[k].store_value[line]);
    require(expected[0] != expected[1], "both HOLD values seen in the residual of the pass at D");

    while (accepted_at[line] < decision + STEP_RACE_ANSWER)
      @(posedge clk);
    step_race_peek(accepted_at[line] + 4, valid, seen_line, seen);
    if (!valid || seen_line != line)
      bench_fail("HOLD race: no residual of the line 4 edges after its sample");
    taken = (seen == expected[1]);
    if (seen != expected[0] && seen != expected[1])
      bench_fail($sformatf("HOLD race: residual %0d of the pass at D is neither %0d (old HOLD) nor %0d (new HOLD)",
                           seen, expected[0], expected[1]));
    else if (taken != guess) begin
      if (guess)
        bench_fail("HOLD race: the model's pass at D used the new HOLD, the ports show the old one");
      else if (reached >= HOLD_EDGE)
        bench_fail("HOLD race: a write whose address phase ends at D + 8 or later changed the pass at D");
      else
        step_race_adopt(line, option[1], seen);
    end
    check_read(A_FROZEN);
  endtask

  function automatic string hold_at(int offset);
    if (offset <= -1000 || offset >= 1000)
      return "no edge";
    return $sformatf("D %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic hold_race();
    int    line;
    int    reached;
    bit    taken;
    int    trial_reached[$];
    bit    trial_taken[$];
    bit    trial_value[$];
    int    last_taken[3];
    int    first_missed[3];
    string names[3];
    int    switch_edge;
    int    wrong;
    int    kinds[3];

    line  = STEP_RACE_LINE;
    names = '{"HOLD cleared", "HOLD set", "STEP"};
    kinds = '{1, 0, 2};
    all_lines_off();
    bring_up();
    no_impulses();
    reg_write(A_STEP + 12'(4 * line), 32'(STEP_RACE_LOW));
    reg_write(A_SCALE + 12'(4 * line), 32'(STEP_RACE_SCALE));
    step_race_value = STEP_RACE_LOW;
    step_race_next  = next_dp(line, drive_edge + 100);
    for (int k = 0; k < 3; k++) begin
      last_taken[k]   = -1000;
      first_missed[k] = 1000;
    end

    // After the warm-up passes each offset sets and then clears HOLD, and a
    // STEP write 8 edges earlier follows with HOLD at 0. The second parity
    // comes after one stretched low phase of the fabric clock.
    for (int i = 0; i < STEP_RACE_WARMUP + 2 * HOLD_RACE_TRIALS; i++) begin
      int trial;
      int offset;
      int kind;
      trial  = i - STEP_RACE_WARMUP;
      offset = 0;
      kind   = -1;
      if (trial >= 0) begin
        offset = HOLD_RACE_FIRST + trial / HOLD_RACE_TRIALS + 2 * ((trial % HOLD_RACE_TRIALS) / 3);
        kind   = kinds[trial % 3];
      end
      if (trial == HOLD_RACE_TRIALS) begin
        fabric_stretch_ns = period_ns;
        wait_cycles(20);
      end
      if (kind < 0 || kind == 2)
        step_race_pass(line, (kind < 0) ? STEP_RACE_NONE : STEP_RACE_STEP, offset + HOLD_RACE_STEP, reached, taken);
      else
        hold_race_pass(line, 1'(kind), offset, reached, taken);
      if (kind < 0)
        continue;
      if (kind == 2)
        $display("STEP, address phase at %s: new value at D %s", hold_at(reached), taken ? "taken" : "not taken");
      else begin
        $display("HOLD %0d, address phase at %s: pass at D %s", kind, hold_at(reached),
                 (taken == (kind == 1)) ? "held" : "adapting");
        trial_reached.push_back(reached);
        trial_taken.push_back(taken);
        trial_value.push_back(1'(kind));
      end
      if (taken && reached > last_taken[kind])
        last_taken[kind] = reached;
      if (!taken && reached < first_missed[kind])
        first_missed[kind] = reached;
    end

    for (int k = 0; k < 3; k++) begin
      require(last_taken[k] > -1000 && first_missed[k] < 1000, $sformatf("both outcomes of a %s write", names[k]));
      require(first_missed[k] == last_taken[k] + 1,
              $sformatf("outcome of a %s write changes once, between adjacent edges", names[k]));
    end

    // every HOLD trial against the STEP crossing moved by 8 edges
    switch_edge = last_taken[2] + HOLD_EDGE;
    wrong = 0;
    foreach (trial_reached[i])
      if (trial_taken[i] != (trial_reached[i] <= switch_edge)) begin
        wrong++;
        bench_fail($sformatf("HOLD %0d with its address phase at %s: pass at D %s, the crossing of STEP gives %s",
                             trial_value[i], hold_at(trial_reached[i]),
                             (trial_taken[i] == trial_value[i]) ? "held" : "adapting",
                             ((trial_reached[i] <= switch_edge) == trial_value[i]) ? "held" : "adapting"));
      end
    $display("HOLD race: last address phase at %s for HOLD set at D, at %s for HOLD cleared, at %s for STEP, so the switch falls %0d edges after STEP's; %0d of %0d trials off the rule",
             hold_at(last_taken[1]), hold_at(last_taken[0]), hold_at(last_taken[2]), last_taken[1] - last_taken[2],
             wrong, trial_reached.size());
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  task automatic test_hold();
    bring_up();
    hold_all_lines();
    hold_readback();
    hold_fabric_reset();
    hold_core_reset();
    hold_events();
    hold_race();
    traffic_drain(STAT_LAG + 100);
    check_statistics(16'(1) << STEP_RACE_LINE, 1);
    finish_run();
  endtask
