# Stage database with one scan flop's SE pin tied low, so that flop captures its functional input during shift
# usage: [FAULT_DATABASE=ODB] openroad -no_init -exit tests/faults/scan_enable_tied_low.tcl (from the repository root)

set database build/grenadier_stage/final/final.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}

if {[catch {
  read_db $database
  set block [ord::get_db_block]

  # The band register holds its value outside in_start, so with SE low it keeps its unknown start value
  set flop ""
  set tie ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$flop eq "" && [string match SDF* $master] && [string match {block_band_hi\[0\]*} [string map {\\ ""} [$inst getName]]]} {
      set flop $inst
    }
    if {$tie eq "" && [string match TIELO* $master]} {
      set tie [[$inst findITerm L] getNet]
    }
  }
  if {$flop eq "" || $tie eq "" || $tie eq "NULL"} {
    error "no scan flop of block_band_hi\[0\] or no tie-low net in $database"
  }

  set enable [$flop findITerm SE]
  puts "[$flop getName]: SE moved from [[$enable getNet] getName] to [$tie getName]"
  $enable disconnect
  $enable connect $tie

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
