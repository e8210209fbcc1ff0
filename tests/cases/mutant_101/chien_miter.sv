// ===========================================================================
// chien_miter.sv
// Merged-decoder Chien search against a mutant copy
// ===========================================================================

module chien_miter
  import tw_pkg::*;
#(
  parameter bit COMPARE_LAST = 1'b0,
  parameter bit STRENGTHEN   = 1'b1
)
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [127:0]        syndromes,
  input  logic [16:1][7:0]    locator,
  input  logic [4:0]          erasures,
  input  logic                overflow,
  input  logic [7:0]          received
);

  logic [16:0][7:0] lambda;
  logic [15:0][7:0] omega;
  logic [4:0]       length;
  logic [4:0]       erasures_held;
  logic             overflow_held;
  logic             chien_load;
  logic             result;

  typedef struct packed {
    logic       result_valid;
    logic       early_fail;
    logic       out_start;
    logic       out_en;
    logic [7:0] out_sym;
    logic       out_last;
    logic       fail;
    logic [4:0] count;
  } chien_out_t;

  chien_out_t design_out;
  chien_out_t mutant_out;

  // ---------------------------------------------------------------------------
  // Key equation, shared
  // ---------------------------------------------------------------------------

  // Connected as in tw_dec_merged. The key equation holds no mutated logic,
  // so one copy drives both searches.
  tw_mdec_keyeq u_keyeq (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .syndromes     (syndromes),
    .locator       (locator),
    .erasures      (erasures),
    .overflow      (overflow),
    .lambda        (lambda),
    .omega         (omega),
    .length        (length),
    .erasures_held (erasures_held),
    .overflow_held (overflow_held),
    .chien_load    (chien_load),
    .result        (result)
  );

  // ---------------------------------------------------------------------------
  // Chien search and its mutant
  // ---------------------------------------------------------------------------

  tw_mdec_chien u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (chien_load),
    .result       (result),
    .lambda       (lambda),
    .omega        (omega),
    .length       (length),
    .erasures     (erasures_held),
    .overflow     (overflow_held),
    .received     (received),
    .result_valid (design_out.result_valid),
    .early_fail   (design_out.early_fail),
    .out_start    (design_out.out_start),
    .out_en       (design_out.out_en),
    .out_sym      (design_out.out_sym),
    .out_last     (design_out.out_last),
    .fail         (design_out.fail),
    .count        (design_out.count)
  );

  tw_mdec_chien_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (chien_load),
    .result       (result),
    .lambda       (lambda),
    .omega        (omega),
    .length       (length),
    .erasures     (erasures_held),
    .overflow     (overflow_held),
    .received     (received),
    .result_valid (mutant_out.result_valid),
    .early_fail   (mutant_out.early_fail),
    .out_start    (mutant_out.out_start),
    .out_en       (mutant_out.out_en),
    .out_sym      (mutant_out.out_sym),
    .out_last     (mutant_out.out_last),
    .fail         (mutant_out.fail),
    .count        (mutant_out.count)
  );

  // ---------------------------------------------------------------------------
  // Power-up and reset
  // ---------------------------------------------------------------------------

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Registers without a reset power up alike in both copies, since they are
  // the same flops. Every register with a reset, the mutant's last1 included,
  // powers up freely, and rst_n is free after the first cycle.
  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (u_design.lambda_term == u_mutant.lambda_term);
      assume (u_design.omega_term  == u_mutant.omega_term);
      assume (u_design.even1       == u_mutant.even1);
      assume (u_design.odd1        == u_mutant.odd1);
      assume (u_design.omega1      == u_mutant.omega1);
      assume (u_design.inverse2    == u_mutant.inverse2);
      assume (u_design.omega2      == u_mutant.omega2);
      assume (u_design.error3      == u_mutant.error3);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // out_last has no reader in the block, so it is compared only on request.
  always_comb begin
    output_result_valid: assert (design_out.result_valid == mutant_out.result_valid);
    output_early_fail:   assert (design_out.early_fail   == mutant_out.early_fail);
    output_out_start:    assert (design_out.out_start    == mutant_out.out_start);
    output_out_en:       assert (design_out.out_en       == mutant_out.out_en);
    output_out_sym:      assert (design_out.out_sym      == mutant_out.out_sym);
    output_fail:         assert (design_out.fail         == mutant_out.fail);
    output_count:        assert (design_out.count        == mutant_out.count);
    if (COMPARE_LAST) begin
      output_out_last:   assert (design_out.out_last     == mutant_out.out_last);
    end
  end

  // ---------------------------------------------------------------------------
  // Inductive strengthening
  // ---------------------------------------------------------------------------

  // Every register but the last1 to out_last chain stays equal in both
  // copies. These claims are proved with the outputs and make the property
  // inductive within a few cycles.
  always_comb begin
    if (STRENGTHEN) begin
      state_running:     assert (u_design.running     == u_mutant.running);
      state_position:    assert (u_design.position    == u_mutant.position);
      state_lambda_term: assert (u_design.lambda_term == u_mutant.lambda_term);
      state_omega_term:  assert (u_design.omega_term  == u_mutant.omega_term);
      state_degree:      assert (u_design.degree      == u_mutant.degree);
      state_length_held: assert (u_design.length_held == u_mutant.length_held);
      state_valid1:      assert (u_design.valid1      == u_mutant.valid1);
      state_first1:      assert (u_design.first1      == u_mutant.first1);
      state_even1:       assert (u_design.even1       == u_mutant.even1);
      state_odd1:        assert (u_design.odd1        == u_mutant.odd1);
      state_omega1:      assert (u_design.omega1      == u_mutant.omega1);
      state_valid2:      assert (u_design.valid2      == u_mutant.valid2);
      state_first2:      assert (u_design.first2      == u_mutant.first2);
      state_root2:       assert (u_design.root2       == u_mutant.root2);
      state_inverse2:    assert (u_design.inverse2    == u_mutant.inverse2);
      state_omega2:      assert (u_design.omega2      == u_mutant.omega2);
      state_valid3:      assert (u_design.valid3      == u_mutant.valid3);
      state_first3:      assert (u_design.first3      == u_mutant.first3);
      state_error3:      assert (u_design.error3      == u_mutant.error3);
      state_missing:     assert (u_design.missing     == u_mutant.missing);
    end
  end

endmodule
