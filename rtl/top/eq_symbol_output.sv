// Symbol output register

module eq_symbol_output
  import eq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           slices_active,
  input  logic [SLICES-1:0]              slice_symbol_valid,
  input  logic [SLICES-1:0][SYMBOL_W-1:0] slice_symbol_data,
  output logic                           symbol_valid,
  output logic [SLICES*SYMBOL_W-1:0]     symbol_data
);

  logic block_valid;

  assign block_valid = slices_active && (&slice_symbol_valid);

  // Register the block at the east edge
  always_ff @(posedge clk) begin
    if (rst)
      symbol_valid <= 1'b0;
    else
      symbol_valid <= block_valid;
  end

  // Hold the last block while the output is idle
  always_ff @(posedge clk) begin
    if (block_valid)
      symbol_data <= slice_symbol_data;
  end

endmodule
