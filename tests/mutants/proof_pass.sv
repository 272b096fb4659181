// ------------------------------------------------------------------------------
// proof_pass.sv
// Scheduler, impulse guard and one lane for mutant proofs
// ------------------------------------------------------------------------------

// Every lane receives the same write controls and flags, so one lane gives
// the blocked signal of all eight.

module proof_pass (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   ref_data,
  input  logic [3:0]   ref_line,
  input  logic         ref_valid,
  input  logic [255:0] step,
  input  logic [15:0]  ckpt_interval,
  input  logic         hist_room_low,
  input  logic [15:0]  burst_flag,
  input  logic [7:0]   thr_ratio,
  input  logic [31:0]  thr_floor,
  input  logic [7:0]   holdoff,
  input  logic [7:0]   warmup,
  input  logic [15:0]  max_freeze,
  input  logic         ckpt_write,
  input  logic [3:0]   in_line,
  input  logic         mid_valid,
  input  logic [3:0]   mid_line,
  input  logic [15:0]  mid_residual,
  input  logic [7:0]   mid_number,
  input  logic         mid_align_error,
  input  logic [4:0]   x_tap,
  input  logic [4:0]   x_sign,
  output logic         init_busy,
  output logic [9:0]   init_addr,
  output logic         running,
  output logic [7:0]   phase,
  output logic         rx_ready,
  output logic         ref_taken,
  output logic [3:0]   ref_taken_line,
  output logic [15:0]  ev_overrun,
  output logic         dec_run,
  output logic [3:0]   dec_line,
  output logic [4:0]   dec_sample,
  output logic         bc_rd_en,
  output logic [9:0]   bc_rd_addr,
  output logic [23:0]  bc_delta,
  output logic         bc_wr_en,
  output logic [9:0]   bc_wr_addr,
  output logic         bc_mac_en,
  output logic         bc_mac_first,
  output logic         bc_mac_last,
  output logic [3:0]   est_line,
  output logic [7:0]   est_number,
  output logic [15:0]  flag,
  output logic         impulse,
  output logic [15:0]  ev_impulse,
  output logic [15:0]  ev_burst,
  output logic [15:0]  ev_rollback,
  output logic [15:0]  ev_checkpoint,
  output logic [15:0]  ev_align,
  output logic [15:0]  ev_forced,
  output logic         hist_valid,
  output logic [3:0]   hist_line,
  output logic [3:0]   hist_bin,
  output logic [95:0]  line_state,
  output logic [42:0]  chain_out,
  output logic         chain_out_valid,
  output logic         blocked
);

  logic        notice_valid;
  logic [3:0]  notice_line;
  logic        notice_parity;
  logic        snap_frozen;
  logic        snap_rollback;
  logic [1:0]  snap_live;
  logic [15:0] snap_count;
  logic [15:0] snap_residual;
  logic [7:0]  snap_number;
  logic        snap_usable;
  logic        rec_valid;
  logic [3:0]  rec_line;
  logic        rec_adapt;
  logic        rec_checkpoint;
  logic        end_valid;
  logic [3:0]  end_line;
  logic        end_checkpoint;
  logic        end_restore;
  logic        bc_wr_first;

  ec_sched scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .init_busy      (init_busy),
    .init_addr      (init_addr),
    .running        (running),
    .phase          (phase),
    .hist_room_low  (hist_room_low),
    .rx_ready       (rx_ready),
    .ref_data       (ref_data),
    .ref_line       (ref_line),
    .ref_valid      (ref_valid),
    .ref_taken      (ref_taken),
    .ref_taken_line (ref_taken_line),
    .ev_overrun     (ev_overrun),
    .step           (step),
    .ckpt_interval  (ckpt_interval),
    .notice_valid   (notice_valid),
    .notice_line    (notice_line),
    .notice_parity  (notice_parity),
    .snap_frozen    (snap_frozen),
    .snap_rollback  (snap_rollback),
    .snap_live      (snap_live),
    .snap_count     (snap_count),
    .snap_residual  (snap_residual),
    .snap_number    (snap_number),
    .snap_usable    (snap_usable),
    .rec_valid      (rec_valid),
    .rec_line       (rec_line),
    .rec_adapt      (rec_adapt),
    .rec_checkpoint (rec_checkpoint),
    .end_valid      (end_valid),
    .end_line       (end_line),
    .end_checkpoint (end_checkpoint),
    .end_restore    (end_restore),
    .dec_run        (dec_run),
    .dec_line       (dec_line),
    .dec_sample     (dec_sample),
    .bc_rd_en       (bc_rd_en),
    .bc_rd_addr     (bc_rd_addr),
    .bc_delta       (bc_delta),
    .bc_wr_en       (bc_wr_en),
    .bc_wr_addr     (bc_wr_addr),
    .bc_wr_first    (bc_wr_first),
    .bc_mac_en      (bc_mac_en),
    .bc_mac_first   (bc_mac_first),
    .bc_mac_last    (bc_mac_last),
    .est_line       (est_line),
    .est_number     (est_number)
  );

  ec_lane #(
    .CHAIN_END (1'b1)
  ) lane (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .init_busy       (init_busy),
    .init_addr       (init_addr),
    .bc_rd_en        (bc_rd_en),
    .bc_rd_addr      (bc_rd_addr),
    .bc_delta        (bc_delta),
    .bc_wr_en        (bc_wr_en),
    .bc_wr_addr      (bc_wr_addr),
    .bc_mac_en       (bc_mac_en),
    .bc_mac_first    (bc_mac_first),
    .bc_mac_last     (bc_mac_last),
    .x_tap           (x_tap),
    .x_sign          (x_sign),
    .flag            (flag),
    .chain_in        (43'd0),
    .chain_in_valid  (1'b0),
    .chain_out       (chain_out),
    .chain_out_valid (chain_out_valid),
    .blocked         (blocked)
  );

  ec_guard guard (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .lane_blocked    (blocked),
    .write_first     (bc_wr_first),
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
