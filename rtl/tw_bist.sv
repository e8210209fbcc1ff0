// ===========================================================================
// tw_bist.sv
// Memory BIST controller: start, traffic stop and status
// ===========================================================================

module tw_bist
  import tw_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                 clk,
  input  logic                 rst_n,

  // TAP, tck domain
  input  logic                 bist_req,
  output logic                 bist_ack,
  output logic                 busy,
  output logic                 done,
  output logic [5*LANES-1:0]   pass,

  // core
  output logic                 bist_active,

  // lane engines
  output logic                 lane_start,
  input  logic [LANES-1:0]     lane_done,
  input  logic [5*LANES-1:0]   lane_pass
);

  // Units finish the memory accesses of frames in flight within 600 cycles
  // of the traffic stop. The engines start only after this wait, because the
  // macros' BIST enable must not change next to a functional access.
  localparam int DRAIN_CYCLES = 1024;

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;

  // ---------------------------------------------------------------------------
  // Start handshake
  // ---------------------------------------------------------------------------

  logic bist_req_sync;
  logic accept;

  tw_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (bist_req_sync)
  );

  assign accept = bist_req_sync & ~bist_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack <= 1'b0;
    end else begin
      bist_ack <= bist_req_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Run sequence
  // ---------------------------------------------------------------------------

  logic [1:0] state;
  logic [9:0]  drain_count;
  logic        lanes_done;

  // lane_done still shows the previous run in the cycle after the start
  assign lanes_done = (&lane_done) & ~lane_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      drain_count <= 10'd0;
      lane_start  <= 1'b0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      lane_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state       <= DRAIN;
            drain_count <= 10'd0;
            busy        <= 1'b1;
            done        <= 1'b0;
            bist_active <= 1'b1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 10'd1;
          if (drain_count == 10'(DRAIN_CYCLES - 1)) begin
            state      <= RUN;
            lane_start <= 1'b1;
          end
        end
        RUN: begin
          if (lanes_done) begin
            state       <= IDLE;
            busy        <= 1'b0;
            done        <= 1'b1;
            bist_active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // engines hold their pass bits until the next start
  assign pass = lane_pass;

endmodule
