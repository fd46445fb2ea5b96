// Register file model, 64 x 64

module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  output reg [63:0] rdata_out,
  input             wen_in,
  input             ren_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // Write the bits whose mask bit is 1
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The output changes only on a read and holds between reads. A read of the
  // word that wclk writes at the same instant returns either value here, and
  // is undefined in the macro too.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
