// Slice butterfly FIR

module eq_slice_fir
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic [WINDOW_W-1:0] window,
  input  logic [TAP_W-1:0]    taps,
  output logic [3:0][9:0]     y
);

  localparam int PRODUCTS = 4 * TAPS;
  localparam int SUM_W = $clog2(PRODUCTS * 4096 + 1) + 1;
  localparam int LEAVES = 3 * PRODUCTS;
  localparam int COUNT_W = $clog2(PRODUCTS + 1);

  // Each Booth row carries 256 extra per digit (inverted sign bit), so the
  // sum is offset by 5376 per product. The offset is taken out at the final add.
  localparam logic [SUM_W-1:0] OFFSET = SUM_W'(-5376 * PRODUCTS);

  typedef logic [LEAVES-1:0][SUM_W-1:0] masks_t;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to(int rows, int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Trace which bits of each carry-save row can be nonzero. The reduction
  // below puts sums first, then carries, then the rows passed through.
  function automatic masks_t reduce_masks(masks_t masks, int rows, int levels);
    masks_t next;
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      next = '0;
      for (int group = 0; group < count / 3; group++) begin
        next[group] = masks[3 * group] | masks[3 * group + 1] | masks[3 * group + 2];
        next[count / 3 + group] = ((masks[3 * group] & masks[3 * group + 1])
                                 | (masks[3 * group] & masks[3 * group + 2])
                                 | (masks[3 * group + 1] & masks[3 * group + 2])) << 1;
      end
      for (int row = 0; row < count % 3; row++) begin
        next[2 * (count / 3) + row] = masks[3 * (count / 3) + row];
      end
      masks = next;
      count = 2 * (count / 3) + count % 3;
    end
    return masks;
  endfunction

  // Clear the lowest columns while they hold at most one bit. Such a bit is
  // shifted out at the final add and can never carry into the result.
  function automatic masks_t drop_settled(masks_t masks, int rows, logic [SUM_W-1:0] others, int shift);
    int height;
    bit settled;
    settled = 1'b1;
    for (int column = 0; column < shift; column++) begin
      height = int'(others[column]);
      for (int row = 0; row < rows; row++) begin
        height += int'(masks[row][column]);
      end
      settled = settled && height <= 1;
      if (settled) begin
        for (int row = 0; row < rows; row++) begin
          masks[row][column] = 1'b0;
        end
      end
    end
    return masks;
  endfunction

  function automatic int live_bits(masks_t masks);
    int count;
    count = 0;
    for (int row = 0; row < LEAVES; row++) begin
      count += $countones(masks[row]);
    end
    return count;
  endfunction

  // position of a live bit in the packed register
  function automatic int live_index(masks_t masks, int row, int bit_index);
    int count;
    count = 0;
    for (int r = 0; r < row; r++) begin
      count += $countones(masks[r]);
    end
    for (int b = 0; b < bit_index; b++) begin
      count += int'(masks[row][b]);
    end
    return count;
  endfunction

  // Rows are ordered by digit, so a level of adders mostly sees aligned
  // rows. Digit k sits at bit 2k, with the sign correction of digit k-1
  // in its free bit 2k-2.
  function automatic masks_t leaf_masks();
    masks_t masks;
    masks = '0;
    for (int digit = 0; digit < 3; digit++) begin
      for (int product = 0; product < PRODUCTS; product++) begin
        masks[digit * PRODUCTS + product] = SUM_W'(9'h1FF) << (2 * digit);
        if (digit > 0) begin
          masks[digit * PRODUCTS + product][2 * digit - 2] = 1'b1;
        end
      end
    end
    return masks;
  endfunction

  // Booth radix-4 row of tap times one digit, sign bit inverted, with the
  // digit's sign correction as bit 9
  function automatic logic [9:0] booth_row(logic [7:0] tap, logic [2:0] triplet, logic negate);
    logic one;
    logic two;
    logic minus;
    logic [8:0] pick;
    logic [8:0] partial;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    minus = triplet[2] ^ negate;
    pick = ({9{one}} & {tap[7], tap}) | ({9{two}} & {tap, 1'b0});
    partial = pick ^ {9{minus}};
    return {minus, ~partial[8], partial[7:0]};
  endfunction

  localparam masks_t LEAF_MASKS = leaf_masks();
  localparam int LEVELS_ONE = levels_to(LEAVES, 4) < 7 ? levels_to(LEAVES, 4) : 7;
  localparam int ROWS_ONE = rows_after(LEAVES, LEVELS_ONE);
  localparam logic [SUM_W-1:0] CORRECTION_MASK = SUM_W'((1 << COUNT_W) - 1) << 4;
  localparam masks_t MASKS_ONE = drop_settled(reduce_masks(LEAF_MASKS, LEAVES, LEVELS_ONE), ROWS_ONE,
                                              CORRECTION_MASK | OFFSET, 4);
  localparam int LIVE_ONE = live_bits(MASKS_ONE);

  localparam int ROWS_TWO = ROWS_ONE + 1;
  localparam int LEVELS_TWO = levels_to(ROWS_TWO, 2);

  function automatic masks_t stage_two_masks();
    masks_t masks;
    masks = '0;
    for (int row = 0; row < ROWS_ONE; row++) begin
      masks[row] = MASKS_ONE[row];
    end
    masks[ROWS_ONE] = CORRECTION_MASK;
    return drop_settled(reduce_masks(masks, ROWS_TWO, LEVELS_TWO), 2, OFFSET, 4);
  endfunction

  localparam masks_t MASKS_TWO = stage_two_masks();
  localparam int LIVE_TWO = live_bits(MASKS_TWO);

  // Count the digit-2 sign corrections of each part type. They depend only
  // on the samples, so both outputs share them.
  for (genvar imaginary = 0; imaginary < 2; imaginary++) begin : correction
    logic [PRODUCTS-1:0] signs;

    for (genvar m = 0; m < TAPS; m++) begin : tap_index
      for (genvar side = 0; side < 2; side++) begin : input_side
        for (genvar term = 0; term < 2; term++) begin : product_term
          localparam int PRODUCT = (m * 2 + side) * 2 + term;
          localparam int COMPONENT = 2 * side + (imaginary ^ term);
          localparam bit NEGATE = imaginary == 0 && term == 1;
          assign signs[PRODUCT] = window[24 * m + 6 * COMPONENT + 5] ^ NEGATE;
        end
      end
    end
  end

  // The counts differ by the 2*TAPS negated terms, an even number, so they
  // share their lowest bit.
  logic [COUNT_W-1:0] real_count_q;
  logic [COUNT_W-1:1] imaginary_half_q;
  logic [1:0][COUNT_W-1:0] corrections;

  always_ff @(posedge clk) begin
    real_count_q <= COUNT_W'($countones(correction[0].signs));
    imaginary_half_q <= (COUNT_W-1)'($countones(correction[1].signs) >> 1);
  end

  assign corrections[0] = real_count_q;
  assign corrections[1] = {imaginary_half_q, real_count_q[0]};

  // Parts are X real, X imaginary, Y real, Y imaginary
  for (genvar part = 0; part < 4; part++) begin : output_part
    localparam int POLARIZATION = part / 2;
    localparam int IMAGINARY = part % 2;

    logic [LEAVES-1:0][SUM_W-1:0] leaves;
    logic [LIVE_ONE-1:0] packed_one;
    logic [LIVE_ONE-1:0] packed_one_q;
    logic [ROWS_TWO-1:0][SUM_W-1:0] rows_two;
    logic [LIVE_TWO-1:0] packed_two;
    logic [LIVE_TWO-1:0] packed_two_q;
    logic [1:0][SUM_W-1:0] sum_rows;
    logic [SUM_W-5:0] scaled;
    logic [9:0] y_q;

    // form the Booth rows of every product
    for (genvar m = 0; m < TAPS; m++) begin : tap_index
      for (genvar side = 0; side < 2; side++) begin : input_side
        for (genvar term = 0; term < 2; term++) begin : product_term
          localparam int PRODUCT = (m * 2 + side) * 2 + term;
          localparam int ARM = 2 * POLARIZATION + side;
          localparam int COMPONENT = 2 * side + (IMAGINARY ^ term);
          localparam bit NEGATE = IMAGINARY == 0 && term == 1;
          logic [7:0] tap;
          logic [5:0] sample;
          logic [2:0][9:0] digit_rows;

          assign tap = taps[8 * ((ARM * TAPS + m) * 2 + term) +: 8];
          assign sample = window[24 * m + 6 * COMPONENT +: 6];
          assign digit_rows[0] = booth_row(tap, {sample[1:0], 1'b0}, NEGATE);
          assign digit_rows[1] = booth_row(tap, sample[3:1], NEGATE);
          assign digit_rows[2] = booth_row(tap, sample[5:3], NEGATE);

          assign leaves[PRODUCT] = SUM_W'(digit_rows[0][8:0]);
          assign leaves[PRODUCTS + PRODUCT] = SUM_W'({digit_rows[1][8:0], 1'b0, digit_rows[0][9]});
          assign leaves[2 * PRODUCTS + PRODUCT] = SUM_W'({digit_rows[2][8:0], 1'b0, digit_rows[1][9], 2'b00});
        end
      end
    end

    // compress toward edge 1
    for (genvar level = 0; level <= LEVELS_ONE; level++) begin : stage_one
      localparam int COUNT = rows_after(LEAVES, level);
      logic [COUNT-1:0][SUM_W-1:0] rows;

      if (level == 0) begin : first
        assign rows = leaves;
      end else begin : adders
        localparam int PREVIOUS = rows_after(LEAVES, level - 1);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : full_adder
          assign rows[group] = stage_one[level - 1].rows[3 * group]
                             ^ stage_one[level - 1].rows[3 * group + 1]
                             ^ stage_one[level - 1].rows[3 * group + 2];
          assign rows[PREVIOUS / 3 + group] = ((stage_one[level - 1].rows[3 * group] & stage_one[level - 1].rows[3 * group + 1])
                                            | (stage_one[level - 1].rows[3 * group] & stage_one[level - 1].rows[3 * group + 2])
                                            | (stage_one[level - 1].rows[3 * group + 1] & stage_one[level - 1].rows[3 * group + 2])) << 1;
        end
        for (genvar row = 0; row < PREVIOUS % 3; row++) begin : pass
          assign rows[2 * (PREVIOUS / 3) + row] = stage_one[level - 1].rows[3 * (PREVIOUS / 3) + row];
        end
      end
    end

    // register only the bits that can be nonzero
    for (genvar row = 0; row < ROWS_ONE; row++) begin : edge_one
      for (genvar bit_index = 0; bit_index < SUM_W; bit_index++) begin : bit_slot
        if (MASKS_ONE[row][bit_index]) begin : live
          localparam int INDEX = live_index(MASKS_ONE, row, bit_index);
          assign packed_one[INDEX] = stage_one[LEVELS_ONE].rows[row][bit_index];
          assign rows_two[row][bit_index] = packed_one_q[INDEX];
        end else begin : zero
          assign rows_two[row][bit_index] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      packed_one_q <= packed_one;
    end

    // add the shared digit-2 corrections at bit 4
    assign rows_two[ROWS_ONE] = SUM_W'(corrections[IMAGINARY]) << 4;

    // compress to two rows before edge 2
    for (genvar level = 0; level <= LEVELS_TWO; level++) begin : stage_two
      localparam int COUNT = rows_after(ROWS_TWO, level);
      logic [COUNT-1:0][SUM_W-1:0] rows;

      if (level == 0) begin : first
        assign rows = rows_two;
      end else begin : adders
        localparam int PREVIOUS = rows_after(ROWS_TWO, level - 1);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : full_adder
          assign rows[group] = stage_two[level - 1].rows[3 * group]
                             ^ stage_two[level - 1].rows[3 * group + 1]
                             ^ stage_two[level - 1].rows[3 * group + 2];
          assign rows[PREVIOUS / 3 + group] = ((stage_two[level - 1].rows[3 * group] & stage_two[level - 1].rows[3 * group + 1])
                                            | (stage_two[level - 1].rows[3 * group] & stage_two[level - 1].rows[3 * group + 2])
                                            | (stage_two[level - 1].rows[3 * group + 1] & stage_two[level - 1].rows[3 * group + 2])) << 1;
        end
        for (genvar row = 0; row < PREVIOUS % 3; row++) begin : pass
          assign rows[2 * (PREVIOUS / 3) + row] = stage_two[level - 1].rows[3 * (PREVIOUS / 3) + row];
        end
      end
    end

    for (genvar row = 0; row < 2; row++) begin : edge_two
      for (genvar bit_index = 0; bit_index < SUM_W; bit_index++) begin : bit_slot
        if (MASKS_TWO[row][bit_index]) begin : live
          localparam int INDEX = live_index(MASKS_TWO, row, bit_index);
          assign packed_two[INDEX] = stage_two[LEVELS_TWO].rows[row][bit_index];
          assign sum_rows[row][bit_index] = packed_two_q[INDEX];
        end else begin : zero
          assign sum_rows[row][bit_index] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      packed_two_q <= packed_two;
    end

    // add, scale by 1/16 and saturate to 10 bits
    assign scaled = (SUM_W-4)'((sum_rows[0] + sum_rows[1] + OFFSET) >> 4);

    always_ff @(posedge clk) begin
      if (scaled[SUM_W-5] && !(&scaled[SUM_W-6:9])) begin
        y_q <= 10'h200;
      end else if (!scaled[SUM_W-5] && (|scaled[SUM_W-6:9])) begin
        y_q <= 10'h1FF;
      end else begin
        y_q <= scaled[9:0];
      end
    end

    assign y[part] = y_q;
  end

endmodule
