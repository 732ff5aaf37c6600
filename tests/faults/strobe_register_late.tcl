# Top database with a chain of six buffers ahead of the clock pin of one lane 1 write pointer register, so that
# register, and with it lane 1's strobe tree, arrives late
# usage: [FAULT_DATABASE=ODB] openroad -no_init -exit tests/faults/strobe_register_late.tcl (from the repository root)

set database build/grenadier/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}
set count 6

if {[catch {
  read_db $database
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_L in $database"
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match {u_front_end.u_lane1.u_fifo.write_pointer*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers [$inst getName]
    }
  }
  if {[llength $registers] == 0} {
    error "no lane 1 write pointer register in $database"
  }
  set register [$block findInst [lindex [lsort $registers] 0]]
  set clock_pin [$register findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "[$register getName]/CLK is unconnected"
  }
  set source [$net getName]

  # Buffer chain on the register's clock pin
  lassign [$register getLocation] x y
  $clock_pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master strobe_fault_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block strobe_fault_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $clock_pin connect $net
  puts "[$register getName]/CLK behind $count [$master getName] from $source"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
