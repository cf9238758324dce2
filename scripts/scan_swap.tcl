source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set groups [scan_groups $block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 912 "Port scan_en drives nothing."
}

# SWAP TO SCAN FLOPS
# SDFH has other pins than DFFHQN, so each flop is built anew under its own name. Until the chains
# are stitched after global placement, SI reads the flop's own QN, which keeps every net local.
set swapped 0
set skipped [dict create]
dict for {name group} $groups {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin == ""} {
    dict incr skipped $master_name
    continue
  }
  set scan_master [$db findMaster $twin]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL" && $pin == "QN"} {
      set net [odb::dbNet_create $block "${name}__qn"]
    }
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 913 "Swapped $swapped flops to scan flops."
dict for {master_name count} $skipped {
  utl::warn FLW 914 "$count registers of $master_name in shift groups have no scan twin."
}
