// Register-exchange survivor rows with the shared slot-valid and epoch lines.
// Each row loads one clock after its metric, from the registered decision copy
// of its segment. On an accepted step, position j + 1 takes position j of the
// winning predecessor's row, and on an empty step it takes position j of its
// own row. Position 1 always holds the state's own pair, so we keep it as a
// constant rather than a register.

module vd_survivor
  import vd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_reset,
  input  logic [STATES-1:0][SEGMENTS-1:0][1:0]    decision,
  input  logic [STATES-1:0][SEGMENTS-1:0]         decision_valid,
  input  logic                                    step_valid,
  input  logic                                    step_epoch,
  output logic [STATES-1:0][SURVIVOR_STEPS:1][1:0] survivor_row,
  output logic [SURVIVOR_STEPS:1]                 survivor_valid,
  output logic [SURVIVOR_STEPS:1]                 survivor_epoch
);

  // Rows
  logic [STATES-1:0][SURVIVOR_STEPS:2][1:0] row_register;

  for (genvar state = 0; state < STATES; state++) begin : gen_row
    // Pair (b0, b1) = (bit 1, bit 2) of the state, with b0 in bit 0
    assign survivor_row[state][1] = 2'(state / 2);
    assign survivor_row[state][SURVIVOR_STEPS:2] = row_register[state];

    for (genvar position = 2; position <= SURVIVOR_STEPS; position++) begin : gen_position
      localparam int SEGMENT = ((position - 2) * SEGMENTS) / (SURVIVOR_STEPS - 1);

      logic [1:0]      decided;
      logic [3:0][1:0] source;
      logic [1:0]      chosen;

      for (genvar k = 0; k < BRANCHES; k++) begin : gen_source
        assign source[k] = survivor_row[4 * (state % 2) + k][position - 1];
      end

      assign decided = decision[state][SEGMENT];
      assign chosen = decided[1] ? (decided[0] ? source[3] : source[2]) : (decided[0] ? source[1] : source[0]);

      always_ff @(posedge clk) begin
        if (decision_valid[state][SEGMENT]) begin
          row_register[state][position] <= chosen;
        end else begin
          row_register[state][position] <= survivor_row[state][position - 1];
        end
      end
    end
  end

  // Slot-valid and epoch lines
  always_ff @(posedge clk) begin
    if (core_reset) begin
      survivor_valid <= '0;
    end else begin
      survivor_valid <= {survivor_valid[SURVIVOR_STEPS-1:1], step_valid};
    end
  end

  always_ff @(posedge clk) begin
    survivor_epoch <= {survivor_epoch[SURVIVOR_STEPS-1:1], step_epoch};
  end

endmodule
