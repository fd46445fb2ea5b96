// Tap history

module eq_tap_history
  import eq_pkg::*;
(
  input  logic              clk,
  input  logic              history_clk,
  input  logic              rst,
  input  logic              update_event,
  input  logic [TAP_W-1:0]  taps_now,
  input  logic [15:0]       snapshot_interval,
  input  logic              snapshot_interval_write,
  input  logic              lock_lost,
  input  logic              keep_snapshots,
  input  logic              release_history,
  input  logic              hist_read_request,
  input  logic [1:0]        hist_read_arm,
  input  logic [7:0]        hist_read_entry,
  output logic              history_clock_request,
  output logic              hist_read_valid,
  output logic [HIST_W-1:0] hist_read_data,
  output logic [7:0]        history_pointer,
  output logic              history_wrapped,
  output logic              history_frozen
);

  logic [15:0]                  remaining;
  logic [15:0]                  remaining_next;
  logic                         interval_reached;
  logic                         interval_reached_next;
  logic                         snapshot_due;
  logic                         read_pending;
  logic                         read_waited;
  logic [1:0]                   read_arm;
  logic [7:0]                   read_entry;
  logic                         issue_read;
  logic                         issue_write;
  logic [ARMS-1:0]              ram_enable;
  logic                         ram_write;
  logic [7:0]                   ram_address;
  logic [ARMS-1:0][HIST_W-1:0]  ram_write_data;
  logic [ARMS-1:0][HIST_W-1:0]  ram_read_data;
  logic                         read_issued;
  logic                         read_done;

  // Count down the updates to the next snapshot. A write of the interval
  // restarts the count, and an interval of zero leaves it stopped at zero.
  always_comb begin
    remaining_next = remaining;
    interval_reached_next = interval_reached;
    if (snapshot_interval_write || (update_event && interval_reached)) begin
      remaining_next = snapshot_interval;
      interval_reached_next = snapshot_interval == 16'd1;
    end else if (update_event && remaining != '0) begin
      remaining_next = remaining - 16'd1;
      interval_reached_next = remaining == 16'd2;
    end
  end

  // Keep the compare in a register, off the gate request path
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
      interval_reached <= 1'b0;
    end else begin
      remaining <= remaining_next;
      interval_reached <= interval_reached_next;
    end
  end

  // Freeze on loss of lock until released, unless snapshots are kept
  always_ff @(posedge clk) begin
    if (rst)
      history_frozen <= 1'b0;
    else if (lock_lost & ~keep_snapshots)
      history_frozen <= 1'b1;
    else if (release_history)
      history_frozen <= 1'b0;
  end

  // The update whose window loses lock still takes its snapshot
  assign snapshot_due = update_event && interval_reached && !history_frozen;

  // Hold a read until the macro is free
  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else if (hist_read_request)
      read_pending <= 1'b1;
    else if (issue_read)
      read_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hist_read_request) begin
      read_arm <= hist_read_arm;
      read_entry <= hist_read_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_waited <= 1'b0;
    else
      read_waited <= read_pending && !issue_read;
  end

  // A snapshot goes ahead of a read in the same cycle, and the read takes the
  // next cycle. With an interval of one a snapshot can fall due in that cycle
  // too. It is dropped, because the read could otherwise wait for ever.
  assign issue_read = read_pending && (!snapshot_due || read_waited);
  assign issue_write = snapshot_due && !issue_read;

  // The gate passes the edge after next, when the macro takes the pins below
  assign history_clock_request = read_pending || snapshot_due;

  // Drive the macro pins. The enables drop between operations, so an edge
  // that the gate passes for another reason does nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= '0;
      ram_write <= 1'b0;
    end else if (issue_write) begin
      ram_enable <= '1;
      ram_write <= 1'b1;
    end else if (issue_read) begin
      ram_enable <= ARMS'(1) << read_arm;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write)
      ram_address <= history_pointer;
    else if (issue_read)
      ram_address <= read_entry;
  end

  // Load the taps for any update that may be written, so the wide enable
  // comes from two flops and stays off the arbitration
  always_ff @(posedge clk) begin
    if (update_event && interval_reached)
      ram_write_data <= taps_now;
  end

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      history_pointer <= '0;
      history_wrapped <= 1'b0;
    end else if (issue_write) begin
      history_pointer <= history_pointer + 8'd1;
      history_wrapped <= history_wrapped || (&history_pointer);
    end
  end

  // One macro per arm
  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm
    eq_sram_history #(
      .DATA_W(HIST_W)
    ) u_sram (
      .clk       (history_clk),
      .enable    (ram_enable[arm]),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(ram_write_data[arm]),
      .read_data (ram_read_data[arm])
    );
  end

  // Capture the read word the cycle after the macro edge
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      hist_read_valid <= 1'b0;
    end else begin
      read_issued <= issue_read;
      read_done <= read_issued;
      hist_read_valid <= read_done;
    end
  end

  // The request registers hold until the next request, which can only
  // follow the answer
  always_ff @(posedge clk) begin
    if (read_done)
      hist_read_data <= ram_read_data[read_arm];
  end

endmodule
