// Mindoro-EQ top

module mindoro_eq
  import eq_pkg::*;
(
  input  logic                       adc_clk,
  input  logic                       adc_rst_n,
  input  logic                       adc_valid,
  input  logic [ADC_W-1:0]           adc_data,

  output logic                       symbol_valid,
  output logic [SLICES*SYMBOL_W-1:0] symbol_data,

  input  logic                       cfg_clk,
  input  logic                       cfg_rst_n,
  input  logic                       cfg_in_valid,
  output logic                       cfg_in_ready,
  input  logic [31:0]                cfg_in_data,
  input  logic                       cfg_in_last,
  output logic                       cfg_out_valid,
  input  logic                       cfg_out_ready,
  output logic [31:0]                cfg_out_data,
  output logic                       cfg_out_last,

  input  logic                       dsp_clk,
  input  logic                       dsp_rst_n,
  input  logic                       scan_clk,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  input  logic [TOP_CHAINS-1:0]      scan_in,
  output logic [TOP_CHAINS-1:0]      scan_out
);

  // Clocks and resets

  logic              dsp_root_clk;
  logic              adc_root_clk;
  logic              cfg_root_clk;
  logic [SLICES-1:0] slice_clk;
  logic              tap_clk;
  logic              history_clk;
  logic              dsp_pin_reset;
  logic              dsp_rst;
  logic              dsp_rst_notice;
  logic              adc_rst;
  logic              cfg_rst;
  logic              windows_enabled;
  logic              slices_active;
  logic              asleep;

  // Configuration copies

  logic [7:0]          step;
  logic [RADIUS_W-1:0] radius;
  logic [9:0]          lock_threshold;
  logic [15:0]         snapshot_interval;
  logic                snapshot_interval_write;
  logic                freeze;
  logic                sleep;
  logic                x_first;
  logic                keep_snapshots;
  logic [TAP_W-1:0]    init_taps;
  logic                load_taps;
  logic                clear_status;
  logic                release_history;

  // Ingress

  logic             capture_valid;
  logic [ADC_W-1:0] capture_data;
  logic             fifo_read_valid;
  logic [ADC_W-1:0] fifo_read_data;
  logic             fifo_read_flush;
  logic             fifo_overflow;
  logic             fifo_underflow;

  logic [SLICES-1:0]               window_valid;
  logic [SLICES-1:0][WINDOW_W-1:0] window_data;

  // Slice outputs

  logic [SLICES-1:0]                slice_gradient_valid;
  logic [SLICES-1:0][GRAD_W-1:0]    slice_gradient_data;
  logic [SLICES-1:0][ERROR_W-1:0]   slice_error_data;
  logic [SLICES-1:0]                slice_fourth_valid;
  logic [SLICES-1:0][FOURTH_W-1:0]  slice_fourth_data;
  logic [SLICES-1:0]                slice_symbol_valid;
  logic [SLICES-1:0][SYMBOL_W-1:0]  slice_symbol_data;
  logic [SLICES-1:0]                gradient_valid;
  logic [SLICES-1:0]                fourth_valid;

  // Tap loop and history

  logic [COLUMNS-1:0][TAP_W-1:0]     tap_data_column;
  logic [COLUMNS-1:0][CARRIER_W-1:0] carrier_data_column;
  logic [TAP_W-1:0]                  taps_now;
  logic                              update_event;
  logic                              load_now;
  logic                              x_locked;
  logic                              freeze_gate_request;
  logic                              locked;
  logic                              x_lock_next;
  logic                              x_lock_event;
  logic                              lock_lost;
  logic                              history_clock_request;
  logic                              hist_read_request;
  logic [1:0]                        hist_read_arm;
  logic [7:0]                        hist_read_entry;
  logic                              hist_read_valid;
  logic [HIST_W-1:0]                 hist_read_data;
  logic [7:0]                        history_pointer;
  logic                              history_wrapped;
  logic                              history_frozen;

  // Reset synchronizers

  eq_reset_sync u_dsp_reset_sync (
    .clk      (dsp_root_clk),
    .rst_n    (dsp_rst_n),
    .scan_mode(scan_mode),
    .rst      (dsp_pin_reset)
  );

  eq_reset_sync u_adc_reset_sync (
    .clk      (adc_root_clk),
    .rst_n    (adc_rst_n),
    .scan_mode(scan_mode),
    .rst      (adc_rst)
  );

  eq_reset_sync u_cfg_reset_sync (
    .clk      (cfg_root_clk),
    .rst_n    (cfg_rst_n),
    .scan_mode(scan_mode),
    .rst      (cfg_rst)
  );

  // Clock control

  eq_clock_control u_clock_control (
    .dsp_clk              (dsp_clk),
    .adc_clk              (adc_clk),
    .cfg_clk              (cfg_clk),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .dsp_pin_reset        (dsp_pin_reset),
    .sleep                (sleep),
    .freeze_gate_request  (freeze_gate_request),
    .history_clock_request(history_clock_request),
    .dsp_root_clk         (dsp_root_clk),
    .adc_root_clk         (adc_root_clk),
    .cfg_root_clk         (cfg_root_clk),
    .slice_clk            (slice_clk),
    .tap_clk              (tap_clk),
    .history_clk          (history_clk),
    .dsp_rst              (dsp_rst),
    .dsp_rst_notice       (dsp_rst_notice),
    .windows_enabled      (windows_enabled),
    .slices_active        (slices_active),
    .asleep               (asleep)
  );

  // Configuration

  eq_config u_config (
    .cfg_clk                (cfg_root_clk),
    .cfg_rst                (cfg_rst),
    .cfg_in_valid           (cfg_in_valid),
    .cfg_in_ready           (cfg_in_ready),
    .cfg_in_data            (cfg_in_data),
    .cfg_in_last            (cfg_in_last),
    .cfg_out_valid          (cfg_out_valid),
    .cfg_out_ready          (cfg_out_ready),
    .cfg_out_data           (cfg_out_data),
    .cfg_out_last           (cfg_out_last),
    .dsp_clk                (dsp_root_clk),
    .dsp_rst                (dsp_rst),
    .dsp_rst_notice         (dsp_rst_notice),
    .step                   (step),
    .radius                 (radius),
    .lock_threshold         (lock_threshold),
    .snapshot_interval      (snapshot_interval),
    .snapshot_interval_write(snapshot_interval_write),
    .freeze                 (freeze),
    .sleep                  (sleep),
    .x_first                (x_first),
    .keep_snapshots         (keep_snapshots),
    .init_taps              (init_taps),
    .load_taps              (load_taps),
    .clear_status           (clear_status),
    .release_history        (release_history),
    .locked                 (locked),
    .x_locked               (x_locked),
    .history_frozen         (history_frozen),
    .lock_lost              (lock_lost),
    .fifo_overflow          (fifo_overflow),
    .fifo_underflow         (fifo_underflow),
    .asleep                 (asleep),
    .history_pointer        (history_pointer),
    .history_wrapped        (history_wrapped),
    .taps_now               (taps_now),
    .hist_read_request      (hist_read_request),
    .hist_read_arm          (hist_read_arm),
    .hist_read_entry        (hist_read_entry),
    .hist_read_valid        (hist_read_valid),
    .hist_read_data         (hist_read_data)
  );

  // Sample ingress

  eq_adc_capture u_adc_capture (
    .clk          (adc_root_clk),
    .rst          (adc_rst),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .capture_valid(capture_valid),
    .capture_data (capture_data)
  );

  eq_sample_fifo u_sample_fifo (
    .write_clk     (adc_root_clk),
    .write_rst     (adc_rst),
    .write_valid   (capture_valid),
    .write_data    (capture_data),
    .read_clk      (dsp_root_clk),
    .read_rst      (dsp_rst),
    .clear_status  (clear_status),
    .read_valid    (fifo_read_valid),
    .read_data     (fifo_read_data),
    .read_flush    (fifo_read_flush),
    .fifo_overflow (fifo_overflow),
    .fifo_underflow(fifo_underflow)
  );

  eq_window_builder u_window_builder (
    .clk            (dsp_root_clk),
    .rst            (dsp_rst),
    .flush          (fifo_read_flush),
    .windows_enabled(windows_enabled),
    .word_valid     (fifo_read_valid),
    .word_data      (fifo_read_data),
    .window_valid   (window_valid),
    .window_data    (window_data)
  );

  // Slices

  // Chains are stitched after placement. Here the slice chains are joined in
  // column order, and the last slice's outputs and the top chains stay open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES:0][SLICE_CHAINS-1:0] slice_scan;
  logic [TOP_CHAINS-1:SLICE_CHAINS]  top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  logic slice_rst_n;

  assign slice_scan[0] = scan_in[SLICE_CHAINS-1:0];
  assign top_scan_in = scan_in[TOP_CHAINS-1:SLICE_CHAINS];
  assign slice_rst_n = ~dsp_rst;

  eq_slice u_slice_0 (
    .clk           (slice_clk[0]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[0]),
    .window_data   (window_data[0]),
    .tap_data      (tap_data_column[0]),
    .carrier_data  (carrier_data_column[0]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[0]),
    .gradient_data (slice_gradient_data[0]),
    .error_data    (slice_error_data[0]),
    .fourth_valid  (slice_fourth_valid[0]),
    .fourth_data   (slice_fourth_data[0]),
    .symbol_valid  (slice_symbol_valid[0]),
    .symbol_data   (slice_symbol_data[0]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[0]),
    .scan_out      (slice_scan[1])
  );

  eq_slice u_slice_1 (
    .clk           (slice_clk[1]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[1]),
    .window_data   (window_data[1]),
    .tap_data      (tap_data_column[0]),
    .carrier_data  (carrier_data_column[0]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[1]),
    .gradient_data (slice_gradient_data[1]),
    .error_data    (slice_error_data[1]),
    .fourth_valid  (slice_fourth_valid[1]),
    .fourth_data   (slice_fourth_data[1]),
    .symbol_valid  (slice_symbol_valid[1]),
    .symbol_data   (slice_symbol_data[1]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[1]),
    .scan_out      (slice_scan[2])
  );

  eq_slice u_slice_2 (
    .clk           (slice_clk[2]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[2]),
    .window_data   (window_data[2]),
    .tap_data      (tap_data_column[1]),
    .carrier_data  (carrier_data_column[1]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[2]),
    .gradient_data (slice_gradient_data[2]),
    .error_data    (slice_error_data[2]),
    .fourth_valid  (slice_fourth_valid[2]),
    .fourth_data   (slice_fourth_data[2]),
    .symbol_valid  (slice_symbol_valid[2]),
    .symbol_data   (slice_symbol_data[2]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[2]),
    .scan_out      (slice_scan[3])
  );

  eq_slice u_slice_3 (
    .clk           (slice_clk[3]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[3]),
    .window_data   (window_data[3]),
    .tap_data      (tap_data_column[1]),
    .carrier_data  (carrier_data_column[1]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[3]),
    .gradient_data (slice_gradient_data[3]),
    .error_data    (slice_error_data[3]),
    .fourth_valid  (slice_fourth_valid[3]),
    .fourth_data   (slice_fourth_data[3]),
    .symbol_valid  (slice_symbol_valid[3]),
    .symbol_data   (slice_symbol_data[3]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[3]),
    .scan_out      (slice_scan[4])
  );

  eq_slice u_slice_4 (
    .clk           (slice_clk[4]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[4]),
    .window_data   (window_data[4]),
    .tap_data      (tap_data_column[2]),
    .carrier_data  (carrier_data_column[2]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[4]),
    .gradient_data (slice_gradient_data[4]),
    .error_data    (slice_error_data[4]),
    .fourth_valid  (slice_fourth_valid[4]),
    .fourth_data   (slice_fourth_data[4]),
    .symbol_valid  (slice_symbol_valid[4]),
    .symbol_data   (slice_symbol_data[4]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[4]),
    .scan_out      (slice_scan[5])
  );

  eq_slice u_slice_5 (
    .clk           (slice_clk[5]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[5]),
    .window_data   (window_data[5]),
    .tap_data      (tap_data_column[2]),
    .carrier_data  (carrier_data_column[2]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[5]),
    .gradient_data (slice_gradient_data[5]),
    .error_data    (slice_error_data[5]),
    .fourth_valid  (slice_fourth_valid[5]),
    .fourth_data   (slice_fourth_data[5]),
    .symbol_valid  (slice_symbol_valid[5]),
    .symbol_data   (slice_symbol_data[5]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[5]),
    .scan_out      (slice_scan[6])
  );

  eq_slice u_slice_6 (
    .clk           (slice_clk[6]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[6]),
    .window_data   (window_data[6]),
    .tap_data      (tap_data_column[3]),
    .carrier_data  (carrier_data_column[3]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[6]),
    .gradient_data (slice_gradient_data[6]),
    .error_data    (slice_error_data[6]),
    .fourth_valid  (slice_fourth_valid[6]),
    .fourth_data   (slice_fourth_data[6]),
    .symbol_valid  (slice_symbol_valid[6]),
    .symbol_data   (slice_symbol_data[6]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[6]),
    .scan_out      (slice_scan[7])
  );

  eq_slice u_slice_7 (
    .clk           (slice_clk[7]),
    .rst_n         (slice_rst_n),
    .window_valid  (window_valid[7]),
    .window_data   (window_data[7]),
    .tap_data      (tap_data_column[3]),
    .carrier_data  (carrier_data_column[3]),
    .radius        (radius),
    .gradient_valid(slice_gradient_valid[7]),
    .gradient_data (slice_gradient_data[7]),
    .error_data    (slice_error_data[7]),
    .fourth_valid  (slice_fourth_valid[7]),
    .fourth_data   (slice_fourth_data[7]),
    .symbol_valid  (slice_symbol_valid[7]),
    .symbol_data   (slice_symbol_data[7]),
    .scan_en       (scan_en),
    .scan_in       (slice_scan[7]),
    .scan_out      (slice_scan[8])
  );

  assign scan_out = '0;

  // Slice outputs are used only while the slices are active

  assign gradient_valid = slice_gradient_valid & {SLICES{slices_active}};
  assign fourth_valid = slice_fourth_valid & {SLICES{slices_active}};

  // Tap loop

  eq_tap_update u_tap_update (
    .clk                (dsp_root_clk),
    .tap_clk            (tap_clk),
    .rst                (dsp_rst),
    .gradient_valid     (gradient_valid),
    .gradient_data      (slice_gradient_data),
    .step               (step),
    .freeze             (freeze),
    .x_first            (x_first),
    .init_taps          (init_taps),
    .load_taps          (load_taps),
    .x_lock_next        (x_lock_next),
    .x_lock_event       (x_lock_event),
    .tap_data_column    (tap_data_column),
    .taps_now           (taps_now),
    .update_event       (update_event),
    .load_now           (load_now),
    .x_locked           (x_locked),
    .freeze_gate_request(freeze_gate_request)
  );

  eq_lock_detect u_lock_detect (
    .clk           (dsp_root_clk),
    .rst           (dsp_rst),
    .error_valid   (gradient_valid),
    .error_data    (slice_error_data),
    .lock_threshold(lock_threshold),
    .x_first       (x_first),
    .restart       (load_now),
    .locked        (locked),
    .x_lock_next   (x_lock_next),
    .x_lock_event  (x_lock_event),
    .lock_lost     (lock_lost)
  );

  eq_carrier_phase u_carrier_phase (
    .clk                (dsp_root_clk),
    .rst                (dsp_rst),
    .fourth_valid       (fourth_valid),
    .fourth_data        (slice_fourth_data),
    .carrier_data_column(carrier_data_column)
  );

  // Tap history

  eq_tap_history u_tap_history (
    .clk                    (dsp_root_clk),
    .history_clk            (history_clk),
    .rst                    (dsp_rst),
    .update_event           (update_event),
    .taps_now               (taps_now),
    .snapshot_interval      (snapshot_interval),
    .snapshot_interval_write(snapshot_interval_write),
    .lock_lost              (lock_lost),
    .keep_snapshots         (keep_snapshots),
    .release_history        (release_history),
    .hist_read_request      (hist_read_request),
    .hist_read_arm          (hist_read_arm),
    .hist_read_entry        (hist_read_entry),
    .history_clock_request  (history_clock_request),
    .hist_read_valid        (hist_read_valid),
    .hist_read_data         (hist_read_data),
    .history_pointer        (history_pointer),
    .history_wrapped        (history_wrapped),
    .history_frozen         (history_frozen)
  );

  // Symbol output

  eq_symbol_output u_symbol_output (
    .clk               (dsp_root_clk),
    .rst               (dsp_rst),
    .slices_active     (slices_active),
    .slice_symbol_valid(slice_symbol_valid),
    .slice_symbol_data (slice_symbol_data),
    .symbol_valid      (symbol_valid),
    .symbol_data       (symbol_data)
  );

endmodule
