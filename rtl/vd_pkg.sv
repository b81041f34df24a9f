// Indigobird-VD sizes and formats

package vd_pkg;

  // Survivor depth and tap depths
  localparam int SURVIVOR_STEPS = 32;
  localparam int SHALLOW_DEPTH = 4;
  localparam int MID_DEPTH = 10;
  localparam int DEEP_DEPTH = SURVIVOR_STEPS;

  // Trellis
  localparam int STATES = 8;
  localparam int BRANCHES = 4;
  localparam int LEVELS = 16;

  // Each decision register is cloned once for every segment of its survivor row.
  localparam int SEGMENTS = 3;

  // Number formats
  localparam int SAMPLE_WIDTH = 6;
  localparam int TAP_WIDTH = 6;
  localparam int TARGET_WIDTH = 4 * TAP_WIDTH;
  localparam int LEVEL_WIDTH = 9;
  localparam int MAGNITUDE_WIDTH = 6;
  localparam int SQUARE_WIDTH = 8;
  localparam int CROSS_WIDTH = 6;
  localparam int BRANCH_WIDTH = 9;
  localparam int METRIC_WIDTH = 12;
  localparam int ERROR_WIDTH = 8;

  // The sample line reaches the error stage of the deepest tap.
  localparam int SAMPLE_LINE_STAGES = SURVIVOR_STEPS + 8;

  // Set at every target switch so the next switch waits for the older epoch to leave the deep tap.
  localparam int DRAIN_CLOCKS = SURVIVOR_STEPS + 8;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CLOCKS + 1);

  // Tap output registers hold back the first valid slots after a core reset.
  localparam int SUPPRESSED_SLOTS = 2;

  typedef logic signed [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic signed [LEVEL_WIDTH-1:0] level_t;
  typedef logic [BRANCH_WIDTH-1:0] branch_t;
  typedef logic [METRIC_WIDTH-1:0] metric_t;

endpackage
