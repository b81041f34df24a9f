// Four-state reset bench: every output must be known once the resets have acted
`timescale 1ns/1ps

module vd_reset_xsim_tb;

  parameter real CORE_PERIOD_NS = 1.0;
  parameter real RING_PERIOD_NS = 10.0;
  parameter int CORE_CLOCKS = 500;
  parameter int RING_CLOCKS = 100;

  // Edge at which a reset held low from time 0 first acts
  localparam int FIRST_RESET_EDGE = 3;
  localparam int RESET_CLOCKS = 4;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic [5:0] in_sample0 = '0;
  logic [5:0] in_sample1 = '0;
  logic       ring_clk = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       ring_shift = 1'b0;
  logic       ring_in = 1'b0;
  logic       ring_update = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  logic       shallow_valid;
  logic [1:0] shallow_bits;
  logic [7:0] shallow_error0;
  logic [7:0] shallow_error1;
  logic       mid_valid;
  logic [1:0] mid_bits;
  logic [7:0] mid_error0;
  logic [7:0] mid_error1;
  logic       deep_valid;
  logic [1:0] deep_bits;
  logic [7:0] deep_error0;
  logic [7:0] deep_error1;
  logic       ring_out;
  logic [7:0] scan_out;

  indigobird_vd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_sample0     (in_sample0),
    .in_sample1     (in_sample1),
    .shallow_valid  (shallow_valid),
    .shallow_bits   (shallow_bits),
    .shallow_error0 (shallow_error0),
    .shallow_error1 (shallow_error1),
    .mid_valid      (mid_valid),
    .mid_bits       (mid_bits),
    .mid_error0     (mid_error0),
    .mid_error1     (mid_error1),
    .deep_valid     (deep_valid),
    .deep_bits      (deep_bits),
    .deep_error0    (deep_error0),
    .deep_error1    (deep_error1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_shift     (ring_shift),
    .ring_in        (ring_in),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CORE_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Resets held for the minimum width, released just after a falling edge
  initial begin
    repeat (RESET_CLOCKS) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CLOCKS) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Output checks
  int core_edges = 0;
  int ring_edges = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int failures = 0;

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  task automatic report(string name, logic [7:0] value, int edge_count, string clock_name);
    if (failures < 20)
      $display("UNKNOWN %s = %b after %s edge %0d (%0t)", name, value, clock_name, edge_count, $time);
    failures++;
  endtask

  always @(negedge clk) begin
    if (core_edges >= FIRST_RESET_EDGE) begin
      core_checked++;
      if ($isunknown(shallow_valid)) report("shallow_valid", 8'(shallow_valid), core_edges, "core");
      if ($isunknown(shallow_bits)) report("shallow_bits", 8'(shallow_bits), core_edges, "core");
      if ($isunknown(shallow_error0)) report("shallow_error0", shallow_error0, core_edges, "core");
      if ($isunknown(shallow_error1)) report("shallow_error1", shallow_error1, core_edges, "core");
      if ($isunknown(mid_valid)) report("mid_valid", 8'(mid_valid), core_edges, "core");
      if ($isunknown(mid_bits)) report("mid_bits", 8'(mid_bits), core_edges, "core");
      if ($isunknown(mid_error0)) report("mid_error0", mid_error0, core_edges, "core");
      if ($isunknown(mid_error1)) report("mid_error1", mid_error1, core_edges, "core");
      if ($isunknown(deep_valid)) report("deep_valid", 8'(deep_valid), core_edges, "core");
      if ($isunknown(deep_bits)) report("deep_bits", 8'(deep_bits), core_edges, "core");
      if ($isunknown(deep_error0)) report("deep_error0", deep_error0, core_edges, "core");
      if ($isunknown(deep_error1)) report("deep_error1", deep_error1, core_edges, "core");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= FIRST_RESET_EDGE) begin
      ring_checked++;
      if ($isunknown(ring_out)) report("ring_out", 8'(ring_out), ring_edges, "ring");
    end
  end

  // Zero after reset, while nothing has been offered
  always @(negedge clk) begin
    if (core_edges >= FIRST_RESET_EDGE && !$isunknown({shallow_valid, shallow_bits, shallow_error0, shallow_error1,
        mid_valid, mid_bits, mid_error0, mid_error1, deep_valid, deep_bits, deep_error0, deep_error1})) begin
      if ({shallow_valid, shallow_bits, shallow_error0, shallow_error1, mid_valid, mid_bits, mid_error0,
           mid_error1, deep_valid, deep_bits, deep_error0, deep_error1} != '0) begin
        if (failures < 20) $display("NONZERO tap outputs after core edge %0d (%0t)", core_edges, $time);
        failures++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= FIRST_RESET_EDGE && ring_out === 1'b1) begin
      if (failures < 20) $display("NONZERO ring_out after ring edge %0d (%0t)", ring_edges, $time);
      failures++;
    end
  end

  // End of run
  initial begin
    wait (core_edges >= CORE_CLOCKS && ring_edges >= RING_CLOCKS);
    @(negedge clk);
    @(negedge ring_clk);
    $display("checked %0d core clocks and %0d ring clocks, %0d failures", core_checked, ring_checked, failures);
    if (failures == 0 && core_checked > 0 && ring_checked > 0)
      $display("RESET XSIM PASS");
    else
      $display("RESET XSIM FAIL");
    $finish;
  end

endmodule
