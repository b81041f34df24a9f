// Delay line that carries each sample pair to the error stage of every tap

module vd_sample_line
  import vd_pkg::*;
(
  input  logic                                         clk,
  input  logic [SAMPLE_WIDTH-1:0]                      sample0,
  input  logic [SAMPLE_WIDTH-1:0]                      sample1,
  output logic [SAMPLE_LINE_STAGES:1][2*SAMPLE_WIDTH-1:0] sample_line
);

  always_ff @(posedge clk) begin
    sample_line <= {sample_line[SAMPLE_LINE_STAGES-1:1], {sample1, sample0}};
  end

endmodule
