// Tap update

module eq_tap_update
  import eq_pkg::*;
(
  input  logic                          clk,
  input  logic                          tap_clk,
  input  logic                          rst,
  input  logic [SLICES-1:0]             gradient_valid,
  input  logic [SLICES-1:0][GRAD_W-1:0] gradient_data,
  input  logic [7:0]                    step,
  input  logic                          freeze,
  input  logic                          x_first,
  input  logic [TAP_W-1:0]              init_taps,
  input  logic                          load_taps,
  input  logic                          x_lock_next,
  input  logic                          x_lock_event,
  output logic [COLUMNS-1:0][TAP_W-1:0] tap_data_column,
  output logic [TAP_W-1:0]              taps_now,
  output logic                          update_event,
  output logic                          load_now,
  output logic                          x_locked,
  output logic                          freeze_gate_request
);

  localparam int PAIR_W = 3;
  localparam int SUM_W = 5;
  localparam int PRODUCT_W = 12;
  localparam int SLICE_EDGES = 7;
  localparam int X_COMPONENTS = 2 * TAPS * 2;
  localparam int SPIKE_XX = 2 * CENTRE;
  localparam int SPIKE_YY = (3 * TAPS + CENTRE) * 2;
  localparam logic signed [ACC_BITS-1:0] SPIKE = 16'sh4000;
  localparam logic signed [ACC_BITS-1:0] ACC_MAX = 16'sh7fff;
  localparam logic signed [ACC_BITS-1:0] ACC_MIN = -16'sh8000;

  logic freeze_delayed;
  logic frozen;
  logic [2:0] discard;
  logic clear_sums;
  logic y_adapting;
  logic y_load;
  logic update;

  logic [COLUMNS-1:0] pair_valid;
  logic signed [PAIR_W-1:0] pair_sum [COLUMNS][COMPONENTS];
  logic signed [SUM_W-1:0] slice_sum [COMPONENTS];
  logic sum_valid;
  logic signed [PRODUCT_W-1:0] product [COMPONENTS];
  logic signed [ACC_BITS-1:0] acc [COMPONENTS];
  logic signed [ACC_BITS-1:0] acc_next [COMPONENTS];

  // Negate with saturation
  function automatic logic signed [ACC_BITS-1:0] negate(logic signed [ACC_BITS-1:0] value);
    if (value == ACC_MIN) begin
      return ACC_MAX;
    end
    return -value;
  endfunction

  // Add a step with saturation
  function automatic logic signed [ACC_BITS-1:0] accumulate(logic signed [ACC_BITS-1:0] value,
                                                            logic signed [PRODUCT_W-1:0] delta);
    logic signed [ACC_BITS:0] total;
    total = {value[ACC_BITS-1], value} + {{(ACC_BITS + 1 - PRODUCT_W){delta[PRODUCT_W-1]}}, delta};
    if (total > (ACC_BITS + 1)'(ACC_MAX)) begin
      return ACC_MAX;
    end
    if (total < (ACC_BITS + 1)'(ACC_MIN)) begin
      return ACC_MIN;
    end
    return total[ACC_BITS-1:0];
  endfunction

  // Hold freeze one edge longer
  // The region's gate opens one cycle after the request rises, so the edge
  // after freeze clears is never clocked. Treating that edge as frozen keeps
  // the result the same whether or not the gate passes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_delayed <= 1'b0;
    end else begin
      freeze_delayed <= freeze;
    end
  end

  assign frozen = freeze | freeze_delayed;

  // Delay the load one edge
  // The load then lands on an edge that the gate passes even while frozen.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_now <= 1'b0;
    end else begin
      load_now <= load_taps;
    end
  end

  // Discard windows that entered the slices before a load or a lift of freeze
  // Their gradients are still in the slice pipeline when the pair sums
  // are cleared, so they are dropped for the seven edges that follow.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= '0;
    end else if (load_now || (freeze_delayed && !freeze)) begin
      discard <= 3'(SLICE_EDGES);
    end else if (discard != '0) begin
      discard <= discard - 3'd1;
    end
  end

  assign clear_sums = frozen | load_now;
  assign y_load = x_lock_event & ~load_now;
  assign update = sum_valid & ~frozen & ~load_now;

  // Track X first
  always_ff @(posedge clk) begin
    if (rst || load_now) begin
      x_locked <= 1'b0;
      y_adapting <= ~x_first;
    end else if (y_load) begin
      x_locked <= 1'b1;
      y_adapting <= 1'b1;
    end
  end

  // Mark updates for the history
  always_ff @(posedge clk) begin
    if (rst) begin
      update_event <= 1'b0;
    end else begin
      update_event <= update | y_load;
    end
  end

  // Request the region's clock
  assign freeze_gate_request = ~freeze | load_taps | load_now | x_lock_next | x_lock_event;

  // Sum each column pair
  always_ff @(posedge tap_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (rst) begin
        pair_valid[c] <= 1'b0;
      end else begin
        pair_valid[c] <= ~clear_sums & (discard == '0) & (gradient_valid[2*c] | gradient_valid[2*c+1]);
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        pair_sum[c][k] <= (gradient_valid[2*c] ? PAIR_W'($signed(gradient_data[2*c][2*k +: 2])) : '0)
                        + (gradient_valid[2*c+1] ? PAIR_W'($signed(gradient_data[2*c+1][2*k +: 2])) : '0);
      end
    end
  end

  // Sum all slices and scale by the step
  always_ff @(posedge tap_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= ~clear_sums & (|pair_valid);
    end
  end

  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      slice_sum[k] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        slice_sum[k] = slice_sum[k] + SUM_W'(pair_sum[c][k]);
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      product[k] <= PRODUCT_W'($signed({1'b0, step})) * PRODUCT_W'(slice_sum[k]);
    end
  end

  // Choose each accumulator's next value
  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      acc_next[k] = acc[k];
      if (update && (k < X_COMPONENTS || y_adapting)) begin
        acc_next[k] = accumulate(acc[k], product[k]);
      end
    end

    // Load the Y arms from the X arms
    if (y_load) begin
      for (int m = 0; m < TAPS; m++) begin
        acc_next[(3 * TAPS + m) * 2] = acc[(TAPS - 1 - m) * 2];
        acc_next[(3 * TAPS + m) * 2 + 1] = negate(acc[(TAPS - 1 - m) * 2 + 1]);
        acc_next[(2 * TAPS + m) * 2] = negate(acc[(TAPS + TAPS - 1 - m) * 2]);
        acc_next[(2 * TAPS + m) * 2 + 1] = acc[(TAPS + TAPS - 1 - m) * 2 + 1];
      end
    end

    // Load the initial taps
    if (load_now) begin
      for (int k = 0; k < COMPONENTS; k++) begin
        acc_next[k] = {init_taps[8*k +: 8], 8'h00};
      end
    end
  end

  // Accumulators
  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < COMPONENTS; k++) begin
      if (rst) begin
        acc[k] <= (k == SPIKE_XX || k == SPIKE_YY) ? SPIKE : '0;
      end else begin
        acc[k] <= acc_next[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COMPONENTS; k++) begin
      taps_now[8*k +: 8] = acc[k][ACC_BITS-1 -: TAP_BITS];
    end
  end

  // Broadcast one copy per column
  always_ff @(posedge tap_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      tap_data_column[c] <= taps_now;
    end
  end

endmodule
