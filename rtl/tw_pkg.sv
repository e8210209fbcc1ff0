// ===========================================================================
// tw_pkg.sv
// Sizes, schedule and GF(2^8) arithmetic
// ===========================================================================

package tw_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  localparam int FRAME_LEN   = 255;
  localparam int PARITY      = 16;
  localparam int COUNT_WIDTH = 16;
  localparam int SCAN_CHAINS = 16;

  // ---------------------------------------------------------------------------
  // Schedule, in cycles
  // ---------------------------------------------------------------------------

  // later port's start beat to tx_start
  localparam int LATENCY    = 317;
  // later port's start beat to frame_start at the merge outputs
  localparam int FRONT_LAG  = 10;
  // merge frame_start to decoder result
  localparam int DEC_RESULT = 303;
  // merge frame_start to first corrected symbol
  localparam int DEC_OUT    = 304;

  // ---------------------------------------------------------------------------
  // GF(2^8), p(x) = x^8 + x^4 + x^3 + x^2 + 1
  // ---------------------------------------------------------------------------

  localparam logic [7:0] GF_POLY = 8'h1d;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY : 8'h00);
    end
    return product;
  endfunction

  // alpha^k for a constant k; elaboration only
  function automatic logic [7:0] gf_alpha(input int k);
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < ((k % 255) + 255) % 255; i++) begin
      power = gf_mul(power, 8'h02);
    end
    return power;
  endfunction

endpackage
