// Squared error of one sample against one level, branch-metric stages 1 and 2.
// Stage 1 forms |y - L| in eighths with a saturation flag for |y - L| >= 64.
// Stage 2 splits the magnitude m = 8a + b and keeps floor(m*m/16) in carry-save
// form as {a*a, b*b/16} plus a*b, so stage 3 only has to add.

module vd_square_unit
  import vd_pkg::*;
(
  input  logic                          clk,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic signed [LEVEL_WIDTH-1:0]  level,
  output logic [SQUARE_WIDTH-1:0]        square_high,
  output logic [CROSS_WIDTH-1:0]         square_cross
);

  // Stage 1: difference and magnitude
  logic signed [LEVEL_WIDTH-1:0] difference;
  logic signed [LEVEL_WIDTH-1:0] negated;
  logic [LEVEL_WIDTH-1:0]        magnitude;

  // Both signs are formed in parallel to keep the negation off the adder path.
  assign difference = LEVEL_WIDTH'(sample) - level;
  assign negated = level - LEVEL_WIDTH'(sample);
  assign magnitude = difference[LEVEL_WIDTH-1] ? negated : difference;

  logic [MAGNITUDE_WIDTH-1:0] bmu1_magnitude;
  logic                       bmu1_saturated;

  always_ff @(posedge clk) begin
    bmu1_magnitude <= magnitude[MAGNITUDE_WIDTH-1:0];
    bmu1_saturated <= |magnitude[LEVEL_WIDTH-1:MAGNITUDE_WIDTH];
  end

  // Stage 2: partial products
  logic [5:0] upper;
  logic [5:0] lower;
  logic [5:0] upper_square;
  logic [1:0] lower_square_high;
  logic [5:0] cross_product;

  assign upper = 6'(bmu1_magnitude[5:3]);
  assign lower = 6'(bmu1_magnitude[2:0]);
  assign upper_square = upper * upper;
  assign lower_square_high = 2'((lower * lower) >> 4);
  assign cross_product = upper * lower;

  logic [SQUARE_WIDTH-1:0] bmu2_high;
  logic [CROSS_WIDTH-1:0]  bmu2_cross;

  // A saturated square is forced to 255 here, as 255 plus 0.
  always_ff @(posedge clk) begin
    if (bmu1_saturated) begin
      bmu2_high <= '1;
      bmu2_cross <= '0;
    end else begin
      bmu2_high <= {upper_square, lower_square_high};
      bmu2_cross <= cross_product;
    end
  end

  assign square_high = bmu2_high;
  assign square_cross = bmu2_cross;

endmodule
