// Read entries of release 1.1

module eco_read_entry (
  input  logic [8:0]  old_data,
  input  logic        landed_n,
  input  logic        write_n,
  input  logic [15:0] address_n,
  input  logic [7:0]  lock_losses_n,
  output logic [8:0]  new_data
);

  // The frozen read multiplexer gives 0 in both places that release 1.1 fills:
  // every bit at LOCK_LOSSES (0x000A), which it does not decode, and ID bit 8.
  // Each entry is therefore an OR term on the read data register's D input.
  // The inputs are the registers' inverted outputs.
  logic read;
  logic [15:0] address;

  assign read = ~landed_n & write_n;
  assign address = ~address_n;

  // Add LOCK_LOSSES
  for (genvar i = 0; i < 8; i++) begin : g_count
    assign new_data[i] = old_data[i] | (read & (address == 16'h000A) & ~lock_losses_n[i]);
  end

  // Add the ID revision
  assign new_data[8] = old_data[8] | (read & (address == 16'h0000));

endmodule
