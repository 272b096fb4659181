// ------------------------------------------------------------------------------
// ec_regs.sv
// Register file and core side of the crossing
// ------------------------------------------------------------------------------

module ec_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,
  input  logic         xreq,
  // Byte address, bits 1:0 are zero for every request that reaches the core
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  xaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         xwrite,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,
  output logic         core_busy,
  output logic         core_unavail,
  output logic         stat_req,
  output logic         stat_write,
  output logic [8:0]   stat_addr,
  output logic [31:0]  stat_wdata,
  input  logic         stat_done,
  input  logic [31:0]  stat_rdata,
  output logic [255:0] step,
  output logic [127:0] scale,
  output logic [47:0]  align,
  output logic [15:0]  ckpt_interval,
  output logic         ckpt_write,
  output logic [7:0]   thr_ratio,
  output logic [31:0]  thr_floor,
  output logic [7:0]   holdoff,
  output logic [7:0]   warmup,
  output logic [15:0]  max_freeze,
  input  logic [95:0]  line_state,
  output logic         hold,
  input  logic         scan_en
);

  localparam logic [31:0] BLOCK_ID = 32'h4543_0008;

  // Revision of a metal-only release, set at the D pins of xrdata[15:8]
  localparam logic [7:0]  REVISION = 8'd1;

  // Register groups by word offset from 0x800, bits 8:4
  localparam logic [4:0] GROUP_CONTROL    = 5'd0;
  localparam logic [4:0] GROUP_STEP       = 5'd1;
  localparam logic [4:0] GROUP_SCALE      = 5'd2;
  localparam logic [4:0] GROUP_ALIGN      = 5'd3;
  localparam logic [4:0] GROUP_LINE_STATE = 5'd4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_STATS,
    STATE_ACK
  } state_t;

  state_t      state;
  logic        xreq_sync;
  logic        init_busy_q;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [4:0]  group;
  logic [3:0]  line;
  logic [2:0]  index;
  logic        register_access;
  logic        register_write;
  logic        control_write;
  logic [15:0] frozen;
  logic [31:0] read_value;
  logic [31:0] read_next;
  logic        id_select;
  logic        frozen_select;
  logic        hold_write;
  logic        take;
  logic        take_clk;
  logic        read_load;
  logic        read_clk;
  logic [6:1]  control_enable;
  logic [6:1]  control_clk;

  logic [15:0] step_enable;
  logic [15:0] scale_enable;
  logic [15:0] align_enable;
  logic [15:0] step_clk;
  logic [15:0] scale_clk;
  logic [15:0] align_clk;

  // ------------------------------------------------------------------------------
  // Request handshake
  // ------------------------------------------------------------------------------

  ec_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (xreq_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      xack         <= 1'b0;
      core_busy    <= 1'b0;
      stat_req     <= 1'b0;
      ckpt_write   <= 1'b0;
      init_busy_q  <= 1'b0;
      core_unavail <= 1'b1;
    end else begin
      stat_req    <= 1'b0;
      ckpt_write  <= 1'b0;
      init_busy_q <= init_busy;
      if (init_busy_q && !init_busy) begin
        core_unavail <= 1'b0;
      end
      case (state)
        STATE_IDLE: begin
          if (xreq_sync && !core_unavail) begin
            state     <= STATE_EXECUTE;
            core_busy <= 1'b1;
          end
        end
        STATE_EXECUTE: begin
          if (register_access) begin
            state      <= STATE_ACK;
            xack       <= 1'b1;
            ckpt_write <= control_write && index == 3'd1;
          end else begin
            state    <= STATE_STATS;
            stat_req <= 1'b1;
          end
        end
        STATE_STATS: begin
          if (stat_done) begin
            state <= STATE_ACK;
            xack  <= 1'b1;
          end
        end
        default: begin
          if (!xreq_sync) begin
            state     <= STATE_IDLE;
            xack      <= 1'b0;
            core_busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Request copy, taken once xreq_sync shows the crossing fields stable
  assign take = state == STATE_IDLE && xreq_sync && !core_unavail;

  ec_clock_gate take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    request_addr  <= xaddr[11:2];
    request_write <= xwrite;
    request_wdata <= xwdata;
  end

  assign stat_write = request_write;
  assign stat_addr  = request_addr[8:0];
  assign stat_wdata = request_wdata;

  // Read data, no reset so that a core reset cannot change a word in flight
  assign read_load = !request_write && ((state == STATE_EXECUTE && register_access) ||
                                        (state == STATE_STATS && stat_done));

  ec_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The revision in ID and the read-back of HOLD on FROZEN bit 16 are set
  // by the request address alone, after the statistics choice
  assign id_select     = request_addr[9] && group == GROUP_CONTROL && index == 3'd0;
  assign frozen_select = request_addr[9] && group == GROUP_CONTROL && index == 3'd7;

  always_comb begin
    read_next = (state == STATE_STATS) ? stat_rdata : read_value;
    if (id_select) begin
      read_next[15:8] = read_next[15:8] | REVISION;
    end
    if (frozen_select) begin
      read_next[16] = hold;
    end
  end

  always_ff @(posedge read_clk) begin
    xrdata <= read_next;
  end

  // ------------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------------

  assign register_access = request_addr[9];
  assign group           = request_addr[8:4];
  assign line            = request_addr[3:0];
  assign index           = request_addr[2:0];
  assign register_write  = state == STATE_EXECUTE && register_access && request_write;
  assign control_write   = register_write && group == GROUP_CONTROL;

  // ------------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------------

  // One gate for each register, at word index 1 to 6
  for (genvar i = 1; i < 7; i++) begin : control
    assign control_enable[i] = control_write && index == 3'(i);

    ec_clock_gate control_gate (
      .clk         (clk),
      .enable      (control_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (control_clk[i])
    );
  end

  always_ff @(posedge control_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ckpt_interval <= 16'd0;
    end else begin
      ckpt_interval <= request_wdata[15:0];
    end
  end

  always_ff @(posedge control_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      thr_ratio <= 8'd16;
    end else begin
      thr_ratio <= request_wdata[7:0];
    end
  end

  always_ff @(posedge control_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      thr_floor <= 32'h0001_0000;
    end else begin
      thr_floor <= request_wdata;
    end
  end

  always_ff @(posedge control_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 8'd8;
    end else begin
      holdoff <= request_wdata[7:0];
    end
  end

  always_ff @(posedge control_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= 8'd16;
    end else begin
      warmup <= request_wdata[7:0];
    end
  end

  always_ff @(posedge control_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      max_freeze <= 16'd1024;
    end else begin
      max_freeze <= request_wdata[15:0];
    end
  end

  // Adaptation hold, FROZEN bit 16: an ordinary flip-flop on clk and the
  // core reset, loaded by a write of FROZEN, and in the scan chains.
  assign hold_write = state == STATE_EXECUTE && request_write && frozen_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (hold_write) begin
      hold <= request_wdata[16];
    end
  end

  // ------------------------------------------------------------------------------
  // Per-line registers
  // ------------------------------------------------------------------------------

  // Each register has its own clock gate, opened only for a write to it
  for (genvar l = 0; l < 16; l++) begin : per_line
    logic [15:0] step_q;
    logic [7:0]  scale_q;
    logic [2:0]  align_q;

    assign step_enable[l]  = register_write && group == GROUP_STEP  && line == 4'(l);
    assign scale_enable[l] = register_write && group == GROUP_SCALE && line == 4'(l);
    assign align_enable[l] = register_write && group == GROUP_ALIGN && line == 4'(l);

    ec_clock_gate step_gate (
      .clk         (clk),
      .enable      (step_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (step_clk[l])
    );

    ec_clock_gate scale_gate (
      .clk         (clk),
      .enable      (scale_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (scale_clk[l])
    );

    ec_clock_gate align_gate (
      .clk         (clk),
      .enable      (align_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (align_clk[l])
    );

    always_ff @(posedge step_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        step_q <= 16'd0;
      end else begin
        step_q <= request_wdata[15:0];
      end
    end

    always_ff @(posedge scale_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        scale_q <= 8'd16;
      end else begin
        scale_q <= request_wdata[7:0];
      end
    end

    always_ff @(posedge align_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        align_q <= 3'd0;
      end else begin
        align_q <= request_wdata[2:0];
      end
    end

    assign step[16*l +: 16] = step_q;
    assign scale[8*l +: 8]  = scale_q;
    assign align[3*l +: 3]  = align_q;
    assign frozen[l]        = line_state[6*l];
  end

  // ------------------------------------------------------------------------------
  // Read multiplexer
  // ------------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    case (group)
      GROUP_CONTROL: begin
        case (index)
          3'd0:    read_value = BLOCK_ID;
          3'd1:    read_value[15:0] = ckpt_interval;
          3'd2:    read_value[7:0]  = thr_ratio;
          3'd3:    read_value       = thr_floor;
          3'd4:    read_value[7:0]  = holdoff;
          3'd5:    read_value[7:0]  = warmup;
          3'd6:    read_value[15:0] = max_freeze;
          default: read_value[15:0] = frozen;
        endcase
      end
      GROUP_STEP:       read_value[15:0] = step[16*line +: 16];
      GROUP_SCALE:      read_value[7:0]  = scale[8*line +: 8];
      GROUP_ALIGN:      read_value[2:0]  = align[3*line +: 3];
      GROUP_LINE_STATE: read_value[5:0]  = line_state[6*line +: 6];
      default:          ;
    endcase
  end

endmodule
