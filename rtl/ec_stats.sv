// ------------------------------------------------------------------------------
// ec_stats.sv
// Histograms and event counts in the statistics memory
// ------------------------------------------------------------------------------

module ec_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_busy,
  // The sweep runs over 1024 words and this memory holds 512
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  init_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hist_valid,
  input  logic [3:0]  hist_line,
  input  logic [3:0]  hist_bin,
  output logic        hist_room_low,
  input  logic [15:0] ev_impulse,
  input  logic [15:0] ev_burst,
  input  logic [15:0] ev_rollback,
  input  logic [15:0] ev_checkpoint,
  input  logic [15:0] ev_align,
  input  logic [15:0] ev_overrun,
  input  logic [15:0] ev_forced,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [8:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata
);

  localparam int QUEUE_DEPTH = 16;
  localparam int KINDS       = 7;
  localparam int COUNTERS    = 16 * KINDS;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_CAPTURE,
    PHASE_WRITE
  } phase_t;

  // Encoding kept as written, so that the netlist's state register can be
  // proved against the RTL's register by register
  (* fsm_encoding = "none" *)
  phase_t      phase;
  logic        can_issue;
  logic        issue_access;
  logic        issue_hist;
  logic        issue_drain;
  logic        access_pending;
  logic        read_modify;
  logic        write_access;
  logic [2:0]  addend;

  logic        ram_en;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        read_done;
  logic        read_clk;
  logic [31:0] read_q;
  logic        issue_load;
  logic        issue_clk;

  logic [7:0]  queue_entry [QUEUE_DEPTH];
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [4:0]  queue_head_next;
  logic [4:0]  queue_tail_next;
  logic        queue_empty;
  logic [7:0]  queue_front;

  logic [COUNTERS-1:0] event_pulse;
  logic [2:0]          pending [COUNTERS];
  logic [6:0]          drain_index;
  logic [2:0]          drain_count;

  // ------------------------------------------------------------------------------
  // Memory
  // ------------------------------------------------------------------------------

  ec_stat_ram stat_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Read capture, nothing between the macro and this register. The wrapper
  // holds its word until the next read, so the capture is clocked only in
  // the cycle after a read. read_done has no reset, so that a core reset
  // between a read and its capture leaves the capture as it was.
  always_ff @(posedge clk) begin
    read_done <= ram_en && !ram_we;
  end

  ec_clock_gate read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= ram_rdata;
  end

  assign acc_rdata = read_q;
  assign ram_wdata = read_modify ? read_q + {29'd0, addend} : (write_access ? acc_wdata : 32'd0);

  // ------------------------------------------------------------------------------
  // Histogram queue
  // ------------------------------------------------------------------------------

  assign queue_empty     = queue_head == queue_tail;
  assign queue_front     = queue_entry[queue_head[3:0]];
  assign queue_head_next = queue_head + {4'd0, issue_hist};
  assign queue_tail_next = queue_tail + {4'd0, hist_valid};

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic       push;
    logic       entry_clk;
    logic [7:0] entry;

    assign push = hist_valid && (queue_tail[3:0] == 4'(e));

    ec_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {hist_line, hist_bin};
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      hist_room_low <= 1'b0;
    end else begin
      queue_head    <= queue_head_next;
      queue_tail    <= queue_tail_next;
      hist_room_low <= (queue_tail_next - queue_head_next) > 5'd8;
    end
  end

  // ------------------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------------------

  // Counter index is {kind, line}, kind 0 to 6 in word order 16 to 22
  assign event_pulse = {ev_forced, ev_overrun, ev_align, ev_checkpoint, ev_rollback, ev_burst, ev_impulse};
  assign drain_count = pending[drain_index];

  // A drained counter restarts from the pulse of the same cycle, so nothing
  // that arrives during its read-modify-write is lost. Three bits hold seven
  // events, several frames of the contracted rates between two visits. The
  // sixteen counters of a kind share a gate, which opens for a pulse of the
  // kind or a drain of one of them.
  for (genvar k = 0; k < KINDS; k++) begin : kind
    logic touch;
    logic kind_clk;

    assign touch = (|event_pulse[16*k +: 16]) || (issue_drain && drain_index[6:4] == 3'(k));

    ec_clock_gate kind_gate (
      .clk         (clk),
      .enable      (touch),
      .test_enable (scan_en),
      .gated_clk   (kind_clk)
    );

    for (genvar l = 0; l < 16; l++) begin : counter
      localparam int I = 16 * k + l;

      logic [2:0] count;

      always_ff @(posedge kind_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (issue_drain && drain_index == 7'(I)) begin
          count <= {2'b00, event_pulse[I]};
        end else if (event_pulse[I] && count != 3'd7) begin
          count <= count + 3'd1;
        end
      end

      assign pending[I] = count;
    end
  end

  // Scan pointer, stops on a counter until it is drained
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_index <= '0;
    end else if (drain_count == 3'd0 || issue_drain) begin
      drain_index <= (drain_index == 7'(COUNTERS - 1)) ? 7'd0 : drain_index + 7'd1;
    end
  end

  // ------------------------------------------------------------------------------
  // Access sequencer
  // ------------------------------------------------------------------------------

  // One access at a time, each complete before the next, so an update and a
  // register access of one word never overlap
  assign can_issue    = !init_busy && (phase == PHASE_IDLE || phase == PHASE_WRITE);
  assign issue_access = can_issue && access_pending;
  assign issue_hist   = can_issue && !access_pending && !queue_empty;
  assign issue_drain  = can_issue && !access_pending && queue_empty && drain_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (acc_req) begin
      access_pending <= 1'b1;
    end else if (issue_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= PHASE_IDLE;
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      if (init_busy) begin
        phase  <= PHASE_WRITE;
        ram_en <= 1'b1;
        ram_we <= 1'b1;
      end else if (issue_access && acc_write) begin
        phase    <= PHASE_WRITE;
        ram_en   <= 1'b1;
        ram_we   <= 1'b1;
        acc_done <= 1'b1;
      end else if (issue_access) begin
        phase  <= PHASE_READ;
        ram_en <= 1'b1;
        ram_we <= 1'b0;
      end else if (issue_hist || issue_drain) begin
        phase  <= PHASE_READ;
        ram_en <= 1'b1;
        ram_we <= 1'b0;
      end else begin
        case (phase)
          PHASE_READ: begin
            phase  <= PHASE_CAPTURE;
            ram_en <= 1'b0;
          end
          PHASE_CAPTURE: begin
            if (read_modify) begin
              phase  <= PHASE_WRITE;
              ram_en <= 1'b1;
              ram_we <= 1'b1;
            end else begin
              phase    <= PHASE_IDLE;
              acc_done <= 1'b1;
            end
          end
          default: begin
            phase  <= PHASE_IDLE;
            ram_en <= 1'b0;
          end
        endcase
      end
    end
  end

  // Address and write source, kept from issue to the write
  assign issue_load = init_busy || issue_access || issue_hist || issue_drain;

  ec_clock_gate issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (init_busy) begin
      ram_addr     <= init_addr[8:0];
      read_modify  <= 1'b0;
      write_access <= 1'b0;
    end else if (issue_access) begin
      ram_addr     <= acc_addr;
      read_modify  <= 1'b0;
      write_access <= 1'b1;
    end else if (issue_hist) begin
      ram_addr     <= {queue_front[7:4], 1'b0, queue_front[3:0]};
      addend       <= 3'd1;
      read_modify  <= 1'b1;
    end else if (issue_drain) begin
      ram_addr     <= {drain_index[3:0], 2'b10, drain_index[6:4]};
      addend       <= drain_count;
      read_modify  <= 1'b1;
    end
  end

endmodule
