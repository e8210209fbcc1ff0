// ===========================================================================
// tw_regs_counter.sv
// Saturating event counter with snapshot copy
// ===========================================================================

module tw_regs_counter #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             held_rst_n,
  input  logic             held_clk,
  input  logic             take,
  input  logic [WIDTH-1:0] increment,
  output logic [15:0]      held
);

  logic [15:0] live;
  logic [16:0] sum;
  logic [15:0] base;

  // A snapshot edge restarts the count from this cycle's events
  assign base = take ? 16'h0000 : live;
  assign sum  = {1'b0, base} + {{(17 - WIDTH){1'b0}}, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 16'h0000;
    end else begin
      live <= sum[16] ? 16'hffff : sum[15:0];
    end
  end

  // held_clk ticks only on the snapshot edge
  always_ff @(posedge held_clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      held <= 16'h0000;
    end else begin
      held <= live;
    end
  end

endmodule
