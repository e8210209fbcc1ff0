// ===========================================================================
// tw_mdec_chien.sv
// Streaming Chien search, Forney values and result
// ===========================================================================

module tw_mdec_chien
  import tw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             load,
  input  logic             result,
  input  logic [16:0][7:0] lambda,
  input  logic [15:0][7:0] omega,
  input  logic [4:0]       length,
  input  logic [4:0]       erasures,
  input  logic             overflow,
  input  logic [7:0]       received,

  output logic             result_valid,
  output logic             early_fail,
  output logic             out_start,
  output logic             out_en,
  output logic [7:0]       out_sym,
  output logic             out_last,
  output logic             fail,
  output logic [4:0]       count
);

  logic             gclk;
  logic             running;
  logic [7:0]       position;
  logic [16:0][7:0] lambda_term;
  logic [15:0][7:0] omega_term;
  logic [4:0]       degree;
  logic [4:0]       degree_next;
  logic [4:0]       length_held;

  logic [7:0]       even_sum;
  logic [7:0]       odd_sum;
  logic [7:0]       omega_sum;

  logic             valid1;
  logic             first1;
  logic             last1;
  logic [7:0]       even1;
  logic [7:0]       odd1;
  logic [7:0]       omega1;

  logic             valid2;
  logic             first2;
  logic             last2;
  logic             root2;
  logic [7:0]       inverse;
  logic [7:0]       inverse2;
  logic [7:0]       omega2;

  logic             valid3;
  logic             first3;
  logic             last3;
  logic [7:0]       error3;
  logic [4:0]       missing;

  logic             changed;
  logic [4:0]       count_base;

  // ---------------------------------------------------------------------------
  // Position counter and term registers
  // ---------------------------------------------------------------------------

  tw_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (load | running),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // The next frame may load on the edge that steps past position 254.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running  <= 1'b0;
      position <= '0;
    end else if (load) begin
      running  <= 1'b1;
      position <= '0;
    end else begin
      running  <= position != 8'(FRAME_LEN - 1);
      position <= position + 8'd1;
    end
  end

  // Symbol j is checked at X^-1 = alpha^(j+1), so the terms start at alpha^i.
  always_ff @(posedge gclk) begin
    for (int i = 0; i <= PARITY; i++) begin
      lambda_term[i] <= gf_mul(load ? lambda[i] : lambda_term[i], gf_alpha(i));
    end
    for (int i = 0; i < PARITY; i++) begin
      omega_term[i] <= gf_mul(load ? omega[i] : omega_term[i], gf_alpha(i));
    end
  end

  always_comb begin
    degree_next = '0;
    for (int i = 1; i <= PARITY; i++) begin
      if (lambda[i] != 8'h00) begin
        degree_next = 5'(i);
      end
    end
  end

  // degree and solver length of the loaded word
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      degree      <= '0;
      length_held <= '0;
    end else if (load) begin
      degree      <= degree_next;
      length_held <= length;
    end
  end

  // ---------------------------------------------------------------------------
  // Early result
  // ---------------------------------------------------------------------------

  // A Lambda of lower degree than L does not locate the errata, even where
  // the search finds deg Lambda roots, so the word fails.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      early_fail   <= 1'b0;
    end else begin
      result_valid <= result;
      if (result) begin
        early_fail <= overflow | ({degree, 1'b0} > 6'd16 + {1'b0, erasures}) | (degree != length_held);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: Lambda and Omega sums
  // ---------------------------------------------------------------------------

  // The odd part of Lambda(X^-1) is X^-1 Lambda'(X^-1), so Omega(X^-1) over
  // the odd part equals the error value X Omega(X^-1) / Lambda'(X^-1).
  always_comb begin
    even_sum  = 8'h00;
    odd_sum   = 8'h00;
    omega_sum = 8'h00;
    for (int i = 0; i <= PARITY; i += 2) begin
      even_sum = even_sum ^ lambda_term[i];
    end
    for (int i = 1; i < PARITY; i += 2) begin
      odd_sum = odd_sum ^ lambda_term[i];
    end
    for (int i = 0; i < PARITY; i++) begin
      omega_sum = omega_sum ^ omega_term[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      last1  <= 1'b0;
    end else begin
      valid1 <= running;
      first1 <= running & (position == 8'd0);
      last1  <= running & (position == 8'(FRAME_LEN - 1));
    end
  end

  always_ff @(posedge clk) begin
    even1  <= even_sum;
    odd1   <= odd_sum;
    omega1 <= omega_sum;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: root test and inverse
  // ---------------------------------------------------------------------------

  tw_gf_inv u_inverse (
    .value   (odd1),
    .inverse (inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      first2 <= 1'b0;
      last2  <= 1'b0;
      root2  <= 1'b0;
    end else begin
      valid2 <= valid1;
      first2 <= first1;
      last2  <= last1;
      root2  <= valid1 & (even1 == odd1);
    end
  end

  always_ff @(posedge clk) begin
    inverse2 <= inverse;
    omega2   <= omega1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: error value and root count
  // ---------------------------------------------------------------------------

  // Roots never outnumber deg Lambda, so counting down from it cannot wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3  <= 1'b0;
      first3  <= 1'b0;
      last3   <= 1'b0;
      missing <= '0;
    end else begin
      valid3 <= valid2;
      first3 <= first2;
      last3  <= last2;
      if (valid2) begin
        missing <= (first2 ? degree : missing) - 5'(root2);
      end
    end
  end

  // A root where the odd part is zero is a repeated root, and the inverse of
  // zero is zero, so it gets no correction.
  always_ff @(posedge clk) begin
    error3 <= root2 ? gf_mul(omega2, inverse2) : 8'h00;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: corrected symbol, count and fail
  // ---------------------------------------------------------------------------

  // Changes never outnumber the roots, so the count stops at 16 and cannot
  // reach the saturation value of 31.
  assign changed    = error3 != 8'h00;
  assign count_base = first3 ? 5'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_en    <= 1'b0;
      out_last  <= 1'b0;
      out_sym   <= '0;
      fail      <= 1'b0;
      count     <= '0;
    end else begin
      out_start <= first3;
      out_en    <= valid3;
      out_last  <= last3;
      out_sym   <= valid3 ? received ^ error3 : 8'h00;
      if (valid3) begin
        count <= count_base + 5'(changed);
      end
      if (last3) begin
        fail <= early_fail | (missing != 5'd0);
      end
    end
  end

endmodule
