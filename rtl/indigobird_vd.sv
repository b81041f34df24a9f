// Indigobird-VD radix-4 Viterbi detector top level

module indigobird_vd
  import vd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic [5:0] in_sample0,
  input  logic [5:0] in_sample1,

  output logic       shallow_valid,
  output logic [1:0] shallow_bits,
  output logic [7:0] shallow_error0,
  output logic [7:0] shallow_error1,

  output logic       mid_valid,
  output logic [1:0] mid_bits,
  output logic [7:0] mid_error0,
  output logic [7:0] mid_error1,

  output logic       deep_valid,
  output logic [1:0] deep_bits,
  output logic [7:0] deep_error0,
  output logic [7:0] deep_error1,

  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_shift,
  input  logic       ring_in,
  input  logic       ring_update,
  output logic       ring_out,

  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Reset synchronizers
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic config_reset_n_sync;

  vd_synchronizer u_core_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .sync_second(core_reset_n_sync)
  );

  vd_synchronizer u_ring_reset_sync (
    .clk(ring_clk),
    .data_in(ring_rst_n),
    .sync_second(ring_reset_n_sync)
  );

  vd_synchronizer u_config_reset_sync (
    .clk(clk),
    .data_in(ring_rst_n),
    .sync_second(config_reset_n_sync)
  );

  logic core_reset;
  logic ring_reset;
  logic config_reset;

  assign core_reset = ~core_reset_n_sync;
  assign ring_reset = ~ring_reset_n_sync;
  assign config_reset = ~config_reset_n_sync;

  // Target ring and core shadow
  logic                    request;
  logic                    acknowledge;
  logic [TARGET_WIDTH-1:0] holding;

  vd_target_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .scan_en(scan_en),
    .ring_shift(ring_shift),
    .ring_in(ring_in),
    .ring_update(ring_update),
    .acknowledge(acknowledge),
    .ring_request(request),
    .ring_holding(holding),
    .ring_out(ring_out)
  );

  logic                               epoch;
  logic                               target_switch;
  logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_current;
  logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_previous;
  logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_bmu;

  vd_target_shadow u_shadow (
    .clk(clk),
    .config_reset(config_reset),
    .scan_en(scan_en),
    .request(request),
    .holding(holding),
    .target_acknowledge(acknowledge),
    .target_switch(target_switch),
    .target_epoch(epoch),
    .level_table_current(level_current),
    .level_table_previous(level_previous),
    .level_table_bmu(level_bmu)
  );

  // Input registers
  logic                                input_valid;
  logic [SAMPLE_WIDTH-1:0]             sample0;
  logic [SAMPLE_WIDTH-1:0]             sample1;
  logic [3:0][SAMPLE_WIDTH-1:0]        sample0_copy;
  logic [3:0][SAMPLE_WIDTH-1:0]        sample1_copy;

  vd_input_stage u_input (
    .clk(clk),
    .core_reset(core_reset),
    .in_valid(in_valid),
    .in_sample0(in_sample0),
    .in_sample1(in_sample1),
    .input_valid(input_valid),
    .input_sample0(sample0),
    .input_sample1(sample1),
    .input_sample0_copy(sample0_copy),
    .input_sample1_copy(sample1_copy)
  );

  // Branch metrics
  logic [STATES-1:0][BRANCHES-1:0][BRANCH_WIDTH-1:0] branch;
  logic [STATES-1:0]                                 branch_valid;
  logic                                              branch_epoch;

  vd_branch_metric u_bmu (
    .clk(clk),
    .core_reset(core_reset),
    .valid(input_valid),
    .sample0_copy(sample0_copy),
    .sample1_copy(sample1_copy),
    .level(level_bmu),
    .epoch(epoch),
    .bmu3_branch(branch),
    .bmu3_valid(branch_valid),
    .bmu3_epoch(branch_epoch)
  );

  // Add-compare-select. The metrics out of it are the finder's copy, one clock
  // behind the loop.
  logic [STATES-1:0][METRIC_WIDTH-1:0]                       metric;
  logic [STATES-1:0][SEGMENTS-1:0][1:0]                      decision;
  logic [STATES-1:0][SEGMENTS-1:0]                           decision_valid;
  logic                                                      step_valid;
  logic                                                      step_epoch;

  vd_acs u_acs (
    .clk(clk),
    .core_reset(core_reset),
    .branch(branch),
    .branch_valid(branch_valid),
    .branch_epoch(branch_epoch),
    .acs_metric_finder(metric),
    .acs_decision(decision),
    .acs_decision_valid(decision_valid),
    .acs_valid(step_valid),
    .acs_epoch(step_epoch)
  );

  // Survivor rows
  logic [STATES-1:0][SURVIVOR_STEPS:1][1:0] row;
  logic [SURVIVOR_STEPS:1]                  slot_valid;
  logic [SURVIVOR_STEPS:1]                  slot_epoch;

  vd_survivor u_survivor (
    .clk(clk),
    .core_reset(core_reset),
    .decision(decision),
    .decision_valid(decision_valid),
    .step_valid(step_valid),
    .step_epoch(step_epoch),
    .survivor_row(row),
    .survivor_valid(slot_valid),
    .survivor_epoch(slot_epoch)
  );

  // Best state. Each tap gets its own copy of the last compare, which it
  // finishes in its select stage.
  logic [2:0]      upper_wins;
  logic [2:0][1:0] lower_index;
  logic [2:0][1:0] upper_index;

  vd_best_state u_finder (
    .clk(clk),
    .metric(metric),
    .upper_wins(upper_wins),
    .finder2_lower_index(lower_index),
    .finder2_upper_index(upper_index)
  );

  // Sample line
  logic [SAMPLE_LINE_STAGES:1][2*SAMPLE_WIDTH-1:0] sample_line;

  vd_sample_line u_sample_line (
    .clk(clk),
    .sample0(sample0),
    .sample1(sample1),
    .sample_line(sample_line)
  );

  // Decision taps
  vd_tap #(
    .DEPTH(SHALLOW_DEPTH)
  ) u_shallow (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .row(row),
    .slot_valid(slot_valid),
    .slot_epoch(slot_epoch),
    .upper_wins(upper_wins[0]),
    .lower_index(lower_index[0]),
    .upper_index(upper_index[0]),
    .sample_line(sample_line),
    .level_current(level_current),
    .level_previous(level_previous),
    .epoch(epoch),
    .target_switch(target_switch),
    .out_valid(shallow_valid),
    .out_bits(shallow_bits),
    .out_error0(shallow_error0),
    .out_error1(shallow_error1)
  );

  vd_tap #(
    .DEPTH(MID_DEPTH)
  ) u_mid (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .row(row),
    .slot_valid(slot_valid),
    .slot_epoch(slot_epoch),
    .upper_wins(upper_wins[1]),
    .lower_index(lower_index[1]),
    .upper_index(upper_index[1]),
    .sample_line(sample_line),
    .level_current(level_current),
    .level_previous(level_previous),
    .epoch(epoch),
    .target_switch(target_switch),
    .out_valid(mid_valid),
    .out_bits(mid_bits),
    .out_error0(mid_error0),
    .out_error1(mid_error1)
  );

  vd_tap #(
    .DEPTH(DEEP_DEPTH)
  ) u_deep (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .row(row),
    .slot_valid(slot_valid),
    .slot_epoch(slot_epoch),
    .upper_wins(upper_wins[2]),
    .lower_index(lower_index[2]),
    .upper_index(upper_index[2]),
    .sample_line(sample_line),
    .level_current(level_current),
    .level_previous(level_previous),
    .epoch(epoch),
    .target_switch(target_switch),
    .out_valid(deep_valid),
    .out_bits(deep_bits),
    .out_error0(deep_error0),
    .out_error1(deep_error1)
  );

  // Scan ports are rewired when the chains are stitched.
  assign scan_out = '0;

endmodule
