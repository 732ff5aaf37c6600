# Top floorplan with the stage block moved 2.16 um (eight rows) south, into its south channel
# usage: [FAULT_DATABASE=ODB] [FAULT_INSTANCE=NAME] openroad -no_init -exit tests/faults/stage_block_shifted.tcl
# (from the repository root)

set database build/grenadier/pins/pins.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}
set offset 2.16
set name u_stage1
if {[info exists ::env(FAULT_INSTANCE)]} {
  set name $::env(FAULT_INSTANCE)
}

if {[catch {
  read_db $database
  set stage [[ord::get_db_block] findInst $name]
  if {$stage eq "NULL"} {
    error "no $name in $database"
  }

  lassign [$stage getLocation] x y
  set status [$stage getPlacementStatus]
  $stage setPlacementStatus PLACED
  $stage setLocation $x [expr {$y - [ord::microns_to_dbu $offset]}]
  $stage setPlacementStatus $status
  puts "$name moved from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns [lindex [$stage getLocation] 1]] um"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
