# Placed stage database with the FFT's 128-word register file left unmirrored, so its pins face the west edge
# usage: [FAULT_DATABASE=ODB] openroad -no_init -exit tests/faults/fft_macro_unmirrored.tcl (from the repository root)

set database build/grenadier_stage/scan_place/scan_place.odb
if {[info exists ::env(FAULT_DATABASE)]} {
  set database $::env(FAULT_DATABASE)
}

if {[catch {
  read_db $database
  set macro ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_fft.* [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    error "no FFT fakeregfile_128x64 in $database"
  }

  set status [$macro getPlacementStatus]
  $macro setPlacementStatus PLACED
  $macro setOrient R0
  $macro setPlacementStatus $status
  puts "[$macro getName] turned to R0"

  # A new file renamed over the old one, so a linked database is left alone
  write_db $database.fault
  file rename -force $database.fault $database
} message]} {
  puts "ERROR $message"
  exit 1
}
