// ------------------------------------------------------------------------------
// ec_model.sv
// Reference model of galah_ec at its ports
// ------------------------------------------------------------------------------

package ec_model_pkg;

  // ------------------------------------------------------------------------------
  // Sizes and codes
  // ------------------------------------------------------------------------------

  localparam int LINES          = 16;
  localparam int TAPS           = 128;
  localparam int GROUPS         = 16;
  localparam int LANES          = 8;
  localparam int SLOTS          = 4;
  localparam int HISTORY        = 256;
  localparam int STAT_WORDS     = 512;
  localparam int SWEEP_MIN      = 1026;
  localparam int SWEEP_MAX      = 1030;
  localparam int ARM_DELAY      = 300;

  localparam int READ_EDGE      = 8;
  localparam int WRITE_EDGE     = 11;
  localparam int PASS_END       = 26;
  localparam int STORE_EDGE     = 40;
  localparam int COUNT_EDGE     = 8;
  localparam int HOLD_EDGE      = 8;

  // Tolerances for what the ports cannot show: statistics lag, the fabric's view
  // of core availability and the earliest estimate store.
  localparam int STAT_LAG       = 600;
  localparam int SYNC_MARGIN    = 12;
  localparam int START_ACCESS   = 10;
  localparam int STORE_EARLY    = 20;
  localparam int STORE_LATE     = 41;
  localparam int USE_TAIL       = 4;
  localparam int PT_CLEAR       = 4;

  localparam bit [31:0] ID_VALUE = 32'h4543_0108;

  localparam int ST_IMPULSE     = 16;
  localparam int ST_BURST       = 17;
  localparam int ST_ROLLBACK    = 18;
  localparam int ST_CHECKPOINT  = 19;
  localparam int ST_ALIGN       = 20;
  localparam int ST_OVERRUN     = 21;
  localparam int ST_FORCED      = 22;

  localparam int KIND_NORMAL     = 0;
  localparam int KIND_CHECKPOINT = 1;
  localparam int KIND_FROZEN     = 2;
  localparam int KIND_RESTORE    = 3;

  localparam bit [11:0] A_ID         = 12'h800;
  localparam bit [11:0] A_CKPT       = 12'h804;
  localparam bit [11:0] A_THR_RATIO  = 12'h808;
  localparam bit [11:0] A_THR_FLOOR  = 12'h80C;
  localparam bit [11:0] A_HOLDOFF    = 12'h810;
  localparam bit [11:0] A_WARMUP     = 12'h814;
  localparam bit [11:0] A_MAX_FREEZE = 12'h818;
  localparam bit [11:0] A_FROZEN     = 12'h81C;
  localparam bit [11:0] A_STEP       = 12'h840;
  localparam bit [11:0] A_SCALE      = 12'h880;
  localparam bit [11:0] A_ALIGN      = 12'h8C0;
  localparam bit [11:0] A_LINE_STATE = 12'h900;

  // ------------------------------------------------------------------------------
  // Port values at one core edge
  // ------------------------------------------------------------------------------

  typedef struct packed {
    logic        rst_n;
    logic [73:0] pt_in;
    logic [15:0] rx_data;
    logic [3:0]  rx_line;
    logic        rx_valid;
    logic [4:0]  ref_data;
    logic [3:0]  ref_line;
    logic        ref_valid;
    logic [15:0] burst_flag;
  } core_in_t;

  typedef struct packed {
    logic        rx_ready;
    logic [15:0] res_data;
    logic [3:0]  res_line;
    logic        res_impulse;
    logic        res_valid;
    logic [73:0] pt_out;
  } core_out_t;

  typedef struct {
    longint accept;
    int     line;
    int     y;
    int     e;
    bit     numbered;
    int     number;
    bit     align_error;
    bit     impulse;
  } residual_t;

  typedef struct {
    longint decision;
    int     x;
  } waiting_t;

  typedef struct {
    longint at;
    int     word;
  } increment_t;

  typedef struct {
    bit [11:0] addr;
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint    first;
    longint    last;
    bit        open;
  } reg_change_t;

  // ------------------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------------------

  function automatic longint saturate(longint v, int bits);
    longint top;
    longint bottom;
    top    = (longint'(1) <<< (bits - 1)) - 1;
    bottom = -(longint'(1) <<< (bits - 1));
    if (v > top)
      return top;
    if (v < bottom)
      return bottom;
    return v;
  endfunction

  function automatic int bitlen(longint v);
    int n;
    n = 0;
    while (v != 0) begin
      n++;
      v = v >> 1;
    end
    return n;
  endfunction

  function automatic int sign_of(int x);
    if (x > 0)
      return 1;
    if (x < 0)
      return -1;
    return 0;
  endfunction

  function automatic int reference_value(logic [4:0] code);
    int magnitude;
    magnitude = int'(code[3:0]);
    return code[4] ? -magnitude : magnitude;
  endfunction

  function automatic int decision_phase(int line);
    return (16 * line - 8 + 256) % 256;
  endfunction

  function automatic bit mapped(bit [11:0] addr);
    if (addr < 12'h800)
      return 1;
    if (addr <= A_FROZEN)
      return 1;
    if (addr >= A_STEP && addr <= A_LINE_STATE + 12'h3C)
      return 1;
    return 0;
  endfunction

  // ------------------------------------------------------------------------------
  // One AHB-Lite transfer, shared by the bench and the model
  // ------------------------------------------------------------------------------

  class ec_transfer;
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;

    bit        taken;
    int        after_release;
    bit        done;
    bit        lost;
    bit        error;
    bit [31:0] rdata;
    int        wait_cycles;

    bit        legal;
    bit        is_stat;
    longint    addr_edge;
    real       addr_position;
    bit        core_ready;
    bit        core_down;
    bit        saw_unavailable;
    bit        saw_available;
    bit        saw_reset;
    bit [31:0] seen[$];
    bit        range_set;
    longint    low;
    longint    high;

    // a single-word NONSEQ read of address 0 until the bench sets it
    function new();
      select          = 1'b1;
      trans           = 2'b10;
      write           = 1'b0;
      addr            = '0;
      size            = 3'd2;
      wdata           = '0;
      taken           = 0;
      after_release   = 0;
      done            = 0;
      lost            = 0;
      error           = 0;
      rdata           = '0;
      wait_cycles     = 0;
      legal           = 0;
      is_stat         = 0;
      addr_edge       = 0;
      addr_position   = 0.0;
      core_ready      = 0;
      core_down       = 0;
      saw_unavailable = 0;
      saw_available   = 0;
      saw_reset       = 0;
      seen.delete();
      range_set       = 0;
      low             = 0;
      high            = 0;
    endfunction
  endclass

  // ------------------------------------------------------------------------------
  // Model
  // ------------------------------------------------------------------------------

  class ec_model;

    // run bookkeeping
    longint now;
    int     errors;
    int     error_limit;
    bit     standalone;
    bit     trace;

    bit     reset_seen;
    bit     in_reset;
    longint release_edge;
    longint start_edge;
    bit     available;
    bit     start_late_reported;

    // registers
    bit [15:0] ckpt_interval;
    bit [7:0]  thr_ratio;
    bit [31:0] thr_floor;
    bit [7:0]  holdoff;
    bit [7:0]  warmup;
    bit [15:0] max_freeze;
    bit        hold;
    bit [15:0] step[LINES];
    bit [7:0]  scale[LINES];
    bit [2:0]  align[LINES];
    bit [31:0] uncertain[bit [11:0]];
    reg_change_t changes[$];

    // coefficient banks
    int coef[LINES][SLOTS][TAPS];

    // reference samples
    waiting_t waiting[LINES][$];
    bit       first_seen[LINES];
    longint   first_edge[LINES];
    longint   passes[LINES];
    int       history[LINES][HISTORY];

    // pass in flight
    bit     pass_active[LINES];
    longint pass_decision[LINES];
    int     pass_kind[LINES];
    int     pass_read_slot[LINES];
    int     pass_write_slot[LINES];
    longint pass_index[LINES];
    bit     pass_adapts[LINES];
    longint pass_delta[LINES];
    bit     pass_held[LINES];
    bit     pass_blocked[LINES];
    bit     pass_event[LINES];
    bit     pass_late_mark[LINES];
    bit     pass_cleared[LINES];
    int     pass_coef[LINES][TAPS];

    // estimates
    bit     store_pending[LINES];
    longint store_decision[LINES];
    longint store_at[LINES];
    int     store_number[LINES];
    int     store_value[LINES];
    longint last_store[LINES];
    bit     held_valid[LINES][2];
    int     held_number[LINES][2];
    int     held_value[LINES][2];
    bit     before_valid[LINES][2];
    int     before_number[LINES][2];
    int     before_value[LINES][2];

    // received samples and residuals
    int        received[LINES];
    residual_t pipe[$];
    residual_t kept[LINES][2];
    bit        kept_valid[LINES][2];

    // guard
    bit        frozen[LINES];
    bit        rollback[LINES];
    int        live[LINES];
    int        valid_ckpt[LINES];
    longint    power[LINES];
    int        warm[LINES];
    int        quiet[LINES];
    int        length[LINES];
    int        interval[LINES];
    bit [15:0] flag_1;
    bit [15:0] flag_2;

    // statistics
    longint     stat_low[STAT_WORDS];
    longint     stat_high[STAT_WORDS];
    increment_t increments[$];

    // pass-through
    logic [73:0] pt_1;
    logic [73:0] pt_2;

    // AHB-Lite transfers waiting for a response
    ec_transfer pending[$];

    // expected outputs at the current edge
    bit        exp_rx_ready;
    bit        exp_res_valid;
    bit [15:0] exp_res_data;
    bit [3:0]  exp_res_line;
    bit        exp_res_impulse;

    // counters for the bench
    int adapting_passes;
    int saturated_estimates;
    int saturated_residuals;
    int line_adapting[LINES];
    int line_held[LINES];
    int passes_total;
    int checkpoint_passes;
    int alignment_errors;
    int impulses;
    int held_terms;

    function new();
      now                 = -1;
      errors              = 0;
      error_limit         = 40;
      standalone          = 0;
      trace               = 0;
      reset_seen          = 0;
      in_reset            = 0;
      release_edge        = -1;
      start_edge          = -1;
      start_late_reported = 0;
      pending.delete();
      exp_rx_ready        = 0;
      exp_res_valid       = 0;
      exp_res_data        = '0;
      exp_res_line        = '0;
      exp_res_impulse     = 0;
      adapting_passes     = 0;
      saturated_estimates = 0;
      saturated_residuals = 0;
      passes_total        = 0;
      checkpoint_passes   = 0;
      alignment_errors    = 0;
      impulses            = 0;
      held_terms          = 0;
      for (int l = 0; l < LINES; l++) begin
        line_adapting[l] = 0;
        line_held[l]     = 0;
      end
      clear_core();
    endfunction

    // ------------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("MISMATCH edge %0d: %s", now, message);
    endfunction

    function void ambiguous(string message);
      errors++;
      if (errors <= error_limit)
        $display("STIMULUS edge %0d: outcome not fixed by the specification: %s", now, message);
    endfunction

    // ------------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------------

    function void clear_core();
      available     = 0;
      start_edge    = -1;
      ckpt_interval = 16'd0;
      thr_ratio     = 8'd16;
      thr_floor     = 32'h0001_0000;
      holdoff       = 8'd8;
      warmup        = 8'd16;
      max_freeze    = 16'd1024;
      hold          = 0;
      uncertain.delete();
      changes.delete();
      for (int l = 0; l < LINES; l++) begin
        step[l]  = 16'd0;
        scale[l] = 8'd16;
        align[l] = 3'd0;
        for (int s = 0; s < SLOTS; s++)
          for (int t = 0; t < TAPS; t++)
            coef[l][s][t] = 0;
        waiting[l].delete();
        first_seen[l]     = 0;
        first_edge[l]     = 0;
        passes[l]         = 0;
        for (int h = 0; h < HISTORY; h++)
          history[l][h] = 0;
        pass_active[l]     = 0;
        pass_decision[l]   = -1;
        pass_kind[l]       = KIND_NORMAL;
        pass_read_slot[l]  = 0;
        pass_write_slot[l] = -1;
        pass_index[l]      = 0;
        pass_adapts[l]     = 0;
        pass_delta[l]      = 0;
        pass_held[l]       = 0;
        pass_blocked[l]    = 0;
        pass_event[l]      = 0;
        pass_late_mark[l]  = 0;
        pass_cleared[l]    = 0;
        for (int t = 0; t < TAPS; t++)
          pass_coef[l][t] = 0;
        store_pending[l]   = 0;
        store_decision[l]  = -1;
        store_at[l]        = -1;
        store_number[l]    = 0;
        store_value[l]     = 0;
        last_store[l]      = -1000;
        for (int k = 0; k < 2; k++) begin
          held_valid[l][k]    = 0;
          held_number[l][k]   = 0;
          held_value[l][k]    = 0;
          before_valid[l][k]  = 0;
          before_number[l][k] = 0;
          before_value[l][k]  = 0;
          kept[l][k]          = '{0, 0, 0, 0, 0, 0, 0, 0};
          kept_valid[l][k]    = 0;
        end
        received[l]   = 0;
        frozen[l]     = 0;
        rollback[l]   = 0;
        live[l]       = 0;
        valid_ckpt[l] = 0;
        power[l]      = 0;
        warm[l]       = 0;
        quiet[l]      = 0;
        length[l]     = 0;
        interval[l]   = 0;
      end
      pipe.delete();
      flag_1 = '0;
      flag_2 = '0;
      for (int w = 0; w < STAT_WORDS; w++) begin
        stat_low[w]  = 0;
        stat_high[w] = 0;
      end
      increments.delete();
      pt_1 = '0;
      pt_2 = '0;
    endfunction

    // ------------------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------------------

    function longint next_decision(int line, longint from);
      longint phase;
      longint ahead;
      phase = (from - start_edge) % 256;
      ahead = (decision_phase(line) - phase + 256) % 256;
      return from + ahead;
    endfunction

    function bit is_decision(int line);
      return available && ((now - start_edge) % 256 == longint'(decision_phase(line)));
    endfunction

    function int phase_now();
      if (start_edge < 0)
        return -1;
      return int'((now - start_edge) % 256);
    endfunction

    function int history_at(int line, longint index);
      if (index < 0)
        return 0;
      return history[line][int'(index % HISTORY)];
    endfunction

    // ------------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------------

    function bit [5:0] line_state(int line);
      return {2'(valid_ckpt[line]), 2'(live[line]), rollback[line], frozen[line]};
    endfunction

    function bit [31:0] reg_value(bit [11:0] addr);
      int line;
      line = int'(addr[5:2]);
      case (addr)
        A_ID:         return ID_VALUE;
        A_CKPT:       return {16'd0, ckpt_interval};
        A_THR_RATIO:  return {24'd0, thr_ratio};
        A_THR_FLOOR:  return thr_floor;
        A_HOLDOFF:    return {24'd0, holdoff};
        A_WARMUP:     return {24'd0, warmup};
        A_MAX_FREEZE: return {16'd0, max_freeze};
        A_FROZEN: begin
          bit [15:0] bits;
          for (int l = 0; l < LINES; l++)
            bits[l] = frozen[l];
          return {15'd0, hold, bits};
        end
        default: ;
      endcase
      if (addr >= A_STEP && addr < A_SCALE)
        return {16'd0, step[line]};
      if (addr >= A_SCALE && addr < A_ALIGN)
        return {24'd0, scale[line]};
      if (addr >= A_ALIGN && addr < A_LINE_STATE)
        return {29'd0, align[line]};
      if (addr >= A_LINE_STATE && addr <= A_LINE_STATE + 12'h3C)
        return {26'd0, line_state(line)};
      return 32'd0;
    endfunction

    function bit read_only(bit [11:0] addr);
      return addr == A_ID || addr >= A_LINE_STATE;
    endfunction

    // Writable bits as they stand, without the line bits of FROZEN
    function bit [31:0] stored_value(bit [11:0] addr);
      return reg_value(addr) & write_mask(addr);
    endfunction

    // Read value with the writable bits replaced
    function bit [31:0] value_with(bit [11:0] addr, bit [31:0] data);
      return (reg_value(addr) & ~write_mask(addr)) | (data & write_mask(addr));
    endfunction

    function void reg_store(bit [11:0] addr, bit [31:0] data);
      int line;
      line = int'(addr[5:2]);
      case (addr)
        A_CKPT: begin
          ckpt_interval = data[15:0];
          for (int l = 0; l < LINES; l++) begin
            valid_ckpt[l] = 0;
            interval[l]   = 0;
            if (pass_active[l])
              pass_cleared[l] = 1;
          end
        end
        A_THR_RATIO:  thr_ratio  = data[7:0];
        A_THR_FLOOR:  thr_floor  = data;
        A_HOLDOFF:    holdoff    = data[7:0];
        A_WARMUP:     warmup     = data[7:0];
        A_MAX_FREEZE: max_freeze = data[15:0];
        A_FROZEN:     hold       = data[16];
        default: ;
      endcase
      if (addr >= A_STEP && addr < A_SCALE)
        step[line] = data[15:0];
      if (addr >= A_SCALE && addr < A_ALIGN)
        scale[line] = data[7:0];
      if (addr >= A_ALIGN && addr < A_LINE_STATE)
        align[line] = data[2:0];
    endfunction

    // A register value is used while a write to it may or may not have been
    // performed: the specification leaves the outcome open, so the stimulus is at fault.
    function void use_reg(bit [11:0] addr, string what);
      foreach (changes[i]) begin
        if (changes[i].addr == addr && changes[i].old_value != changes[i].new_value &&
            now >= changes[i].first && (changes[i].open || now <= changes[i].last + USE_TAIL))
          ambiguous($sformatf("%s uses register 0x%03h while a write to it is in flight", what, addr));
      end
      if (uncertain.exists(addr) && uncertain[addr] != stored_value(addr))
        ambiguous($sformatf("%s uses register 0x%03h after a write cut by a fabric reset", what, addr));
    endfunction

    // A write of CKPT_INTERVAL clears V and the interval counts at an edge that
    // the ports do not show.
    function void use_ckpt_state(string what);
      foreach (changes[i]) begin
        if (changes[i].addr == A_CKPT && now >= changes[i].first &&
            (changes[i].open || now <= changes[i].last + USE_TAIL))
          ambiguous($sformatf("%s meets a write of CKPT_INTERVAL in flight", what));
      end
      use_ckpt_cut(what);
    endfunction

    function void use_ckpt_cut(string what);
      if (uncertain.exists(A_CKPT))
        ambiguous($sformatf("%s after a write of CKPT_INTERVAL cut by a fabric reset", what));
    endfunction

    // ------------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------------

    function void count(int line, int index);
      int word;
      word = line * 32 + index;
      stat_low[word]++;
      stat_high[word]++;
      increments.push_back('{now, word});
    endfunction

    function longint increments_since(int word, longint after);
      longint n;
      n = 0;
      foreach (increments[i])
        if (increments[i].word == word && increments[i].at > after)
          n++;
      return n;
    endfunction

    function longint stat_expected(int line, int index);
      return stat_high[line * 32 + index];
    endfunction

    // ------------------------------------------------------------------------------
    // Reference samples and passes
    // ------------------------------------------------------------------------------

    function void take_reference(int line, int x);
      longint target;
      bit     replaced;
      target = next_decision(line, now + 2);
      if (!first_seen[line]) begin
        first_seen[line] = 1;
        first_edge[line] = now;
      end
      replaced = 0;
      foreach (waiting[line][i]) begin
        if (waiting[line][i].decision == target) begin
          waiting[line][i].x = x;
          replaced = 1;
        end
      end
      if (replaced)
        count(line, ST_OVERRUN);
      else
        waiting[line].push_back('{target, x});
    endfunction

    function bit residual_adapts(residual_t r, int number);
      return r.numbered && !r.align_error && !r.impulse && r.number == number &&
             r.accept <= now - COUNT_EDGE;
    endfunction

    function void decide(int line);
      int     found;
      int     x;
      longint index;
      int     number;
      int     kind;
      int     read_slot;
      int     write_slot;
      bit     adapts;
      int     e;
      longint delta;
      int     need;

      found = -1;
      foreach (waiting[line][i])
        if (waiting[line][i].decision == now)
          found = i;
      if (found < 0)
        return;
      x = waiting[line][found].x;
      waiting[line].delete(found);

      index = passes[line];
      passes[line]++;
      history[line][int'(index % HISTORY)] = x;
      number = int'(index % 256);
      need   = (number + 254) % 256;

      // kept residual of the pass's parity
      adapts = 0;
      e      = 0;
      if (kept_valid[line][number % 2]) begin
        adapts = residual_adapts(kept[line][number % 2], need);
        e      = kept[line][number % 2].e;
      end

      delta = 0;
      if (frozen[line]) begin
        kind       = KIND_FROZEN;
        read_slot  = rollback[line] ? (live[line] + 3) % 4 : live[line];
        write_slot = -1;
        adapts     = 0;
      end else if (rollback[line]) begin
        kind       = KIND_RESTORE;
        read_slot  = (live[line] + 3) % 4;
        write_slot = live[line];
        adapts     = 0;
      end else begin
        read_slot = live[line];
        kind      = KIND_NORMAL;
        if (adapts) begin
          use_reg(A_STEP + 12'(4 * line), "decision point");
          use_reg(A_CKPT, "decision point");
          use_ckpt_state($sformatf("adapting pass of line %0d", line));
          interval[line]++;
          if (ckpt_interval != 0 && interval[line] >= int'(ckpt_interval)) begin
            kind           = KIND_CHECKPOINT;
            interval[line] = 0;
          end
          delta = (longint'(step[line]) * longint'(e)) >>> 8;
        end
        write_slot = (kind == KIND_CHECKPOINT) ? (live[line] + 1) % 4 : live[line];
      end

      pass_active[line]     = 1;
      pass_decision[line]   = now;
      pass_kind[line]       = kind;
      pass_read_slot[line]  = read_slot;
      pass_write_slot[line] = write_slot;
      pass_index[line]      = index;
      pass_adapts[line]     = adapts;
      pass_delta[line]      = delta;
      pass_held[line]       = hold;
      pass_blocked[line]    = 0;
      pass_event[line]      = 0;
      pass_late_mark[line]  = 0;
      pass_cleared[line]    = 0;
      passes_total++;
      if (adapts) begin
        adapting_passes++;
        line_adapting[line]++;
      end
      if (kind == KIND_CHECKPOINT)
        checkpoint_passes++;

      store_pending[line]  = 1;
      store_decision[line] = now;
      store_at[line]       = now + STORE_EDGE;
      store_number[line]   = number;
      store_value[line]    = filter_pass(line, hold ? 0 : delta);

      if (trace)
        $display("TRACE edge %0d line %0d pass m=%0d kind=%0d adapt=%0d delta=%0d hold=%0d R=%0d W=%0d est=%0d",
                 now, line, number, kind, adapts, delta, hold, read_slot, write_slot, store_value[line]);
    endfunction

    // Updated coefficients and estimate of the pass in flight
    function int filter_pass(int line, longint term);
      longint acc;
      acc = 0;
      for (int t = 0; t < TAPS; t++) begin
        longint c;
        int     s;
        c = longint'(coef[line][pass_read_slot[line]][t]);
        s = sign_of(history_at(line, pass_index[line] - 2 - t));
        if (pass_adapts[line] && s > 0)
          c = saturate(c + term, 32);
        else if (pass_adapts[line] && s < 0)
          c = saturate(c - term, 32);
        pass_coef[line][t] = int'(c);
        acc += c * longint'(history_at(line, pass_index[line] - t));
      end
      return int'(saturate(acc >>> 16, 20));
    endfunction

    // The update term takes HOLD as sampled at D + 8. The pass was filtered at
    // D with HOLD as it stood then, and is filtered again if it has changed.
    function void sample_hold(int line);
      if (!pass_adapts[line])
        return;
      use_reg(A_FROZEN, $sformatf("update term of line %0d", line));
      if (hold != pass_held[line]) begin
        pass_held[line]   = hold;
        store_value[line] = filter_pass(line, hold ? 0 : pass_delta[line]);
        if (trace)
          $display("TRACE edge %0d line %0d hold=%0d est=%0d", now, line, hold, store_value[line]);
      end
      // held terms that would have moved the estimate, by line
      if (hold && pass_delta[line] != 0) begin
        held_terms++;
        if (filter_pass(line, pass_delta[line]) != store_value[line])
          line_held[line]++;
        void'(filter_pass(line, 0));
      end
    endfunction

    function void pass_edge(int line);
      longint j;
      if (!pass_active[line])
        return;
      if (now == pass_decision[line] + HOLD_EDGE)
        sample_hold(line);
      j = now - (pass_decision[line] + WRITE_EDGE);
      if (pass_write_slot[line] >= 0 && j >= 0 && j < GROUPS) begin
        if (flag_2[line])
          pass_blocked[line] = 1;
        else
          for (int k = 0; k < LANES; k++)
            coef[line][pass_write_slot[line]][int'(j) * LANES + k] = pass_coef[line][int'(j) * LANES + k];
      end
    endfunction

    // The end falls at edge D + PASS_END + 1 but is applied in the call of the
    // next edge, after the residual that the guard took at D + PASS_END + 1, so
    // that every event of the end's edge sees the state before it.
    function void pass_end_of(int line);
      bit clean;
      if (!pass_active[line] || now != pass_decision[line] + PASS_END + 2)
        return;
      clean = !pass_blocked[line] && !pass_event[line];
      if (pass_kind[line] == KIND_CHECKPOINT) begin
        // A write that the ports have not answered yet leaves V at 0 whether it
        // meets the end or follows it, so only a write cut by a fabric reset,
        // which may never be performed, leaves the end open.
        use_ckpt_cut($sformatf("end of checkpoint pass of line %0d", line));
        if (clean) begin
          live[line] = (live[line] + 1) % 4;
          if (!pass_cleared[line])
            valid_ckpt[line] = (valid_ckpt[line] < 3) ? valid_ckpt[line] + 1 : 3;
          count(line, ST_CHECKPOINT);
        end else if (valid_ckpt[line] > 2)
          valid_ckpt[line] = 2;
      end
      if (pass_kind[line] == KIND_RESTORE && clean && !pass_late_mark[line])
        rollback[line] = 0;
      pass_active[line] = 0;
    endfunction

    function void store_edge_of(int line);
      if (!store_pending[line] || store_at[line] != now)
        return;
      for (int k = 0; k < 2; k++) begin
        before_valid[line][k]  = held_valid[line][k];
        before_number[line][k] = held_number[line][k];
        before_value[line][k]  = held_value[line][k];
      end
      held_valid[line][1]  = held_valid[line][0];
      held_number[line][1] = held_number[line][0];
      held_value[line][1]  = held_value[line][0];
      held_valid[line][0]  = 1;
      held_number[line][0] = store_number[line];
      held_value[line][0]  = store_value[line];
      if (store_value[line] == 524287 || store_value[line] == -524288)
        saturated_estimates++;
      store_pending[line]  = 0;
      last_store[line]     = now;
    endfunction

    // ------------------------------------------------------------------------------
    // Events and guard
    // ------------------------------------------------------------------------------

    function void line_event(int line, longint at);
      if (pass_active[line] && at >= pass_decision[line] && at <= pass_decision[line] + PASS_END)
        pass_event[line] = 1;
      if (!frozen[line]) begin
        if (valid_ckpt[line] >= 1 || rollback[line])
          use_ckpt_state($sformatf("event of line %0d", line));
        if (valid_ckpt[line] >= 1) begin
          // a mark at the end's edge outlives a restore pass that ends there
          if (pass_active[line] && at == pass_decision[line] + PASS_END + 1)
            pass_late_mark[line] = 1;
          rollback[line] = 1;
          count(line, ST_ROLLBACK);
        end
        length[line] = 0;
      end
      frozen[line] = 1;
    endfunction

    function void guard(ref residual_t r, input bit flag);
      longint sq;
      longint limit;
      int     line;
      line = r.line;
      r.impulse = 0;
      if (r.align_error)
        return;
      use_reg(A_THR_RATIO, "residual");
      use_reg(A_THR_FLOOR, "residual");
      use_reg(A_HOLDOFF, "residual");
      use_reg(A_WARMUP, "residual");
      use_reg(A_MAX_FREEZE, "residual");
      sq    = longint'(r.e) * longint'(r.e);
      limit = power[line] * longint'(thr_ratio);
      if (limit > 64'hFFFF_FFFF)
        limit = 64'hFFFF_FFFF;
      r.impulse = (warm[line] >= int'(warmup)) && (sq > longint'(thr_floor)) && (sq > limit);
      if (r.impulse) begin
        impulses++;
        count(line, ST_IMPULSE);
        line_event(line, now - 1);
        quiet[line] = 0;
      end else begin
        power[line] = power[line] + ((sq - power[line]) >>> 4);
        if (quiet[line] < 255)
          quiet[line]++;
      end
      if (warm[line] < 255)
        warm[line]++;
      if (frozen[line]) begin
        if (length[line] < 65535)
          length[line]++;
        if (max_freeze != 0 && length[line] >= int'(max_freeze) && !flag) begin
          frozen[line] = 0;
          power[line]  = sq;
          warm[line]   = 0;
          count(line, ST_FORCED);
        end else if (!flag && quiet[line] >= int'(holdoff))
          frozen[line] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------------
    // Received samples
    // ------------------------------------------------------------------------------

    function void pair(int line, bit numbered, int n, bit use_before, bit use_after,
                       output bit found, output int est);
      bit v[2];
      int num[2];
      int val[2];
      for (int k = 0; k < 2; k++) begin
        v[k]   = use_before ? before_valid[line][k]  : held_valid[line][k];
        num[k] = use_before ? before_number[line][k] : held_number[line][k];
        val[k] = use_before ? before_value[line][k]  : held_value[line][k];
      end
      if (use_after) begin
        v[1]   = v[0];
        num[1] = num[0];
        val[1] = val[0];
        v[0]   = 1;
        num[0] = store_number[line];
        val[0] = store_value[line];
      end
      found = 0;
      est   = v[0] ? val[0] : 0;
      if (!numbered)
        return;
      for (int k = 0; k < 2; k++)
        if (v[k] && num[k] == n) begin
          found = 1;
          est   = val[k];
          return;
        end
    endfunction

    function void accept_received(int line, int y);
      residual_t r;
      bit        found;
      int        est;
      bit        alt_found;
      int        alt_est;
      bit        check_alt;
      longint    product;
      int        q;

      use_reg(A_SCALE + 12'(4 * line), "received sample");
      use_reg(A_ALIGN + 12'(4 * line), "received sample");
      r.accept   = now;
      r.line     = line;
      r.y        = y;
      r.numbered = first_seen[line] && now >= first_edge[line] + ARM_DELAY;
      r.number   = 0;
      if (r.numbered) begin
        q              = received[line];
        received[line] = (received[line] + 1) % 256;
        r.number       = (q + int'($signed(align[line])) + 256) % 256;
      end
      pair(line, r.numbered, r.number, 0, 0, found, est);

      check_alt = 0;
      if (store_pending[line] && now >= store_decision[line] + STORE_EARLY) begin
        pair(line, r.numbered, r.number, 0, 1, alt_found, alt_est);
        check_alt = 1;
      end else if (!store_pending[line] && now <= last_store[line] + (STORE_LATE - STORE_EDGE)) begin
        pair(line, r.numbered, r.number, 1, 0, alt_found, alt_est);
        check_alt = 1;
      end
      if (check_alt && (alt_found != found || alt_est != est))
        ambiguous($sformatf("line %0d: received sample meets the store of an estimate", line));

      r.align_error = !found;
      if (trace)
        $display("TRACE edge %0d line %0d received y=%0d numbered=%0d n=%0d est=%0d found=%0d",
                 now, line, y, r.numbered, r.number, est, found);
      product       = (longint'(y) - longint'(est)) * longint'(scale[line]);
      r.e           = int'(saturate(product >>> 4, 16));
      if (r.e == 32767 || r.e == -32768)
        saturated_residuals++;
      r.impulse     = 0;
      pipe.push_back(r);
    endfunction

    function void finish_residual(ref residual_t r, input bit flag);
      longint magnitude;
      int     bin;
      guard(r, flag);
      magnitude = (r.e < 0) ? -longint'(r.e) : longint'(r.e);
      bin       = bitlen(magnitude);
      if (bin > 15)
        bin = 15;
      count(r.line, bin);
      if (r.align_error) begin
        alignment_errors++;
        count(r.line, ST_ALIGN);
      end
      if (!r.align_error) begin
        kept[r.line][r.number % 2]       = r;
        kept_valid[r.line][r.number % 2] = 1;
      end
    endfunction

    // A received sample accepted here would meet the store of an estimate
    function bit near_store(int line, longint at);
      if (store_pending[line] && at >= store_decision[line] + STORE_EARLY)
        return 1;
      if (!store_pending[line] && at <= last_store[line] + (STORE_LATE - STORE_EDGE))
        return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------------
    // AHB-Lite
    // ------------------------------------------------------------------------------

    function void observe(ec_transfer t);
      int     word;
      bit [31:0] value;
      if (in_reset)
        t.saw_reset = 1;
      if (!available) begin
        t.saw_unavailable = 1;
        return;
      end
      if (t.saw_reset)
        return;
      t.saw_available = 1;
      if (t.write || !t.legal)
        return;
      if (t.is_stat) begin
        word = int'(t.addr[10:2]);
        if (!t.range_set) begin
          t.low       = stat_low[word] - increments_since(word, t.addr_edge - STAT_LAG);
          t.high      = stat_high[word];
          t.range_set = 1;
        end
        if (stat_high[word] > t.high)
          t.high = stat_high[word];
        return;
      end
      value = reg_value(t.addr);
      if (!(value inside {t.seen}))
        t.seen.push_back(value);
      value = value_with(t.addr, uncertain.exists(t.addr) ? uncertain[t.addr] : 32'd0);
      if (uncertain.exists(t.addr) && !(value inside {t.seen}))
        t.seen.push_back(value);
    endfunction

    function void ahb_address(ec_transfer t);
      t.legal     = t.size == 3'd2 && t.addr[1:0] == 2'b00 && mapped(t.addr);
      t.is_stat   = t.addr < 12'h800;
      t.addr_edge = now;
      t.core_ready = available && !in_reset && t.addr_position >= real'(start_edge + START_ACCESS);
      t.core_down  = !available || in_reset;
      t.saw_unavailable = 0;
      t.saw_available   = 0;
      t.saw_reset       = 0;
      t.seen.delete();
      t.range_set = 0;
      if (t.legal && t.write && !t.is_stat && !read_only(t.addr))
        changes.push_back('{t.addr, stored_value(t.addr), t.wdata & write_mask(t.addr), now, now, 1'b1});
      observe(t);
      pending.push_back(t);
    endfunction

    function bit [31:0] write_mask(bit [11:0] addr);
      if (read_only(addr))
        return 32'd0;
      case (addr)
        A_FROZEN: return 32'h0001_0000;
        A_CKPT, A_MAX_FREEZE: return 32'h0000_FFFF;
        A_THR_RATIO, A_HOLDOFF, A_WARMUP: return 32'h0000_00FF;
        A_THR_FLOOR: return 32'hFFFF_FFFF;
        default: ;
      endcase
      if (addr >= A_STEP && addr < A_SCALE)
        return 32'h0000_FFFF;
      if (addr >= A_SCALE && addr < A_ALIGN)
        return 32'h0000_00FF;
      return 32'h0000_0007;
    endfunction

    function void close_change(ec_transfer t, bit performed);
      for (int i = changes.size() - 1; i >= 0; i--) begin
        if (changes[i].open && changes[i].addr == t.addr) begin
          changes[i].open = 0;
          changes[i].last = now;
          if (!performed)
            changes.delete(i);
          return;
        end
      end
    endfunction

    function void remove_pending(ec_transfer t);
      foreach (pending[i])
        if (pending[i] == t) begin
          pending.delete(i);
          return;
        end
    endfunction

    function void ahb_response(ec_transfer t);
      bit must_okay;
      bit must_error;
      int word;
      string what;
      remove_pending(t);
      what = $sformatf("AHB %s 0x%03h size %0d", t.write ? "write" : "read", t.addr, t.size);
      if (!t.legal) begin
        if (!t.error)
          fail($sformatf("%s answered OKAY, ERROR required", what));
        return;
      end
      must_okay  = t.core_ready && !t.saw_reset;
      must_error = t.core_down;
      if (must_okay && t.error)
        fail($sformatf("%s answered ERROR, address phase at edge %0.1f, at least S + %0d (S = %0d)",
                       what, t.addr_position, START_ACCESS, start_edge));
      if (must_error && !t.error)
        fail($sformatf("%s answered OKAY, address phase in reset or the sweep", what));
      if (t.write && !t.is_stat)
        close_change(t, !t.error && !t.saw_reset && available);
      if (t.error)
        return;
      if (t.write) begin
        if (t.saw_reset || !available)
          return;
        if (t.is_stat) begin
          word = int'(t.addr[10:2]);
          stat_low[word]  = longint'(t.wdata);
          stat_high[word] = longint'(t.wdata) + increments_since(word, t.addr_edge - STAT_LAG);
        end else begin
          reg_store(t.addr, t.wdata);
          if (uncertain.exists(t.addr))
            uncertain.delete(t.addr);
        end
        return;
      end
      if (t.is_stat) begin
        longint got;
        longint span;
        word = int'(t.addr[10:2]);
        got  = (longint'(t.rdata) - t.low) & 64'hFFFF_FFFF;
        span = t.high - t.low;
        if (!t.range_set)
          fail($sformatf("%s answered OKAY but was never visible to an available core", what));
        else if (got > span)
          fail($sformatf("%s returned 0x%08h, expected 0x%08h to 0x%08h", what, t.rdata,
                         32'(t.low), 32'(t.high)));
        else if (stat_low[word] != stat_high[word] && increments_since(word, t.addr_edge - STAT_LAG) == 0) begin
          stat_low[word]  = longint'(t.rdata);
          stat_high[word] = longint'(t.rdata);
        end
        return;
      end
      if (!(t.rdata inside {t.seen})) begin
        string list;
        list = "";
        foreach (t.seen[i])
          list = {list, $sformatf(" 0x%08h", t.seen[i])};
        fail($sformatf("%s returned 0x%08h, expected one of%s", what, t.rdata, list));
      end else if (uncertain.exists(t.addr) && !t.saw_reset) begin
        if ((t.rdata & write_mask(t.addr)) == uncertain[t.addr])
          reg_store(t.addr, t.rdata);
        uncertain.delete(t.addr);
      end
    endfunction

    // The fabric reset cut the response: the core may or may not have performed
    // the access, depending on whether the request had left the fabric side.
    function void ahb_lost(ec_transfer t);
      int word;
      remove_pending(t);
      if (!t.legal || !t.write || t.saw_reset || !available)
        return;
      if (t.is_stat) begin
        word = int'(t.addr[10:2]);
        if (longint'(t.wdata) < stat_low[word])
          stat_low[word] = longint'(t.wdata);
        if (longint'(t.wdata) + increments_since(word, t.addr_edge - STAT_LAG) > stat_high[word])
          stat_high[word] = longint'(t.wdata) + increments_since(word, t.addr_edge - STAT_LAG);
        return;
      end
      close_change(t, 1);
      if (!read_only(t.addr) && (t.wdata & write_mask(t.addr)) != stored_value(t.addr))
        uncertain[t.addr] = t.wdata & write_mask(t.addr);
    endfunction

    // ------------------------------------------------------------------------------
    // One core edge
    // ------------------------------------------------------------------------------

    function void core_edge(core_in_t in, core_out_t out);
      residual_t r;
      bit        have_output;

      now++;
      exp_res_valid   = 0;
      exp_res_impulse = 0;
      exp_res_data    = '0;
      exp_res_line    = '0;
      exp_rx_ready    = 0;

      // reset
      if (!in.rst_n) begin
        in_reset   = 1;
        reset_seen = 1;
        clear_core();
        foreach (pending[i])
          observe(pending[i]);
        if (!standalone)
          check_reset_outputs(out);
        return;
      end
      if (!reset_seen)
        return;
      if (in_reset) begin
        in_reset     = 0;
        release_edge = now;
        start_late_reported = 0;
      end

      // start of the frame
      if (!available) begin
        if (standalone ? (now - release_edge >= SWEEP_MIN + 1) : out.rx_ready) begin
          if (!standalone && now - release_edge < SWEEP_MIN)
            fail($sformatf("rx_ready rose %0d edges after release, at least %0d required",
                           now - release_edge, SWEEP_MIN));
          start_edge = now;
          available  = 1;
        end else if (now - release_edge > SWEEP_MAX && !start_late_reported) begin
          fail($sformatf("rx_ready still low %0d edges after release", now - release_edge));
          start_late_reported = 1;
        end
      end
      // residual leaving at this edge
      have_output = 0;
      if (pipe.size() > 0 && pipe[0].accept == now - 4) begin
        r = pipe.pop_front();

        // The guard takes the residual at the previous edge, at which the block
        // registers its outputs, so it sees the flag and the burst events of
        // that edge and none of this one. flag_1 still holds that sample here.
        finish_residual(r, flag_1[r.line]);
        have_output     = 1;
        exp_res_valid   = 1;
        exp_res_line    = 4'(r.line);
        exp_res_data    = 16'(r.e);
        exp_res_impulse = r.align_error || r.impulse;
      end

      // decision points see the state before this edge, the residual of the
      // edge before included
      for (int l = 0; l < LINES; l++)
        if (is_decision(l))
          decide(l);

      // pass ends of the edge before, after its residual
      for (int l = 0; l < LINES; l++)
        pass_end_of(l);

      // burst events of this edge, after the residual of the edge before
      if (available)
        for (int l = 0; l < LINES; l++)
          if (in.burst_flag[l] && (!flag_1[l] || now == start_edge)) begin
            count(l, ST_BURST);
            line_event(l, now);
          end

      // coefficient writes
      for (int l = 0; l < LINES; l++)
        pass_edge(l);

      // estimate stores
      for (int l = 0; l < LINES; l++)
        store_edge_of(l);

      // reference sample
      if (available && in.ref_valid)
        take_reference(int'(in.ref_line), reference_value(in.ref_data));

      // received sample
      exp_rx_ready = available;
      if (available && in.rx_valid && (standalone || out.rx_ready))
        accept_received(int'(in.rx_line), int'($signed(in.rx_data)));

      // outputs at this edge
      if (!standalone)
        check_outputs(out);

      // pass-through and flag history
      pt_2   = pt_1;
      pt_1   = in.pt_in;
      flag_2 = flag_1;
      flag_1 = in.burst_flag;

      // open AHB transfers
      foreach (pending[i])
        observe(pending[i]);

      // age out bookkeeping
      while (increments.size() > 0 && increments[0].at < now - 8 * STAT_LAG)
        void'(increments.pop_front());
      for (int i = changes.size() - 1; i >= 0; i--)
        if (!changes[i].open && now > changes[i].last + USE_TAIL)
          changes.delete(i);
    endfunction

    // ------------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------------

    function void check_reset_outputs(core_out_t out);
      if (out.rx_ready !== 1'b0)
        fail("rx_ready not low in reset");
      if (out.res_valid !== 1'b0)
        fail("res_valid not low in reset");
      if (out.res_impulse !== 1'b0)
        fail("res_impulse not low in reset");
      if (out.pt_out !== 74'd0)
        fail("pt_out not cleared in reset");
    endfunction

    function void check_outputs(core_out_t out);
      if (!available && out.res_impulse !== 1'b0)
        fail("res_impulse high during the sweep");
      if (out.res_valid !== exp_res_valid)
        fail($sformatf("res_valid %b, expected %b", out.res_valid, exp_res_valid));
      else if (exp_res_valid) begin
        if (out.res_line !== exp_res_line || out.res_data !== exp_res_data || out.res_impulse !== exp_res_impulse)
          fail($sformatf("residual line %0d data %0d impulse %b, expected line %0d data %0d impulse %b",
                         out.res_line, $signed(out.res_data), out.res_impulse,
                         exp_res_line, $signed(exp_res_data), exp_res_impulse));
      end

      // The stages leave reset two edges after rst_n is first sampled high, through
      // the two-flop synchronizer, and pt_out shows pt_in two edges later.
      if (now - release_edge >= PT_CLEAR) begin
        if (out.pt_out !== pt_2)
          fail($sformatf("pt_out %h, expected %h", out.pt_out, pt_2));
      end else if (out.pt_out !== 74'd0)
        fail($sformatf("pt_out %h %0d edges after the reset, expected 0", out.pt_out, now - release_edge));
    endfunction

  endclass

endpackage
