// Single-port RAM model, 256 x 128

module fakeram_256x128 (
  input              clk,
  output reg [127:0] rd_out,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in
);

  reg [127:0] memory [0:255];

  // Write the word
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // A write leaves rd_out unchanged in this model. The output changes only on
  // a read, so callers must never rely on it after a write.
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
