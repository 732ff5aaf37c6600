# Die, block terminals and their pin shapes of one database, in microns
# usage: DATABASE=x.odb openroad -no_init -exit scripts/pin_table.tcl

if {[catch {
  if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "database not readable"
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "database holds no block"
  }
  puts "PIN_TABLE BLOCK [$block getName]"

  set die [$block getDieArea]
  puts [format "PIN_TABLE DIE %.4f %.4f %.4f %.4f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

  foreach bterm [$block getBTerms] {
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "pin shape of [$bterm getName] has no layer"
        }
        puts [format "PIN_TABLE SHAPE %s %s %s %s %.4f %.4f %.4f %.4f" \
          [$bterm getName] [$bterm getIoType] [$bterm getSigType] [$layer getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr shapes
      }
    }
    if {$shapes == 0} {
      puts "PIN_TABLE UNPLACED [$bterm getName]"
    }
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "PIN_TABLE DONE"
