// Best-state finder, a three-stage tree of modular compares. Stages 1 and 2
// register the winning metric and index of each pair and each half. Stage 3
// registers only the result of the last compare and the indices of both halves,
// one copy for each tap, and each tap's select stage resolves the best state.

module vd_best_state
  import vd_pkg::*;
(
  input  logic                               clk,
  input  logic [STATES-1:0][METRIC_WIDTH-1:0] metric,
  output logic [2:0]                         finder3_upper_wins,
  output logic [2:0][1:0]                    finder3_lower_index,
  output logic [2:0][1:0]                    finder3_upper_index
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

  // Stage 2: halves
  logic [1:0][METRIC_WIDTH-1:0] finder2_metric;
  logic [1:0][1:0]              finder2_index;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (right_wins(finder1_metric[2 * half], finder1_metric[2 * half + 1])) begin
        finder2_metric[half] <= finder1_metric[2 * half + 1];
        finder2_index[half] <= {1'b1, finder1_index[2 * half + 1]};
      end else begin
        finder2_metric[half] <= finder1_metric[2 * half];
        finder2_index[half] <= {1'b0, finder1_index[2 * half]};
      end
    end
  end

  // Stage 3: one copy for each tap
  logic last_right_wins;

  assign last_right_wins = right_wins(finder2_metric[0], finder2_metric[1]);

  for (genvar copy = 0; copy < 3; copy++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk) begin
      finder3_upper_wins[copy] <= last_right_wins;
      finder3_lower_index[copy] <= finder2_index[0];
      finder3_upper_index[copy] <= finder2_index[1];
    end
  end

endmodule
