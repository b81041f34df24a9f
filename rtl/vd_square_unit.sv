// Squared error of one sample against one level, branch-metric stages 1 and 2.
// Stage 1 registers y - L in eighths with a saturation flag for |y - L| >= 64.
// Stage 2 takes the magnitude m, splits it as m = 8a + b and keeps floor(m*m/16)
// in carry-save form as {a*a, b*b/16} plus a*b, so stage 3 only has to add.

module vd_square_unit
  import vd_pkg::*;
(
  input  logic                          clk,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic signed [LEVEL_WIDTH-1:0]  level,
  output logic [SQUARE_WIDTH-1:0]        bmu2_high,
  output logic [CROSS_WIDTH-1:0]         bmu2_cross
);

  // Stage 1: difference and saturation
  logic signed [LEVEL_WIDTH-1:0] difference;
  logic                          saturated;

  assign difference = LEVEL_WIDTH'(sample) - level;

  // Saturated when d >= 64 or d <= -64, so -64 itself saturates.
  assign saturated = difference[LEVEL_WIDTH-1]
                   ? (difference[LEVEL_WIDTH-2:MAGNITUDE_WIDTH] != '1) || (difference[MAGNITUDE_WIDTH-1:0] == '0)
                   : (difference[LEVEL_WIDTH-2:MAGNITUDE_WIDTH] != '0);

  // Only the low seven bits are kept. They hold the difference exactly
  // whenever it does not saturate, and stage 2 ignores them when it does.
  logic signed [MAGNITUDE_WIDTH:0] bmu1_difference;
  logic                            bmu1_saturated;

  always_ff @(posedge clk) begin
    bmu1_difference <= difference[MAGNITUDE_WIDTH:0];
    bmu1_saturated <= saturated;
  end

  // Stage 2: magnitude and partial products
  logic [MAGNITUDE_WIDTH-1:0] negated;
  logic [MAGNITUDE_WIDTH-1:0] magnitude;

  assign negated = -bmu1_difference[MAGNITUDE_WIDTH-1:0];
  assign magnitude = bmu1_difference[MAGNITUDE_WIDTH] ? negated : bmu1_difference[MAGNITUDE_WIDTH-1:0];

  logic [5:0] upper;
  logic [5:0] lower;
  logic [5:0] upper_square;
  logic [1:0] lower_square_high;
  logic [5:0] cross_product;

  assign upper = 6'(magnitude[5:3]);
  assign lower = 6'(magnitude[2:0]);
  assign upper_square = upper * upper;
  assign lower_square_high = 2'((lower * lower) >> 4);
  assign cross_product = upper * lower;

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

endmodule
