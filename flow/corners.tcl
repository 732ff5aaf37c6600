# Slow and fast corners for the steps after placement, from the placed flow's settings

source $::env(FLOW_DIR)/load.tcl

# The fast SIMPLE RVT library ships a second, newer release: keep the
# platform's own dates.
proc corner_liberty_files {tag} {
  set files {}
  foreach flavor $::threshold_flavors {
    foreach group $::cell_groups {
      lappend files {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_2\[12\]*.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    lappend files $::platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# corners: list of {name tag}
proc open_step_corners {database corners} {
  if {![file readable $database]} {
    error "database not found: $database"
  }
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}[lmap corner $corners {lindex $corner 0}]
  foreach corner $corners {
    lassign $corner name tag
    foreach file [corner_liberty_files $tag] {
      read_liberty -corner $name $file
    }
  }
  read_db $database
  read_constraints
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc open_previous_corners {{corners {{slow SS} {fast FF}}}} {
  open_step_corners [step_path $::previous_step] $corners
}

# SLVT enters the netlist only in the repairs after the clock tree
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
