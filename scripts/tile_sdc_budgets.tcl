# TILE PORT BUDGETS FROM THE TILE CONSTRAINTS
# Sourced by the tile-budgets check and by the top's ECO. The tile constraints are evaluated in an
# interpreter of their own that only records the port delays, so that the budgets are read from the
# file and never restated. Every command that sets no port delay is ignored there.
# posm_read_tile_budgets sets ::tile_delays (direction, clock, delay, port patterns; the -max
# delays only) and ::tile_uncertainty (the setup uncertainty), and stops on a line it can't read.
proc posm_read_tile_budgets {sdc_path} {
  set reader [interp create]
  $reader eval {
    set delays {}
    set uncertainty ""
    proc unknown {args} {}
    proc all_clocks {} {}
    proc set_clock_uncertainty {args} {
      if {[lindex $args 0] eq "-setup"} {
        set ::uncertainty [lindex $args 1]
      }
    }
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    proc get_ports {args} { lindex $args end }
    proc get_clocks {args} { lindex $args end }
    proc set_input_delay {args} { record input $args }
    proc set_output_delay {args} { record output $args }
    proc record {direction words} {
      set clock ""
      set sides {min max}
      set values {}
      for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
          -clock { set clock [lindex $words [incr i]] }
          -reference_pin { incr i }
          -max { set sides max }
          -min { set sides min }
          -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {}
          default { lappend values $word }
        }
      }
      if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
        error "can't read the port delay '$words'"
      }
      if {"max" in $sides} {
        lappend ::delays [list $direction $clock {*}$values]
      }
    }
  }
  set sdc [open $sdc_path]
  set text [read $sdc]
  close $sdc
  if {[catch {$reader eval $text} message]} {
    interp delete $reader
    error "tile constraints $sdc_path: $message"
  }
  set ::tile_delays [$reader eval { set delays }]
  set ::tile_uncertainty [$reader eval { set uncertainty }]
  interp delete $reader
  if {![string is double -strict $::tile_uncertainty]} {
    error "tile constraints $sdc_path: no setup uncertainty"
  }
}

# The last delay that names a port wins, as in the timer. Brackets in a port name are literal.
proc matches {patterns port} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return 1
    }
  }
  return 0
}

proc budget_of {direction clock port} {
  set budget ""
  foreach entry $::tile_delays {
    lassign $entry side name value patterns
    if {$side ne $direction || $name ne $clock} {
      continue
    }
    if {[matches $patterns $port]} {
      set budget $value
    }
  }
  return $budget
}
