diff -ru a/rtl/top/eq_config.sv b/rtl/top/eq_config.sv
--- a/rtl/top/eq_config.sv	2026-12-24 03:52:03.765477321 +0000
+++ b/rtl/top/eq_config.sv	2026-12-24 03:52:03.927865387 +0000
@@ -32,6 +32,7 @@
   input  logic                locked,
   input  logic                x_locked,
   input  logic                history_frozen,
+  input  logic                lock_lost,
   input  logic                fifo_overflow,
   input  logic                fifo_underflow,
   input  logic                asleep,
@@ -59,11 +60,13 @@
   localparam logic [15:0] ADDRESS_SNAPSHOT_INTERVAL = 16'h0006;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
   localparam logic [15:0] ADDRESS_HISTORY_POINTER = 16'h0009;
+  localparam logic [15:0] ADDRESS_LOCK_LOSSES = 16'h000A;
   localparam logic [9:0]  PAGE_INIT_TAP = 10'h001;
   localparam logic [9:0]  PAGE_TAP = 10'h002;
   localparam logic [5:0]  PAGE_HISTORY = 6'b000100;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D51_0000 + 32'(TAPS);
+  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4D51_0000 + {16'd0, REVISION, 8'(TAPS)};
 
   // Reset values
 
@@ -497,6 +500,7 @@
   logic        request_is_tap;
   logic        request_is_history;
   logic [31:0] read_value;
+  logic [7:0]  lock_losses;
 
   assign request_offset = request_address[5:0];
   assign request_is_init_tap = (request_address[15:6] == PAGE_INIT_TAP) & (32'(request_offset) < COMPONENTS);
@@ -514,6 +518,7 @@
       ADDRESS_SNAPSHOT_INTERVAL: read_value = 32'(snapshot_interval);
       ADDRESS_STATUS: read_value = {26'd0, asleep, fifo_underflow, fifo_overflow, history_frozen, x_locked, locked};
       ADDRESS_HISTORY_POINTER: read_value = {23'd0, history_wrapped, history_pointer};
+      ADDRESS_LOCK_LOSSES: read_value = 32'(lock_losses);
       default: begin
         if (request_is_init_tap) begin
           read_value = 32'(tap_byte(init_taps, request_offset));
@@ -624,4 +629,16 @@
     end
   end
 
+  // Count losses of lock
+  // A loss in the cycle of a status clear is counted after the clear.
+  always_ff @(posedge dsp_clk) begin
+    if (dsp_rst) begin
+      lock_losses <= '0;
+    end else if (clear_status) begin
+      lock_losses <= {7'd0, lock_lost};
+    end else if (lock_lost & (lock_losses != 8'hFF)) begin
+      lock_losses <= lock_losses + 8'd1;
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/mindoro_eq.sv b/rtl/top/mindoro_eq.sv
--- a/rtl/top/mindoro_eq.sv	2026-12-24 03:52:03.765568452 +0000
+++ b/rtl/top/mindoro_eq.sv	2026-12-24 03:52:03.928149909 +0000
@@ -191,6 +191,7 @@
     .locked                 (locked),
     .x_locked               (x_locked),
     .history_frozen         (history_frozen),
+    .lock_lost              (lock_lost),
     .fifo_overflow          (fifo_overflow),
     .fifo_underflow         (fifo_underflow),
     .asleep                 (asleep),
diff -ru a/tb/eq_tb_pkg.sv b/tb/eq_tb_pkg.sv
--- a/tb/eq_tb_pkg.sv	2026-12-24 03:58:30.037377658 +0000
+++ b/tb/eq_tb_pkg.sv	2026-12-24 03:59:30.395383052 +0000
@@ -153,6 +153,7 @@
     bit acquiring;
     bit x_locked;
     bit history_frozen;
+    int lock_losses;
     bit x_load_pending;
     longint x_load_cycle;
     longint y_skip_cycle;
@@ -165,6 +166,7 @@
     longint lock_cycle;
     longint unlock_cycle;
     longint unlock_update;
+    longint losses;
     int saturated_low [COMPONENTS];
     int saturated_high [COMPONENTS];
 
@@ -201,6 +203,7 @@
       acquiring = x_first;
       x_locked = 0;
       history_frozen = 0;
+      lock_losses = 0;
       x_load_pending = 0;
       x_load_cycle = 0;
       y_skip_cycle = -1;
@@ -210,6 +213,7 @@
       lock_cycle = -1;
       unlock_cycle = -1;
       unlock_update = -1;
+      losses = 0;
       foreach (saturated_low[i]) begin
         saturated_low[i] = 0;
         saturated_high[i] = 0;
@@ -233,6 +237,7 @@
       other.acquiring = acquiring;
       other.x_locked = x_locked;
       other.history_frozen = history_frozen;
+      other.lock_losses = lock_losses;
       other.x_load_pending = x_load_pending;
       other.x_load_cycle = x_load_cycle;
       other.y_skip_cycle = y_skip_cycle;
@@ -243,6 +248,7 @@
       other.lock_cycle = lock_cycle;
       other.unlock_cycle = unlock_cycle;
       other.unlock_update = unlock_update;
+      other.losses = losses;
       other.saturated_low = saturated_low;
       other.saturated_high = saturated_high;
       return other;
@@ -261,6 +267,8 @@
         return 0;
       if (history_frozen != other.history_frozen || y_skip_cycle != other.y_skip_cycle)
         return 0;
+      if (lock_losses != other.lock_losses)
+        return 0;
       if (pending.size() != other.pending.size())
         return 0;
       foreach (pending[k]) begin
@@ -379,6 +387,9 @@
           history_frozen = 1;
           unlock_cycle = entry.cycle;
           unlock_update = update_count;
+          losses++;
+          if (lock_losses < 255)
+            lock_losses++;
         end
       end
     endfunction
diff -ru a/tb/mindoro_eq_tb.sv b/tb/mindoro_eq_tb.sv
--- a/tb/mindoro_eq_tb.sv	2026-12-24 03:58:30.037442259 +0000
+++ b/tb/mindoro_eq_tb.sv	2026-12-24 04:04:53.467972288 +0000
@@ -18,6 +18,7 @@
   localparam logic [15:0] ADDR_SNAPSHOT_INTERVAL = 16'h0006;
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_HISTORY_POINTER = 16'h0009;
+  localparam logic [15:0] ADDR_LOCK_LOSSES = 16'h000A;
   localparam logic [15:0] ADDR_INIT_TAP = 16'h0040;
   localparam logic [15:0] ADDR_TAP = 16'h0080;
   localparam logic [15:0] ADDR_HISTORY = 16'h1000;
@@ -37,7 +38,8 @@
   localparam int STATUS_ASLEEP = 5;
   localparam int STATUS_PACKET_ERROR = 6;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D51_0000 + TAPS;
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'h4D51, REVISION, 8'(TAPS)};
   localparam int LOOP_CYCLES = 12;
 
   // minimum reset lengths in cycles of the pin's own clock
@@ -52,6 +54,14 @@
   localparam int CROSSING_AFTER_READ = 8;
   localparam int CROSSING_LIMIT = 40;
 
+  // losses of lock from bursts of case words among zero samples at RADIUS 0
+  localparam int BURST_WORDS = 20;
+  localparam int BURST_PERIOD = 88;
+
+  // clearing sweep: shifts of the bursts in words, and the delay of the write in cfg_clk cycles
+  localparam int SWEEP_SHIFTS = 64;
+  localparam int SWEEP_WAIT = 36;
+
   localparam int MAX_WORDS = 4096;
   localparam int REQUEST_TIMEOUT = 5000;
 
@@ -135,10 +145,15 @@
   localparam int SAMPLES_AS_CASE = 0;
   localparam int SAMPLES_DOUBLED = 1;
   localparam int SAMPLES_ZERO = 2;
+  localparam int SAMPLES_BURSTS = 3;
   bit source_on = 1'b0;
   int source_index = 0;
   int source_transform = SAMPLES_AS_CASE;
   realtime sent_times [$];
+  int burst_first = 0;
+  int burst_count = 0;
+  int burst_length = 0;
+  int burst_period = 1;
 
   // symbol monitor
   longint dsp_cycle = 0;
@@ -281,6 +296,10 @@
         word[6*n +: 6] = 6'(saturate(2 * field_of(word[6*n +: 6]), 6));
     end else if (source_transform == SAMPLES_ZERO) begin
       word = '0;
+    end else if (source_transform == SAMPLES_BURSTS) begin
+      if (index < burst_first || (index - burst_first) / burst_period >= burst_count ||
+          (index - burst_first) % burst_period >= burst_length)
+        word = '0;
     end
     return word;
   endfunction
@@ -2064,7 +2083,7 @@
       logic [31:0] first_pointer;
       longint first_updates;
       int interval;
-      watchdog_ns = 80000.0;
+      watchdog_ns = 150000.0;
       load_case("workload", 1'b0);
       reset_all();
       interval = 3;
@@ -2086,6 +2105,7 @@
         fail("the model keeps its lock on zero samples");
       check_status((32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_HISTORY_FROZEN), 32'h1 << STATUS_HISTORY_FROZEN,
                    "after the loss of lock");
+      compare_lock_losses("after the loss of lock");
       cfg_read(ADDR_HISTORY_POINTER, pointer);
       wait_blocks(100, "zero samples, history frozen");
       cfg_read(ADDR_HISTORY_POINTER, again);
@@ -2230,6 +2250,200 @@
                           touched.size(), matched));
         end
       end
+
+      check_lock_losses();
+    endtask
+
+    // ---------------------------------------------------------------------
+    // loss-of-lock counter
+
+    // a hypothesis with every window seen so far applied
+    function automatic eq_model settled_model(int k);
+      eq_model model;
+      model = trackers[0].candidates[k].model.copy();
+      model.apply_due(dsp_cycle + 1000);
+      return model;
+    endfunction
+
+    function automatic longint model_losses();
+      eq_model model;
+      model = settled_model(0);
+      return model.losses;
+    endfunction
+
+    // LOCK_LOSSES against every hypothesis, at a point where no loss is pending
+    task automatic compare_lock_losses(input string what);
+      logic [31:0] value;
+      cfg_read(ADDR_LOCK_LOSSES, value);
+      foreach (trackers[0].candidates[k]) begin
+        eq_model model;
+        model = settled_model(k);
+        if (value !== 32'(model.lock_losses))
+          fail($sformatf("%s: LOCK_LOSSES %h, model %0d (%0d losses since reset)", what, value, model.lock_losses,
+                         model.losses));
+      end
+      phase($sformatf("%s: LOCK_LOSSES %0d as the model", what, value));
+    endtask
+
+    // Bursts of case words among zero samples. At RADIUS 0 a zero block has no
+    // error and a case block a large one, so each burst loses lock and the zero
+    // samples after it lock again. The words stop after the lock that follows
+    // the last burst.
+    task automatic run_bursts(input int count, input int lead, input string what);
+      longint first_losses;
+      int stop_index;
+      first_losses = model_losses();
+      burst_first = source_index + lead;
+      burst_count = count;
+      burst_length = BURST_WORDS;
+      burst_period = BURST_PERIOD;
+      source_transform = SAMPLES_BURSTS;
+      stop_index = burst_first + count * BURST_PERIOD + 16;
+      resume_traffic();
+      wait (source_index >= stop_index);
+      source_stop();
+      dsp_cycles(200);
+      if (model_losses() - first_losses != count)
+        fail($sformatf("%s: the model lost lock %0d times in %0d bursts", what, model_losses() - first_losses,
+                       count));
+      phase($sformatf("%s: %0d bursts, %0d losses of lock in the model", what, count, model_losses() - first_losses));
+    endtask
+
+    // a change that every hypothesis takes while no window is in flight
+    function automatic void model_radius(int radius);
+      foreach (trackers[0].candidates[k])
+        trackers[0].candidates[k].model.radius = radius;
+    endfunction
+
+    function automatic void model_clear_status();
+      foreach (trackers[0].candidates[k])
+        trackers[0].candidates[k].model.lock_losses = 0;
+    endfunction
+
+    // Two bursts, shifted by the given number of words against one COMMAND
+    // write of clear_status and release_history, whose bits act in the same
+    // cycle. A loss wins over a release in its cycle, so the history stays
+    // frozen when the write lands at or before the second loss, and LOCK_LOSSES
+    // must then read 1, otherwise 0. The first burst keeps the count above zero
+    // before the clear.
+    task automatic clearing_trial(input int shift, output bit frozen);
+      logic [31:0] status;
+      logic [31:0] value;
+      longint first_losses;
+      int expected;
+      first_losses = model_losses();
+      @(posedge cfg_clk);
+      burst_first = source_index + shift;
+      burst_count = 2;
+      burst_length = BURST_WORDS;
+      burst_period = BURST_PERIOD;
+      repeat (SWEEP_WAIT) @(posedge cfg_clk);
+      cfg_write(ADDR_COMMAND, COMMAND_CLEAR_STATUS | COMMAND_RELEASE_HISTORY);
+      wait (source_index >= burst_first + 2 * BURST_PERIOD);
+      dsp_cycles(40);
+      read_status(status);
+      cfg_read(ADDR_LOCK_LOSSES, value);
+      if (model_losses() - first_losses != 2)
+        fail($sformatf("clear at shift %0d: the model lost lock %0d times in two bursts", shift,
+                       model_losses() - first_losses));
+      frozen = status[STATUS_HISTORY_FROZEN];
+      expected = frozen ? 1 : 0;
+      phase($sformatf("clear at shift %0d: history_frozen %0d, LOCK_LOSSES %0d", shift, frozen, value));
+      if (value !== 32'(expected))
+        fail($sformatf("clear at shift %0d: LOCK_LOSSES %h with history_frozen %0d, expected %0d", shift, value,
+                       frozen, expected));
+      foreach (trackers[0].candidates[k]) begin
+        trackers[0].candidates[k].model.lock_losses = expected;
+        trackers[0].candidates[k].model.history_frozen = frozen;
+      end
+    endtask
+
+    task automatic check_lock_losses();
+      logic [31:0] status;
+      bit frozen;
+      int early;
+      int late;
+
+      phase("ID carries the revision");
+      expect_register(ADDR_ID, ID_VALUE, "ID");
+      compare_lock_losses("before the bursts");
+
+      phase("losses of lock with adaptation frozen, the history frozen by the first");
+      cfg_write(ADDR_CONTROL, CONTROL_FREEZE);
+      cfg_write(ADDR_RADIUS, 32'd0);
+      foreach (trackers[0].candidates[k])
+        trackers[0].candidates[k].model.update_enable = 1'b0;
+      model_radius(0);
+      run_bursts(5, BURST_PERIOD, "frozen");
+      check_status((32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_HISTORY_FROZEN),
+                   (32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_HISTORY_FROZEN), "after the bursts");
+      compare_lock_losses("after the bursts");
+
+      phase("a load in lock and the X first lock are no losses");
+      cfg_write(ADDR_CONTROL, CONTROL_FREEZE | CONTROL_X_FIRST);
+      cfg_write(ADDR_COMMAND, COMMAND_LOAD_TAPS);
+      foreach (trackers[0].candidates[k])
+        trackers[0].candidates[k].model.x_first = 1'b1;
+      trackers[0].load_now(dsp_cycle);
+      check_status((32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_X_LOCKED), 32'h0, "after the load");
+      source_transform = SAMPLES_ZERO;
+      resume_traffic();
+      wait_blocks(200, "zero samples after the load");
+      source_stop();
+      dsp_cycles(200);
+      check_status((32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_X_LOCKED),
+                   (32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_X_LOCKED), "after the X first lock");
+      compare_lock_losses("after the load and the X first lock");
+
+      phase("clear_status");
+      cfg_write(ADDR_COMMAND, COMMAND_CLEAR_STATUS);
+      model_clear_status();
+      compare_lock_losses("after clear_status");
+
+      // A shift of one word moves the losses by one dsp_clk cycle against the
+      // write. The search ends on neighbouring shifts, the later one leaving the
+      // history frozen, and that one put the write in the cycle of the loss.
+      phase("a loss in the cycle of clear_status");
+      burst_first = 32'h7FFF_FFFF;
+      source_transform = SAMPLES_BURSTS;
+      resume_traffic();
+      wait_blocks(100, "zero samples before the sweep");
+      early = 0;
+      late = SWEEP_SHIFTS - 1;
+      clearing_trial(early, frozen);
+      if (frozen)
+        fail($sformatf("clear at shift %0d already lands before the second loss; the sweep must start earlier", early));
+      clearing_trial(late, frozen);
+      if (!frozen)
+        fail($sformatf("clear at shift %0d still lands after the second loss; the sweep must reach further", late));
+      while (late - early > 1) begin
+        int middle;
+        middle = (early + late) / 2;
+        clearing_trial(middle, frozen);
+        if (frozen)
+          late = middle;
+        else
+          early = middle;
+      end
+      phase($sformatf("clear_status landed with the second loss at shift %0d, one cycle after it at shift %0d",
+                      late, early));
+      source_stop();
+      dsp_cycles(200);
+
+      phase("saturation at 255");
+      cfg_write(ADDR_COMMAND, COMMAND_CLEAR_STATUS);
+      model_clear_status();
+      run_bursts(258, BURST_PERIOD, "saturation");
+      compare_lock_losses("after 258 losses");
+
+      phase("cfg_rst_n keeps LOCK_LOSSES, dsp_rst_n clears it");
+      pulse_cfg_reset();
+      wait_cfg_ready(4000, "cfg_rst_n");
+      compare_lock_losses("after cfg_rst_n");
+      pulse_dsp_reset();
+      wait_cfg_ready(4000, "dsp_rst_n");
+      expect_register(ADDR_LOCK_LOSSES, 32'h0, "after dsp_rst_n");
+      expect_register(ADDR_ID, ID_VALUE, "ID after dsp_rst_n");
     endtask
 
     // ---------------------------------------------------------------------
@@ -2632,6 +2846,7 @@
       expect_configuration("reset");
       expect_register(ADDR_STATUS, 32'h0, "reset");
       expect_register(ADDR_HISTORY_POINTER, 32'h0, "reset");
+      expect_register(ADDR_LOCK_LOSSES, 32'h0, "reset");
       compare_reset_taps("reset");
 
       phase("write and read back every read-write register");
@@ -2664,19 +2879,20 @@
         fail($sformatf("TAP registers %h after load_taps of %h", taps, programmed));
 
       phase("writes to read-only registers are ignored");
-      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_HISTORY_POINTER, ADDR_TAP, ADDR_TAP + 16'(COMPONENTS - 1), ADDR_HISTORY,
-                    ADDR_HISTORY + 16'h3FF};
+      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_HISTORY_POINTER, ADDR_LOCK_LOSSES, ADDR_TAP, ADDR_TAP + 16'(COMPONENTS - 1),
+                    ADDR_HISTORY, ADDR_HISTORY + 16'h3FF};
       foreach (read_only[k])
         cfg_write(read_only[k], 32'hFFFF_FFFF);
       expect_register(ADDR_ID, ID_VALUE, "write to ID");
       expect_register(ADDR_STATUS, 32'h0, "write to STATUS");
       expect_register(ADDR_HISTORY_POINTER, 32'h0, "write to HISTORY_POINTER");
+      expect_register(ADDR_LOCK_LOSSES, 32'h0, "write to LOCK_LOSSES");
       read_taps(taps);
       if (taps !== programmed)
         fail($sformatf("TAP registers %h after writes to them", taps));
 
       phase("unmapped addresses");
-      unmapped = '{16'h0007, 16'h000A, 16'h003F, ADDR_INIT_TAP + 16'(COMPONENTS), 16'h007F,
+      unmapped = '{16'h0007, 16'h000B, 16'h003F, ADDR_INIT_TAP + 16'(COMPONENTS), 16'h007F,
                    ADDR_TAP + 16'(COMPONENTS), 16'h00FF, 16'h0FFF, ADDR_HISTORY + 16'(ARMS * 256), 16'hFFFF};
       foreach (unmapped[k]) begin
         cfg_write(unmapped[k], 32'hFFFF_FFFF);
