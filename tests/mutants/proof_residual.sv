// ------------------------------------------------------------------------------
// proof_residual.sv
// Sum unit behind the core reset for mutant proofs
// ------------------------------------------------------------------------------

module proof_residual (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   phase,
  input  logic [15:0]  rx_data,
  input  logic [3:0]   rx_line,
  input  logic         rx_valid,
  input  logic         rx_open,
  input  logic         ref_taken,
  input  logic [3:0]   ref_taken_line,
  input  logic [47:0]  align,
  input  logic [127:0] scale,
  input  logic [42:0]  chain_north,
  input  logic         chain_north_valid,
  input  logic [42:0]  chain_south,
  input  logic [3:0]   est_line,
  input  logic [7:0]   est_number,
  input  logic         impulse,
  output logic         rx_ready,
  output logic [3:0]   in_line,
  output logic         mid_valid,
  output logic [3:0]   mid_line,
  output logic [15:0]  mid_residual,
  output logic [7:0]   mid_number,
  output logic         mid_align_error,
  output logic [15:0]  res_data,
  output logic [3:0]   res_line,
  output logic         res_impulse,
  output logic         res_valid
);

  // Core reset as the top level releases it
  logic core_rst_n;

  ec_reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Ready, a scheduler register that the core reset clears
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= rx_open;
    end
  end

  ec_sum sum_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .phase             (phase),
    .rx_data           (rx_data),
    .rx_line           (rx_line),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .ref_taken         (ref_taken),
    .ref_taken_line    (ref_taken_line),
    .align             (align),
    .scale             (scale),
    .chain_north       (chain_north),
    .chain_north_valid (chain_north_valid),
    .chain_south       (chain_south),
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

endmodule
