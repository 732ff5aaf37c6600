# Replay macros and stage blocks of the top level

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set core [[block] getCoreArea]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]
set core_height [microns [$core dy]]
set row_height 0.27
set site_width 0.054

proc on_grid {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "%-32s at (%.3f, %.3f) %s" [$inst getName] $x $y [$inst getOrient]]
}

# Replay banks stacked in the west strip behind the lane receivers, mirrored
# so that their pins face the stage
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x64]]
if {[llength $banks] != 2} {
  error "expected two replay banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set stack_height [expr {2 * $bank_height + $macro_gap}]
set x [on_grid [expr {$left + $lane_strip + $macro_halo}] $site_width $left]
set y [on_grid [expr {$bottom + ($core_height + $stack_height) / 2 - $bank_height}] $row_height $bottom]
foreach bank $banks {
  place_fixed $bank $x $y [dict get $macro_orientations replay_bank]
  set y [expr {$y - $bank_height - $macro_gap}]
}
set strip_end [expr {$x + $bank_width + $macro_halo}]

# Stage blocks in their chain order, west to east, against the output strip
# at the east, so that any width to spare widens the reader strip. Each is
# centred between the north and south channels.
set stages {}
foreach inst [instances_of grenadier_stage] {
  if {![regexp {u_stage([0-9]+)$} [$inst getName] -> number]} {
    error "stage block [$inst getName] has no stage number"
  }
  lappend stages [list $number $inst]
}
if {[llength $stages] == 0} {
  error "no stage block"
}
set stages [lsort -integer -index 0 $stages]
set row_width [expr {-$stage_gap}]
foreach entry $stages {
  set row_width [expr {$row_width + [microns [[[lindex $entry 1] getMaster] getWidth]] + 2 * $block_halo + $stage_gap}]
}
set x [expr {$right - $output_strip - $row_width}]
if {$x - $strip_end < $reader_strip} {
  error [format "reader strip %.2f um, less than %.2f um" [expr {$x - $strip_end}] $reader_strip]
}
foreach entry $stages {
  lassign $entry number stage
  set stage_width [microns [[$stage getMaster] getWidth]]
  set stage_height [microns [[$stage getMaster] getHeight]]
  set y [on_grid [expr {$bottom + ($core_height - $stage_height) / 2}] $row_height $bottom]
  if {$y - $bottom < $channel_min || $bottom + $core_height - $y - $stage_height < $channel_min} {
    error [format "u_stage%s leaves channels of %.2f and %.2f um" $number [expr {$y - $bottom}] \
      [expr {$bottom + $core_height - $y - $stage_height}]]
  }
  place_fixed $stage [on_grid [expr {$x + $block_halo}] $site_width $left] $y \
    [dict get $macro_orientations u_stage$number]
  set x [expr {$x + $stage_width + 2 * $block_halo + $stage_gap}]
}

save_step
