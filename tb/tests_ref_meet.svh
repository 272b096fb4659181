// ------------------------------------------------------------------------------
// tests_ref_meet.svh
// Reference samples against their line's history accesses
// ------------------------------------------------------------------------------

  // Offsets from the line's decision point D: the slot before D, the slot of
  // the line's own history reads and merge write, and the slot after it
  localparam int REF_MEET_FIRST   = -16;
  localparam int REF_MEET_LAST    = 39;
  localparam int REF_MEET_OFFSETS = REF_MEET_LAST - REF_MEET_FIRST + 1;
  localparam int REF_MEET_WARMUP  = 100;

  // Reference edge of a sample against the nearest decision point of its line
  function automatic int ref_meet_offset(int line, longint at);
    return int'(at - next_dp(line, at - 128));
  endfunction

  // Neighbours decide 16 cycles before and after the swept line. Their leads
  // keep their samples off the swept edges, so the bench never delays one.
  function automatic void ref_meet_lock(int line, int swept);
    all_lines_off();
    lock((swept + LINES - 1) % LINES, 60, 420);
    lock((swept + 1) % LINES, 60, 420);
    lock(line, 20, 420);
  endfunction

  // One sample every 257 cycles, so each comes one edge later against its
  // decision point than the one before. Samples from D - 1 on wait for the
  // next decision point, which leaves one decision point idle.
  task automatic ref_meet_sweep(int line);
    bit     seen[REF_MEET_OFFSETS];
    int     count_before;
    int     last_count;
    int     offset;
    int     passes_before;
    int     adapting_before;
    int     covered;
    longint first;
    longint guard;

    count_before    = ref_count[line];
    passes_before   = int'(model.passes[line]);
    adapting_before = model.line_adapting[line];
    first = next_dp(line, drive_edge + 300) + REF_MEET_FIRST;
    free_line(line, int'(first - drive_edge), 25700, 400, 0);
    foreach (seen[i])
      seen[i] = 0;

    last_count = count_before;
    guard = first + 257 * REF_MEET_OFFSETS;
    while (ref_count[line] - count_before < REF_MEET_OFFSETS && drive_edge < guard) begin
      @(posedge clk);
      if (ref_count[line] != last_count) begin
        last_count = ref_count[line];
        offset = ref_meet_offset(line, drive_edge);
        if (offset < REF_MEET_FIRST || offset > REF_MEET_LAST)
          bench_fail($sformatf("reference of line %0d at D %0d, outside the sweep", line, offset));
        else if (seen[offset - REF_MEET_FIRST])
          bench_fail($sformatf("reference of line %0d at D %0d twice", line, offset));
        else
          seen[offset - REF_MEET_FIRST] = 1;
      end
    end
    line_on[line] = 0;

    covered = 0;
    foreach (seen[i])
      if (seen[i])
        covered++;
    require(covered == REF_MEET_OFFSETS,
            $sformatf("references of line %0d at every offset from D %0d to D +%0d (%0d of %0d)",
                      line, REF_MEET_FIRST, REF_MEET_LAST, covered, REF_MEET_OFFSETS));

    // the last sample, taken at D + 39, decides 217 cycles later
    wait_cycles(260);
    require(int'(model.passes[line]) - passes_before == REF_MEET_OFFSETS,
            $sformatf("one pass of line %0d for each swept reference", line));
    require(model.line_adapting[line] - adapting_before == REF_MEET_OFFSETS,
            $sformatf("every swept pass of line %0d adapts", line));
    require(model.stat_expected(line, ST_OVERRUN) == 0, $sformatf("no overrun on line %0d", line));
  endtask

  // ------------------------------------------------------------------------------
  // Reference samples meeting the history reads of their line
  // ------------------------------------------------------------------------------

  // Memories, reference history: every pass reads its line's words and merges
  // the new sample into one of them. The references of lines 0 and 7 are
  // swept across that schedule after the circular buffer has filled, and the
  // model checks every residual.
  task automatic test_ref_meet();
    bring_up();
    no_impulses();
    configure(1024, 0);

    // fill the history of both lines
    lock(0, 20, 420);
    lock(7, 20, 420);
    wait_frames(REF_MEET_WARMUP);

    // line 0 decides at phase 248, so its slot spans the frame start
    ref_meet_lock(7, 0);
    ref_meet_sweep(0);
    ref_meet_lock(0, 7);
    ref_meet_sweep(7);

    require(model.passes[0] > 144 && model.passes[7] > 144, "history buffer of both lines wrapped");
    traffic_drain(STAT_LAG + 100);
    check_statistics(16'h81C3, 1);
    finish_run();
  endtask
