// ------------------------------------------------------------------------------
// ec_ref.sv
// Reference history and tap sample broadcast
// ------------------------------------------------------------------------------

module ec_ref #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   init_busy,
  input  logic [7:0]             init_addr,
  input  logic [3:0]             cycle,
  input  logic                   pass_run,
  input  logic [3:0]             pass_line,
  input  logic [4:0]             pass_sample,
  output logic [5*(LANES+2)-1:0] taps
);

  localparam int TAPS = 16 * LANES;

  // ------------------------------------------------------------------------------
  // Pass context and write pointers
  // ------------------------------------------------------------------------------

  logic [3:0] newest_word [16];
  logic [3:0] newest_slot [16];
  logic [3:0] line_word;
  logic [3:0] line_slot;
  logic [3:0] next_word;
  logic [3:0] next_slot;
  logic       ctx_run;
  logic [3:0] ctx_line;
  logic [4:0] ctx_sample;
  logic [3:0] ctx_word;
  logic [3:0] ctx_slot;
  logic [3:0] ctx_offset;
  logic [3:0] ctx_last;
  logic       ctx_load;

  assign ctx_load   = (cycle == 4'd10);
  assign ctx_offset = 4'd11 - ctx_slot;
  assign ctx_last   = 4'((TAPS + 1 + int'(ctx_offset)) / 12);

  logic ctx_clk;

  ec_clock_gate ctx_gate (
    .clk         (clk),
    .enable      (ctx_load),
    .test_enable (scan_en),
    .gated_clk   (ctx_clk)
  );

  always_ff @(posedge ctx_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_run    <= 1'b0;
      ctx_line   <= '0;
      ctx_sample <= '0;
      ctx_word   <= '0;
      ctx_slot   <= '0;
    end else begin
      ctx_run    <= pass_run;
      ctx_line   <= pass_line;
      ctx_sample <= pass_sample;
      ctx_word   <= line_word;
      ctx_slot   <= line_slot;
    end
  end

  // The newest sample of a line moves one place a pass through 144 places.
  assign line_word = newest_word[pass_line];
  assign line_slot = newest_slot[pass_line];
  assign next_slot = (line_slot == 4'd11) ? 4'd0 : line_slot + 4'd1;
  assign next_word = (line_slot != 4'd11) ? line_word : (line_word == 4'd11) ? 4'd0 : line_word + 4'd1;

  for (genvar l = 0; l < 16; l++) begin : g_line
    logic newest_load;
    logic newest_clk;

    assign newest_load = ctx_load && pass_run && (pass_line == 4'(l));

    ec_clock_gate newest_gate (
      .clk         (clk),
      .enable      (newest_load),
      .test_enable (scan_en),
      .gated_clk   (newest_clk)
    );

    logic [3:0] line_newest_word;
    logic [3:0] line_newest_slot;

    always_ff @(posedge newest_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_newest_word <= '0;
        line_newest_slot <= '0;
      end else begin
        line_newest_word <= next_word;
        line_newest_slot <= next_slot;
      end
    end

    assign newest_word[l] = line_newest_word;
    assign newest_slot[l] = line_newest_slot;
  end

  // ------------------------------------------------------------------------------
  // Memory schedule
  // ------------------------------------------------------------------------------

  // Operation r of a pass is registered at phase r+11 and performed one edge
  // later. Twelve reads and the write-back of the merged word fill 13 of the
  // 16 cycles and keep two reads ahead of the broadcast at every alignment.
  logic [3:0] op;
  logic       op_read;
  logic       op_write;
  logic [3:0] op_word_index;

  assign op = cycle + 4'd5;

  always_comb begin
    op_read       = 1'b1;
    op_write      = 1'b0;
    op_word_index = 4'd0;
    case (op)
      4'd0:    op_word_index = 4'd0;
      4'd1:    op_word_index = 4'd1;
      4'd2:    op_word_index = 4'd2;
      4'd3:    op_word_index = 4'd3;
      4'd4:    begin op_read = 1'b0; op_write = 1'b1; end
      4'd5:    op_word_index = 4'd4;
      4'd6:    op_word_index = 4'd5;
      4'd8:    op_word_index = 4'd6;
      4'd9:    op_word_index = 4'd7;
      4'd11:   op_word_index = 4'd8;
      4'd12:   op_word_index = 4'd9;
      4'd14:   op_word_index = 4'd10;
      4'd15:   op_word_index = 4'd11;
      default: op_read = 1'b0;
    endcase
  end

  logic       read_needed;
  logic [3:0] read_word;

  assign read_needed = op_read && ctx_run && (op_word_index <= ctx_last);
  assign read_word   = (ctx_word >= op_word_index) ? ctx_word - op_word_index : ctx_word + 4'd12 - op_word_index;

  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [59:0] merged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else if (init_busy) begin
      ram_en   <= 1'b1;
      ram_we   <= 1'b1;
      ram_addr <= init_addr;
    end else begin
      ram_en   <= read_needed || (op_write && ctx_run);
      ram_we   <= op_write && ctx_run;
      ram_addr <= {ctx_line, op_write ? ctx_word : read_word};
    end
  end

  // Write data, loaded only for a write
  logic wdata_clk;

  ec_clock_gate wdata_gate (
    .clk         (clk),
    .enable      (init_busy || (op_write && ctx_run)),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wdata <= '0;
    end else begin
      ram_wdata <= init_busy ? 64'd0 : {4'd0, merged};
    end
  end

  ec_ref_ram history (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Read data straight into a register
  logic        read_issued;
  logic        word_valid;
  logic [59:0] word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      word_valid  <= 1'b0;
      word_q      <= '0;
    end else begin
      read_issued <= ram_en && !ram_we;
      word_valid  <= read_issued;
      word_q      <= ram_rdata[59:0];
    end
  end

  // ------------------------------------------------------------------------------
  // Funnel
  // ------------------------------------------------------------------------------

  // Two words form the window and one word waits in front of it.
  logic [59:0] window_new;
  logic [59:0] window_old;
  logic [59:0] waiting;
  logic        waiting_valid;
  logic [3:0]  start;
  logic [3:0]  pops_left;
  logic        pass_start;
  logic        advance;
  logic        pop;

  always_comb begin
    merged = waiting;
    for (int s = 0; s < 12; s++) begin
      if (ctx_slot == 4'(s)) begin
        merged[5*s +: 5] = ctx_sample;
      end
    end
  end

  assign pass_start = (cycle == 4'd15);
  assign advance    = !pass_start && (start >= 4'(12 - LANES));
  assign pop        = advance && (pops_left != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      start         <= '0;
      pops_left     <= '0;
    end else if (pass_start) begin
      waiting_valid <= 1'b0;
      start         <= ctx_offset;
      pops_left     <= ctx_run ? ctx_last - 4'd1 : 4'd0;
    end else begin
      if (advance) begin
        start <= start + 4'(LANES) - 4'd12;
      end else begin
        start <= start + 4'(LANES);
      end
      if (pop) begin
        pops_left <= pops_left - 4'd1;
      end
      if (pop && !waiting_valid) begin
        waiting_valid <= 1'b0;
      end else if (pop || !waiting_valid) begin
        waiting_valid <= word_valid;
      end
    end
  end

  // Window and waiting word, each behind its own gate
  logic window_load;
  logic window_clk;
  logic waiting_load;
  logic waiting_clk;

  assign window_load  = pass_start || advance;
  assign waiting_load = !pass_start && (pop == waiting_valid);

  ec_clock_gate window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  ec_clock_gate waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_new <= '0;
      window_old <= '0;
    end else if (pass_start) begin
      window_new <= merged;
      window_old <= word_q;
    end else begin
      window_new <= window_old;
      window_old <= waiting_valid ? waiting : word_q;
    end
  end

  always_ff @(posedge waiting_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= word_q;
    end
  end

  // Broadcast, newest sample first
  // The stream is shifted by whole samples in four steps of 8, 4, 2 and 1, and
  // each step keeps only the samples that the later steps can still reach.
  localparam int WIDTH = 5 * (LANES + 2);

  logic [119:0]      stream;
  logic [WIDTH+34:0] shift_8;
  logic [WIDTH+14:0] shift_4;
  logic [WIDTH+4:0]  shift_2;
  logic [WIDTH-1:0]  taps_next;

  always_comb begin
    for (int u = 0; u < 12; u++) begin
      stream[5*u +: 5]        = window_new[5*(11-u) +: 5];
      stream[5*(u + 12) +: 5] = window_old[5*(11-u) +: 5];
    end
  end

  assign shift_8   = start[3] ? (WIDTH+35)'(stream >> 40) : (WIDTH+35)'(stream);
  assign shift_4   = start[2] ? (WIDTH+15)'(shift_8 >> 20) : (WIDTH+15)'(shift_8);
  assign shift_2   = start[1] ? (WIDTH+5)'(shift_4 >> 10) : (WIDTH+5)'(shift_4);
  assign taps_next = start[0] ? WIDTH'(shift_2 >> 5) : WIDTH'(shift_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= taps_next;
    end
  end

endmodule
