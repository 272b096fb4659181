// ------------------------------------------------------------------------------
// ec_sched.sv
// Frame, sweep, pass decisions and lane control
// ------------------------------------------------------------------------------

module ec_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // sweep and status
  output logic         init_busy,
  output logic [9:0]   init_addr,
  output logic         running,
  output logic [7:0]   phase,
  input  logic         hist_room_low,
  output logic         rx_ready,

  // reference samples
  input  logic [4:0]   ref_data,
  input  logic [3:0]   ref_line,
  input  logic         ref_valid,
  output logic         ref_taken,
  output logic [3:0]   ref_taken_line,
  output logic [15:0]  ev_overrun,

  // registers
  input  logic [255:0] step,
  input  logic [15:0]  ckpt_interval,
  input  logic         hold,

  // guard state at the decision point
  output logic         notice_valid,
  output logic [3:0]   notice_line,
  output logic         notice_parity,
  input  logic         snap_frozen,
  input  logic         snap_rollback,
  input  logic [1:0]   snap_live,
  input  logic [15:0]  snap_count,
  input  logic [15:0]  snap_residual,
  input  logic [7:0]   snap_number,
  input  logic         snap_usable,

  // pass records to the guard
  output logic         rec_valid,
  output logic [3:0]   rec_line,
  output logic         rec_adapt,
  output logic         rec_checkpoint,
  output logic         end_valid,
  output logic [3:0]   end_line,
  output logic         end_checkpoint,
  output logic         end_restore,

  // pass to the reference unit
  output logic         dec_run,
  output logic [3:0]   dec_line,
  output logic [4:0]   dec_sample,

  // lane control
  output logic         bc_rd_en,
  output logic [9:0]   bc_rd_addr,
  output logic [23:0]  bc_delta,
  output logic         bc_wr_en,
  output logic [9:0]   bc_wr_addr,
  output logic         bc_wr_first,
  output logic         bc_mac_en,
  output logic         bc_mac_first,
  output logic         bc_mac_last,

  // estimate record to the sum unit
  output logic [3:0]   est_line,
  output logic [7:0]   est_number
);

  // ------------------------------------------------------------------------------
  // Sweep, ready and frame counter
  // ------------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 10'd1;
      if (init_addr == 10'd1023) begin
        init_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      rx_ready <= 1'b0;
      phase    <= '0;
    end else begin
      running  <= !init_busy;
      rx_ready <= !init_busy && !hist_room_low;
      if (running) begin
        phase <= phase + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Reference samples waiting for their decision point
  // ------------------------------------------------------------------------------

  logic [4:0]  ref_sample;
  logic [15:0] waiting;
  logic [4:0]  waiting_sample [16];
  logic [7:0]  pass_number [16];
  logic        decide;
  logic [3:0]  decide_line;
  logic [7:0]  decide_number;
  logic [7:0]  next_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_taken      <= 1'b0;
      ref_taken_line <= '0;
      ref_sample     <= '0;
    end else begin
      ref_taken      <= ref_valid && running;
      ref_taken_line <= ref_line;
      ref_sample     <= ref_data;
    end
  end

  assign decide        = running && (phase[3:0] == 4'd8);
  assign decide_line   = phase[7:4] + 4'd1;
  assign decide_number = pass_number[decide_line];
  assign next_number   = decide_number + 8'd1;

  // A sample taken at D-1 is seen here at D and waits for the next pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= '0;
      ev_overrun <= '0;
    end else begin
      for (int l = 0; l < 16; l++) begin
        if (ref_taken && ref_taken_line == 4'(l)) begin
          waiting[l]    <= 1'b1;
          ev_overrun[l] <= waiting[l] && !(decide && decide_line == 4'(l));
        end else begin
          ev_overrun[l] <= 1'b0;
          if (decide && decide_line == 4'(l)) begin
            waiting[l] <= 1'b0;
          end
        end
      end
    end
  end

  // Waiting sample and pass number of each line, each behind its own gate
  for (genvar l = 0; l < 16; l++) begin : g_line
    logic sample_load;
    logic sample_clk;
    logic number_load;
    logic number_clk;

    assign sample_load = ref_taken && (ref_taken_line == 4'(l));
    assign number_load = decide && (decide_line == 4'(l)) && waiting[l];

    ec_clock_gate sample_gate (
      .clk         (clk),
      .enable      (sample_load),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    ec_clock_gate number_gate (
      .clk         (clk),
      .enable      (number_load),
      .test_enable (scan_en),
      .gated_clk   (number_clk)
    );

    logic [4:0] line_sample;
    logic [7:0] line_number;

    always_ff @(posedge sample_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_sample <= '0;
      end else begin
        line_sample <= ref_sample;
      end
    end

    always_ff @(posedge number_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_number <= '0;
      end else begin
        line_number <= next_number;
      end
    end

    assign waiting_sample[l] = line_sample;
    assign pass_number[l]    = line_number;
  end

  // ------------------------------------------------------------------------------
  // Decision point D
  // ------------------------------------------------------------------------------

  logic [7:0]  dec_number;
  logic [15:0] dec_step;
  logic [15:0] dec_last;
  logic        dec_checkpoints;

  // The pass number of a line moves only at its own decision point, so its
  // parity is known two edges ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_valid  <= 1'b0;
      notice_line   <= '0;
      notice_parity <= 1'b0;
    end else begin
      notice_valid  <= running && (phase[3:0] == 4'd6);
      notice_line   <= decide_line;
      notice_parity <= decide_number[0];
    end
  end

  logic dec_clk;

  ec_clock_gate dec_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_run         <= 1'b0;
      dec_line        <= '0;
      dec_sample      <= '0;
      dec_number      <= '0;
      dec_step        <= '0;
      dec_last        <= '0;
      dec_checkpoints <= 1'b0;
    end else begin
      dec_run         <= waiting[decide_line];
      dec_line        <= decide_line;
      dec_sample      <= waiting_sample[decide_line];
      dec_number      <= decide_number;
      dec_step        <= step[16*decide_line +: 16];
      dec_last        <= ckpt_interval - 16'd1;
      dec_checkpoints <= (ckpt_interval != 16'd0);
    end
  end

  // Guard state crosses the die at D+2, the kept residual at D+3
  logic        state_frozen;
  logic        state_rollback;
  logic [1:0]  state_live;
  logic [15:0] state_count;
  logic [7:0]  state_number;
  logic        state_usable;
  logic        state_clk;
  logic        kept_clk;

  ec_clock_gate state_gate (
    .clk         (clk),
    .enable      (phase[3:0] == 4'd10),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  ec_clock_gate kept_gate (
    .clk         (clk),
    .enable      (phase[3:0] == 4'd11),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_frozen   <= 1'b0;
      state_rollback <= 1'b0;
      state_live     <= '0;
      state_count    <= '0;
    end else begin
      state_frozen   <= snap_frozen;
      state_rollback <= snap_rollback;
      state_live     <= snap_live;
      state_count    <= snap_count;
    end
  end

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_number   <= '0;
      state_usable   <= 1'b0;
    end else begin
      state_number   <= snap_number;
      state_usable   <= snap_usable;
    end
  end

  // ------------------------------------------------------------------------------
  // Pass kind and update term (D+4)
  // ------------------------------------------------------------------------------

  logic        kind_adapt;
  logic        kind_checkpoint;
  logic        kind_restore;
  logic        kind_writes;

  assign kind_adapt      = dec_run && !state_frozen && !state_rollback && state_usable &&
                           (state_number == dec_number - 8'd2);
  assign kind_checkpoint = kind_adapt && dec_checkpoints && (state_count == dec_last);
  assign kind_restore    = dec_run && !state_frozen && state_rollback;
  assign kind_writes     = dec_run && !state_frozen;

  logic        pass_run;
  logic [3:0]  pass_line;
  logic [7:0]  pass_number_q;
  logic [1:0]  pass_read_slot;
  logic [1:0]  pass_write_slot;
  logic        pass_adapt;
  logic        pass_checkpoint;
  logic        pass_restore;
  logic        pass_writes;
  logic [23:0] pass_delta;

  // STEP * e is formed from phase 12 to 15, one residual digit of four bits a
  // cycle, lowest first, and the top digit signed. The residual enters the low
  // half at phase 11 and the product bits shift in behind it. The result is
  // only read at phase 0, so the digit is cleared outside the four cycles and
  // the registers settle instead of holding.
  logic        digit_active;
  logic        digit_negative;
  logic [3:0]  digit;
  logic [20:0] digit_rows [4];
  logic [20:0] digit_sum;
  logic [16:0] product_high;
  logic [15:0] product_low;

  assign digit_active   = (phase[3:2] == 2'b11);
  assign digit          = digit_active ? product_low[3:0] : 4'd0;
  assign digit_negative = (phase[3:0] == 4'd15) && digit[3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      digit_rows[i] = {5'd0, digit[i] ? dec_step : 16'd0} << i;
    end
    digit_rows[3] = ({5'd0, digit[3] ? dec_step : 16'd0} << 3) ^ {21{digit_negative}};
  end

  assign digit_sum = {{4{product_high[16]}}, product_high} + digit_rows[0] + digit_rows[1] +
                     digit_rows[2] + digit_rows[3] + {20'd0, digit_negative};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else if (phase[3:0] == 4'd11) begin
      product_high <= '0;
      product_low  <= snap_residual;
    end else begin
      product_high <= digit_sum[20:4];
      product_low  <= {digit_sum[3:0], product_low[15:4]};
    end
  end

  assign pass_delta = {product_high[15:0], product_low[15:8]};

  logic pass_load;
  logic pass_clk;

  assign pass_load = (phase[3:0] == 4'd12);

  ec_clock_gate pass_gate (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run        <= 1'b0;
      pass_line       <= '0;
      pass_number_q   <= '0;
      pass_read_slot  <= '0;
      pass_write_slot <= '0;
      pass_adapt      <= 1'b0;
      pass_checkpoint <= 1'b0;
      pass_restore    <= 1'b0;
      pass_writes     <= 1'b0;
    end else begin
      pass_run        <= dec_run;
      pass_line       <= dec_line;
      pass_number_q   <= dec_number;
      pass_read_slot  <= state_rollback ? state_live - 2'd1 : state_live;
      pass_write_slot <= kind_checkpoint ? state_live + 2'd1 : state_live;
      pass_adapt      <= kind_adapt;
      pass_checkpoint <= kind_checkpoint;
      pass_restore    <= kind_restore;
      pass_writes     <= kind_writes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= pass_load && dec_run;
    end
  end

  assign rec_line       = pass_line;
  assign rec_adapt      = pass_adapt;
  assign rec_checkpoint = pass_checkpoint;

  // ------------------------------------------------------------------------------
  // Lane control, one broadcast per pipeline stage
  // ------------------------------------------------------------------------------

  // Group j of a pass is read at D+8+j. Each broadcast is loaded for j = 0 at
  // its own phase and holds the pass fields for the 16 groups.
  logic       read_pass;
  logic [1:0] read_slot;
  logic [3:0] read_line;
  logic [3:0] read_group;

  logic read_clk;

  ec_clock_gate read_gate (
    .clk         (clk),
    .enable      (phase[3:0] == 4'd14),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pass <= 1'b0;
      read_slot <= '0;
      read_line <= '0;
    end else begin
      read_pass <= pass_run;
      read_slot <= pass_read_slot;
      read_line <= pass_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group <= '0;
    end else begin
      read_group <= phase[3:0] + 4'd2;
    end
  end

  assign bc_rd_en   = read_pass;
  assign bc_rd_addr = {read_slot, read_line, read_group};

  logic delta_clk;

  ec_clock_gate delta_gate (
    .clk         (clk),
    .enable      (phase[3:0] == 4'd0),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_delta <= '0;
    end else begin
      bc_delta <= (pass_adapt && !hold) ? pass_delta : 24'd0;
    end
  end

  logic       write_pass;
  logic [1:0] write_slot;
  logic [3:0] write_line;
  logic [3:0] write_group;

  logic write_clk;

  ec_clock_gate write_gate (
    .clk         (clk),
    .enable      (phase[3:0] == 4'd1),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pass <= 1'b0;
      write_slot <= '0;
      write_line <= '0;
    end else begin
      write_pass <= pass_writes;
      write_slot <= pass_write_slot;
      write_line <= pass_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
    end else begin
      write_group <= phase[3:0] - 4'd1;
    end
  end

  assign bc_wr_en    = write_pass;
  assign bc_wr_addr  = {write_slot, write_line, write_group};
  assign bc_wr_first = (write_group == 4'd0);

  logic [3:0] mac_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_mac_en <= 1'b0;
      mac_group <= '0;
    end else begin
      if (phase[3:0] == 4'd2) begin
        bc_mac_en <= pass_run;
      end
      mac_group <= phase[3:0] - 4'd2;
    end
  end

  assign bc_mac_first = (mac_group == 4'd0);
  assign bc_mac_last  = (mac_group == 4'd15);

  // ------------------------------------------------------------------------------
  // Pass end
  // ------------------------------------------------------------------------------

  // The pass fields are copied at D+17, before the next pass overwrites them,
  // for the end of the pass at D+27 and the estimate store.
  logic       late_run;
  logic [3:0] late_line;
  logic [7:0] late_number;
  logic       late_checkpoint;
  logic       late_restore;

  logic late_clk;

  ec_clock_gate late_gate (
    .clk         (clk),
    .enable      (phase[3:0] == 4'd9),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late_run        <= 1'b0;
      late_line       <= '0;
      late_number     <= '0;
      late_checkpoint <= 1'b0;
      late_restore    <= 1'b0;
    end else begin
      late_run        <= pass_run;
      late_line       <= pass_line;
      late_number     <= pass_number_q;
      late_checkpoint <= pass_checkpoint;
      late_restore    <= pass_restore;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid      <= 1'b0;
      end_line       <= '0;
      end_checkpoint <= 1'b0;
      end_restore    <= 1'b0;
    end else begin
      end_valid      <= late_run && (phase[3:0] == 4'd2);
      end_line       <= late_line;
      end_checkpoint <= late_checkpoint;
      end_restore    <= late_restore;
    end
  end

  assign est_line   = late_line;
  assign est_number = late_number;

endmodule
