# Register file clock buffers on the routed database

source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
open_previous_corners
set_propagated_clock [all_clocks]

# Each register file's two clock pins sit on a register leaf, and their load
# slows that leaf's edge past the clock slew limit at its 25 flops. The pins
# move to a buffer of their own, driven from the leaf buffer's input, so that
# the macro stays one buffer below the same branch as its flops.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set new_cells {}
set touched_nets {}
global_route -start_incremental

foreach macro [[block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] == 0} {
    continue
  }
  set leaf_net [[lindex $clock_pins 0] getNet]
  set leaf_driver ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [[$leaf_driver getMaster] isBlock]} {
    continue
  }
  if {![string match clkbuf_leaf_* [$leaf_driver getName]]} {
    puts "[$macro getName] already has its own clock buffer [$leaf_driver getName]"
    continue
  }
  set branch_net [[$leaf_driver findITerm A] getNet]

  set index [llength $new_cells]
  set buffer [odb::dbInst_create [block] $buffer_master clkbuf_regfile_$index]
  set macro_net [odb::dbNet_create [block] clknet_regfile_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $macro_net
  }

  # beside the pins, on the core side of the macro
  set pin_box [[lindex $clock_pins 0] getBBox]
  set macro_box [$macro getBBox]
  set y [$pin_box yMin]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [$buffer_master getWidth] - 2000}]
  } else {
    set x [expr {[$macro_box xMax] + 2000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend touched_nets $leaf_net $branch_net $macro_net
  puts "[$macro getName]: [llength $clock_pins] clock pins from [$leaf_net getName] to [$buffer getName] on [$branch_net getName]"
}
global_connect

# Only the new buffers move while legalizing
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $level_dir/reports/eco_congestion.rpt

set reports $level_dir/reports
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
set violations [detailed_route_num_drvs]
write_report eco_violations.txt "router violations after the register file clock buffers [llength $new_cells] $violations"

save_step
