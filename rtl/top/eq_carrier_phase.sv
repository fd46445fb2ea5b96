// Carrier phase

module eq_carrier_phase
  import eq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [SLICES-1:0]                 fourth_valid,
  input  logic [SLICES-1:0][FOURTH_W-1:0]   fourth_data,
  output logic [COLUMNS-1:0][CARRIER_W-1:0] carrier_data_column
);

  localparam int POLARIZATIONS = 2;
  localparam int PART_W = 12;
  localparam int PAIR_W = 13;
  localparam int SUM_W = 16;
  localparam int VECTOR_W = 18;
  localparam int ANGLE_W = 13;
  localparam int ROTATE_W = 14;
  localparam int PHASE_W = 12;
  localparam int THETA_W = 10;
  localparam int ITERATIONS = 10;
  localparam int STAGES = ITERATIONS / 2;
  localparam logic signed [ROTATE_W-1:0] START = 14'sd1234;

  typedef struct packed {
    logic signed [VECTOR_W-1:0] x;
    logic signed [VECTOR_W-1:0] y;
    logic signed [ANGLE_W-1:0]  z;
  } vector_t;

  typedef struct packed {
    logic signed [ROTATE_W-1:0] x;
    logic signed [ROTATE_W-1:0] y;
    logic signed [ANGLE_W-1:0]  z;
  } rotate_t;

  logic signed [PAIR_W-1:0] pair_sum [COLUMNS][POLARIZATIONS][2];
  logic signed [SUM_W-1:0] sum [POLARIZATIONS][2];
  vector_t vector [STAGES+1][POLARIZATIONS];
  logic [POLARIZATIONS-1:0] vector_valid [STAGES+1];
  logic [PHASE_W-1:0] phase [POLARIZATIONS];
  rotate_t rotate [STAGES+1][POLARIZATIONS];
  logic [7:0] cosine [POLARIZATIONS];
  logic [7:0] sine [POLARIZATIONS];

  // Arctangent table in 1/4096 turn
  function automatic logic signed [ANGLE_W-1:0] angle(int index);
    case (index)
      0: return 13'sd512;
      1: return 13'sd302;
      2: return 13'sd160;
      3: return 13'sd81;
      4: return 13'sd41;
      5: return 13'sd20;
      6: return 13'sd10;
      7: return 13'sd5;
      8: return 13'sd3;
      default: return 13'sd1;
    endcase
  endfunction

  // Turn the vector towards the x axis
  function automatic vector_t vector_step(vector_t state, int index);
    vector_t next;
    next = state;
    if (state.y >= 0) begin
      next.x = state.x + (state.y >>> index);
      next.y = state.y - (state.x >>> index);
      next.z = state.z + angle(index);
    end else begin
      next.x = state.x - (state.y >>> index);
      next.y = state.y + (state.x >>> index);
      next.z = state.z - angle(index);
    end
    return next;
  endfunction

  // Turn the vector through the remaining angle
  function automatic rotate_t rotate_step(rotate_t state, int index);
    rotate_t next;
    next = state;
    if (state.z >= 0) begin
      next.x = state.x - (state.y >>> index);
      next.y = state.y + (state.x >>> index);
      next.z = state.z - angle(index);
    end else begin
      next.x = state.x + (state.y >>> index);
      next.y = state.y - (state.x >>> index);
      next.z = state.z + angle(index);
    end
    return next;
  endfunction

  // Round to 8 bits with saturation
  function automatic logic [7:0] round_8(logic signed [ROTATE_W-1:0] value);
    logic signed [ROTATE_W:0] rounded;
    rounded = ((ROTATE_W + 1)'(value) + (ROTATE_W + 1)'(8)) >>> 4;
    if (rounded > (ROTATE_W + 1)'(127)) begin
      return 8'h7f;
    end
    if (rounded < -(ROTATE_W + 1)'(128)) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  // Sum each column pair at edge 7
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        for (int r = 0; r < 2; r++) begin
          pair_sum[c][p][r] <= (fourth_valid[2*c] ? PAIR_W'($signed(fourth_data[2*c][24*p + PART_W*r +: PART_W])) : '0)
                             + (fourth_valid[2*c+1] ? PAIR_W'($signed(fourth_data[2*c+1][24*p + PART_W*r +: PART_W])) : '0);
        end
      end
    end
  end

  // Sum all slices at edge 8
  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      for (int r = 0; r < 2; r++) begin
        sum[p][r] <= SUM_W'(pair_sum[0][p][r]) + SUM_W'(pair_sum[1][p][r]) + SUM_W'(pair_sum[2][p][r]) + SUM_W'(pair_sum[3][p][r]);
      end
    end
  end

  // Mark the estimates that move the phase
  // A block without a valid slice leaves F at zero, so the zero test also
  // covers it.
  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      if (rst) begin
        vector_valid[0][p] <= 1'b0;
      end else begin
        vector_valid[0][p] <= sum[p][0] != '0 || sum[p][1] != '0;
      end
    end
  end

  // Negate the sum into the right half plane at edge 9
  // The angle of -F is wanted. When -F points left, F itself is taken and
  // half a turn is added, so only one negation is needed.
  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      if (sum[p][0] > 0) begin
        vector[0][p].x <= VECTOR_W'(sum[p][0]);
        vector[0][p].y <= VECTOR_W'(sum[p][1]);
        vector[0][p].z <= 13'sd2048;
      end else begin
        vector[0][p].x <= -VECTOR_W'(sum[p][0]);
        vector[0][p].y <= -VECTOR_W'(sum[p][1]);
        vector[0][p].z <= '0;
      end
    end
  end

  // Find the angle at edges 10 to 14, two iterations each
  for (genvar s = 1; s <= STAGES; s++) begin : g_vector
    always_ff @(posedge clk) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        if (rst) begin
          vector_valid[s][p] <= 1'b0;
        end else begin
          vector_valid[s][p] <= vector_valid[s-1][p];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        vector[s][p] <= vector_step(vector_step(vector[s-1][p], 2*s-2), 2*s-1);
      end
    end
  end

  // Unwrap against the previous phase at edge 15
  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      if (rst) begin
        phase[p] <= '0;
      end else if (vector_valid[STAGES][p]) begin
        phase[p] <= phase[p] + PHASE_W'($signed(vector[STAGES][p].z[PHASE_W-1 -: THETA_W] - phase[p][THETA_W-1:0]));
      end
    end
  end

  // Fold the phase into the right half plane at edge 16
  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      rotate[0][p].y <= '0;
      if (phase[p][PHASE_W-1] != phase[p][PHASE_W-2]) begin
        rotate[0][p].x <= -START;
        rotate[0][p].z <= ANGLE_W'($signed({~phase[p][PHASE_W-1], phase[p][PHASE_W-2:0]}));
      end else begin
        rotate[0][p].x <= START;
        rotate[0][p].z <= ANGLE_W'($signed(phase[p]));
      end
    end
  end

  // Rotate at edges 17 to 21, two iterations each
  for (genvar s = 1; s <= STAGES; s++) begin : g_rotate
    always_ff @(posedge clk) begin
      for (int p = 0; p < POLARIZATIONS; p++) begin
        rotate[s][p] <= rotate_step(rotate_step(rotate[s-1][p], 2*s-2), 2*s-1);
      end
    end
  end

  // Round cos and sin at edge 22
  always_ff @(posedge clk) begin
    for (int p = 0; p < POLARIZATIONS; p++) begin
      cosine[p] <= round_8(rotate[STAGES][p].x);
      sine[p] <= round_8(rotate[STAGES][p].y);
    end
  end

  // Copy to each column at edge 23
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      carrier_data_column[c] <= {sine[1], cosine[1], sine[0], cosine[0]};
    end
  end

endmodule
