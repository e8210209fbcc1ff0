// ===========================================================================
// idle_tb.sv
// Stopped clocks and quiet memories while the block idles
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Shared state of the probes
// ===========================================================================

package idle_pkg;

  // A quiet window is an idle gap after every unit has drained
  bit    quiet = 0;
  string stage = "power-on reset";
  int    failures = 0;

  int     gate_edges [string];
  int     gate_idle_edges [string];
  realtime gate_last_edge [string];
  int     memory_accesses [string];
  int     memory_bist_accesses [string];
  int     memory_reset_samples [string];
  int     solver_solves [string];

  // ---------------------------------------------------------------------------
  // Gates that may run while the block idles
  // ---------------------------------------------------------------------------

  // Every gate stops while idle, so the list is empty. A gate listed here
  // with its reason has its edges while idle counted, not failed.
  function automatic string running_reason(string path);
    case (path)
      default: return "";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------

  function automatic string unit_path(string probe);
    string path;
    path = probe;
    if (path.len() > 12 && path.substr(0, 11) == "idle_tb.dut.") begin
      path = path.substr(12, path.len() - 1);
    end
    if (path.len() > 13 && path.substr(path.len() - 13, path.len() - 1) == ".u_idle_probe") begin
      path = path.substr(0, path.len() - 14);
    end
    return path;
  endfunction

  // The first failure of each probe in each stage is printed, the rest counted
  function automatic void report(input string path, inout string printed_stage, input string message);
    failures++;
    if (printed_stage != stage) begin
      printed_stage = stage;
      $display("idle: FAIL %s: %s: %s at %0t", stage, path, message, $realtime);
    end
  endfunction

endpackage

// ===========================================================================
// Probe of every clock gate
// ===========================================================================

module idle_gate_probe (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gclk
);
  import idle_pkg::*;

  string path;
  string printed_stage = "";

  initial begin
    path = unit_path($sformatf("%m"));
    gate_edges[path]      = 0;
    gate_idle_edges[path] = 0;
    gate_last_edge[path]  = 0;
  end

  always @(posedge gclk) begin
    gate_last_edge[path] = $realtime;
    if (!quiet) begin
      gate_edges[path]++;
    end else begin
      gate_idle_edges[path]++;
      if (running_reason(path) == "") begin
        report(path, printed_stage, $sformatf("gated clock edge while idle (enable %b, scan_en %b)",
                                              enable, scan_en));
      end
    end
  end

endmodule

// ===========================================================================
// Probe of every memory macro's enable pins
// ===========================================================================

module idle_sram_probe (
  input logic clk,
  input logic rst_n,
  input logic gclk,
  input logic memory_enable,
  input logic write,
  input logic read,
  input logic bist_en,
  input logic bist_memory_enable,
  input logic bist_write,
  input logic bist_read
);
  import idle_pkg::*;

  string path;
  string printed_stage = "";
  logic [5:0] pins;

  initial begin
    path = unit_path($sformatf("%m"));
    memory_accesses[path]      = 0;
    memory_bist_accesses[path] = 0;
    memory_reset_samples[path] = 0;
  end

  function automatic string pin_list(logic [5:0] value);
    string names [6] = '{"A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"};
    string text = "";
    for (int i = 0; i < 6; i++) begin
      if (value[5 - i] !== 1'b0) begin
        text = {text, (text == "") ? "" : " ", names[i], "=", $sformatf("%b", value[5 - i])};
      end
    end
    return text;
  endfunction

  assign pins = {memory_enable, write, read, bist_memory_enable, bist_write, bist_read};

  // Sampled at the core clock, so that a pin held high is seen even where the
  // macro's own clock is stopped
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      memory_reset_samples[path]++;
      if (pins !== '0) begin
        report(path, printed_stage, {"memory pins active in core reset: ", pin_list(pins)});
      end
    end else if (quiet && pins !== '0) begin
      report(path, printed_stage, {"memory pins active while idle: ", pin_list(pins)});
    end
  end

  always @(posedge gclk) begin
    if (bist_en === 1'b1) begin
      if (bist_memory_enable && (bist_write || bist_read)) memory_bist_accesses[path]++;
    end else if (memory_enable && (write || read)) begin
      memory_accesses[path]++;
    end
  end

endmodule

// ===========================================================================
// Probe of the branch decoders' evaluator loads
// ===========================================================================

// Omega_0 to Omega_7 leave the solver one a cycle after its last update and
// shift down the evaluator, so a solve loads it exactly eight times, and
// never in a step that still changes Lambda or the discrepancy.
module idle_solver_probe (
  input logic clk,
  input logic rst_n,
  input logic done,
  input logic solver_update,
  input logic solver_discrepancy,
  input logic solver_evaluate,
  input logic solver_last,
  input logic result_step
);
  import idle_pkg::*;

  localparam int EVALUATOR_TERMS = 8;

  string path;
  string printed_stage = "";
  bit    solving;
  bit    last_seen;
  bit    last_before;
  int    loads;

  initial begin
    path = unit_path($sformatf("%m"));
    solver_solves[path] = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solving     = 0;
      last_seen   = 0;
      last_before = 0;
      loads       = 0;
    end else begin
      if (solver_evaluate) begin
        if (done || solver_update || solver_discrepancy) begin
          report(path, printed_stage, $sformatf("evaluator load in a solver step (update %b, discrepancy %b)",
                                                solver_update, solver_discrepancy));
        end else if (solving && !last_seen) begin
          report(path, printed_stage, "evaluator load before the solver's last update");
        end else if (solving && loads == 0 && !last_before) begin
          report(path, printed_stage, "first evaluator load not in the cycle after the last update");
        end
        loads++;
      end
      if (result_step && solving) begin
        if (loads != EVALUATOR_TERMS) begin
          report(path, printed_stage, $sformatf("%0d evaluator loads in one solve, not %0d",
                                                loads, EVALUATOR_TERMS));
        end
        solver_solves[path]++;
        solving = 0;
      end
      if (done) begin
        solving   = 1;
        last_seen = 0;
        loads     = 0;
      end
      if (solver_last) begin
        last_seen = 1;
      end
      last_before = solver_last;
    end
  end

endmodule

// ===========================================================================
// Testbench
// ===========================================================================

module idle_tb;
  import tw_pkg::*;
  import tw_ref_pkg::*;
  import idle_pkg::*;

  localparam real CLK_PERIOD    = 6.25;
  localparam real PCLK_PERIOD   = 20.0;
  localparam real TCK_PERIOD    = 50.0;
  localparam int  RESET_CYCLES  = 24;
  localparam int  FRAMES        = 3;
  localparam int  SKEW          = 7;
  localparam int  ERRORS        = 2;
  localparam int  DRAIN_CYCLES  = 600;
  localparam int  QUIET_CYCLES  = 512;
  localparam int  BIST_LIMIT    = 8000;
  localparam int  BIST_SETTLE   = 100;
  localparam int  RESET_AT_BEAT = 400;

  // Per lane three gates in each branch decoder, seven in the merged decoder
  // and one at each memory, and two in the registers
  localparam int GATES    = LANES * (2 * 3 + 7 + 5) + 2;
  localparam int MEMORIES = 5 * LANES;
  localparam int SOLVERS  = 2 * LANES;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------

  logic clk = 0;
  logic pclk = 0;
  logic tck = 0;

  always #(CLK_PERIOD / 2)  clk  = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2)  tck  = ~tck;

  // Resets start high and fall at 1 ns, so that their edge clears every register
  logic                     rst_n = 1;
  logic                     presetn = 1;
  logic                     trst_n = 1;
  logic                     rxa_valid = 0;
  logic                     rxa_start = 0;
  logic [15:0]              rxa_tag = '0;
  logic [8*LANES-1:0]       rxa_data = '0;
  logic                     rxb_valid = 0;
  logic                     rxb_start = 0;
  logic [15:0]              rxb_tag = '0;
  logic [8*LANES-1:0]       rxb_data = '0;
  logic                     psel = 0;
  logic                     penable = 0;
  logic                     pwrite = 0;
  logic [11:0]              paddr = '0;
  logic [31:0]              pwdata = '0;
  logic                     tms = 1;
  logic                     tdi = 0;
  logic                     test_mode = 0;
  logic                     scan_en = 0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;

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
  // Probes
  // -------------------------------------------------------------------------

  bind tw_clock_gate idle_gate_probe u_idle_probe (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  bind tw_sram idle_sram_probe u_idle_probe (
    .clk                (clk),
    .rst_n              (rst_n),
    .gclk               (gclk),
    .memory_enable      (memory_enable),
    .write              (write),
    .read               (read),
    .bist_en            (bist_en),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read)
  );

  bind tw_dec_branch idle_solver_probe u_idle_probe (
    .clk                (clk),
    .rst_n              (rst_n),
    .done               (done),
    .solver_update      (solver_update),
    .solver_discrepancy (solver_discrepancy),
    .solver_evaluate    (solver_evaluate),
    .solver_last        (solver_last),
    .result_step        (result_step)
  );

  // -------------------------------------------------------------------------
  // Frames
  // -------------------------------------------------------------------------

  word_t copy_a [FRAMES][LANES];
  word_t copy_b [FRAMES][LANES];

  // Each copy carries its own errors, so the merged decoder gets erasures
  function automatic void make_frames();
    symbol_t message [239];
    word_t   codeword;
    int      position;
    for (int f = 0; f < FRAMES; f++) begin
      for (int k = 0; k < LANES; k++) begin
        foreach (message[i]) message[i] = 8'($urandom);
        encode(message, codeword);
        copy_a[f][k] = codeword;
        copy_b[f][k] = codeword;
        for (int e = 0; e < ERRORS; e++) begin
          position = 2 * $urandom_range(0, FRAME_LEN / 2 - 1);
          copy_a[f][k][position]     ^= 8'($urandom_range(1, 255));
          copy_b[f][k][position + 1] ^= 8'($urandom_range(1, 255));
        end
      end
    end
  endfunction

  function automatic void beat(input int index, input int tag, input bit branch_b,
                               output logic valid, output logic start, output logic [15:0] beat_tag,
                               output logic [8*LANES-1:0] data);
    int f;
    int j;
    valid    = 0;
    start    = 0;
    beat_tag = '0;
    data     = '0;
    if (index >= 0 && index < FRAMES * FRAME_LEN) begin
      f        = index / FRAME_LEN;
      j        = index % FRAME_LEN;
      valid    = 1;
      start    = (j == 0);
      beat_tag = start ? 16'(tag + f) : '0;
      for (int k = 0; k < LANES; k++) begin
        data[8*k +: 8] = branch_b ? copy_b[f][k][j] : copy_a[f][k][j];
      end
    end
  endfunction

  bit      traffic_stop = 0;
  int      traffic_beat = 0;
  realtime traffic_end;

  // Branch B runs SKEW cycles behind branch A
  task automatic send_frames(int tag);
    make_frames();
    for (int n = 0; n < FRAMES * FRAME_LEN + SKEW && !traffic_stop; n++) begin
      @(negedge clk);
      traffic_beat = n;
      beat(n, tag, 0, rxa_valid, rxa_start, rxa_tag, rxa_data);
      beat(n - SKEW, tag, 1, rxb_valid, rxb_start, rxb_tag, rxb_data);
    end
    @(negedge clk);
    {rxa_valid, rxa_start, rxb_valid, rxb_start} = '0;
    traffic_end = $realtime;
  endtask

  // -------------------------------------------------------------------------
  // APB and TAP
  // -------------------------------------------------------------------------

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    int waits = 0;
    @(negedge pclk);
    psel    = 1;
    pwrite  = 1;
    paddr   = address;
    pwdata  = value;
    @(negedge pclk);
    penable = 1;
    do begin
      @(posedge pclk);
      waits++;
    end while (!pready && waits < 64);
    if (!pready) begin
      failures++;
      $display("idle: FAIL %s: pready stays low at address %03h", stage, address);
    end
    @(negedge pclk);
    psel    = 0;
    penable = 0;
  endtask

  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  // From Run-Test/Idle through Shift, then Update and back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [31:0] data);
    tap_step(1, 0);
    if (instruction) tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i]);
    end
    tap_step(1, 0);
    tap_step(0, 0);
  endtask

  // -------------------------------------------------------------------------
  // Idle gaps
  // -------------------------------------------------------------------------

  int quiet_cycles = 0;
  int quiet_windows = 0;

  always @(posedge clk) begin
    if (quiet) quiet_cycles++;
  end

  // The longest drain is reported, so that the margin of DRAIN_CYCLES shows
  task automatic idle_gap(string name, int drain);
    realtime latest = 0;
    string   latest_path = "none";
    stage = {"drain before ", name};
    repeat (drain) @(negedge clk);
    foreach (gate_last_edge[path]) begin
      if (gate_last_edge[path] > latest) begin
        latest      = gate_last_edge[path];
        latest_path = path;
      end
    end
    if (latest > traffic_end) begin
      $display("idle: %s: last gated clock edge %0d cycles into the gap (%s)", name,
               int'((latest - traffic_end) / CLK_PERIOD), latest_path);
    end else begin
      $display("idle: %s: no gated clock edge in the gap", name);
    end
    stage = name;
    quiet = 1;
    repeat (QUIET_CYCLES) @(negedge clk);
    quiet = 0;
    quiet_windows++;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    #1;
    rst_n   = 0;
    presetn = 0;
    trst_n  = 0;
  end

  bit reset_found = 0;

  initial begin
    init_tables();

    // power-on reset of every domain
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    @(negedge tck);
    trst_n = 1;
    tap_step(0, 0);

    // a CTRL write and a snapshot, so that both register gates run once
    stage = "setup";
    repeat (4) @(negedge pclk);
    apb_write(12'h008, 32'h0000_0203);
    apb_write(12'h010, 32'h0000_0001);
    repeat (16) @(negedge pclk);

    traffic_end = $realtime;
    idle_gap("idle before traffic", 64);
    stage = "traffic";
    traffic_stop = 0;
    send_frames(16'h0100);
    idle_gap("idle after traffic", DRAIN_CYCLES);

    // memory BIST through the TAP
    stage = "bist";
    tap_scan(1, 4, 32'(IR_MBIST_CTRL));
    tap_scan(0, 1, 32'h1);
    fork
      begin
        wait (dut.u_bist.busy === 1'b1);
        wait (dut.u_bist.busy === 1'b0);
      end
      begin
        repeat (BIST_LIMIT) @(negedge clk);
      end
    join_any
    disable fork;
    if (dut.u_bist.done !== 1'b1) begin
      failures++;
      $display("idle: FAIL bist: the BIST run did not end within %0d cycles", BIST_LIMIT);
    end
    traffic_end = $realtime;
    idle_gap("idle after bist", BIST_SETTLE);

    // core reset in traffic, in a cycle where a branch decoder writes its ring
    stage = "traffic before reset";
    traffic_stop = 0;
    traffic_beat = 0;
    fork
      send_frames(16'h0200);
      begin
        wait (traffic_beat >= RESET_AT_BEAT);
        for (int n = 0; n < 8 && !reset_found; n++) begin
          @(negedge clk);
          if (dut.u_lane[2].u_dec_b.ram_write === 1'b1) reset_found = 1;
        end
        stage = "reset in traffic";
        rst_n = 0;
        traffic_stop = 1;
      end
    join
    if (!reset_found) begin
      failures++;
      $display("idle: FAIL reset in traffic: no ring write of u_lane[2].u_dec_b near beat %0d", RESET_AT_BEAT);
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    traffic_end = $realtime;
    idle_gap("idle after reset", DRAIN_CYCLES);

    finish_run();
  end

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  task automatic finish_run();
    int silent_gates = 0;
    int running = 0;
    int silent_memories = 0;
    int short_solvers = 0;
    stage = "summary";

    // every probe must be bound and must have seen its unit work
    if (gate_edges.size() != GATES || memory_accesses.size() != MEMORIES || solver_solves.size() != SOLVERS) begin
      failures++;
      $display("idle: FAIL summary: %0d gates, %0d memories, %0d solvers probed, expected %0d, %0d, %0d",
               gate_edges.size(), memory_accesses.size(), solver_solves.size(), GATES, MEMORIES, SOLVERS);
    end
    foreach (gate_edges[path]) begin
      if (running_reason(path) != "") begin
        running++;
        $display("idle: running while idle: %s, %0d edges, %s", path, gate_idle_edges[path], running_reason(path));
      end
      if (gate_edges[path] == 0) begin
        silent_gates++;
        $display("idle: FAIL summary: %s never ran", path);
      end
    end
    foreach (memory_accesses[path]) begin
      if (memory_accesses[path] == 0 || memory_bist_accesses[path] == 0 || memory_reset_samples[path] == 0) begin
        silent_memories++;
        $display("idle: FAIL summary: %s saw %0d accesses, %0d BIST accesses, %0d reset cycles", path,
                 memory_accesses[path], memory_bist_accesses[path], memory_reset_samples[path]);
      end
    end
    foreach (solver_solves[path]) begin
      if (solver_solves[path] < FRAMES) begin
        short_solvers++;
        $display("idle: FAIL summary: %s finished %0d solves", path, solver_solves[path]);
      end
    end
    failures += silent_gates + silent_memories + short_solvers;

    $display("idle: %0d gates (%0d allowed to run), %0d memories, %0d solvers probed", gate_edges.size(),
             running, memory_accesses.size(), solver_solves.size());
    $display("idle: %0d quiet cycles in %0d windows", quiet_cycles, quiet_windows);
    $display("idle: %0d failures", failures);
    if (failures != 0) begin
      $error("idle: FAIL");
    end else begin
      $display("idle: PASS");
    end
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  initial begin
    #1ms;
    $error("idle: FAIL watchdog: the run did not finish in %0t", $realtime);
    $finish;
  end

endmodule
