# Top database with one leaf buffer of the core clock tree placed 100 um away from its registers, across the
# middle of the die
# usage: [FAULT_DATABASE=ODB] [FAULT_BUFFER=NAME] openroad -no_init -exit tests/faults/clock_buffer_moved.tcl
# (from the repository root)

set database build/grenadier/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}
set name clkbuf_4_5__f_core_clk_regs
if {[info exists ::env(FAULT_BUFFER)]} {
  set name $::env(FAULT_BUFFER)
}
set offset 100.0

if {[catch {
  read_db $database
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    error "no $name in $database"
  }

  lassign [$buffer getLocation] x y
  set die [$block getDieArea]
  set step [ord::microns_to_dbu $offset]
  if {$x > ([$die xMin] + [$die xMax]) / 2} {
    set step [expr {-$step}]
  }
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {$x + $step}] $y
  puts "$name moved from x [ord::dbu_to_microns $x] to [ord::dbu_to_microns [lindex [$buffer getLocation] 0]] um"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
