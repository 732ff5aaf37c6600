# Placed design and flow settings against the floorplan and scan targets

set level $::env(LEVEL)
set database $::env(CHECK_DB)
# "placed" judges a placed and stitched database; "floorplan" judges the
# outline, macros, pins and settings of a database from before placement.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "placed"}]
if {$scope ni {placed floorplan}} {
  puts "FAIL unknown check scope $scope"
  exit 2
}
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
# The stage's die must leave the top's 8 um channels beside it in a core of
# about 101 um, and its utilization is set by the width that the top can
# give it. The top's 54% holds cells of both levels and every macro.
# The derivative's square stage stands 118 um tall beside its twin in a 2:1
# core of about 134 um, at about 66%.
set targets {
  grenadier_stage        {kind stage top_signal_layer M6 max_die_height 84.6 utilization 0.62
                          utilization_band {0.58 0.66} chains 16 macros_here 4}
  grenadier_stage_square {kind stage top_signal_layer M6 max_die_height 118.1 utilization 0.66
                          utilization_band {0.62 0.70} chains 16 macros_here 4}
  grenadier              {kind top top_signal_layer M7 aspect 0.5 aspect_tolerance 0.01 chains 16 channel 8.0
                          utilization 0.54 utilization_band {0.52 0.56} supply_layers {M8 M9} stage_blocks 1}
  grenadier_two_stage    {kind top top_signal_layer M7 aspect 0.5 aspect_tolerance 0.01 chains 16 channel 8.0
                          utilization 0.54 utilization_band {0.52 0.56} supply_layers {M8 M9} stage_blocks 2}
}
if {![dict exists $targets $level]} {
  puts "FAIL no targets for level $level"
  exit 2
}
set target [dict get $targets $level]
set kind [dict get $target kind]

set core [$block getCoreArea]
lassign [box_microns $core] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
lassign [box_microns $die] die_left die_bottom die_right die_top

# outline
set aspect [expr {$core_height / $core_width}]
set outline [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2), aspect %.3f" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $core_width $core_height \
  [expr {$core_width * $core_height}] $aspect]
if {[dict exists $target aspect]} {
  check {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect_tolerance]} $outline
} else {
  set limit [dict get $target max_die_height]
  check {$die_top - $die_bottom <= $limit} "$outline, no taller than $limit um"
}

# utilization
# Before the scan step a plain flop counts as its scan twin, as the flow's
# own outline does.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QN(x[123])(_ASAP7_75t_.*)$} [$master getName] -> edge drive tail]} {
    set twin [[ord::get_db] findMaster "SDF${edge}${drive}${tail}"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return $master
}

proc is_reset_synchronizer {name} {
  foreach pattern $::reset_sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set cell_area 0.0
set macro_area 0.0
set stage_blocks 0
set all_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "grenadier_stage"} {
    incr stage_blocks
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr all_macros
  } else {
    if {$scope eq "floorplan" && ![is_reset_synchronizer [$inst getName]]} {
      set master [scan_twin $master]
    }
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
  foreach key {cell_area_um2 macro_area_um2 macros} {
    if {![dict exists $stage $key]} {
      puts "FAIL no $key in $::env(STAGE_UTILIZATION)"
      exit 2
    }
  }
  set cell_area [expr {$cell_area + $stage_blocks * [dict get $stage cell_area_um2]}]
  set macro_area [expr {$macro_area + $stage_blocks * [dict get $stage macro_area_um2]}]
  set all_macros [expr {$all_macros + $stage_blocks * [dict get $stage macros]}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign [dict get $target utilization_band] low high
check {$utilization >= $low && $utilization <= $high} \
  [format "utilization %.3f (%.0f um2 of cells and %.0f um2 of %d macros, all levels) within %.2f to %.2f" \
    $utilization $cell_area $macro_area $all_macros $low $high]
set plan [dict get $target utilization]
check {$core_utilization == $plan} "settings start from the planned utilization $plan"

# macros: inside the core, fixed, apart, oriented, pins facing the logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$kind eq "top"} {
  # two replay SRAMs and one block a stage, four macros in each block
  check {$stage_blocks >= 1 && [llength $macros] == 2 + $stage_blocks && $all_macros == 2 + 4 * $stage_blocks} \
    "[llength $macros] macros at this level, $stage_blocks stage blocks, $all_macros macros in all"
} else {
  check {[llength $macros] == [dict get $target macros_here]} "[llength $macros] macros placed at this level"
}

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
      if {[regexp {(u_stage[0-9]+)$} $name -> role]} {
        return $role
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
        [format "%s channels %.2f south and %.2f north" $name [expr {$bottom - $core_bottom}] [expr {$core_top - $top}]]
    }
  }
  foreach other $macros {
    lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$other ne $inst && $left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# data flow order at the top: replay banks, then the stages in chain order
if {$kind eq "top"} {
  set order {}
  foreach inst $macros {
    lappend order [list [macro_role $inst] [microns [[$inst getBBox] xMin]]]
  }
  set order [lsort -real -index 1 $order]
  set roles [lmap entry $order {lindex $entry 0}]
  set planned {replay_bank replay_bank}
  for {set number 1} {$number <= $stage_blocks} {incr number} {
    lappend planned u_stage$number
  }
  check {$roles eq $planned} "macros west to east: $roles"
  check {$stage_blocks == [dict get $target stage_blocks]} "$stage_blocks stage blocks"

  # channel between neighbouring stage blocks
  set stage_boxes {}
  foreach inst $macros {
    if {[string match u_stage* [macro_role $inst]]} {
      lappend stage_boxes [list [macro_role $inst] {*}[box_microns [$inst getBBox]]]
    }
  }
  set previous_right ""
  foreach entry [lsort -real -index 1 $stage_boxes] {
    lassign $entry role left bottom right top
    if {$previous_right ne ""} {
      check {$left - $previous_right >= [dict get $target channel]} \
        [format "%s %.2f um east of the stage block before it" $role [expr {$left - $previous_right}]]
    }
    set previous_right $right
  }
}

if {$scope eq "floorplan"} {
  puts "note keep-outs, scan flops and chains are judged on the placed and stitched database"
}

# keep-outs: no standard cell within the halo of a macro
if {$scope eq "placed"} {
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
}

# Where the core clock should enter: the middle of the north edge, or
# midway between the stage blocks' clock pins where the settings say so
proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
}
set clock_x [expr {($die_left + $die_right) / 2}]
set stage_pin_x [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "grenadier_stage"} {
    dict set stage_pin_x [$inst getName] [pin_centre_x [$inst findITerm core_clk]]
  }
}
if {[info exists clock_pin_between_stages] && $clock_pin_between_stages && [dict size $stage_pin_x] > 0} {
  set xs [dict values $stage_pin_x]
  set clock_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

# root clock gates in the north channel under the core_clk pin, or each
# stage's gate over its block's clock pin
if {$scope eq "placed" && $kind eq "top"} {
  set gates_at_pins [expr {[info exists stage_gates_at_pins] && $stage_gates_at_pins}]
  set block_top $core_bottom
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "grenadier_stage"} {
      set block_top [expr {max($block_top, [lindex [box_microns [$inst getBBox]] 3])}]
    }
  }
  set gates 0
  set astray {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set expected_x $clock_x
    if {$gates_at_pins} {
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq "grenadier_stage" && [[$iterm getMTerm] getName] eq "core_clk"} {
          set expected_x [dict get $stage_pin_x [$load getName]]
        }
      }
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    if {abs(($left + $right) / 2 - $expected_x) > 10.0 || $bottom < $block_top} {
      lappend astray [$inst getName]
    }
  }
  check {$gates > 0 && [llength $astray] == 0} "$gates root clock gates in the north channel within 10 um of their clock pin $astray"
}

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
  set offset [expr {$pin_x(core_clk) - $clock_x}]
  check {abs($offset) <= 2.0} [format "core_clk %.2f um from its planned place on the north edge" $offset]
}

if {$kind eq "top"} {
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
set scan_flops {}
if {$scope eq "placed"} {
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan_flops $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $master] && ![is_reset_synchronizer [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  check {[llength $scan_flops] > 0 && [llength $plain] == 0} \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronizers [lrange $plain 0 4]"
}

# scan chains
# Each chain is walked from its scan_in port to its scan_out port through
# buffers and inverters, scan flops (SI to QN), lockup latches (D to Q) and
# the same chain of each hardened block, whose length comes from that
# block's own chain report.
proc block_chain_lengths {master_name} {
  if {[info exists ::env(STAGE_DIR)]} {
    set path [file join $::env(STAGE_DIR) reports scan_chains.txt]
  } else {
    set path [file join [file dirname $::env(LEVEL_DIR)] $master_name reports scan_chains.txt]
  }
  if {![file readable $path]} {
    puts "FAIL chain report of block $master_name not readable: $path"
    exit 2
  }
  set channel [open $path r]
  set lengths [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+(\d+)\s} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $channel
  if {[dict size $lengths] != [dict get $::target chains]} {
    puts "FAIL chain report $path gives [dict size $lengths] chains, not [dict get $::target chains]"
    exit 2
  }
  return $lengths
}

# Scan inputs on a net: flop SI pins, lockup latch D pins and block chain
# inputs. Functional loads of a flop's output are not on the chain.
proc chain_inputs {net chain} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$pin eq "scan_in\[$chain\]"} {
        lappend found [list block $iterm]
      }
    } elseif {[string match SDF* $name] && $pin eq "SI"} {
      lappend found [list flop $iterm]
    } elseif {[regexp {^D[HL]Lx} $name] && $pin eq "D"} {
      lappend found [list latch $iterm]
    }
  }
  return $found
}

proc is_chain_end {net chain} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      return 1
    }
  }
  return 0
}

# Whether a net reaches the chain within a few buffers
proc leads_on {net chain depth} {
  if {[llength [chain_inputs $net $chain]] > 0 || [is_chain_end $net $chain]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [leads_on $output $chain [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The chain's next cell input on a net, as {kind iterm}, or empty where the
# chain ends or breaks. A fork is reported once.
proc chain_successor {net chain} {
  set found [chain_inputs $net $chain]
  if {[llength $found] == 0 && ![is_chain_end $net $chain]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [leads_on $output $chain 4]} {
          lappend found [list buffer $iterm]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    puts "FAIL chain $chain forks at net [$net getName]"
    incr ::failures
    return ""
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

if {$scope eq "placed"} {
  set instance_count [llength [$block getInsts]]
  set block_lengths [dict create]
  set lengths {}
  set traced 0
  set latches 0
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      check 0 "chain $chain has its scan_in and scan_out ports"
      continue
    }
    set net [$input getNet]
    set length 0
    set flops 0
    set blocks {}
    set steps 0
    while {$net ne "NULL" && [set next [chain_successor $net $chain]] ne ""} {
      lassign $next kind iterm
      set inst [$iterm getInst]
      switch $kind {
        flop {
          incr flops
          incr length
          set net [output_net $inst QN]
        }
        latch {
          incr latches
          set net [output_net $inst Q]
        }
        buffer {
          set net [output_net $inst Y]
        }
        block {
          set master_name [[$inst getMaster] getName]
          if {![dict exists $block_lengths $master_name]} {
            dict set block_lengths $master_name [block_chain_lengths $master_name]
          }
          incr length [dict get $block_lengths $master_name $chain]
          lappend blocks [$inst getName]
          set net [output_net $inst "scan_out\[$chain\]"]
        }
      }
      if {[incr steps] > $instance_count} {
        break
      }
    }
    set reached [expr {$net ne "NULL" && [$output getNet] eq $net}]
    check $reached "chain $chain from scan_in to scan_out: $length shift cycles, $flops flops here, blocks {$blocks}"
    incr traced $flops
    lappend lengths $length
  }
  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    check {[llength $lengths] == [dict get $target chains] && $shortest > 0 &&
           ($longest - $shortest) <= 0.05 * $longest} \
      "[llength $lengths] chains balanced within 5% ($shortest to $longest shift cycles)"
  }
  check {$traced == [llength $scan_flops]} "$traced of [llength $scan_flops] scan flops on a chain, $latches lockup latches"
  if {$kind eq "top"} {
    check {[dict size $block_lengths] > 0} "chains pass through the stage blocks"
  }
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
