// Slice carrier derotation

module eq_slice_derotate
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic [3:0][9:0]      y_early,
  input  logic [CARRIER_W-1:0] carrier,
  output logic [3:0][9:0]      rotated
);

  localparam int SUM_W = 19;
  localparam int LEAVES = 11;

  // Inverted sign bits put 256 extra on each of the five Booth rows of
  // both products.
  localparam logic [SUM_W-1:0] OFFSET = SUM_W'(-2 * 341 * 256);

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

  // Trace which bits of each carry-save row can be nonzero, in the order
  // of the reduction below: sums, then carries, then rows passed through.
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

  // Digit k of both products at bit 2k, with the sign correction of digit
  // k-1 in its free bit 2k-2 and both last corrections added at bit 8
  function automatic masks_t leaf_masks();
    masks_t masks;
    masks = '0;
    for (int digit = 0; digit < 5; digit++) begin
      for (int product = 0; product < 2; product++) begin
        masks[2 * digit + product] = SUM_W'(9'h1FF) << (2 * digit);
        if (digit > 0) begin
          masks[2 * digit + product][2 * digit - 2] = 1'b1;
        end
      end
    end
    masks[10] = SUM_W'(2'b11) << 8;
    return masks;
  endfunction

  // Booth radix-4 digit of three multiplier bits as {sign, two, one}
  function automatic logic [2:0] booth_digit(logic [2:0] triplet);
    logic one;
    logic two;
    one = triplet[1] ^ triplet[0];
    two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    return {triplet[2], two, one};
  endfunction

  // Booth radix-4 row of an 8-bit value times one digit, sign bit
  // inverted, with the digit's sign correction as bit 9
  function automatic logic [9:0] booth_row(logic [7:0] value, logic [2:0] digit, logic negate);
    logic minus;
    logic [8:0] pick;
    logic [8:0] partial;
    minus = digit[2] ^ negate;
    pick = ({9{digit[0]}} & {value[7], value}) | ({9{digit[1]}} & {value, 1'b0});
    partial = pick ^ {9{minus}};
    return {minus, ~partial[8], partial[7:0]};
  endfunction

  localparam masks_t LEAF_MASKS = leaf_masks();
  localparam int LEVELS = levels_to(LEAVES, 2);
  localparam masks_t SUM_MASKS = drop_settled(reduce_masks(LEAF_MASKS, LEAVES, LEVELS), 2, OFFSET, 9);
  localparam int LIVE = live_bits(SUM_MASKS);

  // Register y at edge 24 as Booth digits. The carrier port register then
  // feeds the multipliers without an encoding step.
  logic [3:0][4:0][2:0] digits;
  logic [3:0][4:0][2:0] digits_q;

  for (genvar value = 0; value < 4; value++) begin : encode
    assign digits[value][0] = booth_digit({y_early[value][1:0], 1'b0});
    for (genvar digit = 1; digit < 5; digit++) begin : digit_index
      assign digits[value][digit] = booth_digit(y_early[value][2 * digit + 1:2 * digit - 1]);
    end
  end

  always_ff @(posedge clk) begin
    digits_q <= digits;
  end

  // Values are X real, X imaginary, Y real, Y imaginary:
  // real y_re*cos + y_im*sin, imaginary y_im*cos - y_re*sin
  for (genvar value = 0; value < 4; value++) begin : value_index
    localparam int POLARIZATION = value / 2;
    localparam int IMAGINARY = value % 2;
    logic [4:0][2:0] first_digits;
    logic [4:0][2:0] second_digits;
    logic [7:0] cosine;
    logic [7:0] sine;
    logic [4:0][9:0] first_rows;
    logic [4:0][9:0] second_rows;
    logic [LEAVES-1:0][SUM_W-1:0] leaves;
    logic [LIVE-1:0] packed_sum;
    logic [LIVE-1:0] packed_sum_q;
    logic [1:0][SUM_W-1:0] sum_rows;

    assign first_digits = digits_q[2 * POLARIZATION + IMAGINARY];
    assign second_digits = digits_q[2 * POLARIZATION + 1 - IMAGINARY];
    assign cosine = carrier[16 * POLARIZATION +: 8];
    assign sine = carrier[16 * POLARIZATION + 8 +: 8];

    // form the Booth rows of both products
    for (genvar digit = 0; digit < 5; digit++) begin : digit_index
      assign first_rows[digit] = booth_row(cosine, first_digits[digit], 1'b0);
      assign second_rows[digit] = booth_row(sine, second_digits[digit], IMAGINARY == 1);
    end

    assign leaves[0] = SUM_W'(first_rows[0][8:0]);
    assign leaves[1] = SUM_W'(second_rows[0][8:0]);
    for (genvar digit = 1; digit < 5; digit++) begin : place
      assign leaves[2 * digit] = (SUM_W'(first_rows[digit][8:0]) << (2 * digit))
                               | (SUM_W'(first_rows[digit - 1][9]) << (2 * digit - 2));
      assign leaves[2 * digit + 1] = (SUM_W'(second_rows[digit][8:0]) << (2 * digit))
                                   | (SUM_W'(second_rows[digit - 1][9]) << (2 * digit - 2));
    end
    assign leaves[10] = SUM_W'({first_rows[4][9] & second_rows[4][9], first_rows[4][9] ^ second_rows[4][9]}) << 8;

    // compress to two rows before edge 25
    for (genvar level = 0; level <= LEVELS; level++) begin : reduce
      localparam int COUNT = rows_after(LEAVES, level);
      logic [COUNT-1:0][SUM_W-1:0] rows;

      if (level == 0) begin : first
        assign rows = leaves;
      end else begin : adders
        localparam int PREVIOUS = rows_after(LEAVES, level - 1);
        for (genvar group = 0; group < PREVIOUS / 3; group++) begin : full_adder
          assign rows[group] = reduce[level - 1].rows[3 * group]
                             ^ reduce[level - 1].rows[3 * group + 1]
                             ^ reduce[level - 1].rows[3 * group + 2];
          assign rows[PREVIOUS / 3 + group] = ((reduce[level - 1].rows[3 * group] & reduce[level - 1].rows[3 * group + 1])
                                            | (reduce[level - 1].rows[3 * group] & reduce[level - 1].rows[3 * group + 2])
                                            | (reduce[level - 1].rows[3 * group + 1] & reduce[level - 1].rows[3 * group + 2])) << 1;
        end
        for (genvar row = 0; row < PREVIOUS % 3; row++) begin : pass
          assign rows[2 * (PREVIOUS / 3) + row] = reduce[level - 1].rows[3 * (PREVIOUS / 3) + row];
        end
      end
    end

    // register only the bits that can be nonzero
    for (genvar row = 0; row < 2; row++) begin : edge_register
      for (genvar bit_index = 0; bit_index < SUM_W; bit_index++) begin : bit_slot
        if (SUM_MASKS[row][bit_index]) begin : live
          localparam int INDEX = live_index(SUM_MASKS, row, bit_index);
          assign packed_sum[INDEX] = reduce[LEVELS].rows[row][bit_index];
          assign sum_rows[row][bit_index] = packed_sum_q[INDEX];
        end else begin : zero
          assign sum_rows[row][bit_index] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      packed_sum_q <= packed_sum;
    end

    // add and keep z >>> 9
    assign rotated[value] = 10'((sum_rows[0] + sum_rows[1] + OFFSET) >> 9);
  end

endmodule
