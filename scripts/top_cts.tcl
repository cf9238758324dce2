# Port budgets follow the built tree, so the constraints are read again with the tree marked as built
# and timing is repaired here rather than inside the clock tree step.

# HOLD REPAIR SETTINGS
# The calling make passes the router's settings for hold repair as a hook (see tools/): the repair
# pads only the ends that miss the hold margin.
source_env_var_if_exists TOP_HOLD_REPAIR_TCL

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# PULSE GATE DELAY
# The tiles' core_clk pins hang on the same tree as the top's pulse gate, whose gated tree then
# reaches the top's registers. With the pulse gate reached as early as the tile pins, the tiles'
# registers lay about 75 ps (FF) after the top's mean arrival, so every rx input and every time
# stage output into a tile needed four to six hold buffers. A chain of buffers ahead of the pulse
# gate moves the top's registers later. The later they are, the more hold buffers the tile-to-top
# paths into the cross-connect stages need, so the chain's length (TOP_GATE_DELAY_STAGES) weighs
# those 768 paths against the 776 rx inputs.
set gate_pin [get_pins u_clock_ctrl.u_pulse_gate.u_icg/CLK]
set gate_box [[[ord::get_db_block] findInst u_clock_ctrl.u_pulse_gate.u_icg] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gate_place [list [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}]]
for {set stage 0} {$stage < $::env(TOP_GATE_DELAY_STAGES)} {incr stage} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $gate_pin -location $gate_place \
    -buffer_name gate_delay -net_name gate_delay
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TILE CLOCK PINS
# The tree reached the tiles' core_clk pins 78 ps apart at FF (tiles 2 and 3 beside the root
# earliest), which sign-off of the top and flat timing count as skew between the tiles. Each pin
# that is early gets buffers ahead of it until it lies within half a buffer of the latest.
set stage_ps 20.0
set arrivals {}
foreach k {0 1 2 3 4 5 6 7} {
  dict set arrivals $k [get_property [get_pins u_tile$k/core_clk] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach k {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_tile$k/core_clk]
  # The channels hold no rows, so the buffers go beside the driver of the pin's net.
  set driver [[[[ord::get_db_block] findInst u_tile$k] findITerm core_clk] getNet]
  set box [[[$driver getFirstOutput] getInst] getBBox]
  set place [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set added 0
  while {[get_property $pin arrival_max_rise] < $latest - $stage_ps / 2 && $added < 8} {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -location $place \
      -buffer_name tile_clock_delay -net_name tile_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "u_tile%d/core_clk: %.1f ps, %d buffers ahead, now %.1f ps" $k [dict get $arrivals $k] $added \
    [get_property $pin arrival_max_rise]]
}

source [file join [file dirname $::env(POST_CTS_TCL)] top_late_sinks.tcl]
# A second pass takes a sink that is still late one more buffer up.
posm_move_late_sinks core_clk 30 25 40 24
posm_move_late_sinks core_clk 30 25 40 24

# RESET RELEASE
# The core reset synchronizer stays where the tree builder put it. It was once clocked two buffers
# earlier, because its synchronous reset tree missed setup by 18 ps at SS, measured with the hold
# buffers that the repair then padded onto every end. With only missed ends repaired, the earlier
# launch cost about 40 ps of hold on every reset path and 365 hold buffers (3,660 against 3,295 at
# the same settings), and without it sign-off's setup slack at SS was 15.2 ps.

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
