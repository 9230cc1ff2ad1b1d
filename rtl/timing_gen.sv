// ----------------------------------------------------------------------------
// timing_gen.sv -- panel timing, output registers and forwarded clock
// ----------------------------------------------------------------------------

module timing_gen (
  input  logic        pix_clk,
  input  logic        rst_pix_chip_n,
  input  logic        rst_pix_n,
  input  logic        scan_en,

  input  logic        commit_req,
  input  logic [10:0] bank_h_active,
  input  logic [9:0]  bank_h_front,
  input  logic [9:0]  bank_h_sync,
  input  logic [9:0]  bank_h_back,
  input  logic [10:0] bank_v_active,
  input  logic [9:0]  bank_v_front,
  input  logic [9:0]  bank_v_sync,
  input  logic [9:0]  bank_v_back,
  input  logic [1:0]  bank_sync_pol,
  output logic        commit_ack_pix,

  output logic        frame_toggle,
  output logic        frame_apply,
  output logic        frame_begin,
  output logic        fetch_valid,
  output logic [9:0]  fetch_pair,
  output logic [1:0]  fetch_slot,
  output logic [17:0] fetch_row_base,
  input  logic [47:0] read_pair,
  input  logic        underrun,

  input  logic        snap_req,
  output logic        snap_ack,
  output logic [15:0] snap_underrun,

  output logic        pnl_clk,
  output logic [47:0] pnl_data,
  output logic        pnl_hs,
  output logic        pnl_vs,
  output logic        pnl_de
);

  localparam logic [1:0] H_ACTIVE = 2'd0;
  localparam logic [1:0] H_FRONT  = 2'd1;
  localparam logic [1:0] H_SYNC   = 2'd2;
  localparam logic [1:0] H_BACK   = 2'd3;

  localparam logic [1:0] V_FRONT  = 2'd0;
  localparam logic [1:0] V_SYNC   = 2'd1;
  localparam logic [1:0] V_BACK   = 2'd2;
  localparam logic [1:0] V_ACTIVE = 2'd3;

  // ==========================================================================
  // Configuration in effect
  // ==========================================================================

  logic        commit_req_pix;
  logic        commit_pending;
  logic        config_clk;
  logic        frame_first;

  logic [9:0]  h_active_pairs;
  logic [9:0]  h_front;
  logic [9:0]  h_sync;
  logic [9:0]  h_back;
  logic [10:0] v_active;
  logic [9:0]  v_front;
  logic [9:0]  v_sync;
  logic [9:0]  v_back;
  logic [1:0]  sync_pol;

  sync_2ff u_commit_sync (
    .clk   (pix_clk),
    .rst_n (rst_pix_chip_n),
    .d     (commit_req),
    .q     (commit_req_pix)
  );

  assign commit_pending = commit_req_pix ^ commit_ack_pix;

  // The bank is held still while a commit is pending. Bit 0 of H_ACTIVE is
  // dropped, because a pair holds two pixels. Gates with reset flops behind
  // them open during reset, because an event simulator applies an
  // asynchronous reset only on a reset or clock edge.
  clk_gate u_config_gate (
    .clk         (pix_clk),
    .enable      ((frame_first & commit_pending) | ~rst_pix_chip_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      h_active_pairs <= 10'd960;
      h_front        <= 10'd24;
      h_sync         <= 10'd16;
      h_back         <= 10'd40;
      v_active       <= 11'd1200;
      v_front        <= 10'd3;
      v_sync         <= 10'd6;
      v_back         <= 10'd26;
      sync_pol       <= 2'b01;
    end else begin
      h_active_pairs <= bank_h_active[10:1];
      h_front        <= bank_h_front;
      h_sync         <= bank_h_sync;
      h_back         <= bank_h_back;
      v_active       <= bank_v_active;
      v_front        <= bank_v_front;
      v_sync         <= bank_v_sync;
      v_back         <= bank_v_back;
      sync_pol       <= bank_sync_pol;
    end
  end

  // ==========================================================================
  // Frame start toggle and apply bit
  // ==========================================================================

  // Both change once per panel frame, at the end of its first cycle, and the
  // apply bit is then held for the whole frame.
  always_ff @(posedge pix_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      frame_toggle   <= 1'b0;
      frame_apply    <= 1'b0;
      commit_ack_pix <= 1'b0;
    end else if (frame_first) begin
      frame_toggle   <= ~frame_toggle;
      frame_apply    <= commit_pending;
      commit_ack_pix <= commit_req_pix;
    end
  end

  // ==========================================================================
  // Horizontal and vertical counters
  // ==========================================================================

  // The counters leave reset at the first pair of the vertical front porch
  // and hold there for one cycle. frame_first is then set through its data
  // input, because a flop that the reset set would raise the frame start
  // enable of the chip-reset flops above while PIX_RST asserts.
  logic        running;
  logic        h_clk;
  logic [1:0]  h_phase;
  logic [9:0]  h_count;
  logic [9:0]  h_count_next;
  logic [9:0]  h_length;
  logic        h_last;
  logic        line_end;
  logic        v_clk;
  logic [1:0]  v_phase;
  logic [10:0] v_count;
  logic [10:0] v_count_next;
  logic [10:0] v_length;
  logic        v_last;
  logic        frame_wrap;

  always_comb begin
    case (h_phase)
      H_ACTIVE: h_length = h_active_pairs;
      H_FRONT:  h_length = h_front;
      H_SYNC:   h_length = h_sync;
      default:  h_length = h_back;
    endcase
  end

  always_comb begin
    case (v_phase)
      V_FRONT: v_length = {1'b0, v_front};
      V_SYNC:  v_length = {1'b0, v_sync};
      V_BACK:  v_length = {1'b0, v_back};
      default: v_length = v_active;
    endcase
  end

  // A length of 0 wraps the count and then ends the phase, so the timing never
  // stops on a bad value.
  assign h_count_next = h_count + 10'd1;
  assign v_count_next = v_count + 11'd1;
  assign h_last       = (h_count_next == h_length);
  assign v_last       = (v_count_next == v_length);
  assign line_end     = (h_phase == H_BACK) && h_last;
  assign frame_wrap   = line_end && v_last && (v_phase == V_ACTIVE);

  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      running     <= 1'b0;
      frame_first <= 1'b0;
    end else begin
      running     <= 1'b1;
      frame_first <= frame_wrap || !running;
    end
  end

  clk_gate u_h_gate (
    .clk         (pix_clk),
    .enable      (running | ~rst_pix_n),
    .test_enable (scan_en),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge h_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      h_phase <= H_ACTIVE;
      h_count <= '0;
    end else if (h_last) begin
      h_phase <= h_phase + 2'd1;
      h_count <= '0;
    end else begin
      h_count <= h_count_next;
    end
  end

  clk_gate u_v_gate (
    .clk         (pix_clk),
    .enable      (line_end | ~rst_pix_n),
    .test_enable (scan_en),
    .gated_clk   (v_clk)
  );

  always_ff @(posedge v_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      v_phase <= V_FRONT;
      v_count <= '0;
    end else if (v_last) begin
      v_phase <= v_phase + 2'd1;
      v_count <= '0;
    end else begin
      v_count <= v_count_next;
    end
  end

  // ==========================================================================
  // Line slot and block row of the active line
  // ==========================================================================

  logic        active_line_end;
  logic        row_base_clk;
  logic [1:0]  line_slot;
  logic [17:0] row_base;

  assign active_line_end = line_end && (v_phase == V_ACTIVE);

  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      line_slot <= 2'd0;
    end else if (frame_first) begin
      line_slot <= 2'd0;
    end else if (active_line_end) begin
      line_slot <= (line_slot == 2'd2) ? 2'd0 : line_slot + 2'd1;
    end
  end

  // A new block row begins after every odd line.
  clk_gate u_row_base_gate (
    .clk         (pix_clk),
    .enable      ((frame_first | (active_line_end & v_count[0])) | ~rst_pix_n),
    .test_enable (scan_en),
    .gated_clk   (row_base_clk)
  );

  always_ff @(posedge row_base_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      row_base <= '0;
    end else if (frame_first) begin
      row_base <= '0;
    end else begin
      row_base <= row_base + 18'(h_active_pairs[9:4]);
    end
  end

  assign frame_begin    = frame_first;
  assign fetch_valid    = (h_phase == H_ACTIVE) && (v_phase == V_ACTIVE);
  assign fetch_pair     = h_count;
  assign fetch_slot     = line_slot;
  assign fetch_row_base = row_base;

  // ==========================================================================
  // Output alignment
  // ==========================================================================

  // The slot read takes three cycles from fetch to read_pair, so enable and
  // syncs are delayed to match.
  logic [2:0] de_delay;
  logic [2:0] hs_delay;
  logic [2:0] vs_delay;
  logic [1:0] pol_delay [2];

  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      de_delay <= '0;
      hs_delay <= '0;
      vs_delay <= '0;
    end else begin
      de_delay <= {de_delay[1:0], fetch_valid};
      hs_delay <= {hs_delay[1:0], h_phase == H_SYNC};
      vs_delay <= {vs_delay[1:0], v_phase == V_SYNC};
    end
  end

  // ==========================================================================
  // Panel output registers
  // ==========================================================================

  always_ff @(posedge pix_clk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      pnl_de   <= 1'b0;
      pnl_data <= '0;
    end else begin
      pnl_de   <= de_delay[2];
      pnl_data <= de_delay[2] ? read_pair : '0;
    end
  end

  // A new polarity is loaded two cycles before the delayed syncs of its
  // frame start reach the output registers, so it is delayed to meet them.
  // The delay is reset with the polarity in effect, so that the syncs take
  // the reset polarity from the first edge under rst_n.
  always_ff @(posedge pix_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      pol_delay[0] <= 2'b01;
      pol_delay[1] <= 2'b01;
    end else begin
      pol_delay[0] <= sync_pol;
      pol_delay[1] <= pol_delay[0];
    end
  end

  // The sync registers have no asynchronous reset, because a set flop maps to
  // a reset flop and an inverter in front of the pad. In reset the delayed
  // syncs are held inactive, so the first pix_clk edge drives the inactive
  // level of the polarity in effect. pnl_clk is stopped by then.
  always_ff @(posedge pix_clk) begin
    pnl_hs <= hs_delay[2] ^ ~pol_delay[1][0];
    pnl_vs <= vs_delay[2] ^ ~pol_delay[1][1];
  end

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================

  // The gate latches running while pix_clk is high, so pnl_clk stops low.
  logic pix_clk_inverted;

  assign pix_clk_inverted = ~pix_clk;

  clk_gate u_pnl_clk_gate (
    .clk         (pix_clk_inverted),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (pnl_clk)
  );

  // ==========================================================================
  // Underrun counter and snapshot
  // ==========================================================================

  logic        underrun_clk;
  logic [15:0] underrun_count;
  logic        snap_req_pix;
  logic        snap_edge;
  logic        snap_clk;

  clk_gate u_underrun_gate (
    .clk         (pix_clk),
    .enable      (underrun | ~rst_pix_chip_n),
    .test_enable (scan_en),
    .gated_clk   (underrun_clk)
  );

  always_ff @(posedge underrun_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      underrun_count <= '0;
    end else begin
      underrun_count <= underrun_count + 16'd1;
    end
  end

  sync_2ff u_snap_sync (
    .clk   (pix_clk),
    .rst_n (rst_pix_chip_n),
    .d     (snap_req),
    .q     (snap_req_pix)
  );

  assign snap_edge = snap_req_pix ^ snap_ack;

  always_ff @(posedge pix_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_pix;
    end
  end

  clk_gate u_snap_gate (
    .clk         (pix_clk),
    .enable      (snap_edge | ~rst_pix_chip_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_pix_chip_n) begin
    if (!rst_pix_chip_n) begin
      snap_underrun <= '0;
    end else begin
      snap_underrun <= underrun_count;
    end
  end

endmodule
