// Best-state finder, a tree of modular compares. Stage 1 registers the winning
// metric and index of each pair and stage 2 those of each half, one copy for
// each tap. The last compare is left unregistered, so that it runs in each
// tap's select stage beside the choice of the two candidate pairs.

module vd_best_state
  import vd_pkg::*;
(
  input  logic                               clk,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0] metric,
  output logic [2:0]                         upper_wins,
  output logic [2:0][1:0]                    finder2_lower_index,
  output logic [2:0][1:0]                    finder2_upper_index
);

  // The right operand wins only when it is strictly less, so ties go to the lower state.
  function automatic logic right_wins(
    input logic [METRIC_WIDTH-1:0] left,
    input logic [METRIC_WIDTH-1:0] right
  );
    logic [METRIC_WIDTH-1:0] difference;

    difference = right - left;
    return difference[METRIC_WIDTH-1];
  endfunction

  // Stage 1: pairs of states
  logic [3:0][METRIC_WIDTH-1:0] finder1_metric;
  logic [3:0]                   finder1_index;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (right_wins(metric[2 * pair], metric[2 * pair + 1])) begin
        finder1_metric[pair] <= metric[2 * pair + 1];
        finder1_index[pair] <= 1'b1;
      end else begin
        finder1_metric[pair] <= metric[2 * pair];
        finder1_index[pair] <= 1'b0;
      end
    end
  end

  // Stage 2: halves, one copy for each tap
  logic [1:0][METRIC_WIDTH-1:0] half_metric;
  logic [1:0][1:0]              half_index;

  for (genvar half = 0; half < 2; half++) begin : gen_half
    logic upper;

    assign upper = right_wins(finder1_metric[2 * half], finder1_metric[2 * half + 1]);
    assign half_metric[half] = upper ? finder1_metric[2 * half + 1] : finder1_metric[2 * half];
    assign half_index[half] = {upper, upper ? finder1_index[2 * half + 1] : finder1_index[2 * half]};
  end

  // The copies are kept so that synthesis cannot merge the three last
  // compares that they feed.
  logic [2:0][1:0][METRIC_WIDTH-1:0] finder2_metric;

  for (genvar copy = 0; copy < 3; copy++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk) begin
      finder2_metric[copy] <= half_metric;
      finder2_lower_index[copy] <= half_index[0];
      finder2_upper_index[copy] <= half_index[1];
    end

    // Last compare, read by the select stage
    assign upper_wins[copy] = right_wins(finder2_metric[copy][0], finder2_metric[copy][1]);
  end

endmodule
