// Mindoro-EQ parameters

package eq_pkg;

  // taps per FIR arm, 3 to 7
  localparam int TAPS = 5;

  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int ARMS = 4;
  localparam int SAMPLE_W = 6;
  localparam int TAP_BITS = 8;
  localparam int ACC_BITS = 16;
  localparam int SAMPLES_PER_WORD = 16;
  localparam int ADC_W = SAMPLES_PER_WORD * 4 * SAMPLE_W;

  // bus widths between the top and a slice
  localparam int WINDOW_W = 24 * TAPS;
  localparam int TAP_W = 64 * TAPS;
  localparam int GRAD_W = 16 * TAPS;
  localparam int ERROR_W = 12;
  localparam int FOURTH_W = 48;
  localparam int CARRIER_W = 32;
  localparam int SYMBOL_W = 24;
  localparam int RADIUS_W = 20;

  // tap components: (arm * TAPS + tap) * 2 + part
  localparam int COMPONENTS = ARMS * TAPS * 2;
  localparam int CENTRE = (TAPS - 1) / 2;

  // history word: one arm's taps
  localparam int HIST_W = 16 * TAPS;
  localparam int HIST_WORDS = (HIST_W + 31) / 32;

  // scan chains
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 12;

endpackage
