// ===========================================================================
// tw_regs_core.sv
// Register file clk side: control copy and counters
// ===========================================================================

module tw_regs_core
  import tw_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       held_rst_n,
  input  logic                       scan_en,

  // handshakes from the APB side
  input  logic                       ctrl_req,
  input  logic [8:0]                 ctrl_hold,
  output logic                       ctrl_ack,
  input  logic                       snap_req,
  output logic                       snap_ack,

  // control copy
  output logic                       en_a,
  output logic                       en_b,
  output logic [2:0]                 sel_mode,
  output logic [3:0]                 loss_limit,

  // events
  input  logic [15:0]                skew,
  input  logic                       ev_switchover,
  input  logic                       ev_framing_a,
  input  logic                       ev_framing_b,
  input  logic                       ev_late_a,
  input  logic                       ev_late_b,
  input  logic                       ev_align_loss,
  input  logic                       ev_held,
  input  logic [LANES-1:0]           ev_a_corrected,
  input  logic [4*LANES-1:0]         ev_a_symbols,
  input  logic [LANES-1:0]           ev_a_failed,
  input  logic [LANES-1:0]           ev_b_corrected,
  input  logic [4*LANES-1:0]         ev_b_symbols,
  input  logic [LANES-1:0]           ev_b_failed,
  input  logic [LANES-1:0]           ev_merged_used,
  input  logic [LANES-1:0]           ev_merged_failed,
  input  logic [LANES-1:0]           ev_unflagged,

  // held copies
  output logic [15:0]                held_skew,
  output logic [7*16-1:0]            held_global,
  output logic [9*16*LANES-1:0]      held_lane
);

  // ---------------------------------------------------------------------------
  // Request synchronizers
  // ---------------------------------------------------------------------------

  logic ctrl_req_sync;
  logic snap_req_sync;

  tw_sync #(
    .WIDTH (2)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({snap_req, ctrl_req}),
    .q     ({snap_req_sync, ctrl_req_sync})
  );

  // ---------------------------------------------------------------------------
  // Control copy
  // ---------------------------------------------------------------------------

  logic ctrl_load;

  assign ctrl_load = ctrl_req_sync & ~ctrl_ack;

  // ctrl_hold is stable from before ctrl_req rises until ctrl_ack is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_ack   <= 1'b0;
      en_a       <= 1'b1;
      en_b       <= 1'b1;
      sel_mode   <= 3'd0;
      loss_limit <= 4'd2;
    end else begin
      ctrl_ack <= ctrl_req_sync;
      if (ctrl_load) begin
        en_a       <= ctrl_hold[0];
        en_b       <= ctrl_hold[1];
        sel_mode   <= ctrl_hold[4:2];
        loss_limit <= ctrl_hold[8:5];
      end
    end
  end

  // The held word must stay stable while this side may still load it, which
  // is from the request's rise until three edges (two synchronizer stages and
  // the load) have sampled it low, whichever reset cuts the handshake
  assert property (@(posedge clk) disable iff (!rst_n)
                   (ctrl_req || $past(ctrl_req, 1) || $past(ctrl_req, 2)) |=> $stable(ctrl_hold))
    else $error("ctrl_hold changed while the clk side may still load it");

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  logic take;
  logic taken;
  logic held_clk;

  assign take = snap_req_sync & ~snap_ack & ~taken;

  // The acknowledge rises a cycle after the copy, so that a rst_n that meets
  // the copy cannot acknowledge it, and the request is taken again after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken    <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      taken    <= take;
      snap_ack <= snap_req_sync & (snap_ack | taken);
    end
  end

  tw_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // Held copies keep through rst_n, because pclk reads them unsynchronized
  always_ff @(posedge held_clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      held_skew <= 16'h0000;
    end else begin
      held_skew <= skew;
    end
  end

  // pclk reads the held copies once it sees the acknowledge
  assert property (@(posedge clk) disable iff (!rst_n || !held_rst_n)
                   $rose(snap_ack) |-> $stable(held_skew) && $stable(held_global) && $stable(held_lane))
    else $error("snap_ack rose in the cycle in which the held copies changed");

  // ---------------------------------------------------------------------------
  // Event registers
  // ---------------------------------------------------------------------------

  // Events come from both ends of the core, so they are registered here
  // before the adders.
  logic [6:0]         global_event;
  logic [LANES-1:0]   a_corrected;
  logic [4*LANES-1:0] a_symbols;
  logic [LANES-1:0]   a_failed;
  logic [LANES-1:0]   b_corrected;
  logic [4*LANES-1:0] b_symbols;
  logic [LANES-1:0]   b_failed;
  logic [LANES-1:0]   merged_used;
  logic [LANES-1:0]   merged_failed;
  logic [LANES-1:0]   unflagged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_event  <= '0;
      a_corrected   <= '0;
      a_symbols     <= '0;
      a_failed      <= '0;
      b_corrected   <= '0;
      b_symbols     <= '0;
      b_failed      <= '0;
      merged_used   <= '0;
      merged_failed <= '0;
      unflagged     <= '0;
    end else begin
      global_event  <= {ev_held, ev_align_loss, ev_late_b, ev_late_a, ev_framing_b, ev_framing_a, ev_switchover};
      a_corrected   <= ev_a_corrected;
      a_symbols     <= ev_a_symbols;
      a_failed      <= ev_a_failed;
      b_corrected   <= ev_b_corrected;
      b_symbols     <= ev_b_symbols;
      b_failed      <= ev_b_failed;
      merged_used   <= ev_merged_used;
      merged_failed <= ev_merged_failed;
      unflagged     <= ev_unflagged;
    end
  end

  // ---------------------------------------------------------------------------
  // Block counters
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 7; i++) begin : g_global
    tw_regs_counter #(
      .WIDTH (1)
    ) u_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .held_rst_n (held_rst_n),
      .held_clk   (held_clk),
      .take       (take),
      .increment  (global_event[i]),
      .held       (held_global[16*i +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane counters
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [9*4-1:0] increment;

    // one 4-bit slot per counter, in register order
    assign increment = {
      3'd0, unflagged[k],
      3'd0, merged_failed[k],
      3'd0, merged_used[k],
      3'd0, b_failed[k],
      3'd0, b_corrected[k],
      b_symbols[4*k +: 4],
      3'd0, a_failed[k],
      3'd0, a_corrected[k],
      a_symbols[4*k +: 4]
    };

    for (genvar i = 0; i < 9; i++) begin : g_counter
      localparam int WIDTH = (i == 0 || i == 3) ? 4 : 1;

      tw_regs_counter #(
        .WIDTH (WIDTH)
      ) u_counter (
        .clk        (clk),
        .rst_n      (rst_n),
        .held_rst_n (held_rst_n),
        .held_clk   (held_clk),
        .take       (take),
        .increment  (increment[4*i +: WIDTH]),
        .held       (held_lane[16*(9*k + i) +: 16])
      );
    end
  end

endmodule
