# Top database with 3000 extra delay buffers, as a hold repair at the wrong corner would leave it
# usage: [FAULT_DATABASE=ODB] openroad -no_init -exit tests/faults/hold_buffers_added.tcl (from the repository root)

set database build/grenadier/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}
set count 3000

if {[catch {
  read_db $database
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R in $database"
  }

  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold_buffer_$index
  }
  puts "$count [$master getName] added"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
