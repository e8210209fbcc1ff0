diff --git a/design.json b/design.json
index f1940df..b6fbfe3 100644
--- a/design.json
+++ b/design.json
@@ -71,6 +71,8 @@
     "files": [
       "tb/tw_ref_pkg.sv",
       "tb/tw_bench_pkg.sv",
+      "tb/tw_idle_pkg.sv",
+      "tb/tw_idle_monitor.sv",
       "tb/tubeworm_tb.sv"
     ],
     "inc": [],
diff --git a/rtl/tw_align.sv b/rtl/tw_align.sv
index b204320..49541dd 100644
--- a/rtl/tw_align.sv
+++ b/rtl/tw_align.sv
@@ -152,6 +152,7 @@ module tw_align (
   logic [1:0][3:0]       miss_count;
   logic [1:0]            lost;
   logic                  down_q;
+  logic [1:0]            seen;
 
   // released frame
   logic                  release_pulse;
@@ -414,6 +415,7 @@ module tw_align (
   logic [1:0][15:0] ahead_difference;
   logic [1:0]       passed;
   logic [1:0]       passed_stale;
+  logic [1:0]       partner;
 
   // A tag up to 8 behind the last release is late, and one up to 8 ahead
   // continues the sequence. Any other tag starts a new sequence, whose first
@@ -438,13 +440,14 @@ module tw_align (
     candidate[0]     = pair | a_first;
     candidate[1]     = pair | (head_valid[1] & ~a_first);
     for (int x = 0; x < 2; x++) begin
+      partner[x]            = enable[x ^ 1] & seen[x ^ 1];
       release_difference[x] = head_tag[x] - release_tag;
       late[x]               = head_valid[x] & release_valid & ((release_difference[x] == 16'd0) | (release_difference[x] >= 16'hfff8));
       expired[x]            = head_valid[x] & (head_age[x] >= EXPIRY);
       new_sequence[x]       = ~release_valid | ((release_difference[x] > 16'd8) & (release_difference[x] < 16'hfff8));
-      due[x]                = (new_sequence[x] & enable[x ^ 1]) ? (head_age[x] >= SLOT_LIMIT) : (head_age[x] >= due_age[x]);
+      due[x]                = (new_sequence[x] & partner[x]) ? (head_age[x] >= SLOT_LIMIT) : (head_age[x] >= due_age[x]);
       ahead_difference[x]   = head_tag[x ^ 1] - head_tag[x];
-      passed[x]             = head_valid[x] & head_valid[x ^ 1] & (new_sequence[x] | measure) & enable[x ^ 1]
+      passed[x]             = head_valid[x] & head_valid[x ^ 1] & (new_sequence[x] | measure) & partner[x]
                               & (ahead_difference[x] != 16'd0) & (ahead_difference[x] <= 16'd8);
       passed_fresh[x]       = passed[x] & ((head_wait[x] <= TOLERANCE[1:0]) | head_kept[x]);
       passed_stale[x]       = passed[x] & ~passed_fresh[x];
@@ -505,6 +508,7 @@ module tw_align (
       miss_count    <= '0;
       lost          <= 2'b00;
       down_q        <= 1'b0;
+      seen          <= 2'b00;
     end else begin
       // spacing of releases
       if (go) begin
@@ -588,6 +592,16 @@ module tw_align (
         measure       <= 1'b1;
         late_run      <= '0;
       end
+
+      // A branch that has started no frame since the restart counts as absent,
+      // as a disabled one does, so a copy of the other branch leaves at its own
+      // start. The remeasure after two late copies keeps these bits, because
+      // clearing them there lets the earlier branch's next copy leave before
+      // the later branch's next start every time.
+      seen <= seen | arrival;
+      if (bist_active || (!down && down_q)) begin
+        seen <= 2'b00;
+      end
     end
   end
 
@@ -608,7 +622,7 @@ module tw_align (
       due_age <= '0;
     end else begin
       for (int x = 0; x < 2; x++) begin
-        if (!enable[x ^ 1]) begin
+        if (!partner[x]) begin
           due_age[x] <= 11'd0;
         end else if (aligned_state) begin
           if ((x == 0) ? skew_positive : skew_negative) begin
diff --git a/rtl/tw_regs_apb.sv b/rtl/tw_regs_apb.sv
index e9b8581..093ef18 100644
--- a/rtl/tw_regs_apb.sv
+++ b/rtl/tw_regs_apb.sv
@@ -37,7 +37,7 @@ module tw_regs_apb
   input  logic [9*16*LANES-1:0]      held_lane
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h5457_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5457_0101;
   localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(LATENCY), 12'd0, 4'(LANES)};
 
   localparam logic [9:0] WORD_ID       = 10'h000;
diff --git a/tb/sg13g2_clock_gate_model.sv b/tb/sg13g2_clock_gate_model.sv
new file mode 100644
index 0000000..c2123c6
--- /dev/null
+++ b/tb/sg13g2_clock_gate_model.sv
@@ -0,0 +1,59 @@
+// ===========================================================================
+// sg13g2_clock_gate_model.sv
+// Kit clock-gate cell with reset and idle probes
+// ===========================================================================
+
+module sg13g2_slgcp_1 (
+  output wire GCLK,
+  input  wire CLK,
+  input  wire GATE,
+  input  wire SCE
+);
+  import tw_idle_pkg::*;
+
+  // ---------------------------------------------------------------------------
+  // Cell function
+  // ---------------------------------------------------------------------------
+
+  logic enabled;
+
+  always_latch begin
+    if (!CLK) enabled = GATE | SCE;
+  end
+
+  assign GCLK = CLK & enabled;
+
+  // ---------------------------------------------------------------------------
+  // Probes
+  // ---------------------------------------------------------------------------
+
+  string   path;
+  int      unit;
+  realtime last_rise = 0;
+  domain_t domain = DOMAIN_NONE;
+
+  initial begin
+    path = unit_path($sformatf("%m"), "u_cell");
+    unit = add_gate(path);
+  end
+
+  // The domain follows from the period at CLK, so that a gate is held to
+  // the reset of its own clock
+  always @(posedge CLK) begin
+    if (domain == DOMAIN_NONE && last_rise > 0) begin
+      domain = domain_of($realtime - last_rise);
+      gate_domain[unit] = domain;
+    end
+    last_rise = $realtime;
+    if (in_reset(domain)) gate_reset_cycles[unit]++;
+  end
+
+  always @(posedge GCLK) begin
+    if (in_reset(domain)) begin
+      report(domain_reset(domain), path, {"gated clock edge in ", domain_reset(domain)});
+    end else if (quiet) begin
+      report(quiet_name, path, "gated clock edge while idle");
+    end
+  end
+
+endmodule
diff --git a/tb/sg13g2_sram_model.sv b/tb/sg13g2_sram_model.sv
new file mode 100644
index 0000000..3d778ff
--- /dev/null
+++ b/tb/sg13g2_sram_model.sv
@@ -0,0 +1,103 @@
+// ===========================================================================
+// sg13g2_sram_model.sv
+// Kit 256x32 SRAM macro with reset and idle probes
+// ===========================================================================
+
+module RM_IHPSG13_1P_256x32_c2_bm_bist (
+  input  wire        A_CLK,
+  input  wire        A_MEN,
+  input  wire        A_WEN,
+  input  wire        A_REN,
+  input  wire [7:0]  A_ADDR,
+  input  wire [31:0] A_DIN,
+  input  wire        A_DLY,
+  output wire [31:0] A_DOUT,
+  input  wire [31:0] A_BM,
+  input  wire        A_BIST_CLK,
+  input  wire        A_BIST_EN,
+  input  wire        A_BIST_MEN,
+  input  wire        A_BIST_WEN,
+  input  wire        A_BIST_REN,
+  input  wire [7:0]  A_BIST_ADDR,
+  input  wire [31:0] A_BIST_DIN,
+  input  wire [31:0] A_BIST_BM
+);
+  import tw_idle_pkg::*;
+
+  // ---------------------------------------------------------------------------
+  // Port select
+  // ---------------------------------------------------------------------------
+
+  // BIST_EN switches every pin, the clock too, to the BIST port
+  wire        bist    = A_BIST_EN;
+  wire        clock   = bist ? A_BIST_CLK : A_CLK;
+  wire        enable  = bist ? A_BIST_MEN : A_MEN;
+  wire        write   = bist ? A_BIST_WEN : A_WEN;
+  wire        read    = bist ? A_BIST_REN : A_REN;
+  wire [7:0]  address = bist ? A_BIST_ADDR : A_ADDR;
+  wire [31:0] data    = bist ? A_BIST_DIN : A_DIN;
+  wire [31:0] mask    = bist ? A_BIST_BM : A_BM;
+
+  // ---------------------------------------------------------------------------
+  // Array and output register
+  // ---------------------------------------------------------------------------
+
+  logic [31:0] array [256];
+  logic [31:0] read_word;
+  wire  [31:0] merged = (array[address] & ~mask) | (data & mask);
+
+  // A read together with a write returns the word written
+  always @(posedge clock) begin
+    if (enable && write) begin
+      array[address] <= merged;
+      if (read) read_word <= merged;
+    end else if (enable && read) begin
+      read_word <= array[address];
+    end
+  end
+
+  assign A_DOUT = read_word;
+
+  // ---------------------------------------------------------------------------
+  // Probes
+  // ---------------------------------------------------------------------------
+
+  string      path;
+  int         unit;
+  wire  [5:0] pins = {A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
+
+  initial begin
+    path = unit_path($sformatf("%m"), "u_macro");
+    unit = add_memory(path);
+  end
+
+  function automatic string pin_list(logic [5:0] value);
+    string names [6] = '{"A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"};
+    string text = "";
+    for (int i = 0; i < 6; i++) begin
+      if (value[5 - i] !== 1'b0) begin
+        text = {text, (text == "") ? "" : " ", names[i], "=", $sformatf("%b", value[5 - i])};
+      end
+    end
+    return text;
+  endfunction
+
+  // Sampled at the core clock, so that a pin held high is seen while the
+  // macro's own clock is stopped
+  always @(posedge core_clock) begin
+    if (core_reset) begin
+      memory_reset_cycles[unit]++;
+      if (pins !== '0) report("core reset", path, {"memory pins active in core reset: ", pin_list(pins)});
+    end else if (quiet && pins !== '0) begin
+      report(quiet_name, path, {"memory pins active while idle: ", pin_list(pins)});
+    end
+  end
+
+  always @(posedge clock) begin
+    if (enable && (write || read)) begin
+      if (bist) memory_bist_accesses[unit]++;
+      else memory_accesses[unit]++;
+    end
+  end
+
+endmodule
diff --git a/tb/tubeworm_tb.sv b/tb/tubeworm_tb.sv
index 2f9d39a..b96ec38 100644
--- a/tb/tubeworm_tb.sv
+++ b/tb/tubeworm_tb.sv
@@ -116,6 +116,8 @@ module tubeworm_tb;
     .scan_out  (scan_out)
   );
 
+  tw_idle_monitor u_idle (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn));
+
   // ===========================================================================
   // Clocks and cycle count
   // ===========================================================================
@@ -678,6 +680,9 @@ module tubeworm_tb;
       fail("tx frame", "frame still open at the end");
     end
     bench.bound_missing();
+    // 600 cycles drain every ring and decoder, then no gate or memory may stir
+    u_idle.idle_window("idle at the end of the run", 600, 512);
+    bench.failures += u_idle.verdict();
     $display("frames: %0d expected, %0d seen, %0d scored, %0d in reset or BIST windows", bench.model_frames, bench.frames_seen,
              bench.frames_scored, bench.frames_tolerated);
     $display("run length: %0d clk cycles", cycle_now());
diff --git a/tb/tw_idle_monitor.sv b/tb/tw_idle_monitor.sv
new file mode 100644
index 0000000..38ee9df
--- /dev/null
+++ b/tb/tw_idle_monitor.sv
@@ -0,0 +1,119 @@
+// ===========================================================================
+// tw_idle_monitor.sv
+// Reset and idle windows and the idle verdict
+// ===========================================================================
+
+module tw_idle_monitor
+  import tw_pkg::*;
+  import tw_idle_pkg::*;
+(
+  input logic clk,
+  input logic pclk,
+  input logic rst_n,
+  input logic presetn
+);
+
+  // Per lane three gates in each branch decoder, seven in the merged decoder
+  // and one at each memory, and two in the registers
+  localparam int GATES    = LANES * (2 * 3 + 7 + 5) + 2;
+  localparam int MEMORIES = 5 * LANES;
+
+  // ---------------------------------------------------------------------------
+  // Clocks
+  // ---------------------------------------------------------------------------
+
+  realtime clk_rise  = 0;
+  realtime pclk_rise = 0;
+
+  // The sign-off's simulator drops an always_comb that writes a package
+  // variable from here, and the memory models would then never see the clock
+  always @(clk) core_clock = clk;
+
+  always @(posedge clk) begin
+    if (clk_rise > 0) core_period = $realtime - clk_rise;
+    clk_rise = $realtime;
+    if (quiet) quiet_cycles++;
+  end
+
+  always @(posedge pclk) begin
+    if (pclk_rise > 0) apb_period = $realtime - pclk_rise;
+    pclk_rise = $realtime;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Reset windows
+  // ---------------------------------------------------------------------------
+
+  // A window opens where the reset pin is low, not at an unknown level
+  always @(rst_n) begin
+    if ((rst_n === 1'b0) != core_reset) window++;
+    core_reset = (rst_n === 1'b0);
+  end
+
+  always @(presetn) begin
+    if ((presetn === 1'b0) != apb_reset) window++;
+    apb_reset = (presetn === 1'b0);
+  end
+
+  // ---------------------------------------------------------------------------
+  // Idle window
+  // ---------------------------------------------------------------------------
+
+  task automatic idle_window(string name, int drain, int cycles);
+    repeat (drain) @(negedge clk);
+    window++;
+    quiet_name = name;
+    quiet      = 1;
+    repeat (cycles) @(negedge clk);
+    quiet = 0;
+    window++;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Verdict
+  // ---------------------------------------------------------------------------
+
+  // Every cell must be probed and must have seen a reset of its domain, else
+  // the checks above did not run
+  function automatic int verdict();
+    int misses = 0;
+    int core_gates = 0;
+    int apb_gates = 0;
+    int accesses = 0;
+    int bist_accesses = 0;
+    if (gate_name.size() != GATES || memory_name.size() != MEMORIES) begin
+      misses++;
+      $display("idle: FAIL summary: %0d clock gates and %0d memories probed, expected %0d and %0d",
+               gate_name.size(), memory_name.size(), GATES, MEMORIES);
+    end
+    foreach (gate_name[i]) begin
+      if (gate_domain[i] == DOMAIN_CORE) core_gates++;
+      if (gate_domain[i] == DOMAIN_APB) apb_gates++;
+      if (gate_domain[i] == DOMAIN_NONE) begin
+        misses++;
+        $display("idle: FAIL summary: %s: clock matches neither clk nor pclk", gate_name[i]);
+      end else if (gate_reset_cycles[i] == 0) begin
+        misses++;
+        $display("idle: FAIL summary: %s: no clock edge in %s", gate_name[i], domain_reset(gate_domain[i]));
+      end
+    end
+    foreach (memory_name[i]) begin
+      accesses      += memory_accesses[i];
+      bist_accesses += memory_bist_accesses[i];
+      if (memory_reset_cycles[i] == 0) begin
+        misses++;
+        $display("idle: FAIL summary: %s: no clock edge in core reset", memory_name[i]);
+      end
+    end
+    if (quiet_cycles == 0) begin
+      misses++;
+      $display("idle: FAIL summary: no idle window");
+    end
+    $display("idle: %0d clock gates (%0d clk, %0d pclk), %0d memories (%0d accesses, %0d BIST), %0d idle cycles",
+             gate_name.size(), core_gates, apb_gates, memory_name.size(), accesses, bist_accesses,
+             quiet_cycles);
+    $display("idle: %0d failures", failures + misses);
+    return failures + misses;
+  endfunction
+
+endmodule
diff --git a/tb/tw_idle_pkg.sv b/tb/tw_idle_pkg.sv
new file mode 100644
index 0000000..296e087
--- /dev/null
+++ b/tb/tw_idle_pkg.sv
@@ -0,0 +1,96 @@
+// ===========================================================================
+// tw_idle_pkg.sv
+// Reset and idle windows shared with the cell models
+// ===========================================================================
+
+package tw_idle_pkg;
+
+  // ---------------------------------------------------------------------------
+  // Windows and clocks, driven by the testbench's idle monitor
+  // ---------------------------------------------------------------------------
+
+  bit      core_reset  = 0;
+  bit      apb_reset   = 0;
+  bit      quiet       = 0;
+  string   quiet_name  = "";
+  int      window      = 0;
+  logic    core_clock;
+  realtime core_period = 0;
+  realtime apb_period  = 0;
+
+  // ---------------------------------------------------------------------------
+  // Counts per cell, by the number that each model draws at the start
+  // ---------------------------------------------------------------------------
+
+  typedef enum int {DOMAIN_NONE, DOMAIN_CORE, DOMAIN_APB} domain_t;
+
+  string   gate_name [$];
+  domain_t gate_domain [$];
+  int      gate_reset_cycles [$];
+  string   memory_name [$];
+  int      memory_accesses [$];
+  int      memory_bist_accesses [$];
+  int      memory_reset_cycles [$];
+  int      quiet_cycles = 0;
+  int      failures = 0;
+  int      printed_window [string];
+
+  function automatic int add_gate(string path);
+    gate_name.push_back(path);
+    gate_domain.push_back(DOMAIN_NONE);
+    gate_reset_cycles.push_back(0);
+    return gate_name.size() - 1;
+  endfunction
+
+  function automatic int add_memory(string path);
+    memory_name.push_back(path);
+    memory_accesses.push_back(0);
+    memory_bist_accesses.push_back(0);
+    memory_reset_cycles.push_back(0);
+    return memory_name.size() - 1;
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Reports
+  // ---------------------------------------------------------------------------
+
+  // Netlists name a flat instance with a backslash and a trailing blank
+  function automatic string unit_path(string probe, string leaf);
+    string path = "";
+    string prefix = "tubeworm_tb.dut.";
+    for (int i = 0; i < probe.len(); i++) begin
+      if (probe[i] != "\\" && probe[i] != " ") path = {path, string'(probe[i])};
+    end
+    if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix) begin
+      path = path.substr(prefix.len(), path.len() - 1);
+    end
+    if (path.len() > leaf.len() + 1 && path.substr(path.len() - leaf.len() - 1, path.len() - 1) == {".", leaf}) begin
+      path = path.substr(0, path.len() - leaf.len() - 2);
+    end
+    return path;
+  endfunction
+
+  // The first failure of each unit in each window is printed, the rest counted
+  function automatic void report(string label, string path, string message);
+    failures++;
+    if (!printed_window.exists(path) || printed_window[path] != window) begin
+      printed_window[path] = window;
+      $display("idle: FAIL %s: %s: %s at %0t", label, path, message, $realtime);
+    end
+  endfunction
+
+  function automatic domain_t domain_of(realtime period);
+    if (core_period > 0 && period > 0.99 * core_period && period < 1.01 * core_period) return DOMAIN_CORE;
+    if (apb_period > 0 && period > 0.99 * apb_period && period < 1.01 * apb_period) return DOMAIN_APB;
+    return DOMAIN_NONE;
+  endfunction
+
+  function automatic bit in_reset(domain_t domain);
+    return (domain == DOMAIN_CORE) ? core_reset : (domain == DOMAIN_APB) ? apb_reset : 1'b0;
+  endfunction
+
+  function automatic string domain_reset(domain_t domain);
+    return (domain == DOMAIN_APB) ? "APB reset" : "core reset";
+  endfunction
+
+endpackage
