// Reset synchronizer

module eq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  // take the pin through two flops of its own clock
  eq_sync #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (rst_n),
    .q  (released)
  );

  // hold the reset released while shifting
  assign rst = ~released & ~scan_mode;

endmodule
