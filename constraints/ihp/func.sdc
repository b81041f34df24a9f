# Indigobird-VD functional mode on IHP SG13G2 (ns, pF)

# Core clock
create_clock -name clk -period 5.952 [get_ports clk]
set_clock_uncertainty -setup 0.180 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.180 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.050 [get_clocks ring_clk]

# Scan off
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
    # scan_en is 0 in functional mode. The flow sets SCAN_ENABLE_FREE to leave it free, so that
    # the shift paths (Q to the next SI) get hold repair at this period too.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Samples
set samples [get_ports {in_valid in_sample0[*] in_sample1[*]}]
set_input_delay {*}$core -max 2.4 $samples
set_input_delay {*}$core -min 0.0 $samples

# Shallow tap
set shallow [get_ports {shallow_valid shallow_bits[*] shallow_error0[*] shallow_error1[*]}]
set_output_delay {*}$core -max 2.7 $shallow
set_output_delay {*}$core -min 0.0 $shallow

# Mid and deep taps
set deep [get_ports {mid_valid mid_bits[*] mid_error0[*] mid_error1[*] deep_valid deep_bits[*] deep_error0[*] deep_error1[*]}]
set_output_delay {*}$core -max 3.0 $deep
set_output_delay {*}$core -min 0.0 $deep

# Target ring
set ring_inputs [get_ports {ring_shift ring_in ring_update}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Scan ports
# Chains 0 to 6 are on clk and chain 7 on ring_clk. scan_out still toggles in this mode because
# it follows the last flop of each chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.4 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
# scan_en is timed against clk only. Its paths to the ring flops then count as crossings and
# are bounded like them; a second budget on ring_clk would run into the crossing bound instead.
set_input_delay {*}$core -max 2.4 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Asynchronous resets
# rst_n and ring_rst_n are sampled only by the first flops of their synchronizers, so the wire
# is bounded to one core period instead of being timed to a clock, and has no hold check.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay 5.952 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Ring to core crossings
# The holding register, the request and the acknowledge cross through the four-phase handshake
# and its two-flop synchronizers. Each crossing is bounded to one core period, so the holding
# register settles well before the core loads it, and has no hold check.
set_max_delay 5.952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5.952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
