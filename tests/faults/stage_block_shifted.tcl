# Top floorplan with the stage block moved 2.16 um (eight rows) south, into its south channel
# usage: openroad -no_init -exit tests/faults/stage_block_shifted.tcl (from the repository root)

set database build/grenadier/pins/pins.odb
set offset 2.16

if {[catch {
  read_db $database
  set stage [[ord::get_db_block] findInst u_stage1]
  if {$stage eq "NULL"} {
    error "no u_stage1 in $database"
  }

  lassign [$stage getLocation] x y
  set status [$stage getPlacementStatus]
  $stage setPlacementStatus PLACED
  $stage setLocation $x [expr {$y - [ord::microns_to_dbu $offset]}]
  $stage setPlacementStatus $status
  puts "u_stage1 moved from y [ord::dbu_to_microns $y] to [ord::dbu_to_microns [lindex [$stage getLocation] 1]] um"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
