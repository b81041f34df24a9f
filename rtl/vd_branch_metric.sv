// Branch-metric unit. Stages 1 and 2 sit in 32 squared-error units, one for
// each level and sample. In stage 3 we add the two squared errors of every
// branch straight from their carry-save parts, with two rows of full adders
// and one carry-propagate adder.

module vd_branch_metric
  import vd_pkg::*;
(
  input  logic                                              clk,
  input  logic                                              core_reset,
  input  logic                                              valid,
  input  logic [3:0][SAMPLE_WIDTH-1:0]                      sample0_copy,
  input  logic [3:0][SAMPLE_WIDTH-1:0]                      sample1_copy,
  input  logic [LEVELS-1:0][LEVEL_WIDTH-1:0]                level,
  input  logic                                              epoch,
  output logic [STATES-1:0][BRANCHES-1:0][BRANCH_WIDTH-1:0] bmu3_branch,
  output logic [STATES-1:0]                                 bmu3_valid,
  output logic                                              bmu3_epoch
);

  // Squared-error units
  logic [LEVELS-1:0][SQUARE_WIDTH-1:0] high0;
  logic [LEVELS-1:0][CROSS_WIDTH-1:0]  cross0;
  logic [LEVELS-1:0][SQUARE_WIDTH-1:0] high1;
  logic [LEVELS-1:0][CROSS_WIDTH-1:0]  cross1;

  for (genvar index = 0; index < LEVELS; index++) begin : gen_level
    vd_square_unit u_square0 (
      .clk(clk),
      .sample(sample0_copy[index / 4]),
      .level(level[index]),
      .bmu2_high(high0[index]),
      .bmu2_cross(cross0[index])
    );

    vd_square_unit u_square1 (
      .clk(clk),
      .sample(sample1_copy[index / 4]),
      .level(level[index]),
      .bmu2_high(high1[index]),
      .bmu2_cross(cross1[index])
    );
  end

  // Stage 3: branch sums
  for (genvar state = 0; state < STATES; state++) begin : gen_state
    for (genvar k = 0; k < BRANCHES; k++) begin : gen_branch
      localparam int PREDECESSOR = 4 * (state % 2) + k;
      localparam int FIRST = 8 * ((state / 2) % 2) + PREDECESSOR;
      localparam int SECOND = 8 * (state / 4) + 4 * ((state / 2) % 2) + PREDECESSOR / 2;

      logic [BRANCH_WIDTH-1:0] operand_a;
      logic [BRANCH_WIDTH-1:0] operand_b;
      logic [BRANCH_WIDTH-1:0] operand_c;
      logic [BRANCH_WIDTH-1:0] operand_d;
      logic [BRANCH_WIDTH-1:0] first_sum;
      logic [BRANCH_WIDTH-1:0] first_carry;
      logic [BRANCH_WIDTH-1:0] second_sum;
      logic [BRANCH_WIDTH-1:0] second_carry;

      assign operand_a = BRANCH_WIDTH'(high0[FIRST]);
      assign operand_b = BRANCH_WIDTH'(high1[SECOND]);
      assign operand_c = BRANCH_WIDTH'(cross0[FIRST]);
      assign operand_d = BRANCH_WIDTH'(cross1[SECOND]);

      // Carry-save rows
      assign first_sum = operand_a ^ operand_b ^ operand_c;
      assign first_carry = ((operand_a & operand_b) | (operand_a & operand_c) | (operand_b & operand_c)) << 1;
      assign second_sum = first_sum ^ first_carry ^ operand_d;
      assign second_carry = ((first_sum & first_carry) | (first_sum & operand_d) | (first_carry & operand_d)) << 1;

      // The sum never exceeds 510, so no carry is lost at the top.
      always_ff @(posedge clk) begin
        bmu3_branch[state][k] <= second_sum + second_carry;
      end
    end
  end

  // Valid and epoch along the stages
  logic bmu1_valid;
  logic bmu2_valid;
  logic bmu1_epoch;
  logic bmu2_epoch;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bmu1_valid <= 1'b0;
      bmu2_valid <= 1'b0;
    end else begin
      bmu1_valid <= valid;
      bmu2_valid <= bmu1_valid;
    end
  end

  always_ff @(posedge clk) begin
    bmu1_epoch <= epoch;
    bmu2_epoch <= bmu1_epoch;
    bmu3_epoch <= bmu2_epoch;
  end

  // One copy of the stage 3 valid for each add-compare-select state
  for (genvar state = 0; state < STATES; state++) begin : gen_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        bmu3_valid[state] <= 1'b0;
      end else begin
        bmu3_valid[state] <= bmu2_valid;
      end
    end
  end

endmodule
