# Replay macros and stage blocks of the top level

source $::env(FLOW_DIR)/load.tcl
open_previous_step

set core [[block] getCoreArea]
set left [microns [$core xMin]]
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
# so that their pins face stage 1
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_256x64]]
if {[llength $banks] != 2} {
  error "expected two replay banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set stack_height [expr {2 * $bank_height + $macro_gap}]
set x [on_grid [expr {$left + $lane_strip}] $site_width $left]
set y [on_grid [expr {$bottom + ($core_height + $stack_height) / 2 - $bank_height}] $row_height $bottom]
foreach bank $banks {
  place_fixed $bank $x $y [dict get $macro_orientations replay_bank]
  set y [expr {$y - $bank_height - $macro_gap}]
}

# Stage 1 then stage 2 along the data flow, centred between the north and
# south channels
set x [expr {$x + $bank_width + $reader_strip}]
foreach role {u_stage1 u_stage2} {
  set stage [find_macro grenadier_stage *$role]
  set stage_width [microns [[$stage getMaster] getWidth]]
  set stage_height [microns [[$stage getMaster] getHeight]]
  set y [on_grid [expr {$bottom + ($core_height - $stage_height) / 2}] $row_height $bottom]
  place_fixed $stage [on_grid $x $site_width $left] $y [dict get $macro_orientations $role]
  set x [expr {$x + $stage_width + $stage_gap}]
}

save_step
