// ===========================================================================
// tw_mdec_keyeq.sv
// Erasure-seeded key equation and error evaluator
// ===========================================================================

module tw_mdec_keyeq
  import tw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [127:0]      syndromes,
  input  logic [16:1][7:0]  locator,
  input  logic [4:0]        erasures,
  input  logic              overflow,

  output logic [16:0][7:0]  lambda,
  output logic [15:0][7:0]  omega,
  output logic [4:0]        length,
  output logic [4:0]        erasures_held,
  output logic              overflow_held,
  output logic              chien_load,
  output logic              result
);

  // ---------------------------------------------------------------------------
  // Schedule, in cycles after start
  // ---------------------------------------------------------------------------

  // Step 2r computes the discrepancy of iteration r and step 2r+1 applies it.
  localparam logic [5:0] STEP_COPY       = 6'd32;
  localparam logic [5:0] STEP_EVAL_FIRST = 6'd33;
  localparam logic [5:0] STEP_EVAL_LAST  = 6'd40;
  localparam logic [5:0] STEP_CHIEN      = 6'd43;
  localparam logic [5:0] STEP_RESULT     = 6'd46;

  logic [5:0]       step;
  logic             busy;
  logic [3:0]       round;
  logic             solving;
  logic             update;
  logic             update_active;
  logic             copy;
  logic             evaluate;
  logic             pairing;

  logic [7:0]       syndrome [PARITY];
  logic [15:0][7:0] window;
  logic [15:0][7:0] auxiliary;
  logic [7:0]       discrepancy;
  logic [7:0]       gamma;
  logic             lengthen;
  logic             swap;
  logic [2:0]       pair;
  logic [7:0]       even_syndrome;
  logic [7:0]       odd_syndrome;

  logic [15:0][7:0] products;
  logic [7:0]       discrepancy_next;
  logic [16:0][7:0] scaled;
  logic [15:0][7:0] shifted;
  logic [16:0][7:0] lambda_next;

  logic             gclk_key;
  logic             gclk_lambda;
  logic             gclk_auxiliary;
  logic             gclk_window;
  logic             gclk_eval;

  for (genvar i = 0; i < PARITY; i++) begin : g_syndrome
    assign syndrome[i] = syndromes[8*i +: 8];
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != STEP_RESULT;
      step <= step + 6'd1;
    end
  end

  assign round         = step[4:1];
  assign solving       = busy & ~step[5];
  assign update        = solving & step[0];
  assign update_active = update & ({1'b0, round} >= erasures_held);
  assign evaluate      = busy & (step >= STEP_EVAL_FIRST) & (step <= STEP_EVAL_LAST);
  assign pairing       = busy & (step >= STEP_COPY) & (step < STEP_EVAL_LAST);

  // strobes decoded a step early to keep them off the mux selects' paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy       <= 1'b0;
      chien_load <= 1'b0;
      result     <= 1'b0;
    end else begin
      copy       <= busy & (step == STEP_COPY - 6'd1);
      chien_load <= busy & (step == STEP_CHIEN - 6'd1);
      result     <= busy & (step == STEP_RESULT - 6'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasures_held <= '0;
      overflow_held <= 1'b0;
    end else if (start) begin
      erasures_held <= erasures;
      overflow_held <= overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  tw_clock_gate u_gate_key (
    .clk     (clk),
    .enable  (start | solving | copy | evaluate),
    .scan_en (scan_en),
    .gclk    (gclk_key)
  );

  tw_clock_gate u_gate_lambda (
    .clk     (clk),
    .enable  (start | update_active),
    .scan_en (scan_en),
    .gclk    (gclk_lambda)
  );

  tw_clock_gate u_gate_auxiliary (
    .clk     (clk),
    .enable  (start | update_active | copy),
    .scan_en (scan_en),
    .gclk    (gclk_auxiliary)
  );

  tw_clock_gate u_gate_window (
    .clk     (clk),
    .enable  (start | update),
    .scan_en (scan_en),
    .gclk    (gclk_window)
  );

  tw_clock_gate u_gate_eval (
    .clk     (clk),
    .enable  (evaluate),
    .scan_en (scan_en),
    .gclk    (gclk_eval)
  );

  // ---------------------------------------------------------------------------
  // Discrepancy
  // ---------------------------------------------------------------------------

  // The window rotates once per iteration, so window[i] = S_(r-i) mod 16. The
  // wrapped entries meet only zero coefficients, because deg Lambda <= r in
  // every iteration that updates.
  always_ff @(posedge gclk_window) begin
    for (int i = 0; i < PARITY; i++) begin
      window[i] <= start ? syndrome[(PARITY - i) % PARITY] : window[(i + PARITY - 1) % PARITY];
    end
  end

  for (genvar i = 0; i < PARITY; i++) begin : g_product
    assign products[i] = gf_mul(lambda[i], window[i]);
  end

  always_comb begin
    discrepancy_next = 8'h00;
    for (int i = 0; i < PARITY; i++) begin
      discrepancy_next = discrepancy_next ^ products[i];
    end
  end

  // While the evaluator runs, this register carries the odd syndrome of each
  // pair instead, so the update multipliers see no mux on their scalar.
  always_ff @(posedge gclk_key) begin
    discrepancy <= pairing ? odd_syndrome : discrepancy_next;
  end

  // ---------------------------------------------------------------------------
  // Shared multipliers
  // ---------------------------------------------------------------------------

  // Solver: gamma * Lambda + delta * x * B. Evaluator: the same banks take two
  // syndromes per cycle against Lambda and its copy in B. The broadcast scalar
  // goes second, so the shifted multiples are formed on the local coefficient.
  for (genvar i = 0; i <= PARITY; i++) begin : g_scaled
    assign scaled[i] = gf_mul(lambda[i], gamma);
  end

  for (genvar i = 0; i < PARITY; i++) begin : g_shifted
    assign shifted[i] = gf_mul(auxiliary[i], discrepancy);
  end

  assign lambda_next[0] = scaled[0];

  for (genvar i = 1; i <= PARITY; i++) begin : g_next
    assign lambda_next[i] = scaled[i] ^ shifted[i-1];
  end

  // ---------------------------------------------------------------------------
  // Berlekamp-Massey update
  // ---------------------------------------------------------------------------

  // The length test needs only L, r and f, so it is registered with the
  // discrepancy and the update sees a single AND.
  always_ff @(posedge gclk_key) begin
    lengthen <= {length, 1'b0} <= {2'b00, round} + {1'b0, erasures_held};
  end

  assign swap = (discrepancy != 8'h00) & lengthen;

  always_ff @(posedge gclk_lambda) begin
    lambda[0] <= start ? 8'h01 : lambda_next[0];
    for (int i = 1; i <= PARITY; i++) begin
      lambda[i] <= start ? locator[i] : lambda_next[i];
    end
  end

  always_ff @(posedge gclk_auxiliary) begin
    if (start) begin
      auxiliary[0] <= 8'h01;
    end else if (copy | swap) begin
      auxiliary[0] <= lambda[0];
    end else begin
      auxiliary[0] <= 8'h00;
    end
    for (int i = 1; i < PARITY; i++) begin
      if (start) begin
        auxiliary[i] <= locator[i];
      end else if (copy | swap) begin
        auxiliary[i] <= lambda[i];
      end else begin
        auxiliary[i] <= auxiliary[i-1];
      end
    end
  end

  // evaluator syndrome pairs, S_15 and S_14 first
  assign pair          = ~step[2:0];
  assign even_syndrome = syndrome[2*pair];
  assign odd_syndrome  = syndrome[2*pair+1];

  always_ff @(posedge gclk_key) begin
    if (start) begin
      gamma  <= 8'h01;
      length <= erasures;
    end else if (update_active & swap) begin
      gamma  <= discrepancy;
      length <= 5'({1'b0, round} + 5'd1 + erasures_held - length);
    end else if (copy | evaluate) begin
      gamma  <= even_syndrome;
    end
  end

  // ---------------------------------------------------------------------------
  // Error evaluator
  // ---------------------------------------------------------------------------

  // Horner over syndrome pairs from S_15 down: Omega = x^2 Omega + S_odd x Lambda
  // + S_even Lambda. The first contents shift out above x^15 after eight steps.
  always_ff @(posedge gclk_eval) begin
    omega[0] <= lambda_next[0];
    omega[1] <= lambda_next[1];
    for (int i = 2; i < PARITY; i++) begin
      omega[i] <= omega[i-2] ^ lambda_next[i];
    end
  end

endmodule
