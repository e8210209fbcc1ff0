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
index 2f9d39a..e595026 100644
--- a/tb/tubeworm_tb.sv
+++ b/tb/tubeworm_tb.sv
@@ -28,7 +28,7 @@ module tubeworm_tb;
   localparam real         PCLK_PERIOD  = 20.0;
   localparam real         TCK_PERIOD   = 50.0;
   localparam int          BIST_BITS    = 2 + 5 * LANES;
-  localparam logic [31:0] ID_VALUE     = 32'h54570100;
+  localparam logic [31:0] ID_VALUE     = 32'h54570101;
   localparam logic [31:0] IDCODE_VALUE = 32'h15457001;
   localparam logic [31:0] CTRL_MASK    = 32'h00000f73;
   localparam logic [3:0]  IR_IDCODE    = 4'b0001;
@@ -116,6 +116,8 @@ module tubeworm_tb;
     .scan_out  (scan_out)
   );
 
+  tw_idle_monitor u_idle (.clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn));
+
   // ===========================================================================
   // Clocks and cycle count
   // ===========================================================================
@@ -678,6 +680,14 @@ module tubeworm_tb;
       fail("tx frame", "frame still open at the end");
     end
     bench.bound_missing();
+    bench.restart_missing();
+
+    // The workload's power is taken up to here, ahead of the idle window
+    $display("FIGURE run_end_ns %.1f", $realtime);
+
+    // 600 cycles drain every ring and decoder, then no gate or memory may stir
+    u_idle.idle_window("idle at the end of the run", 600, 512);
+    bench.failures += u_idle.verdict();
     $display("frames: %0d expected, %0d seen, %0d scored, %0d in reset or BIST windows", bench.model_frames, bench.frames_seen,
              bench.frames_scored, bench.frames_tolerated);
     $display("run length: %0d clk cycles", cycle_now());
@@ -708,15 +718,70 @@ module tubeworm_tb;
     return (copy_a.start > copy_b.start) ? copy_a.start : copy_b.start;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // Restarts with a silent or returning branch
+  // ---------------------------------------------------------------------------
+
+  // Frames sent by both that leave with one copy, the later branch starting skew cycles after the
+  // earlier one. At start-up a partner 1 cycle later still pairs, and on a return none does.
+  function automatic int alone_frames(int skew, int reach);
+    int magnitude;
+    magnitude = (skew < 0) ? -skew : skew;
+    if (magnitude <= reach) return 0;
+    return 2 + (magnitude - 1) / PERIOD;
+  endfunction
+
+  // A back to back from first, and B at skew from frame silent on (never, when silent is frames).
+  // The case expects alone frames with one copy among those that both send.
+  function automatic longint add_restart(int tag, longint first, int frames, int silent, int skew, int alone,
+                                         string label);
+    frame_copy copy_a;
+    frame_copy copy_b;
+    longint    low;
+    longint    high;
+    low  = first;
+    high = first + PERIOD * (frames - 1);
+    for (int i = 0; i < frames; i++) begin
+      bench.add_frame(tag + i, first + PERIOD * i, skew, 1, i >= silent, copy_a, copy_b);
+      for (int k = 0; k < LANES; k++) bench.add_errors(copy_a, copy_b, k, 2, 3, 0, 0);
+      if (copy_b != null && copy_b.start < low) low = copy_b.start;
+      if (copy_b != null && copy_b.start > high) high = copy_b.start;
+    end
+    bench.plan_restart(low, high, alone, label);
+    return high;
+  endfunction
+
+  // silent throughout, returning at each skew after 8 frames, present from the start at each skew
+  localparam int RESTART_CASES = 15;
+  int restart_skews [7] = '{0, 255, -255, 763, -763, 1000, -1000};
+
+  function automatic longint add_restart_case(int c, int tag, longint first, string restart);
+    int skew;
+    if (c == 0) begin
+      return add_restart(tag, first, 20, 20, 0, 0, $sformatf("%s, B silent", restart));
+    end
+    if (c <= 7) begin
+      skew = restart_skews[c - 1];
+      return add_restart(tag, first, 18, 8, skew, (skew > 0) ? alone_frames(skew, 0) : 0,
+                         $sformatf("%s, B returning at %0d", restart, skew));
+    end
+    skew = restart_skews[c - 8];
+    return add_restart(tag, first + ((skew < 0) ? -skew : 0), 12, 0, skew, alone_frames(skew, 1),
+                       $sformatf("%s, B from the start at %0d", restart, skew));
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Peak workload
   // ---------------------------------------------------------------------------
 
+  localparam int WORKLOAD_SKEW = 37;
+
   task automatic test_workload();
     longint next;
     longint last;
     real    mbps;
-    bench.add_stream(100, 40, 200, 37, 8, next);
+    int     steady;
+    bench.add_stream(100, 40, 200, WORKLOAD_SKEW, 8, next);
     last = bench.traffic_end();
     start_run(last);
     power_on_reset();
@@ -726,8 +791,20 @@ module tubeworm_tb;
     if (bench.tx_beats != 40 * FRAME_LEN) begin
       fail("workload", $sformatf("%0d tx beats, expected %0d", bench.tx_beats, 40 * FRAME_LEN));
     end
+    // Throughput is the sustained rate, from the first frame that leaves as
+    // a pair. The frames before it leave with one copy at start-up and are
+    // followed by a gap as long as the skew (interface specification,
+    // section 4.2), so the whole run's rate is printed beside it.
+    steady = alone_frames(WORKLOAD_SKEW, 1);
+    if (bench.tx_start_times.size() != 40) begin
+      fail("workload", $sformatf("%0d tx frames, expected 40", bench.tx_start_times.size()));
+    end else begin
+      mbps = real'((40 - steady) * FRAME_LEN) * 8.0 * LANES * 1000.0
+             / (bench.tx_last - bench.tx_start_times[steady] + clk_period);
+      $display("FIGURE coded_mbps_per_branch %.1f", mbps);
+    end
     mbps = real'(bench.tx_beats) * 8.0 * LANES * 1000.0 / (bench.tx_last - bench.tx_first + clk_period);
-    $display("FIGURE coded_mbps_per_branch %.1f", mbps);
+    $display("FIGURE coded_mbps_with_start_up %.1f", mbps);
     $display("FIGURE lanes %0d", LANES);
     $display("FIGURE cycles %0d", cycle_now());
     finish_cycle = last;
@@ -749,6 +826,8 @@ module tubeworm_tb;
     frame_copy copy_b;
     longint    last;
     longint    loss_check;
+    longint    next;
+    longint    down_at;
     base = 200;
     tag  = 10;
     foreach (skews[s]) begin
@@ -794,6 +873,41 @@ module tubeworm_tb;
       tag  += 1000;
       base  = start_a + PERIOD * 24 + ((reset_skews[s] > 0) ? reset_skews[s] : 0) + 2500;
     end
+
+    // rst_n in an idle gap after paired traffic, then the restart cases
+    for (int c = 0; c < RESTART_CASES; c++) begin
+      bench.add_stream(tag, 2, base, 40, 2, next);
+      reset_at = next + 400;
+      bench.plan_clk_reset(reset_at);
+      base = add_restart_case(c, tag + 100, reset_at + RST_CLK_CYCLES + 100, "rst_n") + 1000;
+      tag += 1000;
+    end
+
+    // B falls silent and is lost, and A is disabled and enabled again, so both were down
+    for (int i = 0; i < 6; i++) begin
+      bench.add_frame(tag + i, base + PERIOD * i, 40, 1, i < 3, copy_a, copy_b);
+      for (int k = 0; k < LANES; k++) bench.add_errors(copy_a, copy_b, k, 2, 3, 0, 0);
+    end
+    down_at = base + PERIOD * 6 + 400;
+    bench.plan_ctrl(down_at, 32'h202);
+    bench.plan_ctrl(down_at + 1000, 32'h203);
+    base = add_restart(tag + 100, down_at + 1400, 18, 8, 255, alone_frames(255, 0),
+                       "A enabled after both were down, B returning at 255") + 1000;
+    tag += 1000;
+
+    // B pairs at 100 cycles and falls silent, then A's tags jump, or B's copies come 150 cycles
+    // late twice before it falls silent. A's next copy waits for B until the slot limit.
+    base += 1500;
+    for (int i = 0; i < 14; i++) begin
+      bench.add_frame((i < 7) ? tag + i : tag + 500 + i, base + PERIOD * i, 100, 1, i < 4, copy_a, copy_b);
+      for (int k = 0; k < LANES; k++) bench.add_errors(copy_a, copy_b, k, 2, 3, 0, 0);
+    end
+    tag  += 1000;
+    base += PERIOD * 14 + 2500;
+    for (int i = 0; i < 12; i++) begin
+      bench.add_frame(tag + i, base + PERIOD * i, (i < 4) ? 100 : 250, 1, i < 6, copy_a, copy_b);
+      for (int k = 0; k < LANES; k++) bench.add_errors(copy_a, copy_b, k, 2, 3, 0, 0);
+    end
     last = bench.traffic_end();
     start_run(last);
     power_on_reset();
@@ -1115,12 +1229,21 @@ module tubeworm_tb;
     logic [3:0]  bypass_codes [4] = '{IR_BYPASS, 4'b0000, 4'b0101, 4'b1010};
     longint      next;
     longint      bist_at;
+    longint      restart_at [8];
     longint      last;
     bit          unused;
     bench.add_stream(50, 10, 2000, 30, 4, next);
     bist_at = 2000 + 7 * PERIOD + 40;
     bench.plan_bist(bist_at, bist_at + 14000);
     bench.add_stream(80, 6, bist_at + 14000 + 600, 30, 4, next);
+
+    // BIST in an idle gap after paired traffic, then B silent or returning
+    foreach (restart_at[c]) begin
+      restart_at[c] = next + 1200;
+      bench.plan_bist(restart_at[c], restart_at[c] + 14000);
+      next = add_restart_case(c, 1000 * c + 10100, restart_at[c] + 14000 + 600, "BIST") + 1000;
+      bench.add_stream(1000 * c + 10000, 2, next, 40, 2, next);
+    end
     last = bench.traffic_end();
     start_run(last);
     watchdog_ns = watchdog_ns + 3.0e6;
@@ -1163,6 +1286,16 @@ module tubeworm_tb;
       fail("bench", "BIST took longer than the bench's traffic pause");
     end
 
+    foreach (restart_at[c]) begin
+      wait_cycle(restart_at[c] - 150);
+      tap_bist_start();
+      tap_bist_status(value);
+      tap_bist_wait($sformatf("run before restart case %0d", c), 400);
+      if (cycle_now() > restart_at[c] + 14000) begin
+        fail("bench", "BIST took longer than the bench's traffic pause");
+      end
+    end
+
     // and once more without traffic, busy again after the start
     wait_cycle(last + 500);
     tap_bist_start();
@@ -1246,7 +1379,10 @@ module tubeworm_tb;
     frame_copy   copy_b;
     longint      low;
     longint      high;
-    bench.add_stream(100, 12, 200, 25, 3, next);
+    // The frames after the resets resume 300 cycles later, because the first of
+    // them leaves with A's copy at its own start and would meet the resets' settling time
+    bench.add_stream(100, 6, 200, 25, 3, next);
+    bench.add_stream(106, 6, next + 300, 25, 3, next);
     bench.plan_ctrl(200 + PERIOD + 100, 32'h0223);
     all_at = 200 + 5 * PERIOD + 100;
     bench.plan_all_resets(all_at);
diff --git a/tb/tw_bench_pkg.sv b/tb/tw_bench_pkg.sv
index e40447e..cb57983 100644
--- a/tb/tw_bench_pkg.sv
+++ b/tb/tw_bench_pkg.sv
@@ -232,6 +232,7 @@ package tw_bench_pkg;
       frame_copy copy;
       frame_copy open [2][$];
       bit        resetting;
+      bit        bist_now;
       model = new();
 
       // a new start inside a frame cuts it
@@ -289,10 +290,12 @@ package tw_bench_pkg;
           end
         end
         ctrl = (ctrl_index < 0) ? CTRL_RESET : ctrl_value[ctrl_index];
-        model.enable[0]  = ctrl[0] && !inside_window(n, bist_low, bist_high, 0);
-        model.enable[1]  = ctrl[1] && !inside_window(n, bist_low, bist_high, 0);
+        bist_now         = inside_window(n, bist_low, bist_high, 0);
+        model.enable[0]  = ctrl[0] && !bist_now;
+        model.enable[1]  = ctrl[1] && !bist_now;
         model.sel_mode   = ctrl[6:4];
         model.loss_limit = ctrl[11:8];
+        model.track_down(bist_now);
 
         if (!resetting) begin
           model.select_due(n);
@@ -310,8 +313,10 @@ package tw_bench_pkg;
               copy.dropped = 1;
               model.add_event(n, CNT_A_FRAMING + x, 0, 1);
             end else if (!model.enable[x]) begin
+              if (!bist_now) model.start_beat(x);
               copy.dropped = 1;
             end else begin
+              model.start_beat(x);
               model.arrival(copy, n);
               open[x].push_back(copy);
             end
@@ -422,6 +427,7 @@ package tw_bench_pkg;
     longint  tx_beats      = 0;
     realtime tx_first      = 0;
     realtime tx_last       = 0;
+    realtime tx_start_times[$];
 
     function bit tolerated(longint n);
       return inside_window(n, tolerate_low, tolerate_high, 0);
@@ -497,6 +503,112 @@ package tw_bench_pkg;
       end
     endfunction
 
+    // ===========================================================================
+    // Restarts with a silent or returning branch, against the pins alone
+    // ===========================================================================
+
+    longint restart_low [$];
+    longint restart_high [$];
+    int     restart_alone [$];
+    string  restart_label [$];
+    int     restart_worst [$];
+    int     restart_carried [int];
+
+    // A case holds the copies that start in low..high, with tags of its own. Every frame
+    // leaves within 320 cycles of the later start beat among the copies it can carry (those
+    // started by its release), and every tag sent leaves once. Of the tags that both branches
+    // send, the first ones (alone) leave with one copy and every later one pairs.
+    function void plan_restart(longint low, longint high, int alone, string label);
+      restart_low.push_back(low);
+      restart_high.push_back(high);
+      restart_alone.push_back(alone);
+      restart_label.push_back(label);
+      restart_worst.push_back(0);
+    endfunction
+
+    function void restart_copies(int c, int tag, longint by, output int sent, output int carried,
+                                 output longint later);
+      sent    = 0;
+      carried = 0;
+      later   = -1;
+      for (int x = 0; x < 2; x++) begin
+        foreach (schedule[x][i]) begin
+          if (schedule[x][i].tag != tag || schedule[x][i].no_start || schedule[x][i].start < restart_low[c]
+              || schedule[x][i].start > restart_high[c]) continue;
+          sent++;
+          if (schedule[x][i].start <= by) begin
+            carried++;
+            if (schedule[x][i].start > later) later = schedule[x][i].start;
+          end
+        end
+      end
+    endfunction
+
+    function void restart_frame();
+      int     sent;
+      int     carried;
+      longint later;
+      int     latency;
+      foreach (restart_low[c]) begin
+        restart_copies(c, frame_tag, frame_start - LATENCY, sent, carried, later);
+        if (sent == 0) continue;
+        if (later < 0) begin
+          fail("latency after restart", $sformatf("%s: tag %0d leaves at cycle %0d before its start beat",
+                                                  restart_label[c], frame_tag, frame_start));
+          continue;
+        end
+        latency = int'(frame_start - later);
+        $display("%s: tag %0d leaves %0d cycles after its start beat, with %0d of %0d copies", restart_label[c],
+                 frame_tag, latency, carried, sent);
+        if (latency > restart_worst[c]) restart_worst[c] = latency;
+        if (latency > 320) begin
+          fail("latency after restart", $sformatf("%s: tag %0d leaves %0d cycles after its start beat",
+                                                  restart_label[c], frame_tag, latency));
+        end
+        if (restart_carried.exists(frame_tag)) begin
+          fail("lost after restart", $sformatf("%s: tag %0d leaves twice", restart_label[c], frame_tag));
+        end
+        restart_carried[frame_tag] = carried;
+      end
+    endfunction
+
+    function void restart_missing();
+      int     sent;
+      int     carried;
+      longint later;
+      int     both;
+      int     alone;
+      int     frames;
+      foreach (restart_low[c]) begin
+        both   = 0;
+        alone  = 0;
+        frames = 0;
+        for (int x = 0; x < 2; x++) begin
+          foreach (schedule[x][i]) begin
+            if (schedule[x][i].no_start || schedule[x][i].start < restart_low[c]
+                || schedule[x][i].start > restart_high[c]) continue;
+            restart_copies(c, schedule[x][i].tag, restart_high[c], sent, carried, later);
+            if (x == 1 && sent == 2) continue;
+            frames++;
+            if (!restart_carried.exists(schedule[x][i].tag)) begin
+              fail("lost after restart", $sformatf("%s: tag %0d sent after the restart never left", restart_label[c],
+                                                   schedule[x][i].tag));
+              continue;
+            end
+            if (sent < 2) continue;
+            if (restart_carried[schedule[x][i].tag] == 1) alone++;
+            if ((restart_carried[schedule[x][i].tag] == 1) != (both < restart_alone[c])) begin
+              fail("pairing after restart", $sformatf("%s: tag %0d, sent by both, leaves with %0d copies", restart_label[c],
+                                                      schedule[x][i].tag, restart_carried[schedule[x][i].tag]));
+            end
+            both++;
+          end
+        end
+        $display("%s: %0d frames, %0d of the %0d sent by both with one copy (%0d expected), worst latency %0d cycles",
+                 restart_label[c], frames, alone, both, restart_alone[c], restart_worst[c]);
+      end
+    endfunction
+
     function void score_frame();
       out_frame expected;
       int       latency;
@@ -504,6 +616,7 @@ package tw_bench_pkg;
       bit       found;
       frames_seen++;
       bound_frame();
+      restart_frame();
       if (tolerated(frame_start)) begin
         frames_tolerated++;
         for (int i = expect_index; i < model.frames.size() && i < expect_index + 3; i++) begin
@@ -614,6 +727,7 @@ package tw_bench_pkg;
       end
       tx_last = now;
       if (tx_start) begin
+        tx_start_times.push_back(now);
         if (frame_open) begin
           fail("tx frame", $sformatf("tx_start inside tag %0d at beat %0d", frame_tag, frame_beat));
         end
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
diff --git a/tb/tw_ref_pkg.sv b/tb/tw_ref_pkg.sv
index 56e0297..3232172 100644
--- a/tb/tw_ref_pkg.sv
+++ b/tb/tw_ref_pkg.sv
@@ -521,6 +521,9 @@ package tw_ref_pkg;
     bit         lost [2];
     bit         active_b;
     int         late_run [2];
+    bit         seen [2];
+    bit         down_q;
+    longint     blind_until;
     slot_record pending [$];
     slot_record released [$];
 
@@ -558,6 +561,10 @@ package tw_ref_pkg;
       active_b      = 0;
       late_run[0]   = 0;
       late_run[1]   = 0;
+      seen[0]       = 0;
+      seen[1]       = 0;
+      down_q        = 0;
+      blind_until   = -100000;
       pending.delete();
       released.delete();
       skew_cycle.push_back(-1);
@@ -608,12 +615,38 @@ package tw_ref_pkg;
       measuring     = 1;
       tag_valid     = 0;
       release_valid = 0;
+      seen[0]       = 0;
+      seen[1]       = 0;
       if (full_reset) begin
         clear();
         skew_cycle[skew_cycle.size() - 1] = n;
       end
     endfunction
 
+    function bit waiting(int x);
+      foreach (pending[i]) begin
+        if (pending[i].copy[x] != null) return 1;
+      end
+      return 0;
+    endfunction
+
+    // a start beat at the pins, also on a disabled branch
+    function void start_beat(int x);
+      seen[x] = 1;
+    endfunction
+
+    // Only a branch that has started a frame since the last restart is a partner. BIST and
+    // the return after both branches were down forget both.
+    function void track_down(bit bist);
+      bit down;
+      down = ((!enable[0] || lost[0]) && (!enable[1] || lost[1])) || bist;
+      if (bist || (!down && down_q)) begin
+        seen[0] = 0;
+        seen[1] = 0;
+      end
+      down_q = down;
+    endfunction
+
     // a copy dropped as late by its tag or by the window; the second in a row measures the skew again
     function void late_copy(frame_copy copy, longint n);
       copy.dropped = 1;
@@ -659,8 +692,10 @@ package tw_ref_pkg;
         end
       end
 
-      // late: 0 to 8 behind the last release
+      // Late: 0 to 8 behind the last release. Such a copy is written and dropped as its
+      // branch's oldest, and the drop stops releases for 3 cycles.
       if (tag_valid && release_valid && tag_diff(copy.tag, last_tag) <= 0 && tag_diff(copy.tag, last_tag) >= -8) begin
+        if (!waiting(x)) blind_until = n + 3;
         late_copy(copy, n);
         return;
       end
@@ -761,7 +796,7 @@ package tw_ref_pkg;
       slot.later_port = start;
       slot.passed     = 0;
       slot.stale_at   = -1;
-      if (!enable[other]) begin
+      if (!enable[other] || !seen[other]) begin
         return;
       end
       if ((slot.starts_sequence && !continues(slot.tag)) || measuring) begin
@@ -828,6 +863,9 @@ package tw_ref_pkg;
           slot.held = 1;
           break;
         end
+        if (n < blind_until) begin
+          break;
+        end
 
         // A cut that reaches the aligner before the release drops the copy first, and the slot
         // is judged again without it.
