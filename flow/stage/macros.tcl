# Delay-line macros of the stage block

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set core [[block] getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]

# Data enters at the west and leaves at the east. The FFT's delays stand
# against the west edge, mirrored so that their pins face the logic, and the
# IFFT's against the east edge in their own orientation. The 128-word delays
# sit above the 64-word ones, next to the pins that feed and drain them.
set placements {
  fft_delay_64   fakeregfile_64x64  *u_fft/*  *u_fft.*  west
  fft_delay_128  fakeregfile_128x64 *u_fft/*  *u_fft.*  west
  ifft_delay_64  fakeregfile_64x64  *u_ifft/* *u_ifft.* east
  ifft_delay_128 fakeregfile_128x64 *u_ifft/* *u_ifft.* east
}

proc pipeline_macro {master hier_pattern flat_pattern} {
  set found {}
  foreach inst [instances_of $master] {
    set name [$inst getName]
    if {[string match $hier_pattern $name] || [string match $flat_pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $hier_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set column_top [dict create west $bottom east $bottom]
foreach {role master hier_pattern flat_pattern side} $placements {
  set inst [pipeline_macro $master $hier_pattern $flat_pattern]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set y [dict get $column_top $side]
  set x [expr {$side eq "west" ? $left : $right - $width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $macro_orientations $role]
  $inst setPlacementStatus FIRM
  dict set column_top $side [expr {$y + $height + $macro_gap}]
  puts [format "%-15s %-30s at (%.3f, %.3f) %s" $role [$inst getName] $x $y [$inst getOrient]]
}

save_step
