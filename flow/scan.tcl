# Plain flops replaced by their scan twins

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set scan_enable [[block] findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] scan_en]
  $scan_enable connect $enable_net
}

# The masters differ in their pins, so each flop is rebuilt under its own
# name with its connections. Scan data inputs stay open until stitching.
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set twin [scan_master_name [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[is_reset_synchronizer $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

write_report scan.txt "scan_flops_swapped $swapped\nplain_flops_kept [llength $kept] $kept"

save_step
