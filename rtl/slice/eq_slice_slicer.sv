// Slice saturated-symbol slicer

module eq_slice_slicer
  import eq_pkg::*;
(
  input  logic [3:0][9:0]     rotated,
  output logic [SYMBOL_W-1:0] symbol
);

  // saturate to 6-bit soft values, in the order X I, X Q, Y I, Y Q
  for (genvar value = 0; value < 4; value++) begin : value_index
    logic [9:0] scaled;
    logic [5:0] saturated;

    assign scaled = rotated[value];

    always_comb begin
      if (scaled[9] && !(&scaled[8:5])) begin
        saturated = 6'h20;
      end else if (!scaled[9] && (|scaled[8:5])) begin
        saturated = 6'h1F;
      end else begin
        saturated = scaled[5:0];
      end
    end

    assign symbol[6 * value +: 6] = saturated;
  end

endmodule
