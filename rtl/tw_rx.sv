// ===========================================================================
// tw_rx.sv
// Receive pin register and framing check
// ===========================================================================

module tw_rx
  import tw_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  // receive pins
  input  logic                 valid,
  input  logic                 start,
  input  logic [15:0]          tag,
  input  logic [8*LANES-1:0]   data,

  // pin register
  output logic                 arrive,
  output logic [15:0]          beat_tag,
  output logic [8*LANES-1:0]   beat_data,

  // packing control, one cycle after the pin register
  output logic [2:0]           pack_enable,
  output logic                 load,

  // framing
  output logic                 abort,
  output logic [7:0]           abort_beat,
  output logic                 error
);

  logic       valid_q;
  logic       start_q;
  logic       in_frame;
  logic [7:0] count;
  logic       finish;
  logic       stray;

  logic       first_beat;
  logic       next_beat;
  logic       stray_beat;
  logic       cut;
  logic [1:0] position;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= valid;
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag  <= tag;
    beat_data <= data;
  end

  assign arrive = valid_q & start_q;

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------

  assign first_beat = valid_q & start_q;
  assign next_beat  = valid_q & ~start_q & in_frame;
  assign stray_beat = valid_q & ~start_q & ~in_frame;
  assign cut        = in_frame & (~valid_q | start_q);
  assign position   = first_beat ? 2'd0 : count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      count    <= 8'd0;
      finish   <= 1'b0;
      stray    <= 1'b0;
    end else begin
      in_frame <= first_beat | (next_beat & (count != 8'd254));
      finish   <= next_beat & (count == 8'd254);
      stray    <= stray_beat;
      if (first_beat) begin
        count <= 8'd1;
      end else if (next_beat) begin
        count <= count + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packing control
  // ---------------------------------------------------------------------------

  // A word is stored when its fourth symbol arrives, or as a partial word when
  // the frame ends or is cut, so that every received symbol reaches the memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_enable <= 3'b000;
      load        <= 1'b0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        pack_enable[k] <= (first_beat | next_beat) & (position == k[1:0]);
      end
      load <= (next_beat & (count[1:0] == 2'd3)) | (cut & (count[1:0] != 2'd0)) | finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
      error <= 1'b0;
    end else begin
      abort <= cut;
      error <= cut | (stray_beat & ~stray);
    end
  end

  always_ff @(posedge clk) begin
    abort_beat <= count;
  end

endmodule
