# Placed design and flow settings against the floorplan and scan targets

set level $::env(LEVEL)
set database $::env(CHECK_DB)
foreach file [list $::env(SETTINGS) $database] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 2
  }
}
source $::env(SETTINGS)
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $database"
  exit 2
}

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# targets of the plan
set targets {
  grenadier_stage {top_signal_layer M6 aspect 1.0 aspect_tolerance 0.02 chains 16}
  grenadier       {top_signal_layer M7 aspect 0.5 aspect_tolerance 0.01 chains 16 channel 8.0
                   utilization 0.54 supply_layers {M8 M9}}
}
set target [dict get $targets $level]

set core [$block getCoreArea]
lassign [box_microns $core] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
lassign [box_microns $die] die_left die_bottom die_right die_top

# outline
set aspect [expr {$core_height / $core_width}]
check {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance]} \
  [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# utilization
set cell_area 0.0
set macro_area 0.0
set stage_blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "grenadier_stage"} {
    incr stage_blocks
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
if {$stage_blocks > 0} {
  if {![info exists ::env(STAGE_UTILIZATION)] || ![file readable $::env(STAGE_UTILIZATION)]} {
    puts "FAIL the stage block's placed figures are not readable"
    exit 2
  }
  set channel [open $::env(STAGE_UTILIZATION) r]
  set stage [dict create {*}[read $channel]]
  close $channel
  set cell_area [expr {$cell_area + $stage_blocks * [dict get $stage cell_area_um2]}]
  set macro_area [expr {$macro_area + $stage_blocks * [dict get $stage macro_area_um2]}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_band low high
check {$utilization >= $low && $utilization <= $high} \
  [format "utilization %.3f within %.2f to %.2f" $utilization $low $high]
if {[dict exists $target utilization]} {
  set plan [dict get $target utilization]
  check {$plan >= $low && $plan <= $high && $core_utilization == $plan} \
    "settings start from the planned utilization $plan"
}

# macros: inside the core, fixed, apart, oriented, pins facing the logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == [dict get {grenadier_stage 4 grenadier 4} $level]} \
  "[llength $macros] macros placed at this level"

proc pin_side {inst} {
  set xs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set east 0
  foreach x $xs {
    if {$x > $centre} {
      incr east
    }
  }
  if {$east == [llength $xs]} {
    return east
  } elseif {$east == 0} {
    return west
  }
  return both
}

proc macro_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeregfile_128x64 {set delay 128}
    fakeregfile_64x64 {set delay 64}
    fakeram_256x64 {return replay_bank}
    grenadier_stage {
      foreach role {u_stage1 u_stage2} {
        if {[string match *$role $name]} {
          return $role
        }
      }
      return unknown
    }
    default {return unknown}
  }
  if {[string match *u_ifft* $name]} {
    return ifft_delay_$delay
  } elseif {[string match *u_fft* $name]} {
    return fft_delay_$delay
  }
  return unknown
}

set expected_pins {fft_delay_128 east fft_delay_64 east ifft_delay_128 west ifft_delay_64 west replay_bank east}
foreach inst $macros {
  set name [$inst getName]
  set role [macro_role $inst]
  lassign [box_microns [$inst getBBox]] left bottom right top
  check {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top} \
    "$name inside the core"
  check {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} "$name fixed"
  check {[dict exists $macro_orientations $role] && [$inst getOrient] eq [dict get $macro_orientations $role]} \
    "$name ($role) oriented [$inst getOrient]"
  if {[dict exists $expected_pins $role]} {
    check {[pin_side $inst] eq [dict get $expected_pins $role]} "$name pins face [pin_side $inst]"
  }
  switch -glob -- $role {
    fft_* {check {abs($left - $core_left) < 0.01} "$name against the west edge"}
    ifft_* {check {abs($right - $core_right) < 0.01} "$name against the east edge"}
    u_stage* {
      set channel [dict get $target channel]
      check {$bottom - $core_bottom >= $channel && $core_top - $top >= $channel} \
        [format "%s channels %.1f south and %.1f north" $name [expr {$bottom - $core_bottom}] [expr {$core_top - $top}]]
    }
  }
  foreach other $macros {
    lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$other ne $inst && $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# data flow order at the top: replay banks, stage 1, stage 2, west to east
if {$level eq "grenadier"} {
  set order {}
  foreach inst $macros {
    lappend order [list [macro_role $inst] [microns [[$inst getBBox] xMin]]]
  }
  set order [lsort -real -index 1 $order]
  set roles [lmap entry $order {lindex $entry 0}]
  check {$roles eq {replay_bank replay_bank u_stage1 u_stage2}} "macros west to east: $roles"
}

# keep-outs: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] left bottom right top
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
    if {$left < $macro_right + $macro_halo - 0.001 && $right > $macro_left - $macro_halo + 0.001 &&
        $bottom < $macro_top + $macro_halo - 0.001 && $top > $macro_bottom - $macro_halo + 0.001} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside the $macro_halo um keep-out of a macro"

# pin sides
proc side_of {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set distances [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
    south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
  set side ""
  set nearest 1e9
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set nearest $distance
      set side $name
    }
  }
  return [list $side $x $y]
}

set misplaced {}
set unplanned {}
array set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set base [regsub {\[[0-9]+\]$} $name ""]
  set planned ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $base]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  lassign [side_of $bterm] side x y
  if {$side ne $planned} {
    lappend misplaced "$name ($side)"
  }
  set pin_x($name) $x
  set pin_y($name) $y
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend misplaced "$name (layer $layer)"
      }
    }
  }
}
check {[llength $unplanned] == 0} "every signal pin has a planned side [lrange $unplanned 0 9]"
check {[llength $misplaced] == 0} "signal pins on their planned side and layer [lrange $misplaced 0 9]"

if {[info exists pin_x(core_clk)]} {
  set offset [expr {$pin_x(core_clk) - ($die_left + $die_right) / 2}]
  check {abs($offset) <= 2.0} [format "core_clk %.2f um from the middle of the north edge" $offset]
}

if {$level eq "grenadier"} {
  set previous_bottom 1e9
  foreach lane {0 1 2} {
    set data {}
    foreach name [array names pin_y lane${lane}_*] {
      if {$name ne "lane${lane}_strobe"} {
        lappend data $pin_y($name)
      }
    }
    set top [tcl::mathfunc::max {*}$data $pin_y(lane${lane}_strobe)]
    set bottom [tcl::mathfunc::min {*}$data $pin_y(lane${lane}_strobe)]
    check {$top < $previous_bottom} "lane $lane below the lanes before it"
    check {$pin_y(lane${lane}_strobe) > [tcl::mathfunc::min {*}$data] &&
           $pin_y(lane${lane}_strobe) < [tcl::mathfunc::max {*}$data]} "lane $lane strobe among its data pins"
    set previous_bottom $bottom
  }
}

# scan flops: every flop but the reset synchronizers
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    set kept 0
    foreach pattern $reset_sync_patterns {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend plain [$inst getName]
    }
  }
}
check {[llength $scan_flops] > 0 && [llength $plain] == 0} \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronizers [lrange $plain 0 4]"

# scan chains, once stitched: each scan_in port reaches its scan_out port
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  if {[info exists ::env(REQUIRE_CHAINS)]} {
    check 0 "scan chains stitched"
  } else {
    puts "note scan chains not stitched yet, so not judged"
  }
} else {
  set lengths {}
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$net ne "NULL"} {
      set si [next_scan_input $net]
      if {$si eq ""} {
        break
      }
      incr length
      set net [[[$si getInst] findITerm QN] getNet]
      if {$length > [llength $scan_flops]} {
        break
      }
    }
    set reached [expr {$net ne "NULL" && [$block findBTerm "scan_out\[$chain\]"] ne "NULL" &&
                       [[$block findBTerm "scan_out\[$chain\]"] getNet] eq $net}]
    check $reached "chain $chain from scan_in to scan_out through $length flops"
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check {$longest > 0 && ($longest - $shortest) <= 0.05 * $longest} \
    "chains balanced within 5% ($shortest to $longest flops)"
  check {[tcl::mathfunc::+ 0 {*}$lengths] == [llength $scan_flops]} "every scan flop on a chain"
}

# routing layers
set tech [ord::get_db_tech]
set limit [[$tech findLayer [dict get $target top_signal_layer]] getRoutingLevel]
lassign $signal_layers lowest highest
check {[[$tech findLayer $highest] getRoutingLevel] <= $limit} \
  "signal layers $lowest to $highest within M1 to [dict get $target top_signal_layer]"
check {[[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel] <= $limit} "clock layers $clock_layers"
check {[[$tech findLayer $pin_layer_horizontal] getRoutingLevel] <= $limit &&
       [[$tech findLayer $pin_layer_vertical] getRoutingLevel] <= $limit} "pin layers"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "$high_wires signal wire shapes above [dict get $target top_signal_layer]"
if {[dict exists $target supply_layers]} {
  check {$supply_pin_layer in [dict get $target supply_layers]} "supply pins on $supply_pin_layer"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
