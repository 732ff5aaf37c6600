# Abstract LEF and gate netlist of the routed top for chip integration

source $::env(FLOW_DIR)/load.tcl
set_thread_count 4

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set database [step_path $previous_step]
if {![file readable $database]} {
  error "database of step $previous_step not found: $database"
}
read_db $database

set die [[block] getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die area does not start at the origin"
}
set die_rect [format "0 0 %.3f %.3f" [microns [$die xMax]] [microns [$die yMax]]]

proc rect_of {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}

# Signal pins
# Every signal pin keeps the shape and layer that pin placement gave it.
set pins ""
foreach name [lsort -dictionary [lmap bterm [[block] getBTerms] {$bterm getName}]] {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set use [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  append pins "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;\n"
  foreach bpin [$bterm getBPins] {
    append pins "    PORT\n"
    foreach box [$bpin getBoxes] {
      append pins "      LAYER [[$box getTechLayer] getName] ;\n        RECT [rect_of $box] ;\n"
    }
    append pins "    END\n"
  }
  append pins "  END [$bterm getName]\n"
}

# Supply pins
# The M8 and M9 straps of each supply are its pins, so the chip's grid can
# land on either layer. Everything below M8 stays inside the block.
foreach {name use} {VDD POWER VSS GROUND} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "supply net $name not found"
  }
  set shapes {M8 {} M9 {}}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [rect_of $box]
      }
    }
  }
  append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  dict for {layer rects} $shapes {
    if {[llength $rects] == 0} {
      error "supply $name has no strap on $layer"
    }
    append pins "      LAYER $layer ;\n"
    foreach rect [lsort -dictionary -unique $rects] {
      append pins "        RECT $rect ;\n"
    }
  }
  append pins "    END\n  END $name\n"
}

# Obstructions
# M1 to M7 are blocked over the whole die, so no chip wire routes through
# the block and its pins are reached only from outside its edge.
set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append obstructions "    LAYER $layer ;\n      RECT $die_rect ;\n"
}
append obstructions "  END\n"

set design $::env(DESIGN)
set channel [open $views_dir/$design.lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
puts $channel "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [microns [$die xMax]] [microns [$die yMax]]]
puts -nonewline $channel $pins$obstructions
puts $channel "END $design\n\nEND LIBRARY"
close $channel

# Gate netlist
# Fillers, taps and other cells without a signal pin stay out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$design.v
