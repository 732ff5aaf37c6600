# Clock taps: each branch of the core clock split by region, each region fed by a buffered wire of its own
#
# Sourced by flow/top/cts.tcl ahead of the tree builder when the settings set
# clock_taps. With two stage blocks side by side the front registers lie in
# two regions, the west strip and the north channel with the channel between
# the blocks, and the builder roots each gated tree at the middle of all its
# registers. That middle is the channel between the blocks, so its trunk ran
# down that channel and back up over the first block to the west strip, and
# the front registers arrived from 268 to 392 ps at SS (run r20). The
# always-on registers were rooted there too.
#
# Here the registers of each branch (front, back, and the always-on loads of
# the core clock pin) are split into the region west of the first block, the
# region east of the last block, and the region over each block, split
# midway between the blocks. Each region gets a tap buffer at the middle of
# its registers, which the builder then treats as the root
# of a tree of its own, and a chain of repeaters from the branch's driver to
# the tap: along the driver's row first, then straight to the tap. The
# builder is told to build on the tap nets and the clock pins only, so it
# leaves the repeaters as they are. Returns the nets that the builder builds.

set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_spacing 45000
set tap_min_registers 16

proc tap_register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc tap_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Region of a point: west of the first block, east of the last, or over
# one of the blocks, split midway between neighbours
proc tap_region {x} {
  if {$x < [lindex $::tap_cuts 0]} {
    return west
  }
  if {$x > [lindex $::tap_cuts end]} {
    return east
  }
  for {set index 1} {$index < [llength $::tap_cuts] - 1} {incr index} {
    if {$x < [lindex $::tap_cuts $index]} {
      return block$index
    }
  }
  return block[expr {[llength $::tap_cuts] - 1}]
}

set stage_boxes {}
foreach stage [instances_of grenadier_stage] {
  set box [$stage getBBox]
  lappend stage_boxes [list [$box xMin] [$box xMax]]
}
if {[llength $stage_boxes] == 0} {
  error "clock taps need the stage blocks"
}
set stage_boxes [lsort -integer -index 0 $stage_boxes]
set tap_cuts [list [lindex $stage_boxes 0 0]]
for {set index 1} {$index < [llength $stage_boxes]} {incr index} {
  lappend tap_cuts [expr {([lindex $stage_boxes [expr {$index - 1}] 1] + [lindex $stage_boxes $index 0]) / 2}]
}
lappend tap_cuts [lindex $stage_boxes end 1]

proc tap_new_buffer {name x y input_net {master ""}} {
  if {$master eq ""} {
    set master $::tap_master
  }
  set inst [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Taps of one branch. Returns a dict: region -> {tap instance, tap net}
proc make_taps {branch net} {
  set groups [dict create]
  foreach iterm [tap_register_loads $net] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [tap_region $x] [list $iterm $x $y]
  }
  # A region of a few registers gets no tap: its registers stay on the
  # branch's driver, where the builder gives them a small tree that the
  # padding then brings to the target with the rest.
  dict for {region members} $groups {
    if {[llength $members] < $::tap_min_registers} {
      puts [format "tap %-8s %-6s %4d registers stay on the driver" $branch $region [llength $members]]
      dict unset groups $region
    }
  }
  lassign [tap_driver_location $net] driver_x driver_y
  set taps [dict create]
  dict for {region members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set tap_x [expr {$sum_x / [llength $members]}]
    set tap_y [expr {$sum_y / [llength $members]}]

    # repeaters along the driver's row, then along the tap's column
    set points {}
    set run [expr {abs($tap_x - $driver_x)}]
    set rise [expr {abs($tap_y - $driver_y)}]
    set total [expr {$run + $rise}]
    set count [expr {int($total / $::tap_spacing)}]
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {$index * $total / ($count + 1)}]
      if {$along <= $run} {
        set x [expr {$driver_x + ($tap_x > $driver_x ? 1 : -1) * $along}]
        set y $driver_y
      } else {
        set x $tap_x
        set y [expr {$driver_y + ($tap_y > $driver_y ? 1 : -1) * ($along - $run)}]
      }
      lappend points [list $x $y]
    }
    set input_net $net
    set index 0
    foreach point $points {
      lassign $point x y
      set repeater [tap_new_buffer clkrep_${branch}_${region}_$index $x $y $input_net $::repeater_master]
      set input_net [[$repeater findITerm Y] getNet]
      incr index
    }
    set tap [tap_new_buffer clktap_${branch}_$region $tap_x $tap_y $input_net]
    set tap_net [[$tap findITerm Y] getNet]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    dict set taps $region [list $tap $tap_net]
    puts [format "tap %-8s %-6s %4d registers, tap at (%.1f, %.1f), %d repeaters over %.1f um" $branch $region \
      [llength $members] [microns $tap_x] [microns $tap_y] $index [microns $total]]
  }
  return $taps
}

set clock_taps_made [dict create]
dict set clock_taps_made front [make_taps front [gate_net front]]
dict set clock_taps_made back [make_taps back [gate_net back]]
dict set clock_taps_made always_on [make_taps always_on [port_net core_clk]]
detailed_placement

# Nets for the builder: every net in a clock pin's network that has a
# register or a root gate among its loads. The repeaters drive only buffers
# and are left out.
proc tap_tree_nets {} {
  set nets {}
  set queue {}
  foreach port {core_clk ctrl_clk lane0_strobe lane1_strobe lane2_strobe} {
    lappend queue [port_net $port]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set clock_tree_nets [tap_tree_nets]
puts "nets for the tree builder: [llength $clock_tree_nets]: $clock_tree_nets"
