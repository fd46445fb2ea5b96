// Window builder

module eq_window_builder
  import eq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           flush,
  input  logic                           windows_enabled,
  input  logic                           word_valid,
  input  logic [ADC_W-1:0]               word_data,
  output logic [SLICES-1:0]              window_valid,
  output logic [SLICES-1:0][WINDOW_W-1:0] window_data
);

  localparam int SAMPLE_BITS = 4 * SAMPLE_W;
  localparam int TAIL = TAPS - 1;
  localparam int TAIL_W = TAIL * SAMPLE_BITS;
  localparam int SEQUENCE_W = (SAMPLES_PER_WORD + TAIL) * SAMPLE_BITS;
  localparam int ROWS = SLICES / COLUMNS;
  localparam int COLUMN_STRIDE = ROWS * 2 * SAMPLE_BITS;
  localparam int COLUMN_W = (TAPS + 2 * (ROWS - 1)) * SAMPLE_BITS;

  logic                              word_load;
  logic [TAIL_W-1:0]                 tail;
  logic [ADC_W-TAIL_W-1:0]           word_head;
  logic [TAIL_W-1:0]                 word_end;
  logic [SEQUENCE_W-SAMPLE_BITS-1:0] samples;
  logic                              block_valid;
  logic [COLUMNS-1:0]                column_valid;
  logic [COLUMNS-1:0][COLUMN_W-1:0]  column_data;

  // Every word read moves the tail, discarded ones included
  assign word_load = word_valid && !flush;

  // Keep the end of the previous word as the tail
  always_ff @(posedge clk) begin
    if (word_load)
      tail <= word_end;
  end

  // Clear the end of the word on reset or flush, so the first word after
  // either takes a tail of zeros
  always_ff @(posedge clk) begin
    if (rst || flush)
      word_end <= '0;
    else if (word_load)
      word_end <= word_data[ADC_W-1 -: TAIL_W];
  end

  always_ff @(posedge clk) begin
    if (word_load)
      word_head <= word_data[ADC_W-TAIL_W-1:0];
  end

  // The last sample of the word reaches the slices only through the tail
  assign samples = {word_end[TAIL_W-SAMPLE_BITS-1:0], word_head, tail};

  // Mark blocks that go to the slices
  always_ff @(posedge clk) begin
    if (rst)
      block_valid <= 1'b0;
    else
      block_valid <= word_load && windows_enabled;
  end

  // Copy the windows of each column pair above the column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      if (rst)
        column_valid[column] <= 1'b0;
      else
        column_valid[column] <= block_valid;
    end

    always_ff @(posedge clk) begin
      if (block_valid)
        column_data[column] <= samples[column*COLUMN_STRIDE +: COLUMN_W];
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assign window_valid[column*ROWS + row] = column_valid[column];
      assign window_data[column*ROWS + row] = column_data[column][row*2*SAMPLE_BITS +: WINDOW_W];
    end
  end

endmodule
