# posm_tile, capture mode (two core clock pulses after capture_start falls). Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Capture mode: test_mode high lets the pulse controller gate the core clock to two capture pulses.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: scan enable low keeps the group clock muxes on the core clock and the flops on functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# INGRESS
set core_in [at_mean_arrival core_clk]
set_input_delay {*}$core_in -max 650 [get_ports {rx_data[*] rx_valid}]
set_input_delay {*}$core_in -min 0 [get_ports {rx_data[*] rx_valid}]

# EGRESS
set core_out [at_mean_arrival core_clk]
set_output_delay {*}$core_out -max 700 [get_ports {tx_data[*] tx_valid}]
set_output_delay {*}$core_out -min 0 [get_ports {tx_data[*] tx_valid}]

# TIMEBASE AND CAPTURE START
set_input_delay {*}$core_in -max 500 [get_ports {time_count[*] time_snap capture_start}]
set_input_delay {*}$core_in -min 0 [get_ports {time_count[*] time_snap capture_start}]

# SCAN PORTS
# scan_in only reaches scan inputs and scan_out only the chain ends, so in this mode they carry no
# function. They are timed on the core clock with a small budget to keep every path bounded, which
# leaves most of the period to wires that cross the full height of the top.
set_input_delay {*}$core_in -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_in -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_out -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_out -min 0 [get_ports {scan_out[*]}]

# APB
set apb_in [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_in -max 6500 $apb_inputs
set_input_delay {*}$apb_in -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_in -max 6000 $apb_outputs
set_output_delay {*}$apb_in -min 0 $apb_outputs

# RESETS
# Both resets assert asynchronously and are released through a two-flop synchronizer; the bound
# keeps the assertion path short while the release is judged by the synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The APB bridge crosses with a toggle handshake through two-flop synchronizers, and holds address,
# data and read data stable while the toggles settle. The bound is one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# PROCESS MONITOR
# osc_div is a free-running divided ring oscillator output with no clock; it enters a synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_pins u_procmon/osc_div]
set_max_delay 909 -ignore_clock_latency -to [get_pins u_procmon/enable]
