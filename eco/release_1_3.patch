diff -ru a/rtl/top/eq_config.sv b/rtl/top/eq_config.sv
--- a/rtl/top/eq_config.sv
+++ b/rtl/top/eq_config.sv
@@ -25,6 +25,7 @@
   output logic                freeze,
   output logic                sleep,
   output logic                x_first,
+  output logic                keep_snapshots,
   output logic [TAP_W-1:0]    init_taps,
   output logic                load_taps,
   output logic                clear_status,
@@ -65,12 +66,12 @@
   localparam logic [9:0]  PAGE_TAP = 10'h002;
   localparam logic [5:0]  PAGE_HISTORY = 6'b000100;
 
-  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [7:0]  REVISION = 8'd2;
   localparam logic [31:0] ID_VALUE = 32'h4D51_0000 + {16'd0, REVISION, 8'(TAPS)};
 
   // Reset values
 
-  localparam logic [2:0]          CONTROL_RESET = 3'b100;
+  localparam logic [3:0]          CONTROL_RESET = 4'b0100;
   localparam logic [7:0]          STEP_RESET = 8'd4;
   localparam logic [RADIUS_W-1:0] RADIUS_RESET = RADIUS_W'(6400);
   localparam logic [9:0]          LOCK_THRESHOLD_RESET = 10'd320;
@@ -158,7 +159,7 @@
 
   // Configuration registers
 
-  logic [2:0]          config_control;
+  logic [3:0]          config_control;
   logic [7:0]          config_step;
   logic [RADIUS_W-1:0] config_radius;
   logic [9:0]          config_lock_threshold;
@@ -395,7 +396,7 @@
       config_init_taps <= INIT_TAPS_RESET;
     end else if (write_event) begin
       case (write_address)
-        ADDRESS_CONTROL: config_control <= cfg_in_data[2:0];
+        ADDRESS_CONTROL: config_control <= cfg_in_data[3:0];
         ADDRESS_STEP: config_step <= cfg_in_data[7:0];
         ADDRESS_RADIUS: config_radius <= cfg_in_data[RADIUS_W-1:0];
         ADDRESS_LOCK_THRESHOLD: config_lock_threshold <= cfg_in_data[9:0];
@@ -410,7 +411,7 @@
       endcase
     end else if (readback_store) begin
       case (sequence_index)
-        7'd0: config_control <= ack_data[2:0];
+        7'd0: config_control <= ack_data[3:0];
         7'd1: config_step <= ack_data[7:0];
         7'd2: config_radius <= ack_data[RADIUS_W-1:0];
         7'd3: config_lock_threshold <= ack_data[9:0];
@@ -511,7 +512,7 @@
     read_value = '0;
     case (request_address)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONTROL: read_value = {29'd0, x_first, sleep, freeze};
+      ADDRESS_CONTROL: read_value = {28'd0, keep_snapshots, x_first, sleep, freeze};
       ADDRESS_STEP: read_value = 32'(step);
       ADDRESS_RADIUS: read_value = 32'(radius);
       ADDRESS_LOCK_THRESHOLD: read_value = 32'(lock_threshold);
@@ -587,6 +588,7 @@
       freeze <= CONTROL_RESET[0];
       sleep <= CONTROL_RESET[1];
       x_first <= CONTROL_RESET[2];
+      keep_snapshots <= CONTROL_RESET[3];
       step <= STEP_RESET;
       radius <= RADIUS_RESET;
       lock_threshold <= LOCK_THRESHOLD_RESET;
@@ -598,6 +600,7 @@
           freeze <= request_data[0];
           sleep <= request_data[1];
           x_first <= request_data[2];
+          keep_snapshots <= request_data[3];
         end
         ADDRESS_STEP: step <= request_data[7:0];
         ADDRESS_RADIUS: radius <= request_data[RADIUS_W-1:0];
diff -ru a/rtl/top/eq_tap_history.sv b/rtl/top/eq_tap_history.sv
--- a/rtl/top/eq_tap_history.sv
+++ b/rtl/top/eq_tap_history.sv
@@ -11,6 +11,7 @@
   input  logic [15:0]       snapshot_interval,
   input  logic              snapshot_interval_write,
   input  logic              lock_lost,
+  input  logic              keep_snapshots,
   input  logic              release_history,
   input  logic              hist_read_request,
   input  logic [1:0]        hist_read_arm,
@@ -67,11 +68,11 @@
     end
   end
 
-  // Freeze on loss of lock until released
+  // Freeze on loss of lock until released, unless snapshots are kept
   always_ff @(posedge clk) begin
     if (rst)
       history_frozen <= 1'b0;
-    else if (lock_lost)
+    else if (lock_lost & ~keep_snapshots)
       history_frozen <= 1'b1;
     else if (release_history)
       history_frozen <= 1'b0;
diff -ru a/rtl/top/mindoro_eq.sv b/rtl/top/mindoro_eq.sv
--- a/rtl/top/mindoro_eq.sv
+++ b/rtl/top/mindoro_eq.sv
@@ -58,6 +58,7 @@
   logic                freeze;
   logic                sleep;
   logic                x_first;
+  logic                keep_snapshots;
   logic [TAP_W-1:0]    init_taps;
   logic                load_taps;
   logic                clear_status;
@@ -184,6 +185,7 @@
     .freeze                 (freeze),
     .sleep                  (sleep),
     .x_first                (x_first),
+    .keep_snapshots         (keep_snapshots),
     .init_taps              (init_taps),
     .load_taps              (load_taps),
     .clear_status           (clear_status),
@@ -480,6 +482,7 @@
     .snapshot_interval      (snapshot_interval),
     .snapshot_interval_write(snapshot_interval_write),
     .lock_lost              (lock_lost),
+    .keep_snapshots         (keep_snapshots),
     .release_history        (release_history),
     .hist_read_request      (hist_read_request),
     .hist_read_arm          (hist_read_arm),
diff -ru a/tb/eq_tb_pkg.sv b/tb/eq_tb_pkg.sv
--- a/tb/eq_tb_pkg.sv
+++ b/tb/eq_tb_pkg.sv
@@ -134,6 +134,7 @@
     int radius;
     int lock_threshold;
     bit x_first;
+    bit keep_snapshots;
     int init_tap [COMPONENTS];
     int latency;
     bit update_enable;
@@ -180,6 +181,7 @@
       radius = 6400;
       lock_threshold = 320;
       x_first = 1;
+      keep_snapshots = 0;
       update_enable = 1;
       record_updates = 0;
       for (int i = 0; i < COMPONENTS; i++)
@@ -227,6 +229,7 @@
       other.radius = radius;
       other.lock_threshold = lock_threshold;
       other.x_first = x_first;
+      other.keep_snapshots = keep_snapshots;
       other.init_tap = init_tap;
       other.update_enable = update_enable;
       other.acc = acc;
@@ -267,6 +270,8 @@
         return 0;
       if (history_frozen != other.history_frozen || y_skip_cycle != other.y_skip_cycle)
         return 0;
+      if (keep_snapshots != other.keep_snapshots)
+        return 0;
       if (lock_losses != other.lock_losses)
         return 0;
       if (pending.size() != other.pending.size())
@@ -384,7 +389,8 @@
           good_count = 0;
           bad_count = 0;
           locked = 0;
-          history_frozen = 1;
+          if (!keep_snapshots)
+            history_frozen = 1;
           unlock_cycle = entry.cycle;
           unlock_update = update_count;
           losses++;
diff -ru a/tb/mindoro_eq_tb.sv b/tb/mindoro_eq_tb.sv
--- a/tb/mindoro_eq_tb.sv
+++ b/tb/mindoro_eq_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [31:0] CONTROL_FREEZE = 32'h1;
   localparam logic [31:0] CONTROL_SLEEP = 32'h2;
   localparam logic [31:0] CONTROL_X_FIRST = 32'h4;
+  localparam logic [31:0] CONTROL_KEEP_SNAPSHOTS = 32'h8;
   localparam logic [31:0] COMMAND_LOAD_TAPS = 32'h1;
   localparam logic [31:0] COMMAND_CLEAR_STATUS = 32'h2;
   localparam logic [31:0] COMMAND_RELEASE_HISTORY = 32'h4;
@@ -38,7 +39,7 @@
   localparam int STATUS_ASLEEP = 5;
   localparam int STATUS_PACKET_ERROR = 6;
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
   localparam logic [31:0] ID_VALUE = {16'h4D51, REVISION, 8'(TAPS)};
   localparam int LOOP_CYCLES = 12;
 
@@ -58,6 +59,9 @@
   localparam int BURST_WORDS = 20;
   localparam int BURST_PERIOD = 88;
 
+  // words from the release of dsp_rst_n to a burst that loses lock during the replay
+  localparam int REPLAY_BURST_LEAD = 400;
+
   // clearing sweep: shifts of the bursts in words, and the delay of the write in cfg_clk cycles
   localparam int SWEEP_SHIFTS = 64;
   localparam int SWEEP_WAIT = 36;
@@ -753,6 +757,7 @@
       if (written.exists(ADDR_CONTROL)) begin
         model.x_first = written[ADDR_CONTROL][2];
         model.update_enable = !written[ADDR_CONTROL][0];
+        model.keep_snapshots = written[ADDR_CONTROL][3];
       end
       for (int i = 0; i < COMPONENTS; i++)
         if (written.exists(ADDR_INIT_TAP + 16'(i)))
@@ -1016,7 +1021,7 @@
     // register expectations
     function automatic logic [31:0] register_mask(logic [15:0] address);
       if (address == ADDR_CONTROL)
-        return 32'h7;
+        return 32'hF;
       if (address == ADDR_STEP)
         return 32'hFF;
       if (address == ADDR_RADIUS)
@@ -1338,7 +1343,8 @@
       cfg_write(ADDR_RADIUS, 32'd6200);
       cfg_write(ADDR_LOCK_THRESHOLD, 32'd360);
       cfg_write(ADDR_SNAPSHOT_INTERVAL, 32'd5);
-      cfg_write(ADDR_CONTROL, 32'd0);
+      // keep_snapshots goes through the read-back after cfg_rst_n and the replay after dsp_rst_n
+      cfg_write(ADDR_CONTROL, CONTROL_KEEP_SNAPSHOTS);
       programmed = perturbed_taps(3);
       write_init_taps(programmed);
       cfg_write(ADDR_COMMAND, COMMAND_LOAD_TAPS);
@@ -1589,6 +1595,7 @@
 
       phase("dsp_rst_n alone at its minimum length");
       cfg_write(ADDR_STEP, 32'd7);
+      cfg_write(ADDR_CONTROL, CONTROL_X_FIRST | CONTROL_KEEP_SNAPSHOTS);
       pulse_dsp_reset();
       wait_cfg_ready(4000, "dsp_rst_n alone");
       check_after_reset("after dsp_rst_n alone", 1'b1, 1'b1);
@@ -2251,7 +2258,9 @@
         end
       end
 
+      check_keep_snapshots(interval);
       check_lock_losses();
+      check_keep_through_replay();
     endtask
 
     // ---------------------------------------------------------------------
@@ -2320,6 +2329,168 @@
         trackers[0].candidates[k].model.lock_losses = 0;
     endfunction
 
+    function automatic void model_keep_snapshots(bit value);
+      foreach (trackers[0].candidates[k])
+        trackers[0].candidates[k].model.keep_snapshots = value;
+    endfunction
+
+    function automatic void model_history_frozen(bit value);
+      foreach (trackers[0].candidates[k])
+        trackers[0].candidates[k].model.history_frozen = value;
+    endfunction
+
+    function automatic logic [31:0] lock_control(bit keep);
+      return CONTROL_FREEZE | CONTROL_X_FIRST | (keep ? CONTROL_KEEP_SNAPSHOTS : 32'd0);
+    endfunction
+
+    // One burst where a clearing trial has its second burst, and a CONTROL write
+    // made at the cfg_clk edge of that trial's COMMAND write, so that both writes
+    // land in the same dsp_clk cycle. A COMMAND bit acts in the cycle after its
+    // write lands, so at the last shift of the sweep that leaves the history
+    // running the loss falls into the landing cycle of this write, and at the
+    // next shift into the first cycle that uses the new value.
+    task automatic keep_trial(input int shift, input bit keep_before, input bit keep_after, output bit frozen);
+      logic [31:0] status;
+      longint first_losses;
+      cfg_write(ADDR_CONTROL, lock_control(keep_before));
+      cfg_write(ADDR_COMMAND, COMMAND_RELEASE_HISTORY);
+      model_keep_snapshots(keep_before);
+      model_history_frozen(1'b0);
+      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h0, $sformatf("released before the trial at shift %0d", shift));
+      first_losses = model_losses();
+      @(posedge cfg_clk);
+      burst_first = source_index + shift + BURST_PERIOD;
+      burst_count = 1;
+      burst_length = BURST_WORDS;
+      burst_period = BURST_PERIOD;
+      repeat (SWEEP_WAIT) @(posedge cfg_clk);
+      cfg_write(ADDR_CONTROL, lock_control(keep_after));
+      wait (source_index >= burst_first + BURST_PERIOD);
+      dsp_cycles(40);
+      read_status(status);
+      if (model_losses() - first_losses != 1)
+        fail($sformatf("keep_snapshots %0d to %0d at shift %0d: the model lost lock %0d times in one burst", keep_before,
+                       keep_after, shift, model_losses() - first_losses));
+      frozen = status[STATUS_HISTORY_FROZEN];
+      phase($sformatf("keep_snapshots %0d to %0d at shift %0d: history_frozen %0d", keep_before, keep_after, shift,
+                      frozen));
+      model_keep_snapshots(keep_after);
+      model_history_frozen(frozen);
+    endtask
+
+    // Each CONTROL write lands in the cycle of the loss at shift early and one
+    // cycle before it at shift late. The value before the write decides the
+    // loss in the landing cycle.
+    task automatic check_keep_in_loss_cycle(input int early, input int late);
+      bit frozen;
+      phase("keep_snapshots written in the cycle of a loss of lock");
+      keep_trial(early, 1'b0, 1'b1, frozen);
+      if (!frozen)
+        fail($sformatf("keep_snapshots set in the cycle of a loss (shift %0d): the history runs on", early));
+      keep_trial(late, 1'b0, 1'b1, frozen);
+      if (frozen)
+        fail($sformatf("keep_snapshots set the cycle before a loss (shift %0d): the history froze", late));
+      keep_trial(early, 1'b1, 1'b0, frozen);
+      if (frozen)
+        fail($sformatf("keep_snapshots cleared in the cycle of a loss (shift %0d): the history froze", early));
+      keep_trial(late, 1'b1, 1'b0, frozen);
+      if (!frozen)
+        fail($sformatf("keep_snapshots cleared the cycle before a loss (shift %0d): the history runs on", late));
+      compare_lock_losses("after the keep_snapshots trials");
+      cfg_write(ADDR_CONTROL, lock_control(1'b0));
+      model_keep_snapshots(1'b0);
+    endtask
+
+    // keep_snapshots written while the history is frozen, release_history, then
+    // losses that only count
+    task automatic check_keep_while_frozen();
+      phase("keep_snapshots set while the history is frozen, then release_history");
+      cfg_write(ADDR_CONTROL, CONTROL_FREEZE | CONTROL_KEEP_SNAPSHOTS);
+      model_keep_snapshots(1'b1);
+      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h1 << STATUS_HISTORY_FROZEN, "keep_snapshots set while frozen");
+      cfg_write(ADDR_COMMAND, COMMAND_RELEASE_HISTORY);
+      model_history_frozen(1'b0);
+      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h0, "release_history with keep_snapshots");
+
+      phase("losses of lock with keep_snapshots: counted, the history left running");
+      run_bursts(3, BURST_PERIOD, "keep_snapshots");
+      check_status((32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_HISTORY_FROZEN), 32'h1 << STATUS_LOCKED,
+                   "after the bursts with keep_snapshots");
+      compare_lock_losses("after the bursts with keep_snapshots");
+      cfg_write(ADDR_CONTROL, CONTROL_FREEZE);
+      model_keep_snapshots(1'b0);
+    endtask
+
+    // Snapshots after a loss with keep_snapshots set, on zero samples with the
+    // adaptation running, so that every window updates
+    task automatic check_keep_snapshots(input int interval);
+      logic [31:0] pointer;
+      logic [31:0] again;
+      longint first_losses;
+      longint first_updates;
+      longint snapshots;
+      longint moved;
+      phase("a loss of lock with keep_snapshots set leaves the snapshots going");
+      cfg_write(ADDR_CONTROL, CONTROL_KEEP_SNAPSHOTS);
+      model_keep_snapshots(1'b1);
+      source_transform = SAMPLES_AS_CASE;
+      resume_traffic();
+      wait_blocks(300, "case words with keep_snapshots");
+      if (!trackers[0].first_model().locked)
+        fail("the model is out of lock before the zero samples; the keep_snapshots check needs lock");
+      first_losses = model_losses();
+      source_transform = SAMPLES_ZERO;
+      wait_blocks(100, "zero samples with keep_snapshots");
+      source_stop();
+      dsp_cycles(200);
+      if (model_losses() - first_losses != 1)
+        fail($sformatf("the model lost lock %0d times on zero samples, not once", model_losses() - first_losses));
+      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h0, "after a loss with keep_snapshots");
+      compare_lock_losses("after a loss with keep_snapshots");
+      cfg_read(ADDR_HISTORY_POINTER, pointer);
+      first_updates = settled_model(0).update_count;
+      resume_traffic();
+      wait_blocks(100, "zero samples after the loss");
+      source_stop();
+      dsp_cycles(200);
+      cfg_read(ADDR_HISTORY_POINTER, again);
+      snapshots = (settled_model(0).update_count - first_updates) / interval;
+      moved = (longint'(again[7:0]) - longint'(pointer[7:0]) + 256) % 256;
+      phase($sformatf("%0d updates after the loss, the pointer moved %0d entries", snapshots * interval, moved));
+      if (moved == 0 || (moved != snapshots % 256 && moved != (snapshots + 1) % 256))
+        fail($sformatf("HISTORY_POINTER moved %0d entries after a loss with keep_snapshots, %0d snapshots due", moved,
+                       snapshots));
+      cfg_write(ADDR_CONTROL, 32'd0);
+      model_keep_snapshots(1'b0);
+    endtask
+
+    // The replay writes CONTROL first, and the lock detector starts out of lock
+    // and finds its lock only after the replayed RADIUS of 0, so the burst loses
+    // lock during the replay with keep_snapshots already restored.
+    task automatic check_keep_through_replay();
+      phase("a loss of lock during the replay that restores keep_snapshots");
+      trackers.delete();
+      cfg_write(ADDR_CONTROL, lock_control(1'b1));
+      burst_first = 32'h7FFF_FFFF;
+      burst_count = 1;
+      burst_length = BURST_WORDS;
+      burst_period = BURST_PERIOD;
+      source_transform = SAMPLES_BURSTS;
+      resume_traffic();
+      dsp_cycles(100);
+      pulse_dsp_reset();
+      burst_first = source_index + REPLAY_BURST_LEAD;
+      wait_cfg_ready(4000, "the replay");
+      phase($sformatf("the replay ended %0d words after the burst", source_index - burst_first - BURST_WORDS));
+      if (source_index < burst_first + BURST_WORDS + 60)
+        fail("the burst does not end 60 words before the replay does");
+      source_stop();
+      dsp_cycles(100);
+      expect_register(ADDR_LOCK_LOSSES, 32'h1, "a loss during the replay");
+      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h0, "a loss during the replay with keep_snapshots");
+      expect_register(ADDR_CONTROL, lock_control(1'b1), "after the replay");
+    endtask
+
     // Two bursts, shifted by the given number of words against one COMMAND
     // write of clear_status and release_history, whose bits act in the same
     // cycle. A loss wins over a release in its cycle, so the history stays
@@ -2378,6 +2549,7 @@
       check_status((32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_HISTORY_FROZEN),
                    (32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_HISTORY_FROZEN), "after the bursts");
       compare_lock_losses("after the bursts");
+      check_keep_while_frozen();
 
       phase("a load in lock and the X first lock are no losses");
       cfg_write(ADDR_CONTROL, CONTROL_FREEZE | CONTROL_X_FIRST);
@@ -2427,6 +2599,7 @@
       end
       phase($sformatf("clear_status landed with the second loss at shift %0d, one cycle after it at shift %0d",
                       late, early));
+      check_keep_in_loss_cycle(early, late);
       source_stop();
       dsp_cycles(200);
 
