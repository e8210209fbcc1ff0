// ===========================================================================
// xprop_tb.sv
// Known control outputs after reset, with unknown data inputs
// ===========================================================================

`timescale 1ns/1ps

module xprop_tb;
  import tw_pkg::*;

  localparam int LANES      = 4;
  localparam int RESET_NS   = 1000;
  localparam int RUN_CYCLES = 400;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic trst_n = 0;

  always #3.125 clk  = ~clk;
  always #10.0  pclk = ~pclk;
  always #25.0  tck  = ~tck;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  // Data inputs stay unknown throughout, while valids and selects are idle
  logic                     rxa_valid = 0;
  logic                     rxa_start = 0;
  logic [15:0]              rxa_tag = 'x;
  logic [8*LANES-1:0]       rxa_data = 'x;
  logic                     rxb_valid = 0;
  logic                     rxb_start = 0;
  logic [15:0]              rxb_tag = 'x;
  logic [8*LANES-1:0]       rxb_data = 'x;
  logic                     psel = 0;
  logic                     penable = 0;
  logic                     pwrite = 0;
  logic [11:0]              paddr = 'x;
  logic [31:0]              pwdata = 'x;
  logic                     tms = 1;
  logic                     tdi = 'x;
  logic                     test_mode = 0;
  logic                     scan_en = 0;
  logic [SCAN_CHAINS-1:0]   scan_in = 'x;

  logic                     tx_valid;
  logic                     tx_start;
  logic                     tx_end;
  logic [15:0]              tx_tag;
  logic [8*LANES-1:0]       tx_data;
  logic [8*LANES-1:0]       tx_status;
  logic [31:0]              prdata;
  logic                     pready;
  logic                     pslverr;
  logic                     tdo;
  logic                     tdo_en;
  logic [SCAN_CHAINS-1:0]   scan_out;

  tubeworm4 dut (.*);

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  int errors = 0;
  int samples = 0;
  bit checking = 0;

  task automatic check(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (errors < 20) $display("xprop: %s is %h at %0t", name, value, $time);
      errors++;
    end
  endtask

  // Control outputs and, while tx_valid is low, the tx_* buses
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      check("tx_valid", 32'(tx_valid));
      check("tx_start", 32'(tx_start));
      check("tx_end", 32'(tx_end));
      check("pready", 32'(pready));
      check("pslverr", 32'(pslverr));
      check("tdo_en", 32'(tdo_en));
      if (tx_valid === 1'b0) begin
        check("tx_tag", 32'(tx_tag));
        check("tx_data", 32'(tx_data));
        check("tx_status", 32'(tx_status));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // All three resets are asserted together from the start and released
  // apart, each on its own clock, and the outputs are checked from the
  // middle of reset on
  initial begin
    #(RESET_NS / 2);
    checking = 1;
    #(RESET_NS / 2);
    @(negedge tck);
    trst_n = 1;
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (RUN_CYCLES) @(negedge clk);
    $display("xprop: %0d samples, %0d unknown outputs", samples, errors);
    if (errors) $error("xprop: FAIL, control outputs unknown after reset");
    else $display("xprop: PASS");
    $finish;
  end

endmodule
