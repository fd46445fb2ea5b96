// Mindoro-EQ testbench: further checks

    // zero samples at this RADIUS give an X error size of 24 in every slice, an
    // X search metric of 384, and 768 for both polarizations
    localparam int FROZEN_LOCK_RADIUS = 24 * 128;
    localparam logic [31:0] FROZEN_LOCK_THRESHOLD = 32'h1FF;
    localparam int SCAN_CAPTURE_CYCLES = 200;
    localparam int SCAN_CAPTURE_MIN_BLOCKS = 100;
    localparam int KEEP_SWEEP_REACH = 3;
    localparam int KEPT_BLOCKS = 160;
    localparam int KEPT_ENTRIES = 16;
    localparam int KEPT_RECOVERY_BLOCKS = 600;
    localparam int Y_LOAD_BLOCKS = 100;
    localparam int Y_LOAD_INTERVAL = 8;
    localparam int Y_LOAD_GAP_CYCLES = 40;
    localparam int Y_LOAD_WORDS_AFTER_GAP = 7;

    // ---------------------------------------------------------------------
    // scan capture

    // With scan_mode high and scan_en low every domain runs on scan_clk, so
    // words sent on it must come out as blocks.
    task automatic check_scan_capture();
      int blocks;
      phase("scan capture: words on scan_clk reach the symbol output");
      stop_clocks();
      drive_scan_mode = 1'b1;
      start_clocks();
      drive_scan_en = 1'b0;
      source_transform = SAMPLES_ZERO;
      source_on = 1'b1;
      blocks = 0;
      repeat (SCAN_CAPTURE_CYCLES) begin
        @(negedge scan_clk);
        if (symbol_valid === 1'b1)
          blocks++;
      end
      source_on = 1'b0;
      repeat (50) @(negedge scan_clk);
      phase($sformatf("scan capture: %0d blocks in %0d scan_clk cycles", blocks, SCAN_CAPTURE_CYCLES));
      if (blocks < SCAN_CAPTURE_MIN_BLOCKS)
        fail($sformatf("scan capture: %0d blocks in %0d scan_clk cycles of words, expected at least %0d", blocks,
                       SCAN_CAPTURE_CYCLES, SCAN_CAPTURE_MIN_BLOCKS));
      stop_clocks();
      drive_scan_mode = 1'b0;
      start_clocks();
      source_transform = SAMPLES_AS_CASE;
    endtask

    // ---------------------------------------------------------------------
    // X first lock with adaptation frozen

    // The X lock loads the Y arms from the X arms also while adaptation is
    // frozen. The X metric of 384 lies above 255, so bit 8 of the threshold
    // decides whether the lock is made.
    task automatic check_frozen_x_lock();
      tap_word_t programmed;
      tap_word_t expected;
      phase("X first lock while frozen, at a LOCK_THRESHOLD with bit 8 set");
      reset_all();
      cfg_write(ADDR_RADIUS, 32'(FROZEN_LOCK_RADIUS));
      cfg_write(ADDR_LOCK_THRESHOLD, FROZEN_LOCK_THRESHOLD);
      programmed = '0;
      for (int arm = 0; arm < 2; arm++)
        for (int m = 0; m < TAPS; m++)
          for (int part = 0; part < 2; part++)
            programmed[8*component(arm, m, part) +: 8] = 8'($urandom_range(80) - 40);
      write_init_taps(programmed);
      cfg_write(ADDR_CONTROL, CONTROL_FREEZE | CONTROL_X_FIRST);
      cfg_write(ADDR_COMMAND, COMMAND_LOAD_TAPS);
      wait_cfg_ready(1000, "the frozen X first configuration");
      dsp_cycles(50);

      source_transform = SAMPLES_ZERO;
      start_traffic(1'b1);
      wait_blocks(200, "zero samples while frozen");
      source_stop();
      dsp_cycles(100);
      expected = trackers[0].first_model().settled_taps();
      if (!trackers[0].first_model().x_locked || expected === programmed)
        fail("the model makes no X lock that changes the Y arms; the frozen X lock check needs one");
      check_status(32'h1 << STATUS_X_LOCKED, 32'h1 << STATUS_X_LOCKED, "after the frozen X first lock");
      compare_taps("Y arms after the frozen X first lock");
      source_transform = SAMPLES_AS_CASE;
    endtask

    // ---------------------------------------------------------------------
    // snapshots of the X first Y load

    // The centre spike on xx, zero Y arms, and values on the taps that take only
    // the zero samples between the QPSK symbols, so that y stays on the radius.
    // One imaginary part of xx and one real part of xy hold -128, whose negation
    // in the Y load saturates.
    function automatic tap_word_t y_load_taps();
      tap_word_t taps;
      int first;
      int last;
      taps = '0;
      taps[8*component(0, CENTRE, 0) +: 8] = 8'd64;
      first = -1;
      last = -1;
      for (int m = 0; m < TAPS; m++)
        if (m % 2 != CENTRE % 2) begin
          taps[8*component(0, m, 0) +: 8] = 8'(3 + 8 * m);
          taps[8*component(0, m, 1) +: 8] = 8'(-7 - 5 * m);
          taps[8*component(1, m, 0) +: 8] = 8'(-5 - 6 * m);
          taps[8*component(1, m, 1) +: 8] = 8'(9 + 4 * m);
          if (first < 0)
            first = m;
          last = m;
        end
      taps[8*component(0, first, 1) +: 8] = 8'h80;
      taps[8*component(1, last, 0) +: 8] = 8'h80;
      return taps;
    endfunction

    // Y arms from the X arms of loaded taps, as the specification gives the Y load.
    // A loaded accumulator has a zero low byte, so sat_16 of its negation is sat_8
    // of the tap.
    function automatic tap_word_t y_loaded(tap_word_t taps);
      tap_word_t word;
      word = taps;
      for (int m = 0; m < TAPS; m++) begin
        int source;
        source = TAPS - 1 - m;
        word[8*component(3, m, 0) +: 8] = 8'(tap_of(taps, component(0, source, 0)));
        word[8*component(3, m, 1) +: 8] = 8'(saturate(-tap_of(taps, component(0, source, 1)), 8));
        word[8*component(2, m, 0) +: 8] = 8'(saturate(-tap_of(taps, component(1, source, 0)), 8));
        word[8*component(2, m, 1) +: 8] = 8'(tap_of(taps, component(1, source, 1)));
      end
      return word;
    endfunction

    // HISTORY_POINTER once more entries are written
    function automatic logic [31:0] pointer_after(logic [31:0] pointer, int entries);
      int next;
      next = int'(pointer[7:0]) + entries;
      return {23'd0, pointer[8] || next > 255, 8'(next % 256)};
    endfunction

    // reset, X first from the programmed taps, and the pointer before any update
    task automatic start_y_load_trial(input logic [31:0] control, input int interval, output tap_word_t programmed,
                                      output logic [31:0] pointer);
      reset_all();
      programmed = y_load_taps();
      write_init_taps(programmed);
      cfg_write(ADDR_CONTROL, control);
      cfg_write(ADDR_SNAPSHOT_INTERVAL, 32'(interval));
      cfg_write(ADDR_COMMAND, COMMAND_LOAD_TAPS);
      wait_cfg_ready(1000, "the Y load configuration");
      dsp_cycles(50);
      cfg_read(ADDR_HISTORY_POINTER, pointer);
      collected.delete();
      collected_cycles.delete();
      collected_words.delete();
      collect_on = 1'b1;
      source_transform = SAMPLES_QPSK;
      start_traffic(1'b1);
      trackers[0].candidates[0].model.record_updates = 1'b1;
    endtask

    // The X lock falls on block 63 only if every QPSK block is good
    task automatic expect_lock_on_block(input longint block, input string what);
      eq_model model;
      model = settled_model(0);
      if (!model.x_locked || collected.size() <= block || model.x_load_cycle != collected_cycles[block])
        fail($sformatf("%s: the model makes no X lock on block %0d; the check needs every QPSK block good", what,
                       block));
    endtask

    task automatic read_entry(input int k, output tap_word_t taps);
      taps = '0;
      for (int a = 0; a < ARMS; a++) begin
        logic [HIST_WORDS*32-1:0] word;
        read_history(a, k, word);
        taps[HIST_W*a +: HIST_W] = word[HIST_W-1:0];
      end
    endtask

    // With adaptation frozen and SNAPSHOT_INTERVAL 1 the Y load is the only
    // update, so it writes exactly one snapshot, of the taps after the load.
    task automatic check_frozen_y_load_snapshot();
      tap_word_t programmed;
      tap_word_t expected;
      tap_word_t taps;
      tap_word_t entry;
      logic [31:0] pointer;
      logic [31:0] after;
      phase("X first lock while frozen, SNAPSHOT_INTERVAL 1: the Y load writes one snapshot");
      start_y_load_trial(CONTROL_FREEZE | CONTROL_X_FIRST, 1, programmed, pointer);
      wait_blocks(Y_LOAD_BLOCKS, "clean QPSK while frozen");
      source_stop();
      dsp_cycles(100);
      collect_on = 1'b0;
      source_transform = SAMPLES_AS_CASE;
      expect_lock_on_block(LOCK_GOOD_BLOCKS - 1, "clean QPSK while frozen");
      check_status(32'h1 << STATUS_X_LOCKED, 32'h1 << STATUS_X_LOCKED, "after the frozen X lock on clean QPSK");

      // taps after the load against the specification and the model
      expected = y_loaded(programmed);
      read_taps(taps);
      if (taps !== expected)
        fail($sformatf("frozen Y load: TAP registers %h, expected %h", taps, expected));
      compare_taps("after the frozen Y load");

      // one snapshot, at the pointer read before the traffic
      cfg_read(ADDR_HISTORY_POINTER, after);
      read_entry(int'(pointer[7:0]), entry);
      phase($sformatf("HISTORY_POINTER %h before the frozen X lock, %h after it", pointer, after));
      if (after !== pointer_after(pointer, 1))
        fail($sformatf("frozen X lock at SNAPSHOT_INTERVAL 1: HISTORY_POINTER %h, expected %h, so the Y load wrote no snapshot",
                       after, pointer_after(pointer, 1)));
      for (int a = 2; a < ARMS; a++)
        if (history_word(entry, a) !== history_word(expected, a))
          fail($sformatf("frozen Y load: HISTORY[%0d][%0d] %h, expected %h", a, pointer[7:0], history_word(entry, a),
                         history_word(expected, a)));
      if (entry !== expected)
        fail($sformatf("frozen Y load: HISTORY entry %0d holds %h, expected %h", pointer[7:0], entry, expected));
    endtask

    // The X lock falls on the last window before a gap in the samples, so the Y
    // load has a slot of its own. With SNAPSHOT_INTERVAL 8 the 64 windows up to
    // the lock, the load and 7 windows after the gap are 72 updates, so the 9th
    // snapshot holds the last taps and the 8th those after the lock's window.
    task automatic check_y_load_in_gap();
      tap_word_t programmed;
      tap_word_t taps;
      tap_word_t entry;
      logic [31:0] pointer;
      logic [31:0] after;
      eq_model model;
      int updates;
      int last;
      phase("X first lock on the last window before a gap, SNAPSHOT_INTERVAL 8: the Y load counts as an update");
      start_y_load_trial(CONTROL_X_FIRST, Y_LOAD_INTERVAL, programmed, pointer);

      // words up to the lock, a gap, then a few more
      wait (source_index >= LOCK_GOOD_BLOCKS);
      source_stop();
      dsp_cycles(Y_LOAD_GAP_CYCLES);
      resume_traffic();
      wait (source_index >= LOCK_GOOD_BLOCKS + Y_LOAD_WORDS_AFTER_GAP);
      source_stop();
      dsp_cycles(100);
      collect_on = 1'b0;
      source_transform = SAMPLES_AS_CASE;
      if (output_blocks != LOCK_GOOD_BLOCKS + Y_LOAD_WORDS_AFTER_GAP)
        fail($sformatf("%0d blocks out for %0d words around the gap", output_blocks,
                       LOCK_GOOD_BLOCKS + Y_LOAD_WORDS_AFTER_GAP));
      expect_lock_on_block(LOCK_GOOD_BLOCKS - 1, "clean QPSK with a gap");
      if (collected_cycles[LOCK_GOOD_BLOCKS] == collected_cycles[LOCK_GOOD_BLOCKS - 1] + 1)
        fail("no gap in the windows after the X lock; the check needs the Y load in a slot of its own");
      updates = LOCK_GOOD_BLOCKS + 1 + Y_LOAD_WORDS_AFTER_GAP;
      model = settled_model(0);
      if (model.update_taps.size() != updates)
        fail($sformatf("the model counts %0d updates around the gap, the specification %0d", model.update_taps.size(),
                       updates));
      check_status(32'h1 << STATUS_X_LOCKED, 32'h1 << STATUS_X_LOCKED, "after the X lock before a gap");
      compare_taps("after the X lock before a gap");
      read_taps(taps);

      // the pointer, then the last two snapshots
      cfg_read(ADDR_HISTORY_POINTER, after);
      phase($sformatf("HISTORY_POINTER %h before the traffic, %h after %0d windows and the Y load", pointer, after,
                      updates - 1));
      if (after !== pointer_after(pointer, updates / Y_LOAD_INTERVAL))
        fail($sformatf("X lock before a gap at SNAPSHOT_INTERVAL %0d: HISTORY_POINTER %h, expected %h for %0d updates",
                       Y_LOAD_INTERVAL, after, pointer_after(pointer, updates / Y_LOAD_INTERVAL), updates));
      last = int'(pointer[7:0]) + updates / Y_LOAD_INTERVAL - 1;
      read_entry(last % 256, entry);
      if (entry !== taps)
        fail($sformatf("X lock before a gap: snapshot of update %0d holds %h, the taps after it %h", updates, entry, taps));
      read_entry((last + 255) % 256, entry);
      if (entry[TAP_W-1:TAP_W/2] !== programmed[TAP_W-1:TAP_W/2] ||
          entry !== model.update_taps[LOCK_GOOD_BLOCKS - 1])
        fail($sformatf("X lock before a gap: snapshot of update %0d holds %h, model %h with the Y arms as programmed",
                       LOCK_GOOD_BLOCKS, entry, model.update_taps[LOCK_GOOD_BLOCKS - 1]));
    endtask

    // ---------------------------------------------------------------------
    // keep_snapshots writes around a loss of lock

    // At shift early the loss falls into the landing cycle of the CONTROL
    // write and at shift late into the first cycle that uses the new value.
    // Every shift at or before early must act on the old value, every shift
    // from late on on the new one.
    task automatic sweep_keep_around_loss(input int early, input int late);
      phase($sformatf("keep_snapshots written at shifts %0d to %0d around a loss", early - KEEP_SWEEP_REACH,
                      late + KEEP_SWEEP_REACH));
      for (int setting = 1; setting >= 0; setting--) begin
        for (int shift = early - KEEP_SWEEP_REACH; shift <= late + KEEP_SWEEP_REACH; shift++) begin
          bit frozen;
          bit keep_used;
          keep_trial(shift, !setting, setting, frozen);
          keep_used = shift <= early ? !setting : setting;
          if (frozen !== !keep_used)
            fail($sformatf("keep_snapshots %0d to %0d at shift %0d: history_frozen %0d, expected %0d", !setting,
                           setting, shift, frozen, !keep_used));
        end
      end
      compare_lock_losses("after the keep_snapshots sweep");
      cfg_write(ADDR_CONTROL, lock_control(1'b0));
      model_keep_snapshots(1'b0);
    endtask

    // ---------------------------------------------------------------------
    // release_history in the cycle of a loss with keep_snapshots set

    // The history is frozen first by a loss with keep_snapshots clear. With the
    // bit set a loss no longer freezes, so a release in the loss cycle must
    // leave the history running. The clear sent in the same write pins the
    // cycle, since a loss in the cycle of a clear counts once after it.
    task automatic check_release_in_loss_cycle(input int late);
      logic [31:0] status;
      logic [31:0] value;
      longint first_losses;
      realtime moved_ns;
      phase("release_history in the cycle of a loss, keep_snapshots set");
      cfg_write(ADDR_CONTROL, lock_control(1'b0));
      model_keep_snapshots(1'b0);
      run_bursts(1, BURST_PERIOD, "a loss that freezes the history");
      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h1 << STATUS_HISTORY_FROZEN, "before the release trial");
      cfg_write(ADDR_CONTROL, lock_control(1'b1));
      model_keep_snapshots(1'b1);
      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h1 << STATUS_HISTORY_FROZEN,
                   "keep_snapshots set before the release trial");

      burst_first = 32'h7FFF_FFFF;
      source_transform = SAMPLES_BURSTS;
      resume_traffic();
      wait_blocks(100, "zero samples before the release trial");
      first_losses = model_losses();
      aim_bursts(late, 0, moved_ns);
      burst_count = 2;
      burst_length = BURST_WORDS;
      burst_period = BURST_PERIOD;
      repeat (SWEEP_WAIT) @(posedge cfg_clk);
      cfg_write(ADDR_COMMAND, COMMAND_CLEAR_STATUS | COMMAND_RELEASE_HISTORY);
      check_aimed_write(moved_ns, $sformatf("release at shift %0d", late));
      wait (source_index >= burst_first + 2 * BURST_PERIOD);
      dsp_cycles(40);
      read_status(status);
      cfg_read(ADDR_LOCK_LOSSES, value);
      phase($sformatf("release at shift %0d with keep_snapshots: history_frozen %0d, LOCK_LOSSES %0d", late,
                      status[STATUS_HISTORY_FROZEN], value));
      if (model_losses() - first_losses != 2)
        fail($sformatf("release trial: the model lost lock %0d times in two bursts", model_losses() - first_losses));
      if (value !== 32'h1)
        fail($sformatf("release trial at shift %0d: LOCK_LOSSES %h, so the write did not act in the loss cycle",
                       late, value));
      if (status[STATUS_HISTORY_FROZEN] !== 1'b0)
        fail("release_history in the cycle of a loss with keep_snapshots set: the history stays frozen");
      foreach (trackers[0].candidates[k]) begin
        trackers[0].candidates[k].model.lock_losses = 1;
        trackers[0].candidates[k].model.history_frozen = 1'b0;
      end
      cfg_write(ADDR_CONTROL, lock_control(1'b0));
      model_keep_snapshots(1'b0);
    endtask

    // ---------------------------------------------------------------------
    // history entries written after a kept loss

    // Doubled samples after the loss drive the taps hard, so that the entries
    // written then can be told apart. The count of updates restarted at the last write
    // of the interval, so every phase of the interval is tried.
    task automatic check_kept_entries(input int interval);
      logic [31:0] pointer;
      logic [HIST_WORDS*32-1:0] words [$];
      longint first_losses;
      longint total;
      longint after_loss;
      eq_model model;
      int entries;
      int matched;
      int distinct;
      phase("history entries after a loss with keep_snapshots against the model");
      cfg_write(ADDR_CONTROL, CONTROL_KEEP_SNAPSHOTS);
      model_keep_snapshots(1'b1);
      source_transform = SAMPLES_AS_CASE;
      resume_traffic();
      wait_blocks(300, "case words before the kept loss");
      if (!trackers[0].first_model().locked)
        fail("the model is out of lock before the zero samples; the kept entries check needs lock");
      first_losses = model_losses();
      source_transform = SAMPLES_ZERO;
      wait_blocks(100, "zero samples, a loss with keep_snapshots");
      source_transform = SAMPLES_DOUBLED;
      wait_blocks(KEPT_BLOCKS, "doubled samples after the kept loss");
      source_stop();
      source_transform = SAMPLES_AS_CASE;
      dsp_cycles(200);
      if (model_losses() - first_losses != 1)
        fail($sformatf("the model lost lock %0d times around the zero samples, not once", model_losses() - first_losses));
      check_status(32'h1 << STATUS_HISTORY_FROZEN, 32'h0, "after the kept loss and the doubled samples");

      cfg_read(ADDR_HISTORY_POINTER, pointer);
      model = settled_model(0);
      total = model.update_taps.size();
      after_loss = total - model.unlock_update;
      entries = int'(after_loss / interval) - 1;
      if (entries > KEPT_ENTRIES)
        entries = KEPT_ENTRIES;
      if (entries < 8)
        fail($sformatf("only %0d updates after the kept loss; the entries check needs more", after_loss));
      for (int n = 0; n < entries; n++)
        for (int a = 0; a < ARMS; a++) begin
          logic [HIST_WORDS*32-1:0] word;
          read_history(a, int'((pointer[7:0] + 8'd255 - 8'(n)) % 256), word);
          words.push_back(word);
        end

      matched = -1;
      for (int shift = 0; shift < interval; shift++) begin
        bit same;
        same = 1'b1;
        for (int n = 0; n < entries; n++) begin
          longint update;
          update = total - shift - longint'(interval) * n;
          for (int a = 0; a < ARMS; a++)
            if (update <= model.unlock_update || words[ARMS * n + a] !== history_word(model.update_taps[update - 1], a))
              same = 1'b0;
        end
        if (same)
          matched = shift;
      end
      distinct = 0;
      for (int n = 1; n < entries; n++)
        if (words[ARMS * n] !== words[0])
          distinct++;
      phase($sformatf("%0d entries after the kept loss (%0d updates), %0d differ from the last, phase %0d", entries,
                      after_loss, distinct, matched));
      if (matched < 0)
        fail($sformatf("%0d history entries written after a kept loss differ from the model's snapshots (pointer %h)",
                       entries, pointer));
      if (distinct == 0)
        fail("the entries after the kept loss are all equal; the compare needs taps that move");
      cfg_write(ADDR_CONTROL, 32'd0);
      model_keep_snapshots(1'b0);

      // bring the taps back to the case before the checks that follow
      resume_traffic();
      wait_blocks(KEPT_RECOVERY_BLOCKS, "case words after the entries check");
      source_stop();
      dsp_cycles(200);
      if (!trackers[0].first_model().locked)
        fail("the model does not lock again on the case words after the kept entries check");
    endtask
