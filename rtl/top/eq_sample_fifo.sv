// Two-clock sample FIFO

module eq_sample_fifo
  import eq_pkg::*;
(
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_valid,
  input  logic [ADC_W-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             clear_status,
  output logic             read_valid,
  output logic [ADC_W-1:0] read_data,
  output logic             read_flush,
  output logic             fifo_overflow,
  output logic             fifo_underflow
);

  localparam int ADDRESS_W = 6;
  localparam int POINTER_W = ADDRESS_W + 1;
  localparam int START_LEVEL = 4;
  localparam int MACRO_W = 64;
  localparam int MACROS = ADC_W / MACRO_W;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] value;
    value[POINTER_W-1] = gray[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic                 write_running;
  logic                 read_running_seen;
  logic                 write_pointer_clear;
  logic                 write_hold;
  logic                 write_full;
  logic                 write_enable;
  logic                 overflow;
  logic                 overflow_event;
  logic                 clear_toggle_seen;
  logic                 clear_toggle_last;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] write_pointer_gray;
  logic [POINTER_W-1:0] read_pointer_gray_seen;
  logic [POINTER_W-1:0] read_pointer_seen;
  logic                 read_running;
  logic                 write_running_seen;
  logic                 read_pointer_clear;
  logic                 read_empty;
  logic                 read_start;
  logic                 read_enable;
  logic                 reading;
  logic                 underflow_event;
  logic                 clear_toggle;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_pointer_next;
  logic [POINTER_W-1:0] read_pointer_gray;
  logic [POINTER_W-1:0] write_pointer_gray_seen;
  logic [POINTER_W-1:0] write_pointer_seen;
  logic [POINTER_W-1:0] read_level;

  // Write side

  // Mark the write side out of reset
  always_ff @(posedge write_clk) begin
    if (write_rst)
      write_running <= 1'b0;
    else
      write_running <= 1'b1;
  end

  // The pointers return to zero one cycle after the running flag falls, so
  // the other side sees the flush before it can see the pointer jump.
  assign write_pointer_clear = !write_running || !read_running_seen;
  assign write_hold = write_rst || write_pointer_clear;
  assign write_full = (write_pointer[ADDRESS_W] != read_pointer_seen[ADDRESS_W])
                   && (write_pointer[ADDRESS_W-1:0] == read_pointer_seen[ADDRESS_W-1:0]);
  assign write_enable = write_valid && !write_hold && !write_full;
  assign write_pointer_next = write_pointer + POINTER_W'(1);

  // Advance the write pointer
  always_ff @(posedge write_clk) begin
    if (write_pointer_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= to_gray(write_pointer_next);
    end
  end

  // Bring the read pointer over
  for (genvar i = 0; i < POINTER_W; i++) begin : g_read_pointer_sync
    eq_sync u_sync (
      .clk(write_clk),
      .rst(write_rst),
      .d  (read_pointer_gray[i]),
      .q  (read_pointer_gray_seen[i])
    );
  end

  always_ff @(posedge write_clk) begin
    if (write_rst)
      read_pointer_seen <= '0;
    else
      read_pointer_seen <= from_gray(read_pointer_gray_seen);
  end

  eq_sync u_read_running_sync (
    .clk(write_clk),
    .rst(write_rst),
    .d  (read_running),
    .q  (read_running_seen)
  );

  // Keep the overflow status
  assign overflow_event = write_valid && !write_hold && write_full;

  always_ff @(posedge write_clk) begin
    if (write_hold)
      overflow <= 1'b0;
    else if (overflow_event)
      overflow <= 1'b1;
    else if (clear_toggle_seen != clear_toggle_last)
      overflow <= 1'b0;
  end

  eq_sync u_clear_sync (
    .clk(write_clk),
    .rst(write_rst),
    .d  (clear_toggle),
    .q  (clear_toggle_seen)
  );

  // A clear seen just after a reset finds the status already clear
  always_ff @(posedge write_clk) begin
    if (write_rst)
      clear_toggle_last <= 1'b0;
    else
      clear_toggle_last <= clear_toggle_seen;
  end

  // Read side

  // Mark the read side out of reset
  always_ff @(posedge read_clk) begin
    if (read_rst)
      read_running <= 1'b0;
    else
      read_running <= 1'b1;
  end

  assign read_pointer_clear = !read_running || !write_running_seen;
  assign read_flush = read_rst || read_pointer_clear;
  assign read_valid = reading;

  // Judge the level for the next cycle, after this cycle's read. The write
  // pointer seen then can only be higher, so the judgement errs towards empty
  // and keeps the subtract off the read enable.
  assign read_level = write_pointer_seen - read_pointer;

  always_ff @(posedge read_clk) begin
    if (read_pointer_clear)
      read_empty <= 1'b1;
    else if (read_enable)
      read_empty <= read_level == POINTER_W'(1);
    else
      read_empty <= read_level == '0;
  end

  // The start level matters only after a cycle without a read
  always_ff @(posedge read_clk) begin
    if (read_pointer_clear)
      read_start <= 1'b0;
    else
      read_start <= read_level >= POINTER_W'(START_LEVEL);
  end

  // Read from the start level on, then every cycle until empty
  assign read_enable = !read_flush && !read_empty && (reading || read_start);
  assign underflow_event = !read_flush && reading && read_empty;
  assign read_pointer_next = read_pointer + POINTER_W'(1);

  always_ff @(posedge read_clk) begin
    if (read_pointer_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= to_gray(read_pointer_next);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      reading <= 1'b0;
    end else begin
      reading <= read_enable;
    end
  end

  // Bring the write pointer over
  for (genvar i = 0; i < POINTER_W; i++) begin : g_write_pointer_sync
    eq_sync u_sync (
      .clk(read_clk),
      .rst(read_rst),
      .d  (write_pointer_gray[i]),
      .q  (write_pointer_gray_seen[i])
    );
  end

  always_ff @(posedge read_clk) begin
    if (read_rst)
      write_pointer_seen <= '0;
    else
      write_pointer_seen <= from_gray(write_pointer_gray_seen);
  end

  eq_sync u_write_running_sync (
    .clk(read_clk),
    .rst(read_rst),
    .d  (write_running),
    .q  (write_running_seen)
  );

  // Keep the underflow status and send clears to the write side
  always_ff @(posedge read_clk) begin
    if (read_rst)
      fifo_underflow <= 1'b0;
    else if (underflow_event)
      fifo_underflow <= 1'b1;
    else if (clear_status)
      fifo_underflow <= 1'b0;
  end

  always_ff @(posedge read_clk) begin
    if (read_rst)
      clear_toggle <= 1'b0;
    else if (clear_status)
      clear_toggle <= !clear_toggle;
  end

  eq_sync u_overflow_sync (
    .clk(read_clk),
    .rst(read_rst),
    .d  (overflow),
    .q  (fifo_overflow)
  );

  // Storage, one 64-bit slice of the word per macro
  for (genvar i = 0; i < MACROS; i++) begin : g_bank
    eq_sram_fifo u_sram (
      .write_clk    (write_clk),
      .write_enable (write_enable),
      .write_address(write_pointer[ADDRESS_W-1:0]),
      .write_data   (write_data[MACRO_W*i +: MACRO_W]),
      .read_clk     (read_clk),
      .read_enable  (read_enable),
      .read_address (read_pointer[ADDRESS_W-1:0]),
      .read_data    (read_data[MACRO_W*i +: MACRO_W])
    );
  end

endmodule
