// Lock detector

module eq_lock_detect
  import eq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [SLICES-1:0]              error_valid,
  input  logic [SLICES-1:0][ERROR_W-1:0] error_data,
  input  logic [9:0]                     lock_threshold,
  input  logic                           x_first,
  input  logic                           restart,
  output logic                           locked,
  output logic                           x_lock_next,
  output logic                           x_lock_event,
  output logic                           lock_lost
);

  localparam int ERR_W = ERROR_W / 2;
  localparam int PAIR_X_W = ERR_W + 1;
  localparam int PAIR_BOTH_W = ERR_W + 2;
  localparam int SUM_X_W = ERR_W + 3;
  localparam int SUM_BOTH_W = ERR_W + 4;
  localparam int METRIC_W = 10;
  localparam int GOOD_COUNT = 64;
  localparam int BAD_COUNT = 16;

  logic [COLUMNS-1:0] pair_valid;
  logic [PAIR_X_W-1:0] pair_x [COLUMNS];
  logic [PAIR_BOTH_W-1:0] pair_both [COLUMNS];
  logic sum_valid;
  logic [SUM_X_W-1:0] sum_x;
  logic [SUM_BOTH_W-1:0] sum_both;

  logic acquiring;
  logic searching_x;
  logic [5:0] good_base;
  logic [3:0] bad_base;
  logic locked_base;
  logic [METRIC_W-1:0] metric_x;
  logic [METRIC_W-1:0] metric;
  logic good;
  logic good_x;
  logic [5:0] good_run;
  logic [3:0] bad_run;

  // Sum each column pair
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (rst) begin
        pair_valid[c] <= 1'b0;
      end else begin
        pair_valid[c] <= error_valid[2*c] | error_valid[2*c+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      pair_x[c] <= (error_valid[2*c] ? PAIR_X_W'(error_data[2*c][ERR_W-1:0]) : '0)
                 + (error_valid[2*c+1] ? PAIR_X_W'(error_data[2*c+1][ERR_W-1:0]) : '0);
      pair_both[c] <= (error_valid[2*c] ? PAIR_BOTH_W'(error_data[2*c][ERR_W-1:0]) + PAIR_BOTH_W'(error_data[2*c][ERROR_W-1:ERR_W]) : '0)
                    + (error_valid[2*c+1] ? PAIR_BOTH_W'(error_data[2*c+1][ERR_W-1:0]) + PAIR_BOTH_W'(error_data[2*c+1][ERROR_W-1:ERR_W]) : '0);
    end
  end

  // Sum all slices
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= |pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_x <= SUM_X_W'(pair_x[0]) + SUM_X_W'(pair_x[1]) + SUM_X_W'(pair_x[2]) + SUM_X_W'(pair_x[3]);
    sum_both <= SUM_BOTH_W'(pair_both[0]) + SUM_BOTH_W'(pair_both[1]) + SUM_BOTH_W'(pair_both[2]) + SUM_BOTH_W'(pair_both[3]);
  end

  // Start a fresh search on a load
  // The block judged in the cycle of the load already counts towards the
  // new search, with the metric that the new search uses.
  assign searching_x = restart ? x_first : acquiring;
  assign good_base = restart ? '0 : good_run;
  assign bad_base = restart ? '0 : bad_run;
  assign locked_base = restart ? 1'b0 : locked;

  // Judge the block
  assign metric_x = {sum_x, 1'b0};
  assign metric = searching_x ? metric_x : sum_both;
  assign good = metric <= lock_threshold;
  assign good_x = metric_x <= lock_threshold;

  // Warn the clock gate of an X lock
  assign x_lock_next = ~restart & acquiring & ~locked & sum_valid & good_x & (good_run == 6'(GOOD_COUNT - 1));

  // Count good blocks out of lock and bad blocks in lock
  always_ff @(posedge clk) begin
    if (rst) begin
      good_run <= '0;
      bad_run <= '0;
      locked <= 1'b0;
      acquiring <= x_first;
      x_lock_event <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      good_run <= good_base;
      bad_run <= bad_base;
      locked <= locked_base;
      acquiring <= searching_x;
      x_lock_event <= 1'b0;
      lock_lost <= 1'b0;
      if (sum_valid && !locked_base) begin
        if (!good) begin
          good_run <= '0;
        end else if (good_base != 6'(GOOD_COUNT - 1)) begin
          good_run <= good_base + 6'd1;
        end else begin
          good_run <= '0;
          bad_run <= '0;
          if (searching_x) begin
            acquiring <= 1'b0;
            x_lock_event <= 1'b1;
          end else begin
            locked <= 1'b1;
          end
        end
      end else if (sum_valid) begin
        if (good) begin
          if (bad_base != '0) begin
            bad_run <= bad_base - 4'd1;
          end
        end else if (bad_base != 4'(BAD_COUNT - 1)) begin
          bad_run <= bad_base + 4'd1;
        end else begin
          good_run <= '0;
          bad_run <= '0;
          locked <= 1'b0;
          lock_lost <= 1'b1;
        end
      end
    end
  end

endmodule
