// ------------------------------------------------------------------------------
// proof_schedule.sv
// Scheduler with pass ends as the guard reads them
// ------------------------------------------------------------------------------

module proof_schedule (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hist_room_low,
  input  logic [4:0]   ref_data,
  input  logic [3:0]   ref_line,
  input  logic         ref_valid,
  input  logic [255:0] step,
  input  logic [15:0]  ckpt_interval,
  input  logic         snap_frozen,
  input  logic         snap_rollback,
  input  logic [1:0]   snap_live,
  input  logic [15:0]  snap_count,
  input  logic [15:0]  snap_residual,
  input  logic [7:0]   snap_number,
  input  logic         snap_usable,
  output logic         init_busy,
  output logic [9:0]   init_addr,
  output logic         running,
  output logic [7:0]   phase,
  output logic         rx_ready,
  output logic         ref_taken,
  output logic [3:0]   ref_taken_line,
  output logic [15:0]  ev_overrun,
  output logic         notice_valid,
  output logic [3:0]   notice_line,
  output logic         notice_parity,
  output logic         rec_valid,
  output logic [3:0]   rec_line,
  output logic         rec_adapt,
  output logic         rec_checkpoint,
  output logic         end_valid,
  output logic [3:0]   used_end_line,
  output logic         used_end_checkpoint,
  output logic         used_end_restore,
  output logic         dec_run,
  output logic [3:0]   dec_line,
  output logic [4:0]   dec_sample,
  output logic         bc_rd_en,
  output logic [9:0]   bc_rd_addr,
  output logic [23:0]  bc_delta,
  output logic         bc_wr_en,
  output logic [9:0]   bc_wr_addr,
  output logic         bc_wr_first,
  output logic         bc_mac_en,
  output logic         bc_mac_first,
  output logic         bc_mac_last,
  output logic [3:0]   est_line,
  output logic [7:0]   est_number
);

  logic [3:0] end_line;
  logic       end_checkpoint;
  logic       end_restore;

  // Core reset as the top level releases it
  logic core_rst_n;

  ec_reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  ec_sched scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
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

  // The guard registers the pass-end fields every edge and reads them only
  // in the cycle after end_valid, through pass_end and clean.
  assign used_end_line       = end_valid ? end_line : 4'd0;
  assign used_end_checkpoint = end_valid && end_checkpoint;
  assign used_end_restore    = end_valid && end_restore;

endmodule
