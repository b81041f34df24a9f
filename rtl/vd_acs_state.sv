// Add-compare-select of one state. The four candidates are added in parallel
// with the six pairwise compares, which take the sign of M_i + B_i - M_j - B_j
// from a carry-save form so that no compare waits for a candidate sum. The
// select is an AND-OR of the one-hot winner with a hold term, and we fold the
// reset in by turning every select off, which leaves zero. The best-state
// finder reads a copy of the metric delayed by one clock, and decisions go to
// registered copies, one for each segment of the state's survivor row.

module vd_acs_state
  import vd_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      core_reset,
  input  logic                                      step,
  input  logic [BRANCHES-1:0][METRIC_WIDTH-1:0]     predecessor_metric,
  input  logic [BRANCHES-1:0][BRANCH_WIDTH-1:0]     branch,
  output logic [METRIC_WIDTH-1:0]                   acs_metric,
  output logic [METRIC_WIDTH-1:0]                   acs_metric_finder,
  output logic [SEGMENTS-1:0][1:0]                  acs_decision,
  output logic [SEGMENTS-1:0]                       acs_decision_valid
);

  localparam int LOW = METRIC_WIDTH - 2;

  // True when candidate a is less than candidate b, modulo 4096
  function automatic logic less_than(
    input logic [METRIC_WIDTH-1:0] metric_a,
    input logic [BRANCH_WIDTH-1:0] branch_a,
    input logic [METRIC_WIDTH-1:0] metric_b,
    input logic [BRANCH_WIDTH-1:0] branch_b
  );
    logic [METRIC_WIDTH-1:0] operand_a;
    logic [METRIC_WIDTH-1:0] operand_b;
    logic [METRIC_WIDTH-1:0] operand_c;
    logic [METRIC_WIDTH-1:0] operand_d;
    logic [METRIC_WIDTH-1:0] first_sum;
    logic [METRIC_WIDTH-2:0] first_majority;
    logic [METRIC_WIDTH-1:0] first_carry;
    logic [METRIC_WIDTH-1:0] second_sum;
    logic [METRIC_WIDTH-2:0] second_majority;
    logic [METRIC_WIDTH-1:0] second_carry;
    logic [METRIC_WIDTH-1:0] total;

    operand_a = metric_a;
    operand_b = ~metric_b;
    operand_c = METRIC_WIDTH'(branch_a);
    operand_d = ~METRIC_WIDTH'(branch_b);

    // The two +1 of the negations enter at the free low bit of each carry
    // row. Carries out of the top bit fall off, as the compare is modulo 4096.
    first_sum = operand_a ^ operand_b ^ operand_c;
    first_majority = (operand_a[LOW:0] & operand_b[LOW:0]) | (operand_a[LOW:0] & operand_c[LOW:0]) | (operand_b[LOW:0] & operand_c[LOW:0]);
    first_carry = {first_majority, 1'b1};
    second_sum = first_sum ^ first_carry ^ operand_d;
    second_majority = (first_sum[LOW:0] & first_carry[LOW:0]) | (first_sum[LOW:0] & operand_d[LOW:0]) | (first_carry[LOW:0] & operand_d[LOW:0]);
    second_carry = {second_majority, 1'b1};
    total = second_sum + second_carry;
    return total[METRIC_WIDTH-1];
  endfunction

  // Candidates
  logic [BRANCHES-1:0][METRIC_WIDTH-1:0] candidate;

  always_comb begin
    for (int k = 0; k < BRANCHES; k++) begin
      candidate[k] = predecessor_metric[k] + METRIC_WIDTH'(branch[k]);
    end
  end

  // Pairwise compares, later candidate against earlier
  logic less_1_0;
  logic less_2_0;
  logic less_3_0;
  logic less_2_1;
  logic less_3_1;
  logic less_3_2;

  assign less_1_0 = less_than(predecessor_metric[1], branch[1], predecessor_metric[0], branch[0]);
  assign less_2_0 = less_than(predecessor_metric[2], branch[2], predecessor_metric[0], branch[0]);
  assign less_3_0 = less_than(predecessor_metric[3], branch[3], predecessor_metric[0], branch[0]);
  assign less_2_1 = less_than(predecessor_metric[2], branch[2], predecessor_metric[1], branch[1]);
  assign less_3_1 = less_than(predecessor_metric[3], branch[3], predecessor_metric[1], branch[1]);
  assign less_3_2 = less_than(predecessor_metric[3], branch[3], predecessor_metric[2], branch[2]);

  // One-hot winner, ties to the lower predecessor
  logic [BRANCHES-1:0] winner;

  assign winner[0] = ~less_1_0 & ~less_2_0 & ~less_3_0;
  assign winner[1] = less_1_0 & ~less_2_1 & ~less_3_1;
  assign winner[2] = less_2_0 & less_2_1 & ~less_3_2;
  assign winner[3] = less_3_0 & less_3_1 & less_3_2;

  // Select with hold
  logic [BRANCHES-1:0] select;
  logic                hold;

  assign select = winner & {BRANCHES{step & ~core_reset}};
  assign hold = ~step & ~core_reset;

  logic [METRIC_WIDTH-1:0] metric_next;

  always_comb begin
    metric_next = {METRIC_WIDTH{hold}} & acs_metric;
    for (int k = 0; k < BRANCHES; k++) begin
      metric_next = metric_next | ({METRIC_WIDTH{select[k]}} & candidate[k]);
    end
  end

  always_ff @(posedge clk) begin
    acs_metric <= metric_next;
  end

  // The finder copy loads from the loop register and not from metric_next, so
  // it sits outside the loop and is one clock behind it. It needs no reset,
  // because it is zero one clock after the loop register clears.
  always_ff @(posedge clk) begin
    acs_metric_finder <= acs_metric;
  end

  // Decision copies, one per row segment
  logic [1:0] winner_index;

  assign winner_index = {winner[3] | winner[2], winner[3] | winner[1]};

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : gen_segment
    (* keep *)
    always_ff @(posedge clk) begin
      acs_decision[segment] <= winner_index;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        acs_decision_valid[segment] <= 1'b0;
      end else begin
        acs_decision_valid[segment] <= step;
      end
    end
  end

endmodule
