// ------------------------------------------------------------------------------
// tests_pass_end.svh
// Events at the edges around a pass end
// ------------------------------------------------------------------------------

  // One line passes every frame with CKPT_INTERVAL = 1, so every adapting pass
  // is a checkpoint pass. Its reference leads D by 60 edges and is answered in
  // the next frame, which keeps every received sample inside the window
  // contract while the guard edge of the residual moves to D + offset. The
  // offset only grows from one trial to the next, so that the rate contract
  // holds across each change.
  localparam int PASS_END_LINE  = 12;
  localparam int PASS_END_STEP  = 4000;
  localparam int PASS_END_LEAD  = 60;
  localparam int PASS_END_HIGH  = 3;

  // Guard edge of the residual in a flag trial, and the edge from D at which
  // a line is judged ready for the next trial
  localparam int PASS_END_LATE  = 150;
  localparam int PASS_END_READY = 160;

  // ------------------------------------------------------------------------------
  // Trial
  // ------------------------------------------------------------------------------

  // Delay of the received samples that puts the guard edge at D + offset
  function automatic int pass_end_delay(int offset);
    return 256 + PASS_END_LEAD + offset - 3;
  endfunction

  // LINE_STATE after the pass at D, from the state before it and an event at
  // D + at that finds the line free. An event before D freezes the pass. One
  // from D to D + 26 leaves a checkpoint pass unclean, and one at D + 27 finds
  // the pass clean and still sees V as it was before the end.
  function automatic bit [5:0] pass_end_required(bit [5:0] earlier, int at);
    bit [1:0] valid;
    bit [1:0] live;
    valid = earlier[5:4];
    live  = earlier[3:2];
    if (at >= 0 && at <= PASS_END)
      valid = (valid > 2'd2) ? 2'd2 : valid;
    else if (at > PASS_END) begin
      valid = (valid < 2'd3) ? valid + 2'd1 : 2'd3;
      live  = live + 2'd1;
    end
    return {valid, live, earlier[5:4] != 2'd0, 1'b1};
  endfunction

  // Next pass of a free line with V = 3, or with V = 0 by a rewrite of
  // CKPT_INTERVAL, and an impulse or a flag at D + at
  task automatic pass_end_trial(int line, bit impulse, int at, int valid);
    longint   decision;
    longint   impulses;
    bit [5:0] earlier;
    bit [5:0] later;
    bit [5:0] required;
    string    event_name;

    // free line in the gap before the pass
    decision = 0;
    for (int guard = 0; guard < 16 && decision == 0; guard++) begin
      decision = next_dp(line, drive_edge + 2);
      wait_edge(decision + PASS_END_READY);
      if (model.frozen[line] || model.rollback[line] || (valid != 0 && model.valid_ckpt[line] != valid))
        decision = 0;
    end
    require(decision != 0, $sformatf("line %0d free with V = %0d", line, valid));
    decision += 256;
    if (valid == 0)
      reg_write(A_CKPT, 32'd1);
    hold_line_state(line, earlier);
    require(drive_edge + 8 < decision, $sformatf("line %0d read before its pass", line));
    if (earlier[5:4] != 2'(valid) || earlier[1:0] != 2'b00)
      bench_fail($sformatf("line %0d reads LINE_STATE 0x%02h before its pass, V = %0d and free required",
                           line, earlier, valid));

    // event
    event_name = impulse ? "an impulse" : "a flag";
    impulses = model.stat_expected(line, ST_IMPULSE);
    if (impulse)
      hold_spike(line);
    else
      pulse_flag(line, decision + at, PASS_END_HIGH);

    pass_edge_reached(decision + PASS_END + 4);
    require(model.pass_decision[line] == decision, $sformatf("pass of line %0d at D", line));
    if (at >= 0)
      require(model.pass_kind[line] == KIND_CHECKPOINT && model.pass_adapts[line],
              $sformatf("adapting checkpoint pass of line %0d", line));
    if (impulse)
      require(accepted_at[line] == decision + at - 3 && model.stat_expected(line, ST_IMPULSE) == impulses + 1,
              $sformatf("impulse of line %0d at %s", line, hold_at(at)));

    // state at the ports
    hold_line_state(line, later);
    required = pass_end_required(earlier, at);
    $display("pass with %s at %s, from V = %0d and L = %0d: V = %0d, L = %0d, rollback %0d, frozen %0d",
             event_name, hold_at(at), earlier[5:4], earlier[3:2], later[5:4], later[3:2], later[1], later[0]);
    if (later != required)
      bench_fail($sformatf("line %0d reads LINE_STATE 0x%02h after %s at %s, 0x%02h required",
                           line, later, event_name, hold_at(at), required));
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  task automatic test_pass_end();
    int line;

    line = PASS_END_LINE;
    bring_up();
    reg_write(A_WARMUP, 32'd4);
    reg_write(A_HOLDOFF, 32'd1);
    reg_write(A_STEP + 12'(4 * line), 32'(PASS_END_STEP));
    reg_write(A_CKPT, 32'd1);

    // The floor needs a residual above 16384, twice the largest halved echo,
    // so only the planned spikes are impulses.
    reg_write(A_THR_FLOOR, 32'h1000_0000);
    halve_echo(line);
    lock(line, PASS_END_LEAD, pass_end_delay(-1));
    wait_frames(6);

    // impulses around the window
    pass_end_trial(line, 1'b1, -1, 3);
    rx_delay[line] = pass_end_delay(PASS_END);
    pass_end_trial(line, 1'b1, PASS_END, 3);
    rx_delay[line] = pass_end_delay(PASS_END + 1);
    pass_end_trial(line, 1'b1, PASS_END + 1, 0);

    // flag at the end
    rx_delay[line] = pass_end_delay(PASS_END_LATE);
    pass_end_trial(line, 1'b0, PASS_END + 1, 0);

    traffic_drain(STAT_LAG + 100);
    check_statistics(16'(1) << line, 1);
    finish_run();
  endtask
