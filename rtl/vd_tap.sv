// Decision tap at one survivor depth. The tap delays position DEPTH of all rows
// by two clocks to meet the best-state finder. The select stage picks the pair
// of the best state in each half with the finder's two indices while the last
// compare runs, then takes one of the two, registering with it which level
// table belongs to the pair's epoch. The rebuild forms the two ideal levels from the pair and its three
// context bits, and the output registers take the saturated errors. The first
// two valid slots after a core reset only load the context.

module vd_tap
  import vd_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                                            clk,
  input  logic                                            core_reset,
  input  logic                                            scan_en,
  input  logic [STATES-1:0][SURVIVOR_STEPS:1][1:0]        row,
  input  logic [SURVIVOR_STEPS:1]                         slot_valid,
  input  logic [SURVIVOR_STEPS:1]                         slot_epoch,
  input  logic                                            upper_wins,
  input  logic [1:0]                                      lower_index,
  input  logic [1:0]                                      upper_index,
  input  logic [SAMPLE_LINE_STAGES:1][2*SAMPLE_WIDTH-1:0] sample_line,
  input  logic [LEVELS-1:0][LEVEL_WIDTH-1:0]              level_current,
  input  logic [LEVELS-1:0][LEVEL_WIDTH-1:0]              level_previous,
  input  logic                                            epoch,
  input  logic                                            target_switch,
  output logic                                            out_valid,
  output logic [1:0]                                      out_bits,
  output logic [ERROR_WIDTH-1:0]                          out_error0,
  output logic [ERROR_WIDTH-1:0]                          out_error1
);

  // Position DEPTH of every row
  logic [STATES-1:0][1:0]    pair;
  logic [2*SAMPLE_WIDTH-1:0] sample_pair;

  for (genvar state = 0; state < STATES; state++) begin : gen_pair
    assign pair[state] = row[state][DEPTH];
  end

  // The pair's samples leave the line just in time for the error stage.
  assign sample_pair = sample_line[DEPTH + 8];

  // Delay to meet the finder
  logic [STATES-1:0][1:0] tap_delay1_pair;
  logic [STATES-1:0][1:0] tap_delay2_pair;
  logic                   tap_delay1_valid;
  logic                   tap_delay2_valid;
  logic                   tap_delay1_epoch;
  logic                   tap_delay2_epoch;

  always_ff @(posedge clk) begin
    tap_delay1_pair <= pair;
    tap_delay2_pair <= tap_delay1_pair;
    tap_delay1_epoch <= slot_epoch[DEPTH];
    tap_delay2_epoch <= tap_delay1_epoch;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tap_delay1_valid <= 1'b0;
      tap_delay2_valid <= 1'b0;
    end else begin
      tap_delay1_valid <= slot_valid[DEPTH];
      tap_delay2_valid <= tap_delay1_valid;
    end
  end

  // Select
  logic [1:0] lower_pair;
  logic [1:0] upper_pair;
  logic       next_epoch;
  logic [1:0] select_bits;
  logic       select_valid;
  logic       select_current;

  assign lower_pair = tap_delay2_pair[{1'b0, lower_index}];
  assign upper_pair = tap_delay2_pair[{1'b1, upper_index}];

  // A switch on the select edge inverts the epoch and shifts the tables before
  // the rebuild reads them, so the pair's epoch is compared with the epoch
  // after that edge. A ring reset on the same edge clears both tables.
  assign next_epoch = epoch ^ target_switch;

  always_ff @(posedge clk) begin
    select_bits <= upper_wins ? upper_pair : lower_pair;
    select_current <= (tap_delay2_epoch == next_epoch);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= tap_delay2_valid;
    end
  end

  // Rebuild
  logic [2:0] rebuild_context;
  logic [1:0] rebuild_count;
  logic       rebuild_valid;
  logic       counted;

  assign counted = (rebuild_count == 2'(SUPPRESSED_SLOTS));

  // The context holds (c1, c2, c3) with c1, the latest decided bit, in bit 2.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rebuild_context <= '0;
      rebuild_count <= '0;
      rebuild_valid <= 1'b0;
    end else begin
      rebuild_valid <= select_valid & counted;
      if (select_valid) begin
        rebuild_context <= {select_bits[1], select_bits[0], rebuild_context[2]};
      end
      if (select_valid & ~counted) begin
        rebuild_count <= rebuild_count + 1'b1;
      end
    end
  end

  logic [LEVELS-1:0][LEVEL_WIDTH-1:0] level_table;
  logic [3:0]                         index0;
  logic [3:0]                         index1;

  assign level_table = select_current ? level_current : level_previous;
  assign index0 = {select_bits[0], rebuild_context};
  assign index1 = {select_bits[1], select_bits[0], rebuild_context[2:1]};

  logic [LEVEL_WIDTH-1:0] rebuild_level0;
  logic [LEVEL_WIDTH-1:0] rebuild_level1;
  logic [1:0]             rebuild_bits;

  always_ff @(posedge clk) begin
    rebuild_level0 <= level_table[index0];
    rebuild_level1 <= level_table[index1];
    rebuild_bits <= select_bits;
  end

  // Errors
  logic signed [LEVEL_WIDTH-1:0] difference0;
  logic signed [LEVEL_WIDTH-1:0] difference1;
  logic [ERROR_WIDTH-1:0]        error0;
  logic [ERROR_WIDTH-1:0]        error1;

  assign difference0 = LEVEL_WIDTH'($signed(sample_pair[SAMPLE_WIDTH-1:0])) - rebuild_level0;
  assign difference1 = LEVEL_WIDTH'($signed(sample_pair[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH])) - rebuild_level1;

  // The difference lies within -160 to 159, so the clamp only checks the top two bits.
  logic overflow0;
  logic overflow1;

  assign overflow0 = difference0[LEVEL_WIDTH-1] ^ difference0[LEVEL_WIDTH-2];
  assign overflow1 = difference1[LEVEL_WIDTH-1] ^ difference1[LEVEL_WIDTH-2];
  assign error0 = overflow0 ? {difference0[LEVEL_WIDTH-1], {(ERROR_WIDTH-1){~difference0[LEVEL_WIDTH-1]}}} : difference0[ERROR_WIDTH-1:0];
  assign error1 = overflow1 ? {difference1[LEVEL_WIDTH-1], {(ERROR_WIDTH-1){~difference1[LEVEL_WIDTH-1]}}} : difference1[ERROR_WIDTH-1:0];

  // Output registers
  logic                   out_valid_register;
  logic [1:0]             out_bits_register;
  logic [ERROR_WIDTH-1:0] out_error0_register;
  logic [ERROR_WIDTH-1:0] out_error1_register;
  logic                   out_enable;
  logic                   out_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid_register <= 1'b0;
    end else begin
      out_valid_register <= rebuild_valid;
    end
  end

  assign out_enable = rebuild_valid | core_reset;

  vd_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_enable),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_reset) begin
      out_bits_register <= '0;
      out_error0_register <= '0;
      out_error1_register <= '0;
    end else begin
      out_bits_register <= rebuild_bits;
      out_error0_register <= error0;
      out_error1_register <= error1;
    end
  end

  assign out_valid = out_valid_register;
  assign out_bits = out_bits_register;
  assign out_error0 = out_error0_register;
  assign out_error1 = out_error1_register;

endmodule
