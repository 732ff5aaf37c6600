# Masters, counts and core of one database
# usage: DATABASE=x.odb openroad -no_init -exit scripts/cell_inventory.tcl

if {[catch {
  if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "database not readable"
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  puts "BLOCK [$block getName]"
  set core [$block getCoreArea]
  puts [format "CORE %.4f %.4f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

  set used {}
  foreach inst [$block getInsts] {
    dict incr used [$inst getMaster]
  }
  dict for {master count} $used {
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    puts [format "MASTER %s %s %d %.6f" [$master getName] [$master getType] $count $area]
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "INVENTORY DONE"
