// ===========================================================================
// scan_tb.sv
// Shift of a random pattern through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_tb;

  // Chain table traced from the netlist
  `include "chains.svh"

  localparam int  COMPARED = 64;
  localparam real PERIOD [3] = '{50.0, 100.0, 200.0};

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic        clk = 0;
  logic        pclk = 0;
  logic        tck = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic        trst_n = 0;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         tx_valid;
  wire         tx_start;
  wire         tx_end;
  wire  [15:0] tx_tag;
  wire  [23:0] tx_data;
  wire  [23:0] tx_status;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         tdo;
  wire         tdo_en;

  tubeworm4 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rxa_valid (1'b0),
    .rxa_start (1'b0),
    .rxa_tag   (16'h0),
    .rxa_data  (24'h0),
    .rxb_valid (1'b0),
    .rxb_start (1'b0),
    .rxb_tag   (16'h0),
    .rxb_data  (24'h0),
    .tx_valid  (tx_valid),
    .tx_start  (tx_start),
    .tx_end    (tx_end),
    .tx_tag    (tx_tag),
    .tx_data   (tx_data),
    .tx_status (tx_status),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'h0),
    .pwdata    (32'h0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // -------------------------------------------------------------------------
  // Shift clocks at 20, 10 and 5 MHz
  // -------------------------------------------------------------------------

  // The domains run at different rates, so a chain that strays into
  // another domain shifts at the wrong rate and fails
  logic running = 0;

  initial begin
    #(PERIOD[0] / 2.0);
    while (1) #(PERIOD[0] / 2.0) clk = running ? ~clk : 1'b0;
  end

  initial begin
    #(PERIOD[1] / 2.0);
    while (1) #(PERIOD[1] / 2.0) pclk = running ? ~pclk : 1'b0;
  end

  initial begin
    #(PERIOD[2] / 2.0);
    while (1) #(PERIOD[2] / 2.0) tck = running ? ~tck : 1'b0;
  end

  // -------------------------------------------------------------------------
  // Chains
  // -------------------------------------------------------------------------

  int errors = 0;
  int finished = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int CLOCK  = CHAIN_CLOCK[chain];
    localparam int CYCLES = CHAIN_LATENCY[chain] + COMPARED;

    wire shift_clock = (CLOCK == 0) ? clk : (CLOCK == 1) ? pclk : tck;
    logic pattern [CYCLES];
    logic expected;
    int   mismatches;
    int   unknown;

    initial begin
      mismatches = 0;
      unknown    = 0;
      foreach (pattern[bit_index]) pattern[bit_index] = 1'($urandom);
      wait (running);

      // A bit driven a quarter period after a rising edge is read back
      // CHAIN_LATENCY cycles later, an eighth of a period before the edge
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(posedge shift_clock);
        #(PERIOD[CLOCK] / 4.0);
        scan_in[chain] = pattern[cycle];
        #(PERIOD[CLOCK] * 5.0 / 8.0);
        if (cycle >= CHAIN_LATENCY[chain]) begin
          expected = pattern[cycle - CHAIN_LATENCY[chain]] ^ 1'(CHAIN_INVERTED[chain]);
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) unknown++;
            mismatches++;
          end
        end
      end

      if (mismatches) begin
        $display("scan: chain %2d FAIL, %0d of %0d bits wrong (%0d unknown) after %0d cycles",
                 chain, mismatches, COMPARED, unknown, CHAIN_LATENCY[chain]);
        errors += 1;
      end else begin
        $display("scan: chain %2d PASS, %0d flops, %0d bits out after %0d cycles",
                 chain, CHAIN_LENGTH[chain], COMPARED, CHAIN_LATENCY[chain]);
      end
      finished += 1;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    #100;
    rst_n   = 1;
    presetn = 1;
    trst_n  = 1;
    #100;
    running = 1;
    wait (finished == CHAINS);
    $display("%0d passed, %0d failed", CHAINS - errors, errors);
    if (errors) $error("scan: %0d of %0d chains failed", errors, CHAINS);
    $finish;
  end

  // Every chain must finish well within the longest shift
  initial begin
    #(PERIOD[2] * 2000.0);
    $error("scan: time-out with %0d of %0d chains finished", finished, CHAINS);
    $finish;
  end

endmodule
