// Slice CMA error and sign gradients

module eq_slice_cma
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic [WINDOW_W-1:0] window,
  input  logic [3:0][9:0]     y,
  input  logic [3:0][9:0]     y_late,
  input  logic [RADIUS_W-1:0] radius,
  output logic [GRAD_W-1:0]   gradient,
  output logic [ERROR_W-1:0]  error
);

  localparam int PRODUCT_W = 17;
  localparam int ERROR_SUM_W = 21;
  localparam int PRODUCT_LEAVES = 8;
  localparam int ERROR_LEAVES = 12;
  localparam int TRITS = GRAD_W / 2;

  // Inverted sign bits put 1024 extra on every Booth row: three rows per
  // product in the correlation, five per square in the error.
  localparam logic [PRODUCT_W-1:0] PRODUCT_OFFSET = PRODUCT_W'(-2 * 21 * 1024);
  localparam logic [ERROR_SUM_W-1:0] ERROR_OFFSET = ERROR_SUM_W'(-2 * 341 * 1024);

  typedef logic [ERROR_LEAVES-1:0][ERROR_SUM_W-1:0] masks_t;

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

  function automatic int live_bits(masks_t masks);
    int count;
    count = 0;
    for (int row = 0; row < ERROR_LEAVES; row++) begin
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

  // Square rows: digit k of each square at bit 2k, the sign correction of
  // digit k-1 in its free bit 2k-2, both last corrections added at bit 8,
  // and the radius.
  function automatic masks_t leaf_masks();
    masks_t masks;
    masks = '0;
    for (int square = 0; square < 2; square++) begin
      for (int digit = 0; digit < 5; digit++) begin
        masks[square * 5 + digit] = ERROR_SUM_W'(11'h7FF) << (2 * digit);
        if (digit > 0) begin
          masks[square * 5 + digit][2 * digit - 2] = 1'b1;
        end
      end
    end
    masks[10] = ERROR_SUM_W'(2'b11) << 8;
    masks[11] = ERROR_SUM_W'({RADIUS_W{1'b1}});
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

  // Booth radix-4 row of a 10-bit value times one digit, sign bit
  // inverted, with the digit's sign correction as bit 11
  function automatic logic [11:0] booth_row(logic [9:0] value, logic [2:0] digit, logic negate);
    logic minus;
    logic [10:0] pick;
    logic [10:0] partial;
    minus = digit[2] ^ negate;
    pick = ({11{digit[0]}} & {value[9], value}) | ({11{digit[1]}} & {value, 1'b0});
    partial = pick ^ {11{minus}};
    return {minus, ~partial[10], partial[9:0]};
  endfunction

  localparam masks_t LEAF_MASKS = leaf_masks();
  localparam int ERROR_LEVELS = levels_to(ERROR_LEAVES, 2);
  localparam masks_t SUM_MASKS = reduce_masks(LEAF_MASKS, ERROR_LEAVES, ERROR_LEVELS);
  localparam int LIVE = live_bits(SUM_MASKS);
  localparam int PRODUCT_LEVELS = levels_to(PRODUCT_LEAVES, 2);

  // Delay the samples to meet y at edge 3. The last register holds them
  // as Booth digits, which keeps the encoding out of the correlation stage.
  localparam int SAMPLES = WINDOW_W / 6;

  logic [WINDOW_W-1:0] window_1;
  logic [WINDOW_W-1:0] window_2;
  logic [SAMPLES-1:0][2:0][2:0] digits;
  logic [SAMPLES-1:0][2:0][2:0] digits_3;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : encode
    assign digits[sample][0] = booth_digit({window_2[6 * sample +: 2], 1'b0});
    assign digits[sample][1] = booth_digit(window_2[6 * sample + 1 +: 3]);
    assign digits[sample][2] = booth_digit(window_2[6 * sample + 3 +: 3]);
  end

  always_ff @(posedge clk) begin
    window_1 <= window;
    window_2 <= window_1;
    digits_3 <= digits;
  end

  // Sign and nonzero flag of every correlation y * conj(u), bit pairs in
  // gradient order
  logic [TRITS-1:0] correlation_negative;
  logic [TRITS-1:0] correlation_nonzero;
  logic [TRITS-1:0] correlation_negative_4;
  logic [TRITS-1:0] correlation_nonzero_4;
  logic [TRITS-1:0] correlation_negative_5;
  logic [TRITS-1:0] correlation_nonzero_5;
  logic [TRITS-1:0] correlation_negative_6;
  logic [TRITS-1:0] correlation_nonzero_6;

  for (genvar arm = 0; arm < ARMS; arm++) begin : arm_index
    localparam int POLARIZATION = arm / 2;
    localparam int SIDE = arm % 2;

    for (genvar m = 0; m < TAPS; m++) begin : tap_index
      logic [2:0][2:0] sample_real;
      logic [2:0][2:0] sample_imaginary;

      assign sample_real = digits_3[4 * m + 2 * SIDE];
      assign sample_imaginary = digits_3[4 * m + 2 * SIDE + 1];

      // real part y_re*u_re + y_im*u_im, imaginary part y_im*u_re - y_re*u_im
      for (genvar part = 0; part < 2; part++) begin : correlation
        localparam int TRIT = (arm * TAPS + m) * 2 + part;
        logic [9:0] first_value;
        logic [9:0] second_value;
        logic [2:0][11:0] first_rows;
        logic [2:0][11:0] second_rows;
        logic [PRODUCT_LEAVES-1:0][PRODUCT_W-1:0] leaves;
        logic [PRODUCT_W-1:0] sum_row;
        logic [PRODUCT_W-1:0] carry_row;

        assign first_value = part == 0 ? y[2 * POLARIZATION] : y[2 * POLARIZATION + 1];
        assign second_value = part == 0 ? y[2 * POLARIZATION + 1] : y[2 * POLARIZATION];

        for (genvar digit = 0; digit < 3; digit++) begin : digit_index
          assign first_rows[digit] = booth_row(first_value, sample_real[digit], 1'b0);
          assign second_rows[digit] = booth_row(second_value, sample_imaginary[digit], part == 1);
        end

        assign leaves[0] = PRODUCT_W'(first_rows[0][10:0]);
        assign leaves[1] = PRODUCT_W'(second_rows[0][10:0]);
        assign leaves[2] = PRODUCT_W'({first_rows[1][10:0], 1'b0, first_rows[0][11]});
        assign leaves[3] = PRODUCT_W'({second_rows[1][10:0], 1'b0, second_rows[0][11]});
        assign leaves[4] = PRODUCT_W'({first_rows[2][10:0], 1'b0, first_rows[1][11], 2'b00});
        assign leaves[5] = PRODUCT_W'({second_rows[2][10:0], 1'b0, second_rows[1][11], 2'b00});
        // The offset row is clear at bit 4, so it takes one digit-2 correction.
        assign leaves[6] = PRODUCT_OFFSET | (PRODUCT_W'(first_rows[2][11]) << 4);
        assign leaves[7] = PRODUCT_W'(second_rows[2][11]) << 4;

        // compress to two rows
        for (genvar level = 0; level <= PRODUCT_LEVELS; level++) begin : reduce
          localparam int COUNT = rows_after(PRODUCT_LEAVES, level);
          logic [COUNT-1:0][PRODUCT_W-1:0] rows;

          if (level == 0) begin : first
            assign rows = leaves;
          end else begin : adders
            localparam int PREVIOUS = rows_after(PRODUCT_LEAVES, level - 1);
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

        assign sum_row = reduce[PRODUCT_LEVELS].rows[0];
        assign carry_row = reduce[PRODUCT_LEVELS].rows[1];

        // take the sign from the carry into the top bit
        assign correlation_negative[TRIT] = 1'((sum_row + carry_row) >> (PRODUCT_W - 1));

        // Find a zero sum without the carry chain: the sum is zero exactly
        // when each bit of a xor b equals the previous bit of a or b.
        assign correlation_nonzero[TRIT] = |((sum_row ^ carry_row) ^ {sum_row[PRODUCT_W-2:0] | carry_row[PRODUCT_W-2:0], 1'b0});
      end
    end
  end

  always_ff @(posedge clk) begin
    correlation_negative_4 <= correlation_negative;
    correlation_nonzero_4 <= correlation_nonzero;
    correlation_negative_5 <= correlation_negative_4;
    correlation_nonzero_5 <= correlation_nonzero_4;
    correlation_negative_6 <= correlation_negative_5;
    correlation_nonzero_6 <= correlation_nonzero_5;
  end

  // Modulus error R2 - |y|^2 per polarization, from y at edge 5
  logic [1:0] error_negative;
  logic [1:0] error_nonzero;

  for (genvar polarization = 0; polarization < 2; polarization++) begin : modulus
    logic [ERROR_LEAVES-1:0][ERROR_SUM_W-1:0] leaves;
    logic [LIVE-1:0] packed_sum;
    logic [LIVE-1:0] packed_sum_q;
    logic [1:0][ERROR_SUM_W-1:0] sum_rows;
    logic [ERROR_SUM_W-1:0] difference;
    logic [ERROR_SUM_W-8:0] magnitude;
    logic [5:0] size;

    for (genvar square = 0; square < 2; square++) begin : square_rows
      logic [9:0] value;
      logic [4:0][11:0] digit_rows;

      assign value = y_late[2 * polarization + square];
      assign digit_rows[0] = booth_row(value, booth_digit({value[1:0], 1'b0}), 1'b1);
      for (genvar digit = 1; digit < 5; digit++) begin : digit_index
        assign digit_rows[digit] = booth_row(value, booth_digit(value[2 * digit + 1:2 * digit - 1]), 1'b1);
      end

      assign leaves[square * 5] = ERROR_SUM_W'(digit_rows[0][10:0]);
      for (genvar digit = 1; digit < 5; digit++) begin : place
        assign leaves[square * 5 + digit] = (ERROR_SUM_W'(digit_rows[digit][10:0]) << (2 * digit))
                                          | (ERROR_SUM_W'(digit_rows[digit - 1][11]) << (2 * digit - 2));
      end
    end

    assign leaves[10] = ERROR_SUM_W'({square_rows[0].digit_rows[4][11] & square_rows[1].digit_rows[4][11],
                                      square_rows[0].digit_rows[4][11] ^ square_rows[1].digit_rows[4][11]}) << 8;
    assign leaves[11] = ERROR_SUM_W'(radius);

    // compress to two rows before edge 6
    for (genvar level = 0; level <= ERROR_LEVELS; level++) begin : reduce
      localparam int COUNT = rows_after(ERROR_LEAVES, level);
      logic [COUNT-1:0][ERROR_SUM_W-1:0] rows;

      if (level == 0) begin : first
        assign rows = leaves;
      end else begin : adders
        localparam int PREVIOUS = rows_after(ERROR_LEAVES, level - 1);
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

    for (genvar row = 0; row < 2; row++) begin : edge_six
      for (genvar bit_index = 0; bit_index < ERROR_SUM_W; bit_index++) begin : bit_slot
        if (SUM_MASKS[row][bit_index]) begin : live
          localparam int INDEX = live_index(SUM_MASKS, row, bit_index);
          assign packed_sum[INDEX] = reduce[ERROR_LEVELS].rows[row][bit_index];
          assign sum_rows[row][bit_index] = packed_sum_q[INDEX];
        end else begin : zero
          assign sum_rows[row][bit_index] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      packed_sum_q <= packed_sum;
    end

    // add, then take sign and size
    assign difference = sum_rows[0] + sum_rows[1] + ERROR_OFFSET;
    assign error_negative[polarization] = difference[ERROR_SUM_W-1];
    assign error_nonzero[polarization] = |difference;

    // |e| >>> 7, where -e = ~e + 1 carries into bit 7 only when e[6:0] is zero
    assign magnitude = difference[ERROR_SUM_W-1]
                     ? ~difference[ERROR_SUM_W-1:7] + (ERROR_SUM_W-7)'(difference[6:0] == 7'd0)
                     : difference[ERROR_SUM_W-1:7];
    assign size = |magnitude[ERROR_SUM_W-8:6] ? 6'd63 : magnitude[5:0];
    assign error[6 * polarization +: 6] = size;
  end

  // trit = sgn(e) * sgn(correlation), as 01, 11 or 00
  for (genvar trit = 0; trit < TRITS; trit++) begin : trit_index
    localparam int POLARIZATION = trit / (4 * TAPS);
    logic nonzero;

    assign nonzero = error_nonzero[POLARIZATION] & correlation_nonzero_6[trit];
    assign gradient[2 * trit] = nonzero;
    assign gradient[2 * trit + 1] = nonzero & (error_negative[POLARIZATION] ^ correlation_negative_6[trit]);
  end

endmodule
