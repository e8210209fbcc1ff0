// ===========================================================================
// tw_deskew.sv
// Deskew buffer of one branch and lane
// ===========================================================================

module tw_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // symbols from the pin register
  input  logic [7:0]  beat_symbol,
  input  logic [2:0]  pack_enable,

  // memory schedule
  input  logic        word_load,
  input  logic        mem_write,
  input  logic        mem_read,
  input  logic [7:0]  mem_addr,
  input  logic [1:0]  symbol_select,

  // to the merge
  output logic [7:0]  symbol,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata
);

  logic [7:0]       symbol_delayed;
  logic [2:0][7:0]  pack;
  logic [31:0]      word;
  logic [31:0]      rdata;

  // ---------------------------------------------------------------------------
  // Pack four symbols per word
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    symbol_delayed <= beat_symbol;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (pack_enable[k]) begin
        pack[k] <= symbol_delayed;
      end
    end
  end

  // holding register, written to the memory one or two cycles after loading
  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= {symbol_delayed, pack[2], pack[1], pack[0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  tw_sram u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .write      (mem_write),
    .read       (mem_read),
    .addr       (mem_addr),
    .wdata      (word),
    .rdata      (rdata),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = rdata;

  // ---------------------------------------------------------------------------
  // Unpack
  // ---------------------------------------------------------------------------

  always_comb begin
    case (symbol_select)
      2'd0:    symbol = rdata[7:0];
      2'd1:    symbol = rdata[15:8];
      2'd2:    symbol = rdata[23:16];
      default: symbol = rdata[31:24];
    endcase
  end

endmodule
