# Indigobird-VD scan shift mode on ASAP7, in ps and fF

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable is high while shifting, so every scan flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# scan chain 7
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# samples
set sample_inputs [get_ports {in_valid in_sample0[*] in_sample1[*]}]
set_input_delay {*}$core_outside -max 400 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# decision taps, with the functional budgets: the shallow tap is 450 ps,
# the mid and deep taps 500 ps
set_output_delay {*}$core_outside -max 450 [get_ports shallow_*]
set_output_delay {*}$core_outside -min 0 [get_ports shallow_*]
set tap_outputs [get_ports {mid_* deep_*}]
set_output_delay {*}$core_outside -max 500 $tap_outputs
set_output_delay {*}$core_outside -min 0 $tap_outputs

# target ring
set ring_inputs [get_ports {ring_shift ring_in ring_update}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# The two clocks stay unrelated while shifting, and no chain changes clock.
# Paths that still cross, through the handshake and the ring reset
# synchronizers, are bounded to one functional core period as in functional
# mode: 1000 ps, or 828 ps in the 1.2 GHz grade (VD_CORE_PERIOD_PS).
set core_period 1000
if {[info exists ::env(VD_CORE_PERIOD_PS)]} {
  set core_period $::env(VD_CORE_PERIOD_PS)
}
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The same crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Both resets are asynchronous at the pins and enter their domains through
# synchronizers, so their only bound is the wire to the first stage. This
# replaces their setup check against the clock of their input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The reset pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
