# Top database with lane 1's capture strobe buffer placed 60 um east of its flops
# usage: [FAULT_DATABASE=ODB] openroad -no_init -exit tests/faults/strobe_buffer_moved.tcl (from the repository root)

set database build/grenadier/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}
set offset 60.0

if {[catch {
  read_db $database
  set buffer [[ord::get_db_block] findInst clkbuf_capture_lane1]
  if {$buffer eq "NULL"} {
    error "no clkbuf_capture_lane1 in $database"
  }

  lassign [$buffer getLocation] x y
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {$x + [ord::microns_to_dbu $offset]}] $y
  puts "clkbuf_capture_lane1 moved from [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$buffer getLocation] 0]] um"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
