// ===========================================================================
// tw_tap.sv
// IEEE 1149.1 TAP with memory BIST registers
// ===========================================================================

module tw_tap
  import tw_pkg::*;
#(
  parameter int LANES = 4
)
(
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 tdo_en,

  // memory BIST, clk domain
  output logic                 bist_req,
  input  logic                 bist_ack,
  input  logic                 bist_busy,
  input  logic                 bist_done,
  input  logic [5*LANES-1:0]   bist_pass
);

  localparam int STATUS_LEN = 2 + 5 * LANES;

  localparam logic [31:0] IDCODE_VALUE = 32'h1545_7001;

  localparam logic [3:0] IR_IDCODE        = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL    = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS  = 4'b0011;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'ha;
  localparam logic [3:0] SHIFT_IR         = 4'hb;
  localparam logic [3:0] EXIT1_IR         = 4'hc;
  localparam logic [3:0] PAUSE_IR         = 4'hd;
  localparam logic [3:0] EXIT2_IR         = 4'he;
  localparam logic [3:0] UPDATE_IR        = 4'hf;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // trst_n acts directly, so the first edge after its release already moves
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status from the clk domain
  // ---------------------------------------------------------------------------

  logic bist_ack_sync;
  logic bist_busy_sync;
  logic bist_done_sync;

  tw_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({bist_done, bist_busy, bist_ack}),
    .q     ({bist_done_sync, bist_busy_sync, bist_ack_sync})
  );

  // Pass bits are held in clk and change only while done is low, so they are
  // sampled only behind the synchronized done.
  logic [STATUS_LEN-1:0] status_word;

  assign status_word = {bist_pass & {(5 * LANES){bist_done_sync}}, bist_done_sync, bist_busy_sync};

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  // IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS share one shift register,
  // with tdi entering at the selected length.
  logic [31:0] dr;
  logic        select_idcode;
  logic        select_status;
  logic        select_ctrl;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_status = (ir == IR_MBIST_STATUS);
  assign select_ctrl   = (ir == IR_MBIST_CTRL);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= 32'h0000_0000;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr <= IDCODE_VALUE;
      end else if (select_status) begin
        dr <= 32'(status_word);
      end else begin
        dr <= 32'h0000_0000;
      end
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 32; i++) begin
        if (select_idcode) begin
          dr[i] <= (i == 31) ? tdi : dr[(i + 1) % 32];
        end else if (select_status) begin
          dr[i] <= (i == STATUS_LEN - 1) ? tdi : ((i < STATUS_LEN - 1) ? dr[i + 1] : 1'b0);
        end else begin
          dr[i] <= (i == 0) ? tdi : 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // BIST start request
  // ---------------------------------------------------------------------------

  // A start is taken only with the handshake idle; one that arrives during a
  // handshake is dropped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (bist_ack_sync) begin
      bist_req <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl && dr[0] && !bist_req) begin
      bist_req <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out, falling edge
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : ((state == SHIFT_DR) ? dr[0] : 1'b0);
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
