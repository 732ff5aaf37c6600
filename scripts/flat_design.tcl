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
    # Port budgets count from the mean register arrival once there is a tree, as in sign-off
    if {![info exists ::env(IDEAL_CLOCKS)]} {
      set ::clock_tree_built 1
    }
    read_sdc $::env(SDC)
    if {![info exists ::env(IDEAL_CLOCKS)]} {
      set_propagated_clock [all_clocks]
    }
  }

  # With a block left black, its boundary nets end at the block's pins and miss the loads inside.
  if {[llength $::env(NETLISTS)] > 1 && [llength $::env(SPEF)] / 2 >= [llength $::env(NETLISTS)]} {
    check_parasitics
  }
}

# Nets with loads but no wires
# Such a net times as bare pin loads, which hides the tree delay of a clock net whose parasitics went missing.
proc check_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
      -> count unannotated partial partly]} {
    error "no parasitic annotation report"
  }
  set bare {}
  foreach name [split [string trim $unannotated] \n] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "unannotated driver [string trim $name] not found"
    }
    if {[$pin is_top_level_port]} {
      set net [sta::find_net [get_full_name $pin]]
    } else {
      set net [$pin net]
    }
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare [get_full_name $pin]
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] drivers with loads have no parasitics, for example [lrange $bare 0 2]"
  }
  if {$partial > 0} {
    error "$partial drivers miss some loads in their parasitics, the first [lindex $partly 0]"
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
