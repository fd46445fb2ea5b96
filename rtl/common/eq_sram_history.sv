// Tap history RAM

module eq_sram_history #(
  parameter int DATA_W = 128
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [DATA_W-1:0] write_data,
  output logic [DATA_W-1:0] read_data
);

  localparam int MACRO_W = 128;

  logic [MACRO_W-1:0] macro_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_W-1:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pad the word with zeros
  assign macro_write_data = MACRO_W'(write_data);
  assign read_data = macro_read_data[DATA_W-1:0];

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (macro_write_data),
    .rd_out (macro_read_data)
  );

endmodule
