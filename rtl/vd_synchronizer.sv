// Two-flop synchronizer

module vd_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] sync_second
);

  // No reset on either flop, and the first feeds only the second.
  logic [WIDTH-1:0] sync_first;

  always_ff @(posedge clk) begin
    sync_first <= data_in;
    sync_second <= sync_first;
  end

endmodule
