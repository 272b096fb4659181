// ------------------------------------------------------------------------------
// proof_guard.sv
// Impulse guard behind the core reset for mutant proofs
// ------------------------------------------------------------------------------

module proof_guard (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic [15:0]  burst_flag,
  input  logic [7:0]   thr_ratio,
  input  logic [31:0]  thr_floor,
  input  logic [7:0]   holdoff,
  input  logic [7:0]   warmup,
  input  logic [15:0]  max_freeze,
  input  logic         ckpt_request,
  input  logic [3:0]   in_line,
  input  logic         mid_valid,
  input  logic [3:0]   mid_line,
  input  logic [15:0]  mid_residual,
  input  logic [7:0]   mid_number,
  input  logic         mid_align_error,
  input  logic         notice_valid,
  input  logic [3:0]   notice_line,
  input  logic         notice_parity,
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
  output logic [15:0]  flag,
  output logic         impulse,
  output logic         snap_frozen,
  output logic         snap_rollback,
  output logic [1:0]   snap_live,
  output logic [15:0]  snap_count,
  output logic [15:0]  snap_residual,
  output logic [7:0]   snap_number,
  output logic         snap_usable,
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

  // Core reset as the top level releases it
  logic core_rst_n;

  ec_reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // CKPT_INTERVAL write pulse, a register of the register file that the core
  // reset clears
  logic ckpt_write;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ckpt_write <= 1'b0;
    end else begin
      ckpt_write <= ckpt_request;
    end
  end

  ec_guard guard (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .running         (running),
    .burst_flag      (burst_flag),
    .flag            (flag),
    .thr_ratio       (thr_ratio),
    .thr_floor       (thr_floor),
    .holdoff         (holdoff),
    .warmup          (warmup),
    .max_freeze      (max_freeze),
    .ckpt_write      (ckpt_write),
    .in_line         (in_line),
    .mid_valid       (mid_valid),
    .mid_line        (mid_line),
    .mid_residual    (mid_residual),
    .mid_number      (mid_number),
    .mid_align_error (mid_align_error),
    .impulse         (impulse),
    .notice_valid    (notice_valid),
    .notice_line     (notice_line),
    .notice_parity   (notice_parity),
    .snap_frozen     (snap_frozen),
    .snap_rollback   (snap_rollback),
    .snap_live       (snap_live),
    .snap_count      (snap_count),
    .snap_residual   (snap_residual),
    .snap_number     (snap_number),
    .snap_usable     (snap_usable),
    .rec_valid       (rec_valid),
    .rec_line        (rec_line),
    .rec_adapt       (rec_adapt),
    .rec_checkpoint  (rec_checkpoint),
    .end_valid       (end_valid),
    .end_line        (end_line),
    .end_checkpoint  (end_checkpoint),
    .end_restore     (end_restore),
    .lane_blocked    (lane_blocked),
    .write_first     (write_first),
    .ev_impulse      (ev_impulse),
    .ev_burst        (ev_burst),
    .ev_rollback     (ev_rollback),
    .ev_checkpoint   (ev_checkpoint),
    .ev_align        (ev_align),
    .ev_forced       (ev_forced),
    .hist_valid      (hist_valid),
    .hist_line       (hist_line),
    .hist_bin        (hist_bin),
    .line_state      (line_state)
  );

endmodule
