# Die, block terminals with their pin shapes, and the supply straps on the given layers of one database, in microns
# usage: DATABASE=x.odb SUPPLY_LAYERS="M8 M9" openroad -no_init -exit scripts/pin_table.tcl

if {[catch {
  if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "database not readable"
  }
  if {![info exists ::env(SUPPLY_LAYERS)] || [llength $::env(SUPPLY_LAYERS)] == 0} {
    error "no supply pin layers given"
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

  # Supply straps on the layers that the abstract LEF gives as pins
  set supply_pin_layers $::env(SUPPLY_LAYERS)
  foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_pin_layers} {
          continue
        }
        puts [format "PIN_TABLE STRAP %s %s %s %.4f %.4f %.4f %.4f" [$net getName] $kind $layer \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "PIN_TABLE DONE"
