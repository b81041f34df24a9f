// Input registers with cloned sample copies for the branch-metric fan-out

module vd_input_stage
  import vd_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          in_valid,
  input  logic [SAMPLE_WIDTH-1:0]       in_sample0,
  input  logic [SAMPLE_WIDTH-1:0]       in_sample1,
  output logic                          input_valid,
  output logic [SAMPLE_WIDTH-1:0]       input_sample0,
  output logic [SAMPLE_WIDTH-1:0]       input_sample1,
  output logic [3:0][SAMPLE_WIDTH-1:0]  input_sample0_copy,
  output logic [3:0][SAMPLE_WIDTH-1:0]  input_sample1_copy
);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  // This copy feeds only the sample line. Each of the four below feeds the
  // units of four levels for both samples. The keep attribute sits on the
  // process because yosys merges equal flops even when their net is marked keep.
  (* keep *)
  always_ff @(posedge clk) begin
    input_sample0 <= in_sample0;
    input_sample1 <= in_sample1;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk) begin
      input_sample0_copy[copy] <= in_sample0;
      input_sample1_copy[copy] <= in_sample1;
    end
  end

endmodule
