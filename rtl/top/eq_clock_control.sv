// Clock roots, regional gates, sleep and dsp reset sequence

module eq_clock_control
  import eq_pkg::*;
(
  input  logic              dsp_clk,
  input  logic              adc_clk,
  input  logic              cfg_clk,
  input  logic              scan_clk,
  input  logic              scan_mode,
  input  logic              scan_en,
  input  logic              dsp_pin_reset,
  input  logic              sleep,
  input  logic              freeze_gate_request,
  input  logic              history_clock_request,
  output logic              dsp_root_clk,
  output logic              adc_root_clk,
  output logic              cfg_root_clk,
  output logic [SLICES-1:0] slice_clk,
  output logic              tap_clk,
  output logic              history_clk,
  output logic              dsp_rst,
  output logic              dsp_rst_notice,
  output logic              windows_enabled,
  output logic              slices_active,
  output logic              asleep
);

  localparam int NOTICE_CYCLES = 16;
  localparam int HOLD_CYCLES = 24;
  localparam int DRAIN_CYCLES = 40;
  localparam int WAKE_CYCLES = 4;

  // Domain roots

  eq_clock_mux u_dsp_mux (
    .function_clk(dsp_clk),
    .test_clk    (scan_clk),
    .test_select (scan_mode),
    .root_clk    (dsp_root_clk)
  );

  eq_clock_mux u_adc_mux (
    .function_clk(adc_clk),
    .test_clk    (scan_clk),
    .test_select (scan_mode),
    .root_clk    (adc_root_clk)
  );

  eq_clock_mux u_cfg_mux (
    .function_clk(cfg_clk),
    .test_clk    (scan_clk),
    .test_select (scan_mode),
    .root_clk    (cfg_root_clk)
  );

  // dsp reset sequence

  logic [NOTICE_CYCLES-1:0] notice_delay;
  logic [4:0]               hold_count;
  logic                     hold_active;
  logic                     reset_register;
  logic                     notice_register;

  assign hold_active = hold_count != 5'd0;

  // The delay is a shift register, not a counter, so it leaves X after the pin
  // has been seen for NOTICE_CYCLES cycles.
  always_ff @(posedge dsp_root_clk) begin
    notice_delay <= {notice_delay[NOTICE_CYCLES-2:0], dsp_pin_reset};
  end

  // restart the hold while the delayed pin is still asserted
  always_ff @(posedge dsp_root_clk) begin
    if (notice_delay[NOTICE_CYCLES-1]) begin
      hold_count <= 5'(HOLD_CYCLES - 1);
    end else if (hold_active) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge dsp_root_clk) begin
    reset_register <= notice_delay[NOTICE_CYCLES-1] | hold_active;
    notice_register <= dsp_pin_reset | (|notice_delay) | hold_active;
  end

  // The notice goes straight from its flop into the cfg_clk synchronizer, so
  // only the reset itself is held released in shift mode.
  assign dsp_rst = reset_register & ~scan_mode;
  assign dsp_rst_notice = notice_register;

  // Sleep sequence

  typedef enum logic [1:0] {
    AWAKE,
    DRAINING,
    ASLEEP,
    WAKING
  } sleep_state_t;

  sleep_state_t sleep_state;
  logic [5:0]   sleep_count;

  always_ff @(posedge dsp_root_clk) begin
    if (dsp_rst) begin
      sleep_state <= AWAKE;
      sleep_count <= '0;
    end else begin
      case (sleep_state)
        AWAKE: begin
          if (sleep) begin
            sleep_state <= DRAINING;
            sleep_count <= 6'(DRAIN_CYCLES - 1);
          end
        end
        DRAINING: begin
          if (!sleep) begin
            sleep_state <= AWAKE;
          end else if (sleep_count == 6'd0) begin
            sleep_state <= ASLEEP;
          end else begin
            sleep_count <= sleep_count - 6'd1;
          end
        end
        ASLEEP: begin
          if (!sleep) begin
            sleep_state <= WAKING;
            sleep_count <= 6'(WAKE_CYCLES - 1);
          end
        end
        default: begin
          if (sleep) begin
            sleep_state <= DRAINING;
            sleep_count <= 6'(DRAIN_CYCLES - 1);
          end else if (sleep_count == 6'd0) begin
            sleep_state <= AWAKE;
          end else begin
            sleep_count <= sleep_count - 6'd1;
          end
        end
      endcase
    end
  end

  assign windows_enabled = sleep_state == AWAKE;
  assign slices_active = (sleep_state == AWAKE) | (sleep_state == WAKING);
  assign asleep = sleep_state == ASLEEP;

  // Gate enables

  // These flops sit beside the gates on an ordinary leaf of the top tree.
  // Reset forces every enable on, so gated registers see the synchronous reset.
  logic [SLICES-1:0] slice_enable;
  logic              tap_enable;
  logic              history_enable;

  always_ff @(posedge dsp_root_clk) begin
    for (int j = 0; j < SLICES; j++) begin
      slice_enable[j] <= dsp_rst | ~asleep;
    end
    tap_enable <= dsp_rst | freeze_gate_request;
    history_enable <= dsp_rst | history_clock_request;
  end

  // Regional gates

  eq_clock_gate u_slice_gate_0 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[0]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[0])
  );

  eq_clock_gate u_slice_gate_1 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[1]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[1])
  );

  eq_clock_gate u_slice_gate_2 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[2]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[2])
  );

  eq_clock_gate u_slice_gate_3 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[3]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[3])
  );

  eq_clock_gate u_slice_gate_4 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[4]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[4])
  );

  eq_clock_gate u_slice_gate_5 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[5]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[5])
  );

  eq_clock_gate u_slice_gate_6 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[6]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[6])
  );

  eq_clock_gate u_slice_gate_7 (
    .clk      (dsp_root_clk),
    .enable   (slice_enable[7]),
    .scan_en  (scan_en),
    .gated_clk(slice_clk[7])
  );

  eq_clock_gate u_tap_gate (
    .clk      (dsp_root_clk),
    .enable   (tap_enable),
    .scan_en  (scan_en),
    .gated_clk(tap_clk)
  );

  eq_clock_gate u_history_gate (
    .clk      (dsp_root_clk),
    .enable   (history_enable),
    .scan_en  (scan_en),
    .gated_clk(history_clk)
  );

endmodule
