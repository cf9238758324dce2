# Extraction of a routed DEF in OpenROAD, for the top's ECO. The ECO writes its database as DEF,
# runs this script in OpenROAD (TOP_EXTRACT_EXE) and reads the SPEF back, because the router's own
# extraction reads other capacitances than OpenROAD's with the same rules: on the routed top of
# 60599e1 the totals of nets over 2 fF differed by -33 to +42% (median -5%), a group root's clock net by 15%,
# and the ECO read hold slack 11 ps better than sign-off on a path that sign-off found 0.15 ps short.
# OpenROAD's extraction of the same DEF and LEFs gave sign-off's capacitances on every net.
#
# EXTRACT_LEFS   technology LEF first, then the cell and block LEFs
# EXTRACT_DEF    the routed design
# EXTRACT_RULES  the extraction rules of the platform
# EXTRACT_SPEF   the SPEF to write
# EXTRACT_CUTS   each via layer and its resistance in ohms, as the calling session has them from
#                the platform's layer settings: the technology LEF gives the vias none, and the
#                extraction takes a via's resistance from its layer. Without them a group root's
#                clock path read 6 ps faster at FF than sign-off read it.
foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF EXTRACT_CUTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract_def: $name is not set"
  }
}
foreach file [concat $::env(EXTRACT_LEFS) [list $::env(EXTRACT_DEF) $::env(EXTRACT_RULES)]] {
  if {![file isfile $file]} {
    error "extract_def: $file is missing"
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {name ohms} $::env(EXTRACT_CUTS) {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "extract_def: $name is not a via layer"
  }
  $layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_def: [llength [[ord::get_db_block] getNets]] nets written to $::env(EXTRACT_SPEF)"
