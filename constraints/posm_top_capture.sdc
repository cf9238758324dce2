# posm_top, capture mode (two core clock pulses after scan_en falls). Times in ps, loads in fF.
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

# SHIFT CLOCKS
# The tester holds the shift clocks low outside shift mode, and the group clock muxes of the top
# and the tiles pass the core clock while scan enable is low.
set_case_analysis 0 [get_ports {shift_clk[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# INGRESS
set core_in [at_mean_arrival core_clk]
set ingress [get_ports {rx*_data[*] rx*_valid}]
set_input_delay {*}$core_in -max 455 $ingress
set_input_delay {*}$core_in -min 0 $ingress

# EGRESS
set core_out [at_mean_arrival core_clk]
set egress [get_ports {tx*_data[*] tx*_valid}]
set_output_delay {*}$core_out -max 410 $egress
set_output_delay {*}$core_out -min 0 $egress

# SCAN PORTS
# scan_in only reaches the scan inputs of scan flops, which scan enable low deselects, and scan_out
# only leaves the chain ends, so in this mode they carry no function. The equivalence proofs of the
# tile and of the top hold scan_en at 0 and leave scan_out out, and find every other output and
# register independent of scan_in (verification plan, section "Equivalence"). The wires cross the
# full height of the top, so they are bounded by one shift period rather than timed to the core
# clock, and keep their hold checks.
set_input_delay {*}$core_in -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core_in -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_out -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core_out -min 0 [get_ports {scan_out[*]}]
# Scan enable is low, so scan_in carries no function (equivalence proofs above).
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Scan enable is low, so scan_out carries no function (equivalence proofs above).
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# APB
set apb_in [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_in -max 4000 $apb_inputs
set_input_delay {*}$apb_in -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_in -max 4000 $apb_outputs
set_output_delay {*}$apb_in -min 0 $apb_outputs

# RESETS
# Both resets assert asynchronously and are released through two-flop synchronizers in the top and
# in every tile. The assertion crosses the full height of the top to the north tiles, so it is
# bounded by two core periods. The release is judged at the synchronizers.
set_max_delay 1818 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The APB bridges cross with a toggle handshake through two-flop synchronizers and hold address,
# data and read data stable while the toggles settle. scan_en enters the capture synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
