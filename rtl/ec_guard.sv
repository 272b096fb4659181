// ------------------------------------------------------------------------------
// ec_guard.sv
// Impulse guard, freeze, rollback and checkpoint state
// ------------------------------------------------------------------------------

module ec_guard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         running,

  // burst flags
  input  logic [15:0]  burst_flag,
  output logic [15:0]  flag,

  // registers
  input  logic [7:0]   thr_ratio,
  input  logic [31:0]  thr_floor,
  input  logic [7:0]   holdoff,
  input  logic [7:0]   warmup,
  input  logic [15:0]  max_freeze,
  input  logic         ckpt_write,

  // residual path
  input  logic [3:0]   in_line,
  input  logic         mid_valid,
  input  logic [3:0]   mid_line,
  input  logic [15:0]  mid_residual,
  input  logic [7:0]   mid_number,
  input  logic         mid_align_error,
  output logic         impulse,

  // decision point
  input  logic         notice_valid,
  input  logic [3:0]   notice_line,
  input  logic         notice_parity,
  output logic         snap_frozen,
  output logic         snap_rollback,
  output logic [1:0]   snap_live,
  output logic [15:0]  snap_count,
  output logic [15:0]  snap_residual,
  output logic [7:0]   snap_number,
  output logic         snap_usable,

  // pass records
  input  logic         rec_valid,
  input  logic [3:0]   rec_line,
  input  logic         rec_adapt,
  input  logic         rec_checkpoint,
  input  logic         end_valid,
  input  logic [3:0]   end_line,
  input  logic         end_checkpoint,
  input  logic         end_restore,
  input  logic         lane_blocked,
  input  logic         write_first,

  // statistics
  output logic [15:0]  ev_impulse,
  output logic [15:0]  ev_burst,
  output logic [15:0]  ev_rollback,
  output logic [15:0]  ev_checkpoint,
  output logic [15:0]  ev_align,
  output logic [15:0]  ev_forced,
  output logic         hist_valid,
  output logic [3:0]   hist_line,
  output logic [3:0]   hist_bin,

  output logic [95:0]  line_state
);

  // ------------------------------------------------------------------------------
  // Burst flags at the east edge
  // ------------------------------------------------------------------------------

  logic [15:0] flag_prev;
  logic        running_q;
  logic [15:0] rise;

  // The previous flag reads as low until edge S, so a flag held high through
  // the sweep is a burst event at S.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag      <= '0;
      flag_prev <= '0;
      running_q <= 1'b0;
    end else begin
      flag      <= burst_flag;
      flag_prev <= flag & {16{running_q}};
      running_q <= running;
    end
  end

  assign rise = flag & ~flag_prev & {16{running_q}};

  // ------------------------------------------------------------------------------
  // Per-line state
  // ------------------------------------------------------------------------------

  logic        state_change;
  logic        state_clk;
  logic        event_cause;
  logic        event_cause_q;
  logic        event_clk;
  logic [15:0] frozen;
  logic [15:0] rollback;
  logic [1:0]  live       [16];
  logic [1:0]  checkpoints[16];
  logic [15:0] count      [16];
  logic [15:0] restarted;
  logic [15:0] dirty;
  logic [15:0] ckpt_cleared;
  logic [15:0] fresh;
  logic [30:0] power      [16];
  logic [7:0]  warm       [16];
  logic [7:0]  quiet      [16];
  logic [15:0] length     [16];
  logic [15:0] kept_residual [16][2];
  logic [6:0]  kept_number   [16][2];
  logic        kept_usable   [16][2];

  // ------------------------------------------------------------------------------
  // Threshold and impulse decision
  // ------------------------------------------------------------------------------

  // The power is selected at t+1 as it crosses, the threshold formed at t+2.
  // THR_RATIO is copied here first, so that the multiplier does not follow the
  // wire from the register file.
  logic [7:0]  ratio;
  logic [30:0] power_t1;
  logic [3:0]  line_t1;
  logic [30:0] threshold;
  logic        warm_ok;
  logic [38:0] ratio_product;
  logic [30:0] select_threshold_power;
  logic [7:0]  select_threshold_warm;

  // Array reads are written as one-hot selects, which map to fewer cells than
  // the indexed form.
  always_comb begin
    select_threshold_power = '0;
    select_threshold_warm  = '0;
    for (int l = 0; l < 16; l++) begin
      if (in_line == 4'(l)) begin
        select_threshold_power = select_threshold_power | power[l];
      end
      if (line_t1 == 4'(l)) begin
        select_threshold_warm = select_threshold_warm | warm[l];
      end
    end
  end

  // The square never reaches 2^31, so a threshold saturated at 2^31 - 1
  // decides as the full product does.
  assign ratio_product = power_t1 * ratio;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio     <= '0;
      power_t1  <= '0;
      line_t1   <= '0;
      threshold <= '0;
      warm_ok   <= 1'b0;
    end else begin
      ratio     <= thr_ratio;
      power_t1  <= select_threshold_power;
      line_t1   <= in_line;
      threshold <= (ratio_product[38:31] != 8'd0) ? 31'h7FFF_FFFF : ratio_product[30:0];
      warm_ok   <= (select_threshold_warm >= warmup);
    end
  end

  // With L the low 15 bits and s the sign, e * e = L * L + s * 2^30 - s * L * 2^16.
  // The square is below 2^31, so it is summed modulo 2^31, where the last
  // term is the inverted product row plus 2^16. Products of L count once,
  // doubled by their position.
  logic [14:0] residual_low;
  logic [14:0] sign_row;
  logic [30:0] square_row [16];
  logic [30:0] square;

  assign residual_low = mid_residual[14:0];
  assign sign_row     = ~(residual_low & {15{mid_residual[15]}});

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      square_row[i] = 31'(residual_low[i]) << (2 * i);
      for (int j = i + 1; j < 15; j++) begin
        square_row[i][i+j+1] = residual_low[i] && residual_low[j];
      end
    end
    square_row[0][16] = 1'b1;
    square_row[0][30] = mid_residual[15];
    square_row[15]    = {sign_row, 16'd0};
  end

  always_comb begin
    square = '0;
    for (int i = 0; i < 16; i++) begin
      square = square + square_row[i];
    end
  end

  assign impulse = !mid_align_error && warm_ok && ({1'b0, square} > thr_floor) && (square > threshold);

  // Histogram bin min(15, bitlen(|e|)). The square of a residual of bitlen b
  // has its top bit at 2b-2 or 2b-1, so the top nonzero bit pair gives b.
  logic [3:0] bin;

  always_comb begin
    bin = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (square[2*b] || square[2*b+1]) begin
        bin = 4'(b + 1);
      end
    end
    if (square[30]) begin
      bin = 4'd15;
    end
  end

  // Counts of the line are selected and stepped at t+3 beside the square, so
  // the update at t+4 holds one wide add. No other residual of the line can
  // change them in between.
  logic [7:0]  select_quiet;
  logic [7:0]  select_warm;
  logic [15:0] select_length;
  logic [7:0]  quiet_step;
  logic [7:0]  warm_step;
  logic [15:0] length_step;

  always_comb begin
    select_quiet  = '0;
    select_warm   = '0;
    select_length = '0;
    for (int l = 0; l < 16; l++) begin
      if (mid_line == 4'(l)) begin
        select_quiet  = select_quiet | quiet[l];
        select_warm   = select_warm | warm[l];
        select_length = select_length | length[l];
      end
    end
  end

  assign quiet_step    = (select_quiet == 8'hFF) ? select_quiet : select_quiet + 8'd1;
  assign warm_step     = (select_warm == 8'hFF) ? select_warm : select_warm + 8'd1;
  assign length_step   = (select_length == 16'hFFFF) ? select_length : select_length + 16'd1;

  logic        res_valid;
  logic [3:0]  res_line;
  logic        res_impulse;
  logic [3:0]  res_bin;
  logic [15:0] res_value;
  logic [7:0]  res_number;
  logic        res_align_error;
  logic [30:0] res_square;
  logic [7:0]  res_quiet;
  logic [7:0]  res_warm;
  logic [15:0] res_length;
  logic        res_quiet_done;
  logic        res_holdoff_zero;
  logic        res_length_done;
  logic        res_restart_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_line    <= '0;
      res_impulse <= 1'b0;
      res_bin     <= '0;
    end else begin
      res_valid   <= mid_valid;
      res_line    <= mid_line;
      res_impulse <= mid_valid && impulse;
      res_bin     <= bin;
    end
  end

  // Residual data, loaded only with a residual
  logic residual_clk;

  ec_clock_gate residual_gate (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_value        <= '0;
      res_number       <= '0;
      res_align_error  <= 1'b0;
      res_square       <= '0;
      res_quiet        <= '0;
      res_warm         <= '0;
      res_length       <= '0;
      res_quiet_done   <= 1'b0;
      res_holdoff_zero <= 1'b0;
      res_length_done  <= 1'b0;
      res_restart_done <= 1'b0;
    end else begin
      res_value        <= mid_residual;
      res_number       <= mid_number;
      res_align_error  <= mid_align_error;
      res_square       <= square;
      res_quiet        <= quiet_step;
      res_warm         <= warm_step;
      res_length       <= length_step;
      res_quiet_done   <= (quiet_step >= holdoff);
      res_holdoff_zero <= (holdoff == 8'd0);
      res_length_done  <= (max_freeze != 16'd0) && (length_step >= max_freeze);
      res_restart_done <= (max_freeze == 16'd1);
    end
  end

  // ------------------------------------------------------------------------------
  // Residual update of one line (t+4)
  // ------------------------------------------------------------------------------

  logic        cur_frozen;
  logic        cur_rise;
  logic        cur_flag;
  logic        cur_fresh;
  logic [30:0] cur_power;
  logic        frozen_0;
  logic        freeze_start;
  logic        frozen_1;
  logic        restart;
  logic        forced;
  logic        freeze_end;
  logic        frozen_2;
  logic [7:0]  quiet_next;
  logic [7:0]  warm_next;
  logic [15:0] length_next;
  logic [30:0] power_next;

  always_comb begin
    cur_frozen = 1'b0;
    cur_rise   = 1'b0;
    cur_flag   = 1'b0;
    cur_fresh  = 1'b0;
    cur_power  = '0;
    for (int l = 0; l < 16; l++) begin
      if (res_line == 4'(l)) begin
        cur_frozen = cur_frozen | frozen[l];
        cur_rise   = cur_rise | rise[l];
        cur_flag   = cur_flag | flag[l];
        cur_fresh  = cur_fresh | fresh[l];
        cur_power  = cur_power | power[l];
      end
    end
  end

  // A burst event at the residual's own edge is applied first.
  assign frozen_0     = cur_frozen || cur_rise;
  assign freeze_start = res_impulse && !frozen_0;
  assign frozen_1     = frozen_0 || res_impulse;
  assign restart      = (cur_rise && !cur_frozen) || cur_fresh || freeze_start;
  assign forced       = frozen_1 && !cur_flag && (restart ? res_restart_done : res_length_done);
  assign freeze_end   = forced || (frozen_1 && !cur_flag && (res_impulse ? res_holdoff_zero : res_quiet_done));
  assign frozen_2     = frozen_1 && !freeze_end;
  assign quiet_next   = res_impulse ? 8'd0 : res_quiet;
  assign warm_next    = forced ? 8'd0 : res_warm;
  assign length_next  = !frozen_1 ? 16'd0 : restart ? 16'd1 : res_length;

  // P + ((sq - P) >>> 4) equals (15 * P + sq) >>> 4. The three terms are
  // reduced carry-save, so one carry chain remains; the carry-in of the
  // negation fills the free low bit of the carry row.
  logic [34:0] term_shift;
  logic [34:0] term_negate;
  logic [34:0] term_square;
  logic [34:0] save_sum;
  logic [34:0] save_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] power_total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign term_shift  = {cur_power, 4'd0};
  assign term_negate = ~{4'd0, cur_power};
  assign term_square = {4'd0, res_square};
  assign save_sum    = term_shift ^ term_negate ^ term_square;
  assign save_carry  = {(term_shift[33:0] & term_negate[33:0]) |
                        (term_shift[33:0] & term_square[33:0]) |
                        (term_negate[33:0] & term_square[33:0]), 1'b1};
  assign power_total = save_sum + save_carry;
  assign power_next  = forced ? res_square : res_impulse ? cur_power : power_total[34:4];

  // Gated banks per line: the power and counts are written by residuals that
  // are not alignment errors, the kept residual by those of its parity.
  for (genvar l = 0; l < 16; l++) begin : g_bank
    logic track;
    logic track_clk;

    assign track = res_valid && !res_align_error && (res_line == 4'(l));

    ec_clock_gate track_gate (
      .clk         (clk),
      .enable      (track),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    logic [30:0] line_power;
    logic [7:0]  line_warm;
    logic [7:0]  line_quiet;
    logic [15:0] line_length;

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_power  <= '0;
        line_warm   <= '0;
        line_quiet  <= '0;
        line_length <= '0;
      end else begin
        line_power  <= power_next;
        line_warm   <= warm_next;
        line_quiet  <= quiet_next;
        line_length <= length_next;
      end
    end

    assign power[l]  = line_power;
    assign warm[l]   = line_warm;
    assign quiet[l]  = line_quiet;
    assign length[l] = line_length;

    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic keep;
      logic keep_clk;

      assign keep = track && (res_number[0] == 1'(p));

      ec_clock_gate keep_gate (
        .clk         (clk),
        .enable      (keep),
        .test_enable (scan_en),
        .gated_clk   (keep_clk)
      );

      logic [15:0] kept_value;
      logic [6:0]  kept_count;
      logic        kept_ok;

      always_ff @(posedge keep_clk or negedge rst_n) begin
        if (!rst_n) begin
          kept_value <= '0;
          kept_count <= '0;
          kept_ok    <= 1'b0;
        end else begin
          kept_value <= res_value;
          kept_count <= res_number[7:1];
          kept_ok    <= !res_impulse;
        end
      end

      assign kept_residual[l][p] = kept_value;
      assign kept_number[l][p]   = kept_count;
      assign kept_usable[l][p]   = kept_ok;
    end
  end

  // ------------------------------------------------------------------------------
  // Events, freeze and rollback of every line
  // ------------------------------------------------------------------------------

  logic [15:0] residual_here;
  logic [15:0] event_now;
  logic [15:0] mark;
  logic [15:0] frozen_next;
  logic [15:0] rollback_next;
  logic [15:0] pass_end;
  logic        end_applied;
  logic [3:0]  end_applied_line;
  logic        end_applied_checkpoint;
  logic        end_applied_restore;
  logic        end_blocked;
  logic        end_dirty;
  logic        clean;

  always_comb begin
    end_dirty = 1'b0;
    for (int l = 0; l < 16; l++) begin
      if (end_applied_line == 4'(l)) begin
        end_dirty = end_dirty | dirty[l];
      end
    end
  end

  assign clean = !end_blocked && !end_dirty;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      residual_here[l] = res_valid && !res_align_error && (res_line == 4'(l));
      event_now[l]     = rise[l] || (res_impulse && res_line == 4'(l));
      mark[l]          = (checkpoints[l] != 2'd0) &&
                         ((rise[l] && !frozen[l]) || (residual_here[l] && freeze_start));
      frozen_next[l]   = residual_here[l] ? frozen_2 : (frozen[l] || rise[l]);
      pass_end[l]      = end_applied && (end_applied_line == 4'(l));
      rollback_next[l] = mark[l] || (rollback[l] && !(pass_end[l] && end_applied_restore && clean));
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen   <= '0;
      rollback <= '0;
      fresh    <= '0;
    end else begin
      frozen   <= frozen_next;
      rollback <= rollback_next;
      for (int l = 0; l < 16; l++) begin
        if (residual_here[l]) begin
          fresh[l] <= 1'b0;
        end else if (rise[l] && !frozen[l]) begin
          fresh[l] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Pass bookkeeping
  // ------------------------------------------------------------------------------

  logic       rec_applied;
  logic [3:0] rec_applied_line;
  logic       rec_applied_adapt;
  logic       rec_applied_checkpoint;
  logic       blocked_acc;
  logic       write_first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_applied            <= 1'b0;
      rec_applied_line       <= '0;
      rec_applied_adapt      <= 1'b0;
      rec_applied_checkpoint <= 1'b0;
      end_applied            <= 1'b0;
      end_applied_line       <= '0;
      end_applied_checkpoint <= 1'b0;
      end_applied_restore    <= 1'b0;
      end_blocked            <= 1'b0;
      blocked_acc            <= 1'b0;
      write_first_q          <= 1'b0;
    end else begin
      rec_applied            <= rec_valid;
      rec_applied_line       <= rec_line;
      rec_applied_adapt      <= rec_adapt;
      rec_applied_checkpoint <= rec_checkpoint;
      end_applied            <= end_valid;
      end_applied_line       <= end_line;
      end_applied_checkpoint <= end_checkpoint;
      end_applied_restore    <= end_restore;
      end_blocked            <= blocked_acc;
      write_first_q          <= write_first;
      blocked_acc            <= (blocked_acc && !write_first_q) || lane_blocked;
    end
  end

  // A record reaches the count at D+6 and a CKPT_INTERVAL write at w+2, so a
  // write from D to D+4 restarts the count before the pass advances it. The
  // checkpoint count V is cleared at w+1. A checkpoint pass in flight at the
  // write, one whose end is at w+1 or later and whose D is at w or earlier,
  // advances L and leaves V at 0.
  logic ckpt_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ckpt_write_q <= 1'b0;
    end else begin
      ckpt_write_q <= ckpt_write;
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 16; l++) begin
        live[l]        <= '0;
        checkpoints[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 16; l++) begin
        if (pass_end[l] && end_applied_checkpoint && clean) begin
          live[l]        <= live[l] + 2'd1;
          checkpoints[l] <= (ckpt_write || ckpt_cleared[l]) ? 2'd0 :
                            (checkpoints[l] == 2'd3) ? 2'd3 : checkpoints[l] + 2'd1;
        end else if (pass_end[l] && end_applied_checkpoint) begin
          checkpoints[l] <= ckpt_write ? 2'd0 : (checkpoints[l] == 2'd3) ? 2'd2 : checkpoints[l];
        end else if (ckpt_write) begin
          checkpoints[l] <= 2'd0;
        end
      end
    end
  end

  // Interval counts of every line, stepped by one shared incrementer. A
  // restarted count reads as zero, so a checkpoint pass or a CKPT_INTERVAL
  // write clears a line by its flag alone.
  logic [15:0] step_count;
  logic        step_restarted;
  logic [15:0] count_step;

  always_comb begin
    step_count     = '0;
    step_restarted = 1'b0;
    for (int l = 0; l < 16; l++) begin
      if (rec_applied_line == 4'(l)) begin
        step_count     = step_count | count[l];
        step_restarted = step_restarted | restarted[l];
      end
    end
  end

  assign count_step = ((step_restarted || ckpt_write_q) ? 16'd0 : step_count) + 16'd1;

  for (genvar l = 0; l < 16; l++) begin : g_count
    logic record;
    logic load;
    logic count_clk;

    assign record = rec_applied && (rec_applied_line == 4'(l));
    assign load   = (record && (rec_applied_adapt || rec_applied_checkpoint)) || ckpt_write_q;

    ec_clock_gate count_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [15:0] line_count;
    logic        line_restarted;

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_count     <= '0;
        line_restarted <= 1'b0;
      end else begin
        line_count     <= count_step;
        line_restarted <= !(record && rec_applied_adapt && !rec_applied_checkpoint);
      end
    end

    assign count[l]     = line_count;
    assign restarted[l] = line_restarted;
  end

  // Events of a line from its decision point D on make its pass unclean.
  logic       notice_1;
  logic [3:0] notice_line_1;
  logic       notice_parity_1;
  logic       notice_2;
  logic [3:0] notice_line_2;
  logic       notice_parity_2;
  logic       notice_3;
  logic [3:0] notice_line_3;
  logic       notice_parity_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_1        <= 1'b0;
      notice_line_1   <= '0;
      notice_parity_1 <= 1'b0;
      notice_2        <= 1'b0;
      notice_line_2   <= '0;
      notice_parity_2 <= 1'b0;
      notice_3        <= 1'b0;
      notice_line_3   <= '0;
      notice_parity_3 <= 1'b0;
    end else begin
      notice_1        <= notice_valid;
      notice_line_1   <= notice_line;
      notice_parity_1 <= notice_parity;
      notice_2        <= notice_1;
      notice_line_2   <= notice_line_1;
      notice_parity_2 <= notice_parity_1;
      notice_3        <= notice_2;
      notice_line_3   <= notice_line_2;
      notice_parity_3 <= notice_parity_2;
    end
  end

  // A CKPT_INTERVAL write performed from a line's decision point D on marks
  // the line's pass as in flight at the write, so that its end adds no
  // checkpoint.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty        <= '0;
      ckpt_cleared <= '0;
    end else begin
      for (int l = 0; l < 16; l++) begin
        if (notice_2 && notice_line_2 == 4'(l)) begin
          dirty[l]        <= event_now[l];
          ckpt_cleared[l] <= ckpt_write;
        end else begin
          dirty[l]        <= dirty[l] || event_now[l];
          ckpt_cleared[l] <= ckpt_cleared[l] || ckpt_write;
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Clock gates of the line state and event pulses
  // ------------------------------------------------------------------------------

  // The line state changes only with a residual, a pass end, a burst event, a
  // CKPT_INTERVAL write or a notice. The event pulses are clocked once more
  // after their causes, so that they return to zero.
  assign event_cause  = res_valid || end_applied || (rise != 16'd0);
  assign state_change = event_cause || ckpt_write || notice_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cause_q <= 1'b0;
    end else begin
      event_cause_q <= event_cause;
    end
  end

  ec_clock_gate state_gate (
    .clk         (clk),
    .enable      (state_change),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  ec_clock_gate event_gate (
    .clk         (clk),
    .enable      (event_cause || event_cause_q),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // ------------------------------------------------------------------------------
  // Snapshot at the decision point
  // ------------------------------------------------------------------------------

  // Freeze and slot state are taken at D. The kept residual of the pass's
  // parity is taken at D+2, when every residual accepted up to D-1 has reached
  // the east stages with its number and alignment result. One of that line
  // and parity accepted from D-7 on makes the pass filter only. The two east
  // stages before the notice are held, and each notice stage checks the
  // residual beside it.
  logic       held_valid  [2];
  logic [3:0] held_line   [2];
  logic       held_parity [2];
  logic       seen_0;
  logic       seen_1;
  logic       seen_2;
  logic       seen_3;
  logic       recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        held_valid[i]  <= 1'b0;
        held_line[i]   <= '0;
        held_parity[i] <= 1'b0;
      end
      seen_1 <= 1'b0;
      seen_2 <= 1'b0;
      seen_3 <= 1'b0;
    end else begin
      held_valid[0]  <= res_valid && !res_align_error;
      held_line[0]   <= res_line;
      held_parity[0] <= res_number[0];
      held_valid[1]  <= held_valid[0];
      held_line[1]   <= held_line[0];
      held_parity[1] <= held_parity[0];
      seen_1         <= seen_0;
      seen_2         <= seen_1 || (res_valid && !res_align_error && res_line == notice_line_1 && res_number[0] == notice_parity_1);
      seen_3         <= seen_2 || (res_valid && !res_align_error && res_line == notice_line_2 && res_number[0] == notice_parity_2);
    end
  end

  always_comb begin
    seen_0 = res_valid && !res_align_error && res_line == notice_line && res_number[0] == notice_parity;
    for (int i = 0; i < 2; i++) begin
      if (held_valid[i] && held_line[i] == notice_line && held_parity[i] == notice_parity) begin
        seen_0 = 1'b1;
      end
    end
  end

  assign recent = seen_3 ||
                  (res_valid && !res_align_error && res_line == notice_line_3 && res_number[0] == notice_parity_3) ||
                  (mid_valid && !mid_align_error && mid_line == notice_line_3 && mid_number[0] == notice_parity_3);

  logic        notice_frozen;
  logic        notice_rollback;
  logic [1:0]  notice_live;
  logic [15:0] notice_count;
  logic        notice_restarted;
  logic [15:0] notice_residual;
  logic [6:0]  notice_number;
  logic        notice_usable;

  always_comb begin
    notice_frozen    = 1'b0;
    notice_rollback  = 1'b0;
    notice_live      = '0;
    notice_count     = '0;
    notice_restarted = 1'b0;
    notice_residual  = '0;
    notice_number    = '0;
    notice_usable    = 1'b0;
    for (int l = 0; l < 16; l++) begin
      if (notice_line_1 == 4'(l)) begin
        notice_frozen    = notice_frozen | frozen_next[l];
        notice_rollback  = notice_rollback | rollback_next[l];
        notice_live      = notice_live | live[l];
        notice_count     = notice_count | count[l];
        notice_restarted = notice_restarted | restarted[l];
      end
      for (int p = 0; p < 2; p++) begin
        if (notice_line_3 == 4'(l) && notice_parity_3 == 1'(p)) begin
          notice_residual = notice_residual | kept_residual[l][p];
          notice_number   = notice_number | kept_number[l][p];
          notice_usable   = notice_usable | kept_usable[l][p];
        end
      end
    end
  end

  // Snapshots, loaded only at their notice
  logic decision_clk;
  logic kept_clk;

  ec_clock_gate decision_gate (
    .clk         (clk),
    .enable      (notice_1),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  ec_clock_gate kept_gate (
    .clk         (clk),
    .enable      (notice_3),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  // A CKPT_INTERVAL write at D-2 or D-1 has not reached the count by D.
  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_frozen   <= 1'b0;
      snap_rollback <= 1'b0;
      snap_live     <= '0;
      snap_count    <= '0;
    end else begin
      snap_frozen   <= notice_frozen;
      snap_rollback <= notice_rollback;
      snap_live     <= notice_live;
      snap_count    <= (ckpt_write || ckpt_write_q || notice_restarted) ? 16'd0 : notice_count;
    end
  end

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_residual <= '0;
      snap_number   <= '0;
      snap_usable   <= 1'b0;
    end else begin
      snap_residual <= notice_residual;
      snap_number   <= {notice_number, notice_parity_3};
      snap_usable   <= notice_usable && !recent;
    end
  end

  // ------------------------------------------------------------------------------
  // Statistics pulses and line state
  // ------------------------------------------------------------------------------

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_impulse    <= '0;
      ev_burst      <= '0;
      ev_rollback   <= '0;
      ev_checkpoint <= '0;
      ev_align      <= '0;
      ev_forced     <= '0;
      hist_valid    <= 1'b0;
    end else begin
      for (int l = 0; l < 16; l++) begin
        ev_impulse[l]    <= res_impulse && res_line == 4'(l);
        ev_checkpoint[l] <= pass_end[l] && end_applied_checkpoint && clean;
        ev_align[l]      <= res_valid && res_align_error && res_line == 4'(l);
        ev_forced[l]     <= residual_here[l] && forced;
      end
      ev_burst    <= rise;
      ev_rollback <= mark;
      hist_valid  <= res_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_line <= '0;
      hist_bin  <= '0;
    end else begin
      hist_line <= res_line;
      hist_bin  <= res_bin;
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      line_state[6*l +: 6] = {checkpoints[l], live[l], rollback[l], frozen[l]};
    end
  end

endmodule
