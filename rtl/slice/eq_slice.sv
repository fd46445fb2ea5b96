// Equalizer slice

module eq_slice
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    window_valid,
  input  logic [WINDOW_W-1:0]     window_data,
  input  logic [TAP_W-1:0]        tap_data,
  input  logic [CARRIER_W-1:0]    carrier_data,
  input  logic [RADIUS_W-1:0]     radius,
  output logic                    gradient_valid,
  output logic [GRAD_W-1:0]       gradient_data,
  output logic [ERROR_W-1:0]      error_data,
  output logic                    fourth_valid,
  output logic [FOURTH_W-1:0]     fourth_data,
  output logic                    symbol_valid,
  output logic [SYMBOL_W-1:0]     symbol_data,
  // Scan inputs are used once the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // Edges after the window port register (edge 0)
  localparam int Y_EDGE = 3;
  localparam int FOURTH_EDGE = 6;
  localparam int GRADIENT_EDGE = 7;
  localparam int CARRIER_EDGE = 24;
  localparam int SYMBOL_EDGE = 26;

  assign scan_out = '0;

  // Register rst_n like the other ports. The pipeline leaves reset one
  // cycle after the pin, so a window in that first cycle is dropped.
  logic                 reset_q;
  logic [WINDOW_W-1:0]  window_q;
  logic [TAP_W-1:0]     tap_q;
  logic [CARRIER_W-1:0] carrier_q;
  logic [RADIUS_W-1:0]  radius_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    window_q <= window_data;
    tap_q <= tap_data;
    carrier_q <= carrier_data;
    radius_q <= radius;
  end

  // carry the window's valid bit down the pipeline
  logic [SYMBOL_EDGE:0] valid_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[SYMBOL_EDGE-1:0], window_valid};
    end
  end

  assign gradient_valid = valid_q[GRADIENT_EDGE];
  assign fourth_valid = valid_q[FOURTH_EDGE];
  assign symbol_valid = valid_q[SYMBOL_EDGE];

  // filter
  logic [3:0][9:0] y;

  eq_slice_fir u_fir (
    .clk    (clk),
    .window (window_q),
    .taps   (tap_q),
    .y      (y)
  );

  // Delay y until its carrier estimate arrives at edge 24. The fourth power
  // and the modulus error take their copies from this line, and the
  // derotation holds the last stage itself.
  logic [CARRIER_EDGE-1:Y_EDGE+1][3:0][9:0] y_delay;

  always_ff @(posedge clk) begin
    y_delay <= {y_delay[CARRIER_EDGE-2:Y_EDGE+1], y};
  end

  // gradients and error sizes
  logic [GRAD_W-1:0]  gradient;
  logic [ERROR_W-1:0] error;

  eq_slice_cma u_cma (
    .clk      (clk),
    .window   (window_q),
    .y        (y),
    .y_late   (y_delay[Y_EDGE+2]),
    .radius   (radius_q),
    .gradient (gradient),
    .error    (error)
  );

  // fourth power
  logic [FOURTH_W-1:0] fourth;

  eq_slice_fourth u_fourth (
    .clk    (clk),
    .y      (y_delay[Y_EDGE+1]),
    .fourth (fourth)
  );

  // derotation and soft symbols
  logic [3:0][9:0]      rotated;
  logic [SYMBOL_W-1:0]  symbol;

  eq_slice_derotate u_derotate (
    .clk     (clk),
    .y_early (y_delay[CARRIER_EDGE-1]),
    .carrier (carrier_q),
    .rotated (rotated)
  );

  eq_slice_slicer u_slicer (
    .rotated (rotated),
    .symbol  (symbol)
  );

  // output port registers
  always_ff @(posedge clk) begin
    gradient_data <= gradient;
    error_data <= error;
    fourth_data <= fourth;
    symbol_data <= symbol;
  end

endmodule
