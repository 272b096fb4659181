// ------------------------------------------------------------------------------
// proof_reference.sv
// Scheduler and reference unit for mutant proofs
// ------------------------------------------------------------------------------

module proof_reference (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   ref_data,
  input  logic [3:0]   ref_line,
  input  logic         ref_valid,
  input  logic [255:0] step,
  input  logic [15:0]  ckpt_interval,
  input  logic         hist_room_low,
  input  logic         snap_frozen,
  input  logic         snap_rollback,
  input  logic [1:0]   snap_live,
  input  logic [15:0]  snap_count,
  input  logic [15:0]  snap_residual,
  input  logic [7:0]   snap_number,
  input  logic         snap_usable,
  output logic [49:0]  used_taps
);

  logic [49:0] taps;

  logic        init_busy;
  logic [9:0]  init_addr;
  logic [7:0]  phase;
  logic        dec_run;
  logic [3:0]  dec_line;
  logic [4:0]  dec_sample;
  logic        bc_wr_en;
  logic        bc_mac_en;

  ec_sched scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .init_busy      (init_busy),
    .init_addr      (init_addr),
    .running        (),
    .phase          (phase),
    .hist_room_low  (hist_room_low),
    .rx_ready       (),
    .ref_data       (ref_data),
    .ref_line       (ref_line),
    .ref_valid      (ref_valid),
    .ref_taken      (),
    .ref_taken_line (),
    .ev_overrun     (),
    .step           (step),
    .ckpt_interval  (ckpt_interval),
    .notice_valid   (),
    .notice_line    (),
    .notice_parity  (),
    .snap_frozen    (snap_frozen),
    .snap_rollback  (snap_rollback),
    .snap_live      (snap_live),
    .snap_count     (snap_count),
    .snap_residual  (snap_residual),
    .snap_number    (snap_number),
    .snap_usable    (snap_usable),
    .rec_valid      (),
    .rec_line       (),
    .rec_adapt      (),
    .rec_checkpoint (),
    .end_valid      (),
    .end_line       (),
    .end_checkpoint (),
    .end_restore    (),
    .dec_run        (dec_run),
    .dec_line       (dec_line),
    .dec_sample     (dec_sample),
    .bc_rd_en       (),
    .bc_rd_addr     (),
    .bc_delta       (),
    .bc_wr_en       (bc_wr_en),
    .bc_wr_addr     (),
    .bc_wr_first    (),
    .bc_mac_en      (bc_mac_en),
    .bc_mac_first   (),
    .bc_mac_last    (),
    .est_line       (),
    .est_number     ()
  );

  ec_ref #(
    .LANES (8)
  ) reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .init_busy   (init_busy),
    .init_addr   (init_addr[7:0]),
    .cycle       (phase[3:0]),
    .pass_run    (dec_run),
    .pass_line   (dec_line),
    .pass_sample (dec_sample),
    .taps        (taps)
  );

  // Taps as the lanes use them. A lane registers x_tap and x_sign and uses
  // them two edges later, in the product while bc_mac_en is high and in a
  // coefficient write when bc_wr_en was high one edge before. Taps in other
  // cycles reach no lane output and no written word.
  logic [49:0] taps_1;
  logic [49:0] taps_2;
  logic        write_1;

  always_ff @(posedge clk) begin
    taps_1  <= taps;
    taps_2  <= taps_1;
    write_1 <= bc_wr_en;
  end

  assign used_taps = (bc_mac_en || write_1) ? taps_2 : '0;

endmodule
