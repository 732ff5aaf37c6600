# Top database with the stage 1 root clock gate's enable tied high, so the stage block is clocked in idle too
# usage: [FAULT_DATABASE=ODB] openroad -no_init -exit tests/faults/stage_gate_open.tcl (from the repository root)

set database build/grenadier/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}

if {[catch {
  read_db $database
  set block [ord::get_db_block]
  set gate [$block findInst u_gate_stage1.u_icg]
  if {$gate eq "NULL"} {
    error "no root clock gate u_gate_stage1.u_icg in $database"
  }
  set tie "NULL"
  foreach inst [$block getInsts] {
    if {[string match TIEHI* [[$inst getMaster] getName]]} {
      set tie [[$inst findITerm H] getNet]
      break
    }
  }
  if {$tie eq "NULL"} {
    error "no tie-high net in $database"
  }

  set enable [$gate findITerm ENA]
  puts "u_gate_stage1.u_icg: ENA moved from [[$enable getNet] getName] to [$tie getName]"
  $enable disconnect
  $enable connect $tie

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
