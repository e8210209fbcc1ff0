// ===========================================================================
// tw_bdec_prescan.sv
// Root count of Lambda, sixteen positions per cycle
// ===========================================================================

module tw_bdec_prescan
  import tw_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        busy,
  input  logic        load,
  input  logic        last_group,
  input  logic        count_start,
  input  logic        counting,
  input  logic [63:0] lambda_next,
  input  logic [7:0]  lambda_constant,
  input  logic [4:0]  degree,
  output logic        roots_match
);

  localparam int TERMS  = 9;
  localparam int WIDTH  = 16;
  localparam int COPIES = 2;

  logic             gclk;
  logic [WIDTH-1:0] low_clear;
  logic [WIDTH-1:0] high_clear;
  logic [WIDTH-1:0] low_zero;
  logic [WIDTH-1:0] high_zero;
  logic [WIDTH-1:0] found;
  logic [4:0]       tally;
  logic [4:0]       found_count;
  logic [4:0]       remaining;
  logic             excess;

  logic [7:0] term [COPIES][1:TERMS-1];
  logic [7:0] value [WIDTH];

  tw_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (busy),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Term registers, Lambda_i alpha^(16gi)
  // ---------------------------------------------------------------------------

  // Loaded with Lambda_1 to Lambda_8 from the solver's last update, one cycle
  // ahead of its own register. Each half of the positions reads a copy of its
  // own, so that every term bit drives half the evaluations.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    for (genvar i = 1; i < TERMS; i++) begin : g_term
      localparam logic [7:0] STRIDE = gf_alpha(WIDTH * i);

      always_ff @(posedge gclk) begin
        if (load) begin
          term[copy][i] <= lambda_next[8*(i-1) +: 8];
        end else begin
          term[copy][i] <= gf_mul(term[copy][i], STRIDE);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sixteen evaluations
  // ---------------------------------------------------------------------------

  // Group g covers Lambda(alpha^(16g+k)), k = 0..15. The last group's
  // k = 15 is alpha^255 = alpha^0 again and is masked.
  for (genvar k = 0; k < WIDTH; k++) begin : g_position
    logic [7:0] product [1:TERMS-1];

    for (genvar i = 1; i < TERMS; i++) begin : g_product
      localparam logic [7:0] FACTOR = gf_alpha(i * k);
      assign product[i] = gf_mul(term[k * COPIES / WIDTH][i], FACTOR);
    end

    always_comb begin
      value[k] = lambda_constant;
      for (int i = 1; i < TERMS; i++) begin
        value[k] = value[k] ^ product[i];
      end
    end

    if (k == WIDTH - 1) begin : g_wrap
      assign low_clear[k] = (value[k][3:0] == 4'h0) & ~last_group;
    end else begin : g_inside
      assign low_clear[k] = (value[k][3:0] == 4'h0);
    end
    assign high_clear[k] = (value[k][7:4] == 4'h0);
  end

  // ---------------------------------------------------------------------------
  // Count pipeline
  // ---------------------------------------------------------------------------

  // The zero test of each value is split in halves across the register, so
  // that neither stage holds the whole evaluation and compare
  assign found = low_zero & high_zero;

  always_comb begin
    tally = 5'd0;
    for (int k = 0; k < WIDTH; k++) begin
      tally = tally + {4'd0, found[k]};
    end
  end

  always_ff @(posedge gclk) begin
    low_zero    <= low_clear;
    high_zero   <= high_clear;
    found_count <= tally;
  end

  // Counts down from the length, so the last group needs only a compare.
  always_ff @(posedge gclk) begin
    if (count_start) begin
      remaining <= degree;
      excess    <= 1'b0;
    end else if (counting) begin
      remaining <= remaining - found_count;
      excess    <= excess | (found_count > remaining);
    end
  end

  assign roots_match = ~excess & (found_count == remaining);

endmodule
