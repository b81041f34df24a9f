// Core copy of the target with the current and previous level tables.
// The core half of the update handshake loads the holding register into the
// target register, and on the next clock (the switch) the current table moves
// to the previous one, the new levels become current and the epoch inverts.
// The branch-metric unit reads its own copy of the current table, and the taps
// read the original. The drain counter then holds off the next load until every
// pair of the older epoch has left the deep tap. Everything here is cleared by
// the ring reset only.

module vd_target_shadow
  import vd_pkg::*;
(
  input  logic                               clk,
  input  logic                               config_reset,
  input  logic                               scan_en,
  input  logic                               request,
  input  logic [TARGET_WIDTH-1:0]            holding,
  output logic                               target_acknowledge,
  output logic                               target_switch,
  output logic                               target_epoch,
  output logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_table_current,
  output logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_table_previous,
  output logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_table_bmu
);

  // Request from the ring
  logic request_sync;

  vd_synchronizer u_request_sync (
    .clk(clk),
    .data_in(request),
    .sync_second(request_sync)
  );

  // Handshake
  logic [DRAIN_WIDTH-1:0] target_drain;
  logic                   load;

  assign load = request_sync & ~target_acknowledge & (target_drain == '0);

  always_ff @(posedge clk) begin
    if (config_reset) begin
      target_acknowledge <= 1'b0;
    end else if (load) begin
      target_acknowledge <= 1'b1;
    end else if (~request_sync) begin
      target_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_reset) begin
      target_switch <= 1'b0;
    end else begin
      target_switch <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (config_reset) begin
      target_drain <= '0;
    end else if (target_switch) begin
      target_drain <= DRAIN_WIDTH'(DRAIN_CLOCKS);
    end else if (target_drain != '0) begin
      target_drain <= target_drain - 1'b1;
    end
  end

  // Target register
  logic [TARGET_WIDTH-1:0] target_value;
  logic                    target_enable;
  logic                    target_clk;

  assign target_enable = load | config_reset;

  vd_clock_gate u_target_gate (
    .clk(clk),
    .enable(target_enable),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (config_reset) begin
      target_value <= '0;
    end else begin
      target_value <= holding;
    end
  end

  // Levels of the target
  logic signed [LEVEL_WIDTH-1:0] tap0;
  logic signed [LEVEL_WIDTH-1:0] tap1;
  logic signed [LEVEL_WIDTH-1:0] tap2;
  logic signed [LEVEL_WIDTH-1:0] tap3;

  assign tap0 = LEVEL_WIDTH'($signed(target_value[0*TAP_WIDTH +: TAP_WIDTH]));
  assign tap1 = LEVEL_WIDTH'($signed(target_value[1*TAP_WIDTH +: TAP_WIDTH]));
  assign tap2 = LEVEL_WIDTH'($signed(target_value[2*TAP_WIDTH +: TAP_WIDTH]));
  assign tap3 = LEVEL_WIDTH'($signed(target_value[3*TAP_WIDTH +: TAP_WIDTH]));

  // Index bit 3 is the newest bit and weights tap 0, and the upper and lower
  // half sums are shared by all sixteen levels.
  logic [3:0][LEVEL_WIDTH-1:0]       upper_sum;
  logic [3:0][LEVEL_WIDTH-1:0]       lower_sum;
  logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_new;

  for (genvar pair = 0; pair < 4; pair++) begin : gen_half_sum
    assign upper_sum[pair] = ((pair >= 2) ? tap0 : -tap0) + ((pair % 2 == 1) ? tap1 : -tap1);
    assign lower_sum[pair] = ((pair >= 2) ? tap2 : -tap2) + ((pair % 2 == 1) ? tap3 : -tap3);
  end

  for (genvar index = 0; index < LEVELS; index++) begin : gen_level
    assign level_new[index] = upper_sum[index / 4] + lower_sum[index % 4];
  end

  // Level tables
  logic level_enable;
  logic level_current_clk;
  logic level_previous_clk;
  logic level_bmu_clk;

  assign level_enable = target_switch | config_reset;

  vd_clock_gate u_level_current_gate (
    .clk(clk),
    .enable(level_enable),
    .test_enable(scan_en),
    .gated_clk(level_current_clk)
  );

  vd_clock_gate u_level_previous_gate (
    .clk(clk),
    .enable(level_enable),
    .test_enable(scan_en),
    .gated_clk(level_previous_clk)
  );

  always_ff @(posedge level_current_clk) begin
    if (config_reset) begin
      level_table_current <= '0;
    end else begin
      level_table_current <= level_new;
    end
  end

  always_ff @(posedge level_previous_clk) begin
    if (config_reset) begin
      level_table_previous <= '0;
    end else begin
      level_table_previous <= level_table_current;
    end
  end

  // Branch-metric copy of the current table
  vd_clock_gate u_level_bmu_gate (
    .clk(clk),
    .enable(level_enable),
    .test_enable(scan_en),
    .gated_clk(level_bmu_clk)
  );

  // The keep attribute stops yosys from merging this copy into
  // level_table_current, which loads the same value. The copy takes the 32
  // squared-error units off the table that the taps' rebuild reads.
  (* keep *)
  always_ff @(posedge level_bmu_clk) begin
    if (config_reset) begin
      level_table_bmu <= '0;
    end else begin
      level_table_bmu <= level_new;
    end
  end

  // Epoch
  always_ff @(posedge clk) begin
    if (config_reset) begin
      target_epoch <= 1'b0;
    end else if (target_switch) begin
      target_epoch <= ~target_epoch;
    end
  end

endmodule
