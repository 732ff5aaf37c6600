# Port buffers and slew repair after the scan chains are stitched

source $::env(FLOW_DIR)/load.tcl
set ::env(SDC_SCAN_FREE) 1
open_previous_step

# Scan ports drove nothing when the ports were buffered before placement.
# buffer_ports leaves an input that has its buffer alone, but it would put a
# second buffer on every output, so outputs are buffered here one by one.
buffer_ports -inputs

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ([string match BUF* [[[$driver getInst] getMaster] getName]] &&
                         [llength [$net getITerms]] == 1)} {
    continue
  }
  set name [$bterm getName]
  $bterm disconnect
  set port_net [odb::dbNet_create [block] "port_[regsub -all {[][]} $name _]"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create [block] $buffer_master "port_buffer_[regsub -all {[][]} $name _]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "output ports buffered: $added"
global_connect

estimate_parasitics -placement
repair_design -verbose

save_step
