// Add-compare-select over the eight states

module vd_acs
  import vd_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              core_reset,
  input  logic [STATES-1:0][BRANCHES-1:0][BRANCH_WIDTH-1:0] branch,
  input  logic [STATES-1:0]                                 branch_valid,
  input  logic                                              branch_epoch,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]               acs_metric_finder,
  output logic [STATES-1:0][SEGMENTS-1:0][1:0]              acs_decision,
  output logic [STATES-1:0][SEGMENTS-1:0]                   acs_decision_valid,
  output logic                                              acs_valid,
  output logic                                              acs_epoch
);

  logic [STATES-1:0][METRIC_WIDTH-1:0] acs_metric;

  // The predecessors of state s are 4*(s & 1) + k.
  for (genvar state = 0; state < STATES; state++) begin : gen_state
    logic [BRANCHES-1:0][METRIC_WIDTH-1:0] predecessor_metric;

    for (genvar k = 0; k < BRANCHES; k++) begin : gen_predecessor
      assign predecessor_metric[k] = acs_metric[4 * (state % 2) + k];
    end

    vd_acs_state u_state (
      .clk(clk),
      .core_reset(core_reset),
      .step(branch_valid[state]),
      .predecessor_metric(predecessor_metric),
      .branch(branch[state]),
      .acs_metric(acs_metric[state]),
      .acs_metric_finder(acs_metric_finder[state]),
      .acs_decision(acs_decision[state]),
      .acs_decision_valid(acs_decision_valid[state])
    );
  end

  // Step valid and epoch for the slot lines. The valid is kept apart from the
  // decision-valid copies, which have the same input.
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= branch_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    acs_epoch <= branch_epoch;
  end

endmodule
