# posm_top, scan shift mode with four staggered shift clocks. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name shift_clk0 -period 5000 -waveform {0 2500} [get_ports {shift_clk[0]}]
create_clock -name shift_clk1 -period 5000 -waveform {1250 3750} [get_ports {shift_clk[1]}]
create_clock -name shift_clk2 -period 5000 -waveform {2500 5000} [get_ports {shift_clk[2]}]
create_clock -name shift_clk3 -period 5000 -waveform {3750 6250} [get_ports {shift_clk[3]}]
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Shift mode: test_mode high, together with scan enable, puts the stagger groups on their shift clocks.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan enable high, so every scan flop takes the chain's data and the muxes pass the shift clocks.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN CHAINS
# Chains start in group 0 and end in group 3, so scan_in is timed on shift_clk0 and scan_out on
# shift_clk3.
set shift_in [at_mean_arrival shift_clk0]
set_input_delay {*}$shift_in -max 1500 [get_ports {scan_in[*]}]
set_input_delay {*}$shift_in -min 0 [get_ports {scan_in[*]}]
set shift_out [at_mean_arrival shift_clk3]
set_output_delay {*}$shift_out -max 1500 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_out -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS DURING SHIFT
# With scan enable high every scan flop takes its scan input, so the functional inputs reach only
# deselected data inputs, and the tester compares no functional output while it shifts. The shift
# simulation toggles these inputs on every shift cycle and checks each chain bit for bit against
# the scan map (verification plan, section "Shift simulation"). The APB bus runs the full height of
# the top, so these ports are bounded by one shift period rather than timed to the next stagger
# group, and keep their hold checks.
set data_inputs [get_ports {rx*_data[*] rx*_valid apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$shift_in -max 1000 $data_inputs
set_input_delay {*}$shift_in -min 0 $data_inputs
set data_outputs [get_ports {tx*_data[*] tx*_valid apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$shift_out -max 1000 $data_outputs
set_output_delay {*}$shift_out -min 0 $data_outputs
# Scan enable is high, so the functional inputs reach no selected flop input (shift simulation).
set_max_delay 5000 -ignore_clock_latency -from $data_inputs
# The tester compares no functional output while it shifts.
set_max_delay 5000 -ignore_clock_latency -to $data_outputs

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers in the top and
# in every tile. The assertion crosses the full height of the top to the north tiles, so it is
# bounded by two core periods. The release is judged at the synchronizers.
set_max_delay 1818 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The reset synchronizers and the capture pulse controller stay on core_clk and apb_clk while the
# scanned flops shift, and their outputs are static during shift. The tile views are written with
# test_mode free, so they also carry arcs between the tiles' scan and data pins and core_clk or
# apb_clk, which in this mode lead to flops on the shift clocks only (the tile's own shift-mode
# timing finds no path from a shift clock into core_clk or apb_clk). Every crossing is bounded by
# one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks {core_clk apb_clk}] -to [get_clocks {shift_clk*}]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks {shift_clk*}] -to [get_clocks {core_clk apb_clk}]
set_false_path -hold -from [get_clocks {core_clk apb_clk}] -to [get_clocks {shift_clk*}]
set_false_path -hold -from [get_clocks {shift_clk*}] -to [get_clocks {core_clk apb_clk}]
# The bridge's link resets cross between core_clk and apb_clk through their own reset
# synchronizers, which stay on those clocks in this mode too; the bound is one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
