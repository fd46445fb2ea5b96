diff --git a/rtl/top/eq_tap_update.sv b/rtl/top/eq_tap_update.sv
index 70f5ce2..4183382 100644
--- a/rtl/top/eq_tap_update.sv
+++ b/rtl/top/eq_tap_update.sv
@@ -129,7 +129,7 @@ module eq_tap_update
     if (rst) begin
       update_event <= 1'b0;
     end else begin
-      update_event <= update;
+      update_event <= update | y_load;
     end
   end
 
diff --git a/tb/mindoro_eq_tb.sv b/tb/mindoro_eq_tb.sv
index 7345fa3..aa54f30 100644
--- a/tb/mindoro_eq_tb.sv
+++ b/tb/mindoro_eq_tb.sv
@@ -156,6 +156,7 @@ module mindoro_eq_tb;
   localparam int SAMPLES_DOUBLED = 1;
   localparam int SAMPLES_ZERO = 2;
   localparam int SAMPLES_BURSTS = 3;
+  localparam int SAMPLES_QPSK = 4;
   bit source_on = 1'b0;
   int source_index = 0;
   int source_transform = SAMPLES_AS_CASE;
@@ -318,6 +319,30 @@ module mindoro_eq_tb;
   // ---------------------------------------------------------------------
   // ADC source
 
+  // Clean QPSK at the CMA radius: every component is +14 or -14 at the samples that
+  // the centre tap takes, which gives |y|^2 = 6272 with a tap of 64, and zero at the
+  // samples between, so that the taps that take those leave y as it is.
+  localparam int QPSK_LEVEL = 14;
+  localparam int QPSK_PHASE = (CENTRE + TAPS - 1) % 2;
+
+  function automatic logic [ADC_W-1:0] qpsk_word(int index);
+    logic [ADC_W-1:0] word;
+    word = '0;
+    for (int n = QPSK_PHASE; n < SAMPLES_PER_WORD; n += 2) begin
+      logic [31:0] signs;
+
+      // hash the symbol index into the four signs
+      signs = 32'((SAMPLES_PER_WORD * index + n) / 2);
+      signs = (signs ^ (signs >> 16)) * 32'h85EB_CA6B;
+      signs = (signs ^ (signs >> 13)) * 32'hC2B2_AE35;
+      signs = signs ^ (signs >> 16);
+
+      for (int c = 0; c < 4; c++)
+        word[24*n + 6*c +: 6] = signs[c] ? 6'(-QPSK_LEVEL) : 6'(QPSK_LEVEL);
+    end
+    return word;
+  endfunction
+
   function automatic logic [ADC_W-1:0] source_word(int index);
     logic [ADC_W-1:0] word;
     word = case_words > 0 ? case_adc[index % case_words] : '0;
@@ -330,6 +355,8 @@ module mindoro_eq_tb;
       if (index < burst_first || (index - burst_first) / burst_period >= burst_count ||
           (index - burst_first) % burst_period >= burst_length)
         word = '0;
+    end else if (source_transform == SAMPLES_QPSK) begin
+      word = qpsk_word(index);
     end
     return word;
   endfunction
@@ -2112,6 +2139,8 @@ module mindoro_eq_tb;
           fail("the saturation phase did not take every accumulator past both limits");
       end
       check_frozen_x_lock();
+      check_frozen_y_load_snapshot();
+      check_y_load_in_gap();
     endtask
 
     // ---------------------------------------------------------------------
diff --git a/tb/mindoro_eq_tb_extra.svh b/tb/mindoro_eq_tb_extra.svh
index 4616111..424a61f 100644
--- a/tb/mindoro_eq_tb_extra.svh
+++ b/tb/mindoro_eq_tb_extra.svh
@@ -10,6 +10,10 @@
     localparam int KEPT_BLOCKS = 160;
     localparam int KEPT_ENTRIES = 16;
     localparam int KEPT_RECOVERY_BLOCKS = 600;
+    localparam int Y_LOAD_BLOCKS = 100;
+    localparam int Y_LOAD_INTERVAL = 8;
+    localparam int Y_LOAD_GAP_CYCLES = 40;
+    localparam int Y_LOAD_WORDS_AFTER_GAP = 7;
 
     // ---------------------------------------------------------------------
     // scan capture
@@ -80,6 +84,199 @@
       source_transform = SAMPLES_AS_CASE;
     endtask
 
+    // ---------------------------------------------------------------------
+    // snapshots of the X first Y load
+
+    // The centre spike on xx, zero Y arms, and values on the taps that take only
+    // the zero samples between the QPSK symbols, so that y stays on the radius.
+    // One imaginary part of xx and one real part of xy hold -128, whose negation
+    // in the Y load saturates.
+    function automatic tap_word_t y_load_taps();
+      tap_word_t taps;
+      int first;
+      int last;
+      taps = '0;
+      taps[8*component(0, CENTRE, 0) +: 8] = 8'd64;
+      first = -1;
+      last = -1;
+      for (int m = 0; m < TAPS; m++)
+        if (m % 2 != CENTRE % 2) begin
+          taps[8*component(0, m, 0) +: 8] = 8'(3 + 8 * m);
+          taps[8*component(0, m, 1) +: 8] = 8'(-7 - 5 * m);
+          taps[8*component(1, m, 0) +: 8] = 8'(-5 - 6 * m);
+          taps[8*component(1, m, 1) +: 8] = 8'(9 + 4 * m);
+          if (first < 0)
+            first = m;
+          last = m;
+        end
+      taps[8*component(0, first, 1) +: 8] = 8'h80;
+      taps[8*component(1, last, 0) +: 8] = 8'h80;
+      return taps;
+    endfunction
+
+    // Y arms from the X arms of loaded taps, as the specification gives the Y load.
+    // A loaded accumulator has a zero low byte, so sat_16 of its negation is sat_8
+    // of the tap.
+    function automatic tap_word_t y_loaded(tap_word_t taps);
+      tap_word_t word;
+      word = taps;
+      for (int m = 0; m < TAPS; m++) begin
+        int source;
+        source = TAPS - 1 - m;
+        word[8*component(3, m, 0) +: 8] = 8'(tap_of(taps, component(0, source, 0)));
+        word[8*component(3, m, 1) +: 8] = 8'(saturate(-tap_of(taps, component(0, source, 1)), 8));
+        word[8*component(2, m, 0) +: 8] = 8'(saturate(-tap_of(taps, component(1, source, 0)), 8));
+        word[8*component(2, m, 1) +: 8] = 8'(tap_of(taps, component(1, source, 1)));
+      end
+      return word;
+    endfunction
+
+    // HISTORY_POINTER once more entries are written
+    function automatic logic [31:0] pointer_after(logic [31:0] pointer, int entries);
+      int next;
+      next = int'(pointer[7:0]) + entries;
+      return {23'd0, pointer[8] || next > 255, 8'(next % 256)};
+    endfunction
+
+    // reset, X first from the programmed taps, and the pointer before any update
+    task automatic start_y_load_trial(input logic [31:0] control, input int interval, output tap_word_t programmed,
+                                      output logic [31:0] pointer);
+      reset_all();
+      programmed = y_load_taps();
+      write_init_taps(programmed);
+      cfg_write(ADDR_CONTROL, control);
+      cfg_write(ADDR_SNAPSHOT_INTERVAL, 32'(interval));
+      cfg_write(ADDR_COMMAND, COMMAND_LOAD_TAPS);
+      wait_cfg_ready(1000, "the Y load configuration");
+      dsp_cycles(50);
+      cfg_read(ADDR_HISTORY_POINTER, pointer);
+      collected.delete();
+      collected_cycles.delete();
+      collected_words.delete();
+      collect_on = 1'b1;
+      source_transform = SAMPLES_QPSK;
+      start_traffic(1'b1);
+      trackers[0].candidates[0].model.record_updates = 1'b1;
+    endtask
+
+    // The X lock falls on block 63 only if every QPSK block is good
+    task automatic expect_lock_on_block(input longint block, input string what);
+      eq_model model;
+      model = settled_model(0);
+      if (!model.x_locked || collected.size() <= block || model.x_load_cycle != collected_cycles[block])
+        fail($sformatf("%s: the model makes no X lock on block %0d; the check needs every QPSK block good", what,
+                       block));
+    endtask
+
+    task automatic read_entry(input int k, output tap_word_t taps);
+      taps = '0;
+      for (int a = 0; a < ARMS; a++) begin
+        logic [HIST_WORDS*32-1:0] word;
+        read_history(a, k, word);
+        taps[HIST_W*a +: HIST_W] = word[HIST_W-1:0];
+      end
+    endtask
+
+    // With adaptation frozen and SNAPSHOT_INTERVAL 1 the Y load is the only
+    // update, so it writes exactly one snapshot, of the taps after the load.
+    task automatic check_frozen_y_load_snapshot();
+      tap_word_t programmed;
+      tap_word_t expected;
+      tap_word_t taps;
+      tap_word_t entry;
+      logic [31:0] pointer;
+      logic [31:0] after;
+      phase("X first lock while frozen, SNAPSHOT_INTERVAL 1: the Y load writes one snapshot");
+      start_y_load_trial(CONTROL_FREEZE | CONTROL_X_FIRST, 1, programmed, pointer);
+      wait_blocks(Y_LOAD_BLOCKS, "clean QPSK while frozen");
+      source_stop();
+      dsp_cycles(100);
+      collect_on = 1'b0;
+      source_transform = SAMPLES_AS_CASE;
+      expect_lock_on_block(LOCK_GOOD_BLOCKS - 1, "clean QPSK while frozen");
+      check_status(32'h1 << STATUS_X_LOCKED, 32'h1 << STATUS_X_LOCKED, "after the frozen X lock on clean QPSK");
+
+      // taps after the load against the specification and the model
+      expected = y_loaded(programmed);
+      read_taps(taps);
+      if (taps !== expected)
+        fail($sformatf("frozen Y load: TAP registers %h, expected %h", taps, expected));
+      compare_taps("after the frozen Y load");
+
+      // one snapshot, at the pointer read before the traffic
+      cfg_read(ADDR_HISTORY_POINTER, after);
+      read_entry(int'(pointer[7:0]), entry);
+      phase($sformatf("HISTORY_POINTER %h before the frozen X lock, %h after it", pointer, after));
+      if (after !== pointer_after(pointer, 1))
+        fail($sformatf("frozen X lock at SNAPSHOT_INTERVAL 1: HISTORY_POINTER %h, expected %h, so the Y load wrote no snapshot",
+                       after, pointer_after(pointer, 1)));
+      for (int a = 2; a < ARMS; a++)
+        if (history_word(entry, a) !== history_word(expected, a))
+          fail($sformatf("frozen Y load: HISTORY[%0d][%0d] %h, expected %h", a, pointer[7:0], history_word(entry, a),
+                         history_word(expected, a)));
+      if (entry !== expected)
+        fail($sformatf("frozen Y load: HISTORY entry %0d holds %h, expected %h", pointer[7:0], entry, expected));
+    endtask
+
+    // The X lock falls on the last window before a gap in the samples, so the Y
+    // load has a slot of its own. With SNAPSHOT_INTERVAL 8 the 64 windows up to
+    // the lock, the load and 7 windows after the gap are 72 updates, so the 9th
+    // snapshot holds the last taps and the 8th those after the lock's window.
+    task automatic check_y_load_in_gap();
+      tap_word_t programmed;
+      tap_word_t taps;
+      tap_word_t entry;
+      logic [31:0] pointer;
+      logic [31:0] after;
+      eq_model model;
+      int updates;
+      int last;
+      phase("X first lock on the last window before a gap, SNAPSHOT_INTERVAL 8: the Y load counts as an update");
+      start_y_load_trial(CONTROL_X_FIRST, Y_LOAD_INTERVAL, programmed, pointer);
+
+      // words up to the lock, a gap, then a few more
+      wait (source_index >= LOCK_GOOD_BLOCKS);
+      source_stop();
+      dsp_cycles(Y_LOAD_GAP_CYCLES);
+      resume_traffic();
+      wait (source_index >= LOCK_GOOD_BLOCKS + Y_LOAD_WORDS_AFTER_GAP);
+      source_stop();
+      dsp_cycles(100);
+      collect_on = 1'b0;
+      source_transform = SAMPLES_AS_CASE;
+      if (output_blocks != LOCK_GOOD_BLOCKS + Y_LOAD_WORDS_AFTER_GAP)
+        fail($sformatf("%0d blocks out for %0d words around the gap", output_blocks,
+                       LOCK_GOOD_BLOCKS + Y_LOAD_WORDS_AFTER_GAP));
+      expect_lock_on_block(LOCK_GOOD_BLOCKS - 1, "clean QPSK with a gap");
+      if (collected_cycles[LOCK_GOOD_BLOCKS] == collected_cycles[LOCK_GOOD_BLOCKS - 1] + 1)
+        fail("no gap in the windows after the X lock; the check needs the Y load in a slot of its own");
+      updates = LOCK_GOOD_BLOCKS + 1 + Y_LOAD_WORDS_AFTER_GAP;
+      model = settled_model(0);
+      if (model.update_taps.size() != updates)
+        fail($sformatf("the model counts %0d updates around the gap, the specification %0d", model.update_taps.size(),
+                       updates));
+      check_status(32'h1 << STATUS_X_LOCKED, 32'h1 << STATUS_X_LOCKED, "after the X lock before a gap");
+      compare_taps("after the X lock before a gap");
+      read_taps(taps);
+
+      // the pointer, then the last two snapshots
+      cfg_read(ADDR_HISTORY_POINTER, after);
+      phase($sformatf("HISTORY_POINTER %h before the traffic, %h after %0d windows and the Y load", pointer, after,
+                      updates - 1));
+      if (after !== pointer_after(pointer, updates / Y_LOAD_INTERVAL))
+        fail($sformatf("X lock before a gap at SNAPSHOT_INTERVAL %0d: HISTORY_POINTER %h, expected %h for %0d updates",
+                       Y_LOAD_INTERVAL, after, pointer_after(pointer, updates / Y_LOAD_INTERVAL), updates));
+      last = int'(pointer[7:0]) + updates / Y_LOAD_INTERVAL - 1;
+      read_entry(last % 256, entry);
+      if (entry !== taps)
+        fail($sformatf("X lock before a gap: snapshot of update %0d holds %h, the taps after it %h", updates, entry, taps));
+      read_entry((last + 255) % 256, entry);
+      if (entry[TAP_W-1:TAP_W/2] !== programmed[TAP_W-1:TAP_W/2] ||
+          entry !== model.update_taps[LOCK_GOOD_BLOCKS - 1])
+        fail($sformatf("X lock before a gap: snapshot of update %0d holds %h, model %h with the Y arms as programmed",
+                       LOCK_GOOD_BLOCKS, entry, model.update_taps[LOCK_GOOD_BLOCKS - 1]));
+    endtask
+
     // ---------------------------------------------------------------------
     // keep_snapshots writes around a loss of lock
 
