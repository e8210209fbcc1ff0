// ===========================================================================
// tw_select.sv
// Per-frame source choice, switchover and tx control
// ===========================================================================

module tw_select
  import tw_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  // frame record and branch results
  input  logic                 rec_valid,
  input  logic [15:0]          rec_tag,
  input  logic                 rec_complete_a,
  input  logic                 rec_complete_b,
  input  logic                 rec_active,
  input  logic [LANES-1:0]     a_ok,
  input  logic [4*LANES-1:0]   a_count,
  input  logic [LANES-1:0]     b_ok,
  input  logic [4*LANES-1:0]   b_count,

  // merged decoder at its last symbol
  input  logic [LANES-1:0]     m_fail,
  input  logic [5*LANES-1:0]   m_count,

  // unflagged symbols of each lane's frame
  input  logic [8*LANES-1:0]   m_unflagged,

  // control
  input  logic [2:0]           sel_mode,
  input  logic                 en_a,
  input  logic                 en_b,
  input  logic                 lost_a,
  input  logic                 lost_b,
  input  logic                 bist_active,
  output logic                 active,

  // lane output stages
  output logic [2*LANES-1:0]   lane_source,
  output logic [8*LANES-1:0]   lane_status,

  // merged port control
  output logic                 tx_valid,
  output logic                 tx_start,
  output logic                 tx_end,
  output logic [15:0]          tx_tag,

  // events
  output logic                 ev_switchover,
  output logic [LANES-1:0]     ev_a_corrected,
  output logic [4*LANES-1:0]   ev_a_symbols,
  output logic [LANES-1:0]     ev_a_failed,
  output logic [LANES-1:0]     ev_b_corrected,
  output logic [4*LANES-1:0]   ev_b_symbols,
  output logic [LANES-1:0]     ev_b_failed,
  output logic [LANES-1:0]     ev_merged_used,
  output logic [LANES-1:0]     ev_merged_failed,
  output logic [LANES-1:0]     ev_unflagged
);

  localparam logic [1:0] SOURCE_A      = 2'd1;
  localparam logic [1:0] SOURCE_B      = 2'd2;
  localparam logic [1:0] SOURCE_MERGED = 2'd3;

  localparam logic [7:0] LAST_BEAT = 8'(FRAME_LEN - 1);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic                 in_valid;
  logic [15:0]          in_tag;
  logic                 in_complete_a;
  logic                 in_complete_b;
  logic                 in_active;
  logic [LANES-1:0]     in_a_ok;
  logic [4*LANES-1:0]   in_a_count;
  logic [LANES-1:0]     in_b_ok;
  logic [4*LANES-1:0]   in_b_count;
  logic [LANES-1:0]     in_m_fail;
  logic [5*LANES-1:0]   in_m_count;
  logic [8*LANES-1:0]   in_m_unflagged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_valid & ~bist_active;
    end
  end

  always_ff @(posedge clk) begin
    in_tag         <= rec_tag;
    in_complete_a  <= rec_complete_a;
    in_complete_b  <= rec_complete_b;
    in_active      <= rec_active;
    in_a_ok        <= a_ok;
    in_a_count     <= a_count;
    in_b_ok        <= b_ok;
    in_b_count     <= b_count;
    in_m_fail      <= m_fail;
    in_m_count     <= m_count;
    in_m_unflagged <= m_unflagged;
  end

  // ---------------------------------------------------------------------------
  // Per-lane choice
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]   a_good;
  logic [LANES-1:0]   b_good;
  logic [LANES-1:0]   a_bad;
  logic [LANES-1:0]   b_bad;
  logic [LANES-1:0]   act_good;
  logic [LANES-1:0]   sby_good;
  logic [LANES-1:0]   sby_bad;
  logic [2*LANES-1:0] choice_source;
  logic [4*LANES-1:0] choice_count;
  logic               send;

  assign a_good   = {LANES{in_complete_a}} & in_a_ok;
  assign b_good   = {LANES{in_complete_b}} & in_b_ok;
  assign a_bad    = {LANES{in_complete_a}} & ~in_a_ok;
  assign b_bad    = {LANES{in_complete_b}} & ~in_b_ok;
  assign act_good = in_active ? b_good : a_good;
  assign sby_good = in_active ? a_good : b_good;
  assign sby_bad  = in_active ? a_bad : b_bad;
  assign send     = in_complete_a | in_complete_b;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (act_good[k]) begin
        choice_source[2*k +: 2] = in_active ? SOURCE_B : SOURCE_A;
        choice_count[4*k +: 4]  = in_active ? in_b_count[4*k +: 4] : in_a_count[4*k +: 4];
      end else if (sby_good[k]) begin
        choice_source[2*k +: 2] = in_active ? SOURCE_A : SOURCE_B;
        choice_count[4*k +: 4]  = in_active ? in_a_count[4*k +: 4] : in_b_count[4*k +: 4];
      end else begin
        choice_source[2*k +: 2] = SOURCE_MERGED;
        choice_count[4*k +: 4]  = 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Switchover
  // ---------------------------------------------------------------------------

  logic mode_prefer;
  logic mode_lock;
  logic preferred;
  logic standby_better;
  logic preferred_good;
  logic usable_a;
  logic usable_b;
  logic after_results;
  logic after_prefer;
  logic next_active;

  // modes 5 to 7 act as auto
  assign mode_prefer = (sel_mode == 3'd1) | (sel_mode == 3'd2);
  assign mode_lock   = (sel_mode == 3'd3) | (sel_mode == 3'd4);
  assign preferred   = (sel_mode == 3'd2) | (sel_mode == 3'd4);

  // Missing or cut copies of the active branch count as failed here, but a
  // standby copy vetoes only when it arrived complete and failed.
  assign standby_better = (|(~act_good & sby_good)) & ~(|(sby_bad & act_good));
  assign preferred_good = preferred ? (&b_good) : (&a_good);
  assign usable_a       = en_a & ~lost_a;
  assign usable_b       = en_b & ~lost_b;

  assign after_results = standby_better ? ~in_active : active;
  assign after_prefer  = (mode_prefer & preferred_good) ? preferred : after_results;

  always_comb begin
    if (mode_lock) begin
      next_active = preferred;
    end else if (after_prefer ? (~usable_b & usable_a) : (~usable_a & usable_b)) begin
      next_active = ~after_prefer;
    end else begin
      next_active = after_prefer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      ev_switchover <= 1'b0;
    end else begin
      ev_switchover <= in_valid & (next_active != active);
      if (in_valid) begin
        active <= next_active;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Selection events
  // ---------------------------------------------------------------------------

  logic start;

  assign start = in_valid & send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_a_corrected <= '0;
      ev_a_symbols   <= '0;
      ev_a_failed    <= '0;
      ev_b_corrected <= '0;
      ev_b_symbols   <= '0;
      ev_b_failed    <= '0;
      ev_merged_used <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        ev_a_corrected[k]      <= start & a_good[k] & (in_a_count[4*k +: 4] != 4'd0);
        ev_a_symbols[4*k +: 4] <= (start & a_good[k]) ? in_a_count[4*k +: 4] : 4'd0;
        ev_a_failed[k]         <= start & a_bad[k];
        ev_b_corrected[k]      <= start & b_good[k] & (in_b_count[4*k +: 4] != 4'd0);
        ev_b_symbols[4*k +: 4] <= (start & b_good[k]) ? in_b_count[4*k +: 4] : 4'd0;
        ev_b_failed[k]         <= start & b_bad[k];
        ev_merged_used[k]      <= start & (choice_source[2*k +: 2] == SOURCE_MERGED);
      end
    end
  end

  // A sent frame's unflagged symbols go to the counter one per cycle. The
  // count is at most 239 and selections are at least 255 cycles apart, so a
  // count is always out before the next one loads.
  logic [8*LANES-1:0] unflagged_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unflagged_left <= '0;
      ev_unflagged   <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        ev_unflagged[k] <= ~start & (unflagged_left[8*k +: 8] != 8'd0);
        if (start) begin
          unflagged_left[8*k +: 8] <= in_m_unflagged[8*k +: 8];
        end else if (unflagged_left[8*k +: 8] != 8'd0) begin
          unflagged_left[8*k +: 8] <= unflagged_left[8*k +: 8] - 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat sequence, symbol j of the frame at the lane mux
  // ---------------------------------------------------------------------------

  logic               sending;
  logic [7:0]         beat;
  logic               last_beat;
  logic [4*LANES-1:0] frame_count;
  logic [15:0]        frame_tag;

  assign last_beat = sending & (beat == LAST_BEAT);

  // Memory test cuts a frame in flight after the current beat, so it leaves
  // without its last beat and status.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      beat        <= 8'd0;
      lane_source <= '0;
    end else if (bist_active) begin
      sending     <= 1'b0;
      beat        <= 8'd0;
      lane_source <= '0;
    end else if (start) begin
      sending     <= 1'b1;
      beat        <= 8'd0;
      lane_source <= choice_source;
    end else if (last_beat) begin
      sending     <= 1'b0;
      beat        <= 8'd0;
      lane_source <= '0;
    end else if (sending) begin
      beat        <= beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_count <= choice_count;
      frame_tag   <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Status byte, one cycle ahead of the tx register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_status      <= '0;
      ev_merged_failed <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (!last_beat) begin
          lane_status[8*k +: 8] <= 8'h00;
          ev_merged_failed[k]   <= 1'b0;
        end else if (lane_source[2*k +: 2] == SOURCE_MERGED) begin
          lane_status[8*k +: 8] <= {in_m_fail[k], SOURCE_MERGED, in_m_count[5*k +: 5]};
          ev_merged_failed[k]   <= in_m_fail[k];
        end else begin
          lane_status[8*k +: 8] <= {1'b0, lane_source[2*k +: 2], 1'b0, frame_count[4*k +: 4]};
          ev_merged_failed[k]   <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merged port control
  // ---------------------------------------------------------------------------

  logic beat_out;
  logic first_out;
  logic last_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out  <= 1'b0;
      first_out <= 1'b0;
      last_out  <= 1'b0;
      tx_valid  <= 1'b0;
      tx_start  <= 1'b0;
      tx_end    <= 1'b0;
      tx_tag    <= 16'h0000;
    end else begin
      beat_out  <= sending;
      first_out <= sending & (beat == 8'd0);
      last_out  <= last_beat;
      tx_valid  <= beat_out;
      tx_start  <= first_out;
      tx_end    <= last_out;
      if (first_out) begin
        tx_tag <= frame_tag;
      end else if (!beat_out) begin
        tx_tag <= 16'h0000;
      end
    end
  end

endmodule
