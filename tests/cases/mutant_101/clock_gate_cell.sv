// ===========================================================================
// clock_gate_cell.sv
// Kit clock-gate cell function for the formal proofs
// ===========================================================================

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enabled;

  always_latch begin
    if (!CLK) enabled = GATE | SCE;
  end

  assign GCLK = CLK & enabled;

endmodule
