# One corner of the flat design in sta: the top's netlist, its blocks' netlists and each level's parasitics
# Read from the environment: CORNER (SS, TT or FF), DESIGN, NETLISTS, SPEF (pairs of instance path and file,
# the path "." for the top), optional SDC and SIGNOFF_MODE.

source [file dirname [info script]]/libraries.tcl

proc load_flat_design {} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  foreach file [corner_liberty_files $platform_dir $::env(CORNER)] {
    read_liberty $file
  }
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(DESIGN)

  foreach {path spef} $::env(SPEF) {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }

  if {[info exists ::env(SDC)]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
      set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
    }
    read_sdc $::env(SDC)
    if {![info exists ::env(IDEAL_CLOCKS)]} {
      set_propagated_clock [all_clocks]
    }
  }
}

# Worst late arrival of a transition at a pin
proc late_arrival {pin transition} {
  set value [get_property $pin arrival_max_$transition]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}
