# Top database with one leaf buffer of the core clock tree placed 100 um away from its registers, across the
# middle of the die. The buffer is the core clock leaf buffer (clkbuf_leaf_*core_clk*) that clocks the most
# registers, the first by name among equals, so that the fault follows the layout: on run r34's layout a fixed
# upper buffer with 11 registers, moved so, left the skew at 76.9 ps and the fault unseen.
# usage: [FAULT_DATABASE=ODB] [FAULT_BUFFER=NAME] openroad -no_init -exit tests/faults/clock_buffer_moved.tcl
# (from the repository root)

set database build/grenadier/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}
set offset 100.0

# Register clock pins on the net that a buffer drives
proc register_loads {inst} {
  set count 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [[[$load getInst] getMaster] getName]]} {
        incr count
      }
    }
  }
  return $count
}

if {[catch {
  read_db $database
  set block [ord::get_db_block]
  if {[info exists ::env(FAULT_BUFFER)]} {
    set name $::env(FAULT_BUFFER)
  } else {
    set name ""
    set most 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
      if {![string match clkbuf_leaf_*core_clk* [$inst getName]]} {
        continue
      }
      set loads [register_loads $inst]
      if {$loads > $most} {
        set most $loads
        set name [$inst getName]
      }
    }
    if {$name eq ""} {
      error "no leaf buffer of the core clock in $database"
    }
    puts "$name clocks $most registers, the most of any core clock leaf buffer"
  }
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
