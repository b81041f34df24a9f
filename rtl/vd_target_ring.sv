// Target ring register, holding register and update request (ring_clk domain)

module vd_target_ring
  import vd_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_reset,
  input  logic                    scan_en,
  input  logic                    ring_shift,
  input  logic                    ring_in,
  input  logic                    ring_update,
  input  logic                    acknowledge,
  output logic                    ring_request,
  output logic [TARGET_WIDTH-1:0] ring_holding,
  output logic                    ring_out
);

  // Acknowledge from the core
  logic acknowledge_sync;

  vd_synchronizer u_ack_sync (
    .clk(ring_clk),
    .data_in(acknowledge),
    .sync_second(acknowledge_sync)
  );

  // Ring register
  logic [TARGET_WIDTH-1:0] ring_register;
  logic                    ring_register_enable;
  logic                    ring_register_clk;

  assign ring_register_enable = ring_shift | ring_reset;

  vd_clock_gate u_ring_register_gate (
    .clk(ring_clk),
    .enable(ring_register_enable),
    .test_enable(scan_en),
    .gated_clk(ring_register_clk)
  );

  always_ff @(posedge ring_register_clk) begin
    if (ring_reset) begin
      ring_register <= '0;
    end else begin
      ring_register <= {ring_in, ring_register[TARGET_WIDTH-1:1]};
    end
  end

  assign ring_out = ring_register[0];

  // Update handshake
  logic capture;

  assign capture = ~ring_reset & ring_update & ~ring_request & ~acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_request <= 1'b0;
    end else if (capture) begin
      ring_request <= 1'b1;
    end else if (ring_request & acknowledge_sync) begin
      ring_request <= 1'b0;
    end
  end

  // Holding register
  logic ring_holding_clk;

  vd_clock_gate u_ring_holding_gate (
    .clk(ring_clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(ring_holding_clk)
  );

  // No reset, so the value stays put while the core may sample it.
  always_ff @(posedge ring_holding_clk) begin
    ring_holding <= ring_register;
  end

endmodule
