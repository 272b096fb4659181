// ------------------------------------------------------------------------------
// ec_lane.sv
// Tap lane, one MAC and one update per cycle
// ------------------------------------------------------------------------------

module ec_lane #(
  parameter bit CHAIN_END = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_busy,
  input  logic [9:0]  init_addr,
  input  logic        bc_rd_en,
  input  logic [9:0]  bc_rd_addr,
  input  logic [23:0] bc_delta,
  input  logic        bc_wr_en,
  input  logic [9:0]  bc_wr_addr,
  input  logic        bc_mac_en,
  input  logic        bc_mac_first,
  input  logic        bc_mac_last,
  input  logic [4:0]  x_tap,
  input  logic [4:0]  x_sign,
  input  logic [15:0] flag,
  input  logic [42:0] chain_in,
  input  logic        chain_in_valid,
  output logic [42:0] chain_out,
  output logic        chain_out_valid,
  output logic        blocked
);

  // ------------------------------------------------------------------------------
  // Coefficient bank
  // ------------------------------------------------------------------------------

  logic        rd_en_q;
  logic [9:0]  rd_addr_q;
  logic [31:0] rd_data;
  logic        wr_en_q;
  logic [9:0]  wr_addr_q;
  logic [31:0] coef_new;

  ec_coef_ram bank (
    .clk     (clk),
    .rd_en   (rd_en_q),
    .rd_addr (rd_addr_q),
    .rd_data (rd_data),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (coef_new)
  );

  // P0 read address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q   <= 1'b0;
      rd_addr_q <= '0;
    end else begin
      rd_en_q   <= bc_rd_en;
      rd_addr_q <= bc_rd_addr;
    end
  end

  // P1 capture next to the bank pins, so nothing follows the macro read
  logic [31:0] coef_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
    end else begin
      coef_q <= rd_data;
    end
  end

  // ------------------------------------------------------------------------------
  // Update (P2)
  // ------------------------------------------------------------------------------

  // The sign's zero test is registered with it, because its result steers
  // every bit of the step term.
  logic [23:0] delta_q;
  logic [4:0]  tap_q;
  logic        sign_zero;
  logic        sign_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_q       <= '0;
      tap_q         <= '0;
      sign_zero     <= 1'b1;
      sign_negative <= 1'b0;
    end else begin
      delta_q       <= bc_delta;
      tap_q         <= x_tap;
      sign_zero     <= (x_sign[3:0] == 4'd0);
      sign_negative <= x_sign[4];
    end
  end

  logic        subtract;
  logic [32:0] step_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] low_sum;
  logic [17:0] high_sum1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] high_sum0;
  logic [32:0] coef_sum;
  logic [31:0] coef_sat;

  // A subtraction adds the inverted term with a carry in, so no negation is built
  assign subtract  = sign_negative && !sign_zero;
  assign step_term = sign_zero ? 33'd0 : {{9{delta_q[23]}}, delta_q} ^ {33{sign_negative}};
  // Carry select: the high half is added for both carries while the low half
  // runs, because the update and its saturation must fit one cycle. Each carry
  // in rides in a low bit of its own.
  assign low_sum   = {1'b0, coef_q[15:0], 1'b1} + {1'b0, step_term[15:0], subtract};
  assign high_sum0 = {coef_q[31], coef_q[31:16]} + step_term[32:16];
  assign high_sum1 = {coef_q[31], coef_q[31:16], 1'b1} + {step_term[32:16], 1'b1};
  assign coef_sum  = {low_sum[17] ? high_sum1[17:1] : high_sum0, low_sum[16:1]};
  assign coef_sat  = (coef_sum[32] == coef_sum[31]) ? coef_sum[31:0] :
                     coef_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;

  logic [4:0] tap_p2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_new <= '0;
      tap_p2   <= '0;
    end else begin
      coef_new <= init_busy ? 32'd0 : coef_sat;
      tap_p2   <= tap_q;
    end
  end

  // Slot of the read three edges back, which is the read of the group now written
  logic [1:0] read_slot_p1;
  logic [1:0] read_slot_p2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_p1 <= '0;
      read_slot_p2 <= '0;
    end else begin
      read_slot_p1 <= rd_addr_q[9:8];
      read_slot_p2 <= read_slot_p1;
    end
  end

  // Write port, cleared for a flagged line
  // A write with a zero step term into the slot that the word was read from
  // would store the same word, so the bank is not enabled for it. Such a write
  // on a flagged line is still reported as blocked.
  logic flagged;
  logic unchanged;

  assign flagged   = flag[bc_wr_addr[7:4]];
  assign unchanged = (sign_zero || (delta_q == 24'd0)) && (read_slot_p2 == bc_wr_addr[9:8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q     <= 1'b0;
      wr_addr_q   <= '0;
      blocked     <= 1'b0;
    end else begin
      wr_en_q     <= init_busy || (bc_wr_en && !flagged && !unchanged);
      wr_addr_q   <= init_busy ? init_addr : bc_wr_addr;
      blocked     <= !init_busy && bc_wr_en && flagged;
    end
  end

  // No write of line l is performed at edge w if burst_flag[l] was sampled high
  // at w-2, which the registered flag holds one edge back. Sweep writes are exempt.
  // verilator lint_off SYNCASYNCNET
  burst_blocks_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en_q && !$past(init_busy) && |($past(flag) & (16'd1 << wr_addr_q[7:4]))))
    else $error("coefficient write of line %0d with its burst flag high two edges before", wr_addr_q[7:4]);
  // verilator lint_on SYNCASYNCNET

  // ------------------------------------------------------------------------------
  // Product (P3) and partial sum (P4)
  // ------------------------------------------------------------------------------

  // Each row carries its sign bit inverted and the constant makes up for it,
  // so no row of the product is sign-extended.
  logic [35:0] rows [4];
  logic [35:0] product;
  logic        negate;
  logic        mac_en_q;
  logic        mac_first_q;
  logic        mac_last_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rows[i] = {4'd0, !(tap_p2[i] && coef_new[31]), tap_p2[i] ? coef_new[30:0] : 31'd0} << i;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product     <= '0;
      negate      <= 1'b0;
      mac_en_q    <= 1'b0;
      mac_first_q <= 1'b0;
      mac_last_q  <= 1'b0;
    end else begin
      product     <= rows[0] + rows[1] + rows[2] + rows[3] + 36'h8_8000_0000;
      negate      <= tap_p2[4];
      mac_en_q    <= bc_mac_en;
      mac_first_q <= bc_mac_first;
      mac_last_q  <= bc_mac_last;
    end
  end

  logic [39:0] acc;
  logic [39:0] acc_base;
  logic [39:0] addend;
  logic        acc_clk;
  logic        sum_done;

  assign acc_base = mac_first_q ? 40'd0 : acc;
  assign addend   = {{4{product[35]}}, product} ^ {40{negate}};

  // Partial sum, clocked only within a pass
  ec_clock_gate acc_gate (
    .clk         (clk),
    .enable      (mac_en_q),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_base + addend + {39'd0, negate};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= mac_en_q && mac_last_q;
    end
  end

  // ------------------------------------------------------------------------------
  // Sum chain, east to west
  // ------------------------------------------------------------------------------

  logic chain_load;
  logic chain_clk;

  assign chain_load = sum_done || chain_in_valid;

  ec_clock_gate chain_gate (
    .clk         (clk),
    .enable      (chain_load),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (sum_done) begin
      chain_out <= {{3{acc[39]}}, acc};
    end else begin
      chain_out <= chain_out + chain_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= sum_done ? CHAIN_END : chain_in_valid;
    end
  end

endmodule
