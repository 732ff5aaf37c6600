# Netlist and placement-estimated SPEF of a placed database, for the flat scripts before routing
# usage: DATABASE=x.odb SDC=level.sdc OUT=prefix openroad -no_init -exit scripts/placed_views.tcl

if {[catch {
  foreach name {DATABASE SDC OUT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  foreach name {DATABASE SDC} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) not readable"
    }
  }
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  source [file dirname [info script]]/libraries.tcl

  source $platform_dir/liberty_suppressions.tcl
  foreach file [corner_liberty_files $platform_dir SS] {
    read_liberty $file
  }
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  # Clock wires as the flow estimates them
  set_wire_rc -clock -layer M5

  # Physical cells carry no signal pin and stay out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  file mkdir [file dirname $::env(OUT)]
  write_verilog -remove_cells $physical $::env(OUT).v
  estimate_parasitics -placement -spef_file $::env(OUT).spef
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "wrote $::env(OUT).v and $::env(OUT).spef (placement estimate)"
