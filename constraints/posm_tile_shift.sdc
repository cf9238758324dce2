# posm_tile, scan shift mode with four staggered shift clocks. Times in ps, loads in fF.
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
set_load 2 [all_outputs]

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
# Group 1 captures 1250 ps after shift_clk0, so inputs get 500 ps of it and the paths into the
# APB bridge the rest.
set data_inputs [get_ports {rx_data[*] rx_valid time_count[*] time_snap apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$shift_in -max 500 $data_inputs
set_input_delay {*}$shift_in -min 0 $data_inputs
set data_outputs [get_ports {tx_data[*] tx_valid apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$shift_out -max 1000 $data_outputs
set_output_delay {*}$shift_out -min 0 $data_outputs

# CAPTURE START
# The top registers capture_start on core_clk in every mode, and the pulse controller that reads it
# runs on the ungated core clock.
set core_in [at_mean_arrival core_clk]
set_input_delay {*}$core_in -max 500 [get_ports capture_start]
set_input_delay {*}$core_in -min 0 [get_ports capture_start]

# RESETS
# Both resets assert asynchronously and are released through a two-flop synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The reset synchronizers and the capture pulse controller stay on core_clk and apb_clk while the
# scanned flops shift; their outputs are static during shift, and the bound is one core period.
# Nothing that the shift clocks launch reaches them, so only this direction has paths.
set_max_delay 909 -ignore_clock_latency -from [get_clocks {core_clk apb_clk}] -to [get_clocks {shift_clk*}]
set_false_path -hold -from [get_clocks {core_clk apb_clk}] -to [get_clocks {shift_clk*}]
# The bridge's link resets cross between core_clk and apb_clk through their own reset
# synchronizers, which stay on those clocks in this mode too; the bound is one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# PROCESS MONITOR
# osc_div is a free-running divided ring oscillator output with no clock; it enters a synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_pins u_procmon/osc_div]
set_max_delay 909 -ignore_clock_latency -to [get_pins u_procmon/enable]
