// ------------------------------------------------------------------------------
// galah_ec.sv
// Sixteen-line echo canceller, top level
// ------------------------------------------------------------------------------

module galah_ec #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // pass-through
  input  logic [73:0] pt_in,
  output logic [73:0] pt_out,

  // received samples
  input  logic [15:0] rx_data,
  input  logic [3:0]  rx_line,
  input  logic        rx_valid,
  output logic        rx_ready,

  // reference samples
  input  logic [4:0]  ref_data,
  input  logic [3:0]  ref_line,
  input  logic        ref_valid,

  // residuals and burst flags
  output logic [15:0] res_data,
  output logic [3:0]  res_line,
  output logic        res_impulse,
  output logic        res_valid,
  input  logic [15:0] burst_flag,

  // AHB-Lite
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int HALF = LANES / 2;

  // ------------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------------

  logic core_rst_n;

  ec_reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The flow stitches the chains after synthesis.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'd0;

  // ------------------------------------------------------------------------------
  // Fabric side and register file
  // ------------------------------------------------------------------------------

  logic         xreq;
  logic [11:0]  xaddr;
  logic         xwrite;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;
  logic         core_busy;
  logic         core_unavail;

  ec_ahb fabric (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .xreq          (xreq),
    .xaddr         (xaddr),
    .xwrite        (xwrite),
    .xwdata        (xwdata),
    .xack          (xack),
    .xrdata        (xrdata),
    .core_busy     (core_busy),
    .core_unavail  (core_unavail)
  );

  logic         init_busy;
  logic [9:0]   init_addr;
  logic         stat_req;
  logic         stat_write;
  logic [8:0]   stat_addr;
  logic [31:0]  stat_wdata;
  logic         stat_done;
  logic [31:0]  stat_rdata;
  logic [255:0] step;
  logic [127:0] scale;
  logic [47:0]  align;
  logic [15:0]  ckpt_interval;
  logic         ckpt_write;
  logic [7:0]   thr_ratio;
  logic [31:0]  thr_floor;
  logic [7:0]   holdoff;
  logic [7:0]   warmup;
  logic [15:0]  max_freeze;
  logic [95:0]  line_state;
  logic         hold;

  ec_regs registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .init_busy     (init_busy),
    .xreq          (xreq),
    .xaddr         (xaddr),
    .xwrite        (xwrite),
    .xwdata        (xwdata),
    .xack          (xack),
    .xrdata        (xrdata),
    .core_busy     (core_busy),
    .core_unavail  (core_unavail),
    .stat_req      (stat_req),
    .stat_write    (stat_write),
    .stat_addr     (stat_addr),
    .stat_wdata    (stat_wdata),
    .stat_done     (stat_done),
    .stat_rdata    (stat_rdata),
    .step          (step),
    .scale         (scale),
    .align         (align),
    .ckpt_interval (ckpt_interval),
    .ckpt_write    (ckpt_write),
    .thr_ratio     (thr_ratio),
    .thr_floor     (thr_floor),
    .holdoff       (holdoff),
    .warmup        (warmup),
    .max_freeze    (max_freeze),
    .line_state    (line_state),
    .hold          (hold),
    .scan_en       (scan_en)
  );

  // ------------------------------------------------------------------------------
  // Pass-through
  // ------------------------------------------------------------------------------

  ec_passthru passthru (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ------------------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------------------

  logic        running;
  logic [7:0]  phase;
  logic        hist_room_low;
  logic        ref_taken;
  logic [3:0]  ref_taken_line;
  logic [15:0] ev_overrun;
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
  logic        dec_run;
  logic [3:0]  dec_line;
  logic [4:0]  dec_sample;
  logic        bc_rd_en;
  logic [9:0]  bc_rd_addr;
  logic [23:0] bc_delta;
  logic        bc_wr_en;
  logic [9:0]  bc_wr_addr;
  logic        bc_wr_first;
  logic        bc_mac_en;
  logic        bc_mac_first;
  logic        bc_mac_last;
  logic [3:0]  est_line;
  logic [7:0]  est_number;

  ec_sched scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .hold           (hold),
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

  // ------------------------------------------------------------------------------
  // Reference unit
  // ------------------------------------------------------------------------------

  logic [5*(LANES+2)-1:0] taps;

  ec_ref #(
    .LANES (LANES)
  ) reference (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .init_busy   (init_busy),
    .init_addr   (init_addr[7:0]),
    .cycle       (phase[3:0]),
    .pass_run    (dec_run),
    .pass_line   (dec_line),
    .pass_sample (dec_sample),
    .taps        (taps)
  );

  // ------------------------------------------------------------------------------
  // Tap lanes, two sum chains running east to west
  // ------------------------------------------------------------------------------

  logic [15:0] flag;
  logic [42:0] chain       [LANES + 1];
  logic        chain_valid [LANES + 1];
  logic [LANES-1:0] blocked;

  assign chain[LANES]       = '0;
  assign chain_valid[LANES] = 1'b0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam bit EAST = (k == HALF - 1) || (k == LANES - 1);

    ec_lane #(
      .CHAIN_END (EAST)
    ) lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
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
      .x_tap           (taps[5*k +: 5]),
      .x_sign          (taps[5*(k+2) +: 5]),
      .flag            (flag),
      .chain_in        (EAST ? chain[LANES] : chain[k+1]),
      .chain_in_valid  (EAST ? chain_valid[LANES] : chain_valid[k+1]),
      .chain_out       (chain[k]),
      .chain_out_valid (chain_valid[k]),
      .blocked         (blocked[k])
    );
  end

  // ------------------------------------------------------------------------------
  // Sum unit and impulse guard
  // ------------------------------------------------------------------------------

  logic [3:0]  in_line;
  logic        mid_valid;
  logic [3:0]  mid_line;
  logic [15:0] mid_residual;
  logic [7:0]  mid_number;
  logic        mid_align_error;
  logic        impulse;

  ec_sum sum_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .rx_data           (rx_data),
    .rx_line           (rx_line),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .ref_taken         (ref_taken),
    .ref_taken_line    (ref_taken_line),
    .align             (align),
    .scale             (scale),
    .chain_north       (chain[0]),
    .chain_north_valid (chain_valid[0]),
    .chain_south       (chain[HALF]),
    .est_line          (est_line),
    .est_number        (est_number),
    .in_line           (in_line),
    .mid_valid         (mid_valid),
    .mid_line          (mid_line),
    .mid_residual      (mid_residual),
    .mid_number        (mid_number),
    .mid_align_error   (mid_align_error),
    .impulse           (impulse),
    .res_data          (res_data),
    .res_line          (res_line),
    .res_impulse       (res_impulse),
    .res_valid         (res_valid)
  );

  logic [15:0] ev_impulse;
  logic [15:0] ev_burst;
  logic [15:0] ev_rollback;
  logic [15:0] ev_checkpoint;
  logic [15:0] ev_align;
  logic [15:0] ev_forced;
  logic        hist_valid;
  logic [3:0]  hist_line;
  logic [3:0]  hist_bin;

  ec_guard guard (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .running          (running),
    .burst_flag       (burst_flag),
    .flag             (flag),
    .thr_ratio        (thr_ratio),
    .thr_floor        (thr_floor),
    .holdoff          (holdoff),
    .warmup           (warmup),
    .max_freeze       (max_freeze),
    .ckpt_write       (ckpt_write),
    .in_line          (in_line),
    .mid_valid        (mid_valid),
    .mid_line         (mid_line),
    .mid_residual     (mid_residual),
    .mid_number       (mid_number),
    .mid_align_error  (mid_align_error),
    .impulse          (impulse),
    .notice_valid     (notice_valid),
    .notice_line      (notice_line),
    .notice_parity    (notice_parity),
    .snap_frozen      (snap_frozen),
    .snap_rollback    (snap_rollback),
    .snap_live        (snap_live),
    .snap_count       (snap_count),
    .snap_residual    (snap_residual),
    .snap_number      (snap_number),
    .snap_usable      (snap_usable),
    .rec_valid        (rec_valid),
    .rec_line         (rec_line),
    .rec_adapt        (rec_adapt),
    .rec_checkpoint   (rec_checkpoint),
    .end_valid        (end_valid),
    .end_line         (end_line),
    .end_checkpoint   (end_checkpoint),
    .end_restore      (end_restore),
    .lane_blocked     (|blocked),
    .write_first      (bc_wr_first),
    .ev_impulse       (ev_impulse),
    .ev_burst         (ev_burst),
    .ev_rollback      (ev_rollback),
    .ev_checkpoint    (ev_checkpoint),
    .ev_align         (ev_align),
    .ev_forced        (ev_forced),
    .hist_valid       (hist_valid),
    .hist_line        (hist_line),
    .hist_bin         (hist_bin),
    .line_state       (line_state)
  );

  // ------------------------------------------------------------------------------
  // Statistics
  // ------------------------------------------------------------------------------

  ec_stats statistics (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_busy     (init_busy),
    .init_addr     (init_addr),
    .hist_valid    (hist_valid),
    .hist_line     (hist_line),
    .hist_bin      (hist_bin),
    .hist_room_low (hist_room_low),
    .ev_impulse    (ev_impulse),
    .ev_burst      (ev_burst),
    .ev_rollback   (ev_rollback),
    .ev_checkpoint (ev_checkpoint),
    .ev_align      (ev_align),
    .ev_overrun    (ev_overrun),
    .ev_forced     (ev_forced),
    .acc_req       (stat_req),
    .acc_write     (stat_write),
    .acc_addr      (stat_addr),
    .acc_wdata     (stat_wdata),
    .acc_done      (stat_done),
    .acc_rdata     (stat_rdata)
  );

endmodule
