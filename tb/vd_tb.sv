// Indigobird-VD top-level testbench: case player and checker
`timescale 1ns/1ps

module vd_tb;

  localparam int TAPS = 3;
  localparam int DEPTH [TAPS] = '{4, 10, vd_pkg::SURVIVOR_STEPS};
  localparam int PIPELINE_CLOCKS = 9;
  localparam int MAX_CORE_CYCLES = 1 << 18;
  localparam int MAX_RING_CYCLES = 1 << 16;
  localparam int REPORT_LIMIT = 20;
  localparam int SUSTAINED_PAIRS = 1500;

  string tap_name [TAPS];

  // design ports
  logic       clk;
  logic       rst_n;
  logic       in_valid;
  logic [5:0] in_sample0;
  logic [5:0] in_sample1;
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
  logic       ring_clk;
  logic       ring_rst_n;
  logic       ring_shift;
  logic       ring_in;
  logic       ring_update;
  logic       ring_out;
  logic       scan_en;
  logic [7:0] scan_in;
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

  // tap outputs in the case-file layout {valid, bits, error1, error0}
  logic [18:0] tap_word [TAPS];
  assign tap_word[0] = {shallow_valid, shallow_bits, shallow_error1, shallow_error0};
  assign tap_word[1] = {mid_valid, mid_bits, mid_error1, mid_error0};
  assign tap_word[2] = {deep_valid, deep_bits, deep_error1, deep_error0};

  // case data
  string       test_name;
  string       cases_dir;
  real         period_ns;
  longint      core_period;
  longint      ring_period;
  int          core_cycles;
  int          ring_cycles;
  logic [31:0] clock_lines [2];
  logic [31:0] core_in_lines [MAX_CORE_CYCLES + 2];
  logic [63:0] core_out_lines [MAX_CORE_CYCLES + 1];
  logic [31:0] ring_in_lines [MAX_RING_CYCLES + 2];
  logic [31:0] ring_out_lines [MAX_RING_CYCLES + 1];

  // run state
  int  setup_errors;
  int  mismatches;
  int  check_failures;
  int  core_compared;
  int  ring_compared;
  bit  core_lines_done;
  bit  ring_lines_done;

  // own checks
  // The accepted pairs sit in plain arrays with a read index for each tap,
  // because Verilator 5.046 mishandles an unpacked array of queues.
  bit          core_known;
  int          pairs_since_reset;
  int          pair_edge [MAX_CORE_CYCLES];
  int          pair_index [MAX_CORE_CYCLES];
  int          pair_count;
  int          next_pair [TAPS];
  logic [18:0] last_word [TAPS];
  int          valid_count [TAPS];
  int          latency_max [TAPS];
  int          sustained_first;
  int          sustained_last;
  int          window_outputs;
  int          window_first_edge;
  int          window_last_edge;
  bit          ring_known;
  logic [23:0] ring_model;

  // stimulus as sampled at each edge
  function automatic bit core_rst_at(int k);
    return core_in_lines[k + 1][13];
  endfunction

  function automatic bit core_valid_at(int k);
    return core_in_lines[k + 1][12];
  endfunction

  function automatic bit core_reset_acts(int m);
    return m >= 2 && !core_rst_at(m - 2);
  endfunction

  function automatic bit core_accepts(int m);
    return m >= 2 && core_rst_at(m - 2) && core_valid_at(m);
  endfunction

  function automatic bit ring_rst_at(int j);
    return ring_in_lines[j + 1][3];
  endfunction

  // reporting
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  function automatic void setup_error(string text);
    setup_errors++;
    $display("SETUP ERROR: %s", text);
  endfunction

  function automatic void report_mismatch(string domain, int cycle, string port, logic [7:0] expected, logic [7:0] got);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH at %0.3f ns, %s cycle %0d: %s expected %0h got %0h", now_ns(), domain, cycle, port, expected, got);
  endfunction

  function automatic void check_failed(string domain, int cycle, string text);
    check_failures++;
    if (check_failures <= REPORT_LIMIT)
      $display("CHECK FAILED at %0.3f ns, %s cycle %0d: %s", now_ns(), domain, cycle, text);
  endfunction

  // case files
  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      setup_error($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic read_case();
    string base;
    string path;

    // Every array starts at all ones, which no valid line can hold, so a
    // short or long file shows up as a sentinel in the wrong place.
    foreach (clock_lines[i]) clock_lines[i] = '1;
    foreach (core_in_lines[i]) core_in_lines[i] = '1;
    foreach (core_out_lines[i]) core_out_lines[i] = '1;
    foreach (ring_in_lines[i]) ring_in_lines[i] = '1;
    foreach (ring_out_lines[i]) ring_out_lines[i] = '1;

    path = {cases_dir, "/clocks.hex"};
    if (!readable(path)) return;
    $readmemh(path, clock_lines);
    if (clock_lines[0] === '1 || clock_lines[1] === '1 || clock_lines[0] == 0 || clock_lines[1] == 0) begin
      setup_error($sformatf("%s must hold two nonzero periods in ps", path));
      return;
    end
    core_period = longint'(clock_lines[0]);
    ring_period = longint'(clock_lines[1]);

    base = {cases_dir, "/", test_name};
    path = {base, ".core_in.hex"};
    if (!readable(path)) return;
    $readmemh(path, core_in_lines);
    if (core_in_lines[0] == 0 || core_in_lines[0] > MAX_CORE_CYCLES) begin
      setup_error($sformatf("%s gives %0d core cycles, the bench takes 1 to %0d", path, core_in_lines[0], MAX_CORE_CYCLES));
      return;
    end
    core_cycles = int'(core_in_lines[0]);
    for (int k = 1; k <= core_cycles; k++)
      if (core_in_lines[k] > 32'h3fff) begin
        setup_error($sformatf("%s line %0d is missing or out of range", path, k));
        return;
      end
    if (core_in_lines[core_cycles + 1] !== '1) setup_error($sformatf("%s has more than %0d cycles", path, core_cycles));

    path = {base, ".core_out.hex"};
    if (!readable(path)) return;
    $readmemh(path, core_out_lines);
    for (int k = 0; k < core_cycles; k++)
      if (core_out_lines[k][63:60] != 0 || core_out_lines[k][58:57] != 0) begin
        setup_error($sformatf("%s line %0d is missing or out of range", path, k));
        return;
      end
    if (core_out_lines[core_cycles] !== '1) setup_error($sformatf("%s has more than %0d lines", path, core_cycles));

    path = {base, ".ring_in.hex"};
    if (!readable(path)) return;
    $readmemh(path, ring_in_lines);
    if (ring_in_lines[0] == 0 || ring_in_lines[0] > MAX_RING_CYCLES) begin
      setup_error($sformatf("%s gives %0d ring cycles, the bench takes 1 to %0d", path, ring_in_lines[0], MAX_RING_CYCLES));
      return;
    end
    ring_cycles = int'(ring_in_lines[0]);
    for (int j = 1; j <= ring_cycles; j++)
      if (ring_in_lines[j] > 32'hf) begin
        setup_error($sformatf("%s line %0d is missing or out of range", path, j));
        return;
      end
    if (ring_in_lines[ring_cycles + 1] !== '1) setup_error($sformatf("%s has more than %0d cycles", path, ring_cycles));

    path = {base, ".ring_out.hex"};
    if (!readable(path)) return;
    $readmemh(path, ring_out_lines);
    for (int j = 0; j < ring_cycles; j++)
      if (ring_out_lines[j] > 32'hf || ring_out_lines[j][2:1] != 0) begin
        setup_error($sformatf("%s line %0d is missing or out of range", path, j));
        return;
      end
    if (ring_out_lines[ring_cycles] !== '1) setup_error($sformatf("%s has more than %0d lines", path, ring_cycles));

    if (longint'(ring_cycles) * ring_period < longint'(core_cycles) * core_period)
      setup_error("the ring lines end before the core lines");
  endtask

  // longest run of accepted pairs, the sustained window of the workload
  function automatic void find_sustained_window();
    int first;
    first = -1;
    sustained_first = -1;
    sustained_last = -2;
    for (int m = 0; m <= core_cycles; m++) begin
      if (m < core_cycles && core_accepts(m)) begin
        if (first < 0) first = m;
      end else if (first >= 0) begin
        if (m - first > sustained_last - sustained_first + 1) begin
          sustained_first = first;
          sustained_last = m - 1;
        end
        first = -1;
      end
    end
  endfunction

  // clocking
  // $realtime goes through a real variable first, because Verilator truncates
  // it to whole nanoseconds when it is scaled inside one expression.
  task automatic wait_until(longint when_ps);
    real now;
    longint now_ps;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    /* verilator lint_off ZERODLY */
    if (when_ps > now_ps) #((when_ps - now_ps) * 1ps);
    /* verilator lint_on ZERODLY */
  endtask

  function automatic void apply_core(int k);
    logic [31:0] line;
    line = core_in_lines[k + 1];
    rst_n = line[13];
    in_valid = line[12];
    in_sample1 = line[11:6];
    in_sample0 = line[5:0];
  endfunction

  function automatic void apply_ring(int j);
    logic [31:0] line;
    line = ring_in_lines[j + 1];
    ring_rst_n = line[3];
    ring_update = line[2];
    ring_in = line[1];
    ring_shift = line[0];
  endfunction

  // The clock keeps running, with the last line held, until the other
  // domain has finished its own lines.
  task automatic run_core();
    for (int k = 0; !(core_lines_done && ring_lines_done); k++) begin
      wait_until(k * core_period);
      clk = 1'b0;
      if (k < core_cycles) apply_core(k);

      wait_until(k * core_period + core_period / 2);
      clk = 1'b1;

      wait_until(k * core_period + 3 * core_period / 4);
      if (k < core_cycles) begin
        compare_core(k);
        judge_core_edge(k);
      end
      if (k == core_cycles - 1) core_lines_done = 1;
    end
  endtask

  task automatic run_ring();
    longint offset;
    offset = core_period / 4;
    for (int j = 0; !(core_lines_done && ring_lines_done); j++) begin
      wait_until(j * ring_period + offset);
      ring_clk = 1'b0;
      if (j < ring_cycles) apply_ring(j);

      wait_until(j * ring_period + ring_period / 2 + offset);
      ring_clk = 1'b1;

      wait_until(j * ring_period + 3 * ring_period / 4 + offset);
      if (j < ring_cycles) begin
        compare_ring(j);
        judge_ring_edge(j);
      end
      if (j == ring_cycles - 1) ring_lines_done = 1;
    end
  endtask

  // expected files
  function automatic void compare_core(int k);
    logic [63:0] line;
    logic [18:0] expected;
    logic [18:0] got;
    line = core_out_lines[k];
    if (!line[59]) return;
    core_compared++;
    for (int t = 0; t < TAPS; t++) begin
      expected = line[19 * t +: 19];
      got = tap_word[t];
      if (got[18] !== expected[18]) report_mismatch("core", k, {tap_name[t], "_valid"}, 8'(expected[18]), 8'(got[18]));
      if (got[17:16] !== expected[17:16]) report_mismatch("core", k, {tap_name[t], "_bits"}, 8'(expected[17:16]), 8'(got[17:16]));
      if (got[15:8] !== expected[15:8]) report_mismatch("core", k, {tap_name[t], "_error1"}, expected[15:8], got[15:8]);
      if (got[7:0] !== expected[7:0]) report_mismatch("core", k, {tap_name[t], "_error0"}, expected[7:0], got[7:0]);
    end
  endfunction

  function automatic void compare_ring(int j);
    logic [31:0] line;
    line = ring_out_lines[j];
    if (!line[3]) return;
    ring_compared++;
    if (ring_out !== line[0]) report_mismatch("ring", j, "ring_out", 8'(line[0]), 8'(ring_out));
  endfunction

  // own checks, core side
  function automatic void judge_core_edge(int m);
    bit resetting;
    resetting = core_reset_acts(m);

    // Nothing is judged before the first edge at which the core reset acts,
    // because gate-level runs start from arbitrary register states.
    if (!core_known) begin
      if (!resetting) return;
      core_known = 1;
    end

    if (resetting) begin
      pairs_since_reset = 0;
      for (int t = 0; t < TAPS; t++) begin
        next_pair[t] = pair_count;
        if (tap_word[t] !== '0)
          check_failed("core", m, $sformatf("%s outputs are %h while the core reset acts, expected zero", tap_name[t], tap_word[t]));
        last_word[t] = tap_word[t];
      end
      return;
    end

    for (int t = 0; t < TAPS; t++) judge_tap(t, m);

    if (core_valid_at(m)) begin
      pairs_since_reset++;
      pair_edge[pair_count] = m;
      pair_index[pair_count] = pairs_since_reset;
      pair_count++;
    end
  endfunction

  // Pairs leave a tap in the order they were accepted, so the oldest pair
  // outstanding is the one that a valid output belongs to.
  function automatic void judge_tap(int t, int m);
    int latency;
    int measured;
    int pair;
    logic [18:0] word;
    latency = DEPTH[t] + PIPELINE_CLOCKS;
    word = tap_word[t];

    while (next_pair[t] < pair_count && pair_index[next_pair[t]] <= 2 && pair_edge[next_pair[t]] + latency < m)
      next_pair[t]++;
    pair = next_pair[t];

    if (word[18] === 1'b1) begin
      valid_count[t]++;
      if (pair < pair_count && pair_index[pair] <= 2 && pair_edge[pair] + latency == m)
        check_failed("core", m, $sformatf("%s_valid is high for pair %0d after the core reset (accepted at edge %0d), the first output must be pair 3",
                                           tap_name[t], pair_index[pair], pair_edge[pair]));
      while (pair < pair_count && pair_index[pair] <= 2) pair++;

      if (pair == pair_count) begin
        check_failed("core", m, $sformatf("%s_valid is high with no accepted pair outstanding", tap_name[t]));
      end else begin
        next_pair[t] = pair + 1;
        measured = m - pair_edge[pair];
        if (measured > latency_max[t]) latency_max[t] = measured;
        if (measured != latency)
          check_failed("core", m, $sformatf("%s latency is %0d clocks for the pair accepted at edge %0d, expected %0d",
                                             tap_name[t], measured, pair_edge[pair], latency));
        if (t == TAPS - 1 && pair_edge[pair] >= sustained_first && pair_edge[pair] <= sustained_last) begin
          if (window_outputs == 0) window_first_edge = m;
          window_last_edge = m;
          window_outputs++;
        end
      end
    end else begin
      if (word[18] !== 1'b0) check_failed("core", m, $sformatf("%s_valid is unknown", tap_name[t]));
      if (pair < pair_count && pair_edge[pair] + latency == m) begin
        if (pair_index[pair] <= 2)
          next_pair[t]++;
        else
          check_failed("core", m, $sformatf("no %s output for the pair accepted at edge %0d", tap_name[t], pair_edge[pair]));
      end
      if (word[17:0] !== last_word[t][17:0])
        check_failed("core", m, $sformatf("%s outputs changed from %h to %h with valid low", tap_name[t], last_word[t][17:0], word[17:0]));
    end

    last_word[t] = word;
  endfunction

  // own checks, ring side
  function automatic void judge_ring_edge(int j);
    logic [31:0] line;
    bit resetting;
    line = ring_in_lines[j + 1];
    resetting = j >= 2 && !ring_rst_at(j - 2);

    if (!ring_known) begin
      if (!resetting) return;
      ring_known = 1;
    end

    if (resetting) ring_model = '0;
    else if (line[0]) ring_model = {line[1], ring_model[23:1]};

    if (ring_out !== ring_model[0])
      check_failed("ring", j, $sformatf("ring_out is %b, the ring register model gives %b", ring_out, ring_model[0]));
  endfunction

  task automatic watchdog(longint limit_ps);
    wait_until(limit_ps);
    $display("%0d mismatches and %0d own check failures so far", mismatches, check_failures);
    $display("BENCH FAIL: watchdog expired at %0.3f ns, core lines done %0d, ring lines done %0d",
             now_ns(), core_lines_done, ring_lines_done);
    $finish;
  endtask

  // The verdict runs in a process of its own. Verilator 5.046 carries the
  // constants that a process assigns across its own wait, so a verdict after a
  // wait in the initial block would read every counter as zero.
  task automatic finish_when_done();
    wait (core_lines_done && ring_lines_done);
    finish_run();
  endtask

  // verdict
  task automatic finish_run();
    int accepted_unseen;
    real bits_per_clock;

    if (setup_errors == 0) begin
      $display("core cycles %0d (%0d compared), ring cycles %0d (%0d compared), pairs accepted %0d",
               core_cycles, core_compared, ring_cycles, ring_compared, pair_count);
      for (int t = 0; t < TAPS; t++) begin
        accepted_unseen = 0;
        for (int i = next_pair[t]; i < pair_count; i++) if (pair_index[i] > 2) accepted_unseen++;
        $display("%s tap: %0d outputs, latency %0d clocks at most, %0d pairs still inside at the end",
                 tap_name[t], valid_count[t], latency_max[t], accepted_unseen);
        if (valid_count[t] > pair_count)
          check_failed("core", core_cycles - 1, $sformatf("%s_valid was high in %0d clocks for %0d accepted pairs",
                                                           tap_name[t], valid_count[t], pair_count));
      end
      if (!core_known) setup_error("the core reset never acted, so no own check ran");
      if (!ring_known) setup_error("the ring reset never acted, so no ring check ran");
      if (core_compared == 0) setup_error("no core cycle has its check bit set");
      if (ring_compared == 0) setup_error("no ring cycle has its check bit set");
    end

    if (test_name == "workload" && setup_errors == 0) begin
      for (int t = 0; t < TAPS; t++)
        if (valid_count[t] == 0) setup_error($sformatf("no %s output, so its latency is not measured", tap_name[t]));
      if (window_outputs < SUSTAINED_PAIRS) begin
        setup_error($sformatf("the sustained window gave %0d deep outputs, at least %0d are needed", window_outputs, SUSTAINED_PAIRS));
      end else begin
        bits_per_clock = 2.0 * window_outputs / (window_last_edge - window_first_edge + 1);
        $display("sustained window: pairs accepted at edges %0d to %0d, deep outputs at edges %0d to %0d",
                 sustained_first, sustained_last, window_first_edge, window_last_edge);
        $display("FIGURE bits_per_clock %0.4f", bits_per_clock);
      end
      $display("FIGURE latency_shallow %0d", latency_max[0]);
      $display("FIGURE latency_mid %0d", latency_max[1]);
      $display("FIGURE latency_deep %0d", latency_max[2]);
      $display("FIGURE survivor_steps %0d", vd_pkg::SURVIVOR_STEPS);
    end

    if (setup_errors + mismatches + check_failures > 0)
      $display("BENCH FAIL: %0d mismatches, %0d own check failures, %0d setup errors", mismatches, check_failures, setup_errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    longint limit_ps;

    tap_name[0] = "shallow";
    tap_name[1] = "mid";
    tap_name[2] = "deep";

    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sample0 = '0;
    in_sample1 = '0;
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    setup_errors = 0;
    mismatches = 0;
    check_failures = 0;
    core_compared = 0;
    ring_compared = 0;
    core_lines_done = 0;
    ring_lines_done = 0;
    core_known = 0;
    pairs_since_reset = 0;
    pair_count = 0;
    window_outputs = 0;
    window_first_edge = 0;
    window_last_edge = 0;
    ring_known = 0;
    ring_model = '0;
    core_period = 0;
    ring_period = 0;
    core_cycles = 0;
    ring_cycles = 0;
    period_ns = 0.0;
    for (int t = 0; t < TAPS; t++) begin
      next_pair[t] = 0;
      last_word[t] = '0;
      valid_count[t] = 0;
      latency_max[t] = 0;
    end

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) setup_error("no +test=NAME");
    if (!$value$plusargs("cases=%s", cases_dir)) setup_error("no +cases=DIR");
    if (!$value$plusargs("period_ns=%f", period_ns)) setup_error("no +period_ns=P");
    if (setup_errors == 0) read_case();
    if (setup_errors == 0) begin
      if (period_ns * 1000.0 - real'(core_period) > 1.0 || real'(core_period) - period_ns * 1000.0 > 1.0)
        setup_error($sformatf("+period_ns=%0.4f does not match the case period of %0d ps", period_ns, core_period));
    end
    if (setup_errors == 0) begin
      $display("case %s/%s: %0d core cycles of %0d ps, %0d ring cycles of %0d ps, SURVIVOR_STEPS %0d",
               cases_dir, test_name, core_cycles, core_period, ring_cycles, ring_period, vd_pkg::SURVIVOR_STEPS);
      find_sustained_window();
      apply_core(0);
      apply_ring(0);

      // watchdog
      limit_ps = longint'(core_cycles) * core_period;
      if (longint'(ring_cycles) * ring_period > limit_ps) limit_ps = longint'(ring_cycles) * ring_period;
      limit_ps += 8 * ring_period;

      fork
        run_core();
        run_ring();
        watchdog(limit_ps);
        finish_when_done();
      join_none
    end else begin
      finish_run();
    end
  end

endmodule
