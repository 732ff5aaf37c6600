# Placed design reports at the slow corner

source $::env(FLOW_DIR)/load.tcl
open_previous_step
estimate_parasitics -placement

set reports $level_dir/reports
file mkdir $reports
file mkdir $level_dir/$step
write_def $level_dir/$step/placed.def

# cells by kind and threshold flavour
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  foreach {pattern kind} {
    TAPCELL* tap  FILLER* filler  DECAP* filler
    SDF* scan_flop  DFF* flop  ASYNC* flop  DHL* latch  DLL* latch
    ICG* clock_gate  BUF* buffer  HB* buffer  INV* inverter  TIE* tie
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return logic
}

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return none
}

array set counts {}
array set areas {}
set flavors [dict create LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set logical_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  set area [master_area $master]
  if {![info exists counts($kind)]} {
    set counts($kind) 0
    set areas($kind) 0.0
  }
  incr counts($kind)
  set areas($kind) [expr {$areas($kind) + $area}]
  if {$kind eq "macro"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$kind ni {tap filler}} {
    incr logical_cells
    dict incr flavors [flavor $master]
  }
}

set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set text [format "%-12s %8s %12s" kind cells area_um2]
foreach kind [lsort [array names counts]] {
  append text [format "\n%-12s %8d %12.1f" $kind $counts($kind) $areas($kind)]
}
set macros [expr {[info exists counts(macro)] ? $counts(macro) : 0}]
append text [format "\n%-12s %8d %12.1f" "all cells" [expr {[llength [[block] getInsts]] - $macros}] $cell_area]
append text "\n"
foreach name {LVT RVT SLVT} {
  append text [format "\n%-5s %8d cells %6.2f%%" $name [dict get $flavors $name] [expr {100.0 * [dict get $flavors $name] / $logical_cells}]]
}
append text [format "\nslvt_share %.4f" [expr {double([dict get $flavors SLVT]) / $logical_cells}]]
write_report cells.txt $text

set die [[block] getDieArea]
set text [format "die_width_um %.2f\ndie_height_um %.2f\ncore_width_um %.2f\ncore_height_um %.2f\ncore_area_um2 %.1f\ncell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\nutilization %.4f" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $core_area $cell_area \
  [expr {[info exists counts(macro)] ? $counts(macro) : 0}] $macro_area [expr {($cell_area + $macro_area) / $core_area}]]

# At the top the stage blocks count by the cells and macros they hold
set stages [instances_of grenadier_stage]
if {[llength $stages] > 0} {
  set channel [open $::env(STAGE_UTILIZATION) r]
  set stage [dict create {*}[read $channel]]
  close $channel
  set filled [expr {$cell_area + $macro_area + [llength $stages] * ([dict get $stage cell_area_um2] \
    + [dict get $stage macro_area_um2] - [master_area [[lindex $stages 0] getMaster]])}]
  set all_macros [expr {$counts(macro) + [llength $stages] * ([dict get $stage macros] - 1)}]
  append text [format "\nall_levels_macros %d\nall_levels_filled_um2 %.1f\nall_levels_utilization %.4f" \
    $all_macros $filled [expr {$filled / $core_area}]]
}
write_report utilization.txt $text

# worst setup paths
sta::redirect_file_begin $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins net fanout} -digits 1
sta::redirect_file_end

# worst hold paths
sta::redirect_file_begin $reports/hold_paths.txt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins net fanout} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $reports/timing_summary.txt
puts "corner SS 0.63 V 100 C, clocks ideal, parasitics from placement"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [exec cat $reports/timing_summary.txt]

# How far the cells on a macro's data pins sit from the pin edge
proc macro_neighbourhood {macro} {
  set pin_x {}
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $macro} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set edge [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set distances {}
  dict for {name inst} $cells {
    lassign [$inst getLocation] x y
    lappend distances [microns [expr {int(abs($x - $edge))}]]
  }
  set distances [lsort -real $distances]
  return [format "cells on the data pins %d, distance from the pin edge: median %.1f um, 90%% %.1f um, max %.1f um" \
    [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances [expr {int(0.9 * [llength $distances])}]] [lindex $distances end]]
}

# worst path into and out of each macro
sta::redirect_file_begin $reports/macro_paths.txt
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {direction pins} [list into [get_pins -quiet -filter "direction == input" $name/*] \
                                 from [get_pins -quiet -filter "direction == output" $name/*]] {
    if {[llength $pins] == 0} {
      continue
    }
    puts "\n=== $direction $name"
    if {$direction eq "into" && [string match fake* [[$inst getMaster] getName]]} {
      puts [macro_neighbourhood $inst]
    }
    if {$direction eq "into"} {
      report_checks -path_delay max -to $pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
    } else {
      report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
}
sta::redirect_file_end
