// Slice fourth power

module eq_slice_fourth (
  input  logic            clk,
  input  logic [3:0][9:0] y,
  output logic [47:0]     fourth
);

  // saturate y >>> 2 to 6 bits
  function automatic logic signed [5:0] limit(logic signed [7:0] scaled);
    if (scaled > 8'sd31) begin
      return 6'sd31;
    end else if (scaled < -8'sd32) begin
      return -6'sd32;
    end else begin
      return scaled[5:0];
    end
  endfunction

  for (genvar polarization = 0; polarization < 2; polarization++) begin : polarization_index
    logic signed [5:0] value_real;
    logic signed [5:0] value_imaginary;
    logic signed [12:0] square_real;
    logic signed [12:0] square_imaginary;
    logic signed [8:0] scaled_imaginary;
    logic signed [7:0] fold_real_q;
    logic signed [7:0] fold_imaginary_q;
    logic signed [15:0] fourth_real;
    logic signed [15:0] fourth_imaginary;

    // square the limited value
    assign value_real = limit(y[2 * polarization][9:2]);
    assign value_imaginary = limit(y[2 * polarization + 1][9:2]);
    assign square_real = value_real * value_real - value_imaginary * value_imaginary;
    assign square_imaginary = (value_real * value_imaginary) <<< 1;
    assign scaled_imaginary = 9'(square_imaginary >>> 4);

    // Only the imaginary part can leave 8 bits (128 for -32 - 32j). The
    // real part stays within -64 .. 64, so it is not saturated.
    always_ff @(posedge clk) begin
      fold_real_q <= 8'(square_real >>> 4);
      if (scaled_imaginary > 9'sd127) begin
        fold_imaginary_q <= 8'sd127;
      end else begin
        fold_imaginary_q <= 8'(scaled_imaginary);
      end
    end

    // Square again. With the first square's ranges the result lies within
    // -15376 .. 16256, so 16 bits hold it and the 12-bit result of >>> 4
    // never needs saturation.
    assign fourth_real = fold_real_q * fold_real_q - fold_imaginary_q * fold_imaginary_q;
    assign fourth_imaginary = (fold_real_q * fold_imaginary_q) <<< 1;
    assign fourth[24 * polarization +: 12] = 12'(fourth_real >>> 4);
    assign fourth[24 * polarization + 12 +: 12] = 12'(fourth_imaginary >>> 4);
  end

endmodule
