// ------------------------------------------------------------------------------
// ec_sum.sv
// Estimate store, pairing and residual path
// ------------------------------------------------------------------------------

module ec_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   phase,

  // received samples
  input  logic [15:0]  rx_data,
  input  logic [3:0]   rx_line,
  input  logic         rx_valid,
  input  logic         rx_ready,

  // first reference sample of each line
  input  logic         ref_taken,
  input  logic [3:0]   ref_taken_line,

  // registers
  input  logic [47:0]  align,
  input  logic [127:0] scale,

  // lane sums
  input  logic [42:0]  chain_north,
  input  logic         chain_north_valid,
  input  logic [42:0]  chain_south,
  input  logic [3:0]   est_line,
  input  logic [7:0]   est_number,

  // guard
  output logic [3:0]   in_line,
  output logic         mid_valid,
  output logic [3:0]   mid_line,
  output logic [15:0]  mid_residual,
  output logic [7:0]   mid_number,
  output logic         mid_align_error,
  input  logic         impulse,

  // residuals
  output logic [15:0]  res_data,
  output logic [3:0]   res_line,
  output logic         res_impulse,
  output logic         res_valid
);

  // ------------------------------------------------------------------------------
  // Estimate store
  // ------------------------------------------------------------------------------

  // Only the bits above the estimate's shift are kept; the low half of the
  // adder serves the carry alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0] total_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        sum_valid;
  logic        sum_clk;
  logic [26:0] total;
  logic [3:0]  sum_line;
  logic [7:0]  sum_number;

  assign total_full = chain_north + chain_south;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= chain_north_valid;
    end
  end

  // The total and its line are read only while sum_valid is high, so they
  // load with the chain's valid bit alone.
  ec_clock_gate sum_gate (
    .clk         (clk),
    .enable      (chain_north_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      total      <= '0;
      sum_line   <= '0;
      sum_number <= '0;
    end else begin
      total      <= total_full[42:16];
      sum_line   <= est_line;
      sum_number <= est_number;
    end
  end

  logic [19:0] estimate;

  assign estimate = (total[26:19] == {8{total[19]}}) ? total[19:0] :
                    total[26] ? 20'h8_0000 : 20'h7_FFFF;

  // Each line holds two entries, the older of which takes the next estimate.
  // Every entry is its own gated bank because it is written once per pass.
  logic [19:0] est_value  [16][2];
  logic [7:0]  est_num    [16][2];
  logic [15:0] est_held;
  logic [15:0] newest;
  logic        store_entry;

  assign store_entry = !newest[sum_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (sum_valid) begin
      newest[sum_line] <= store_entry;
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_line
    for (genvar k = 0; k < 2; k++) begin : g_entry
      logic store;
      logic gated_clk;

      assign store = sum_valid && (sum_line == 4'(l)) && (store_entry == 1'(k));

      ec_clock_gate gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      logic [19:0] value;
      logic [7:0]  number;

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value  <= '0;
          number <= '0;
        end else begin
          value  <= estimate;
          number <= sum_number;
        end
      end

      assign est_value[l][k] = value;
      assign est_num[l][k]   = number;

      if (k == 0) begin : g_held
        logic held;

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            held <= 1'b0;
          end else begin
            held <= 1'b1;
          end
        end

        assign est_held[l] = held;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Numbering of received samples
  // ------------------------------------------------------------------------------

  // A line is armed at E0+300, the second edge after E0 at which the frame
  // phase equals phi(E0+300).
  logic [1:0] arm_state [16];
  logic [7:0] rx_number [16];
  logic [7:0] arm_target;

  assign arm_target = phase + 8'd43;

  // The arming phase is loaded once after a reset, so it has a gate per line.
  for (genvar l = 0; l < 16; l++) begin : g_arm
    logic       start;
    logic       start_clk;
    logic [1:0] state;
    logic [7:0] target;

    assign start = (state == 2'd0) && ref_taken && (ref_taken_line == 4'(l));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= '0;
      end else if (start || (state != 2'd0 && state != 2'd3 && phase == target)) begin
        state <= state + 2'd1;
      end
    end

    ec_clock_gate start_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        target <= '0;
      end else begin
        target <= arm_target;
      end
    end

    assign arm_state[l] = state;
  end

  // ------------------------------------------------------------------------------
  // Residual path
  // ------------------------------------------------------------------------------

  // Edge t, west input register. The data stages of the residual path load
  // only with a sample, so they and the arithmetic behind them stay still
  // between samples.
  logic        in_valid;
  logic        in_load;
  logic        in_clk;
  logic [3:0]  sample_line;
  logic [15:0] sample_select;
  logic [15:0] in_data;

  assign in_load = rx_valid && rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_load;
    end
  end

  ec_clock_gate in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  // The line is also kept decoded, so the estimate select starts from
  // registers.
  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_line   <= '0;
      sample_select <= 16'd1;
      in_data       <= '0;
    end else begin
      sample_line   <= rx_line;
      sample_select <= 16'd1 << rx_line;
      in_data       <= rx_data;
    end
  end

  // The guard's copy of the line sits at the east end, so the west copy
  // drives only the estimate select. Its own gate keeps synthesis from
  // merging the two copies.
  logic guard_line_clk;

  ec_clock_gate guard_line_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (guard_line_clk)
  );

  always_ff @(posedge guard_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= '0;
    end else begin
      in_line <= rx_line;
    end
  end

  // Edge t+1, estimate select and subtract. Both entries are subtracted while
  // the numbers are compared, and the hit picks a difference. An entry never
  // stored holds 0, which is the estimate answered when none is held. Entry 1
  // takes the first estimate after a reset and the entries then alternate, so
  // entry 1 holds one once entry 0 does or while it is the newest.
  logic        armed;
  logic [7:0]  pair_number;
  logic        hit_0;
  logic        hit_1;
  logic [20:0] difference_0;
  logic [20:0] difference_1;
  logic        pick_1;
  logic [20:0] difference;

  logic [1:0]  select_arm;
  logic [7:0]  select_number;
  logic [2:0]  select_align;
  logic        select_held;
  logic        select_newest;
  logic [7:0]  select_scale;
  logic [7:0]  select_entry_number [2];
  logic [19:0] select_entry_value  [2];

  always_comb begin
    select_arm          = '0;
    select_scale        = '0;
    select_number       = '0;
    select_align        = '0;
    select_held         = 1'b0;
    select_newest       = 1'b0;
    select_entry_number = '{default: '0};
    select_entry_value  = '{default: '0};
    for (int l = 0; l < 16; l++) begin
      if (sample_select[l]) begin
        select_arm    = select_arm | arm_state[l];
        select_number = select_number | rx_number[l];
        select_align  = select_align | align[3*l +: 3];
        select_scale  = select_scale | scale[8*l +: 8];
        select_held   = select_held | est_held[l];
        select_newest = select_newest | newest[l];
        for (int k = 0; k < 2; k++) begin
          select_entry_number[k] = select_entry_number[k] | est_num[l][k];
          select_entry_value[k]  = select_entry_value[k] | est_value[l][k];
        end
      end
    end
  end

  assign armed        = (select_arm == 2'd3);
  assign pair_number  = select_number + {{5{select_align[2]}}, select_align};
  assign hit_0        = select_held && (select_entry_number[0] == pair_number);
  assign hit_1        = (select_held || select_newest) && (select_entry_number[1] == pair_number);
  assign difference_0 = {{5{in_data[15]}}, in_data} - {select_entry_value[0][19], select_entry_value[0]};
  assign difference_1 = {{5{in_data[15]}}, in_data} - {select_entry_value[1][19], select_entry_value[1]};
  assign pick_1       = !hit_0 && (hit_1 || select_newest);
  assign difference   = pick_1 ? difference_1 : difference_0;

  // Each count steps once per sample of its line, from one shared incrementer
  logic [7:0] number_next;

  assign number_next = select_number + 8'd1;

  for (genvar l = 0; l < 16; l++) begin : g_count
    logic       count;
    logic       count_clk;
    logic [7:0] number;

    assign count = in_valid && (arm_state[l] == 2'd3) && sample_select[l];

    ec_clock_gate count_gate (
      .clk         (clk),
      .enable      (count),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        number <= '0;
      end else begin
        number <= number_next;
      end
    end

    assign rx_number[l] = number;
  end

  logic        sub_valid;
  logic        sub_clk;
  logic [3:0]  sub_line;
  logic [20:0] sub_difference;
  logic [7:0]  sub_scale;
  logic [7:0]  sub_number;
  logic        sub_align_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= in_valid;
    end
  end

  ec_clock_gate sub_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (sub_clk)
  );

  always_ff @(posedge sub_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_line        <= '0;
      sub_difference  <= '0;
      sub_scale       <= '0;
      sub_number      <= '0;
      sub_align_error <= 1'b0;
    end else begin
      sub_line        <= sample_line;
      sub_difference  <= difference;
      sub_scale       <= select_scale;
      sub_number      <= pair_number;
      sub_align_error <= !(armed && (hit_0 || hit_1));
    end
  end

  // Edge t+2, scale and saturate after crossing the die
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] shifted;

  assign scaled  = $signed(sub_difference) * $signed({1'b0, sub_scale});
  assign shifted = scaled[28:4];

  logic mid_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= sub_valid;
    end
  end

  ec_clock_gate mid_gate (
    .clk         (clk),
    .enable      (sub_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_line        <= '0;
      mid_residual    <= '0;
      mid_number      <= '0;
      mid_align_error <= 1'b0;
    end else begin
      mid_line        <= sub_line;
      mid_residual    <= (shifted[24:15] == {10{shifted[15]}}) ? shifted[15:0] :
                         shifted[24] ? 16'h8000 : 16'h7FFF;
      mid_number      <= sub_number;
      mid_align_error <= sub_align_error;
    end
  end

  // Edge t+3, east output registers. The residual and its line hold between
  // residuals.
  logic res_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      res_impulse <= 1'b0;
    end else begin
      res_valid   <= mid_valid;
      res_impulse <= mid_valid && (mid_align_error || impulse);
    end
  end

  ec_clock_gate res_gate (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_line <= '0;
      res_data <= '0;
    end else begin
      res_line <= mid_line;
      res_data <= mid_residual;
    end
  end

endmodule
