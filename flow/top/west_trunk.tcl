# Region trunks: the front branch's leaves around the first stage block fed
# straight from the front gate
#
# Sourced by flow/top/cts.tcl after the tree is built, where the settings set
# west_trunk. The builder roots the front tree at the middle of all its
# registers, in the channel between the blocks, so the west strip's leaves
# were reached down that channel, back up and across the first block: about
# 400 um of wire and six buffer levels from the gate, and the latest front
# registers came out at 392 ps at SS on placement estimates (run r30; 415 ps
# routed). Here the front leaves whose buffers stand in one of the regions
# that west_regions names (west of the first block, north of it, south of it)
# leave the builder's upper tree. Each region gets a tree of its own: a chain
# of repeaters from the gate (west along the gate's row and down the strip,
# or down the channel east of the first block and west under it), a tap at
# the middle of the region's leaves, and a sub-tap for each group of about
# west_leaves_per_subtap leaves (by height in the west strip, by width in the
# channels). Builder buffers left without loads are removed. Run r32 judged
# it by clock-tree trials on r30's placed top.

set west_repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set west_tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set west_subtap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
if {![info exists west_repeater_span]} {
  set west_repeater_span 70000
}
if {![info exists west_leaves_per_subtap]} {
  set west_leaves_per_subtap 12
}

proc west_new_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}
proc west_new_buffer {master name input x y} {
  set inst [odb::dbInst_create [block] $master $name]
  [$inst findITerm A] connect $input
  set output [west_new_net net_$name]
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# The first block's outline: regions west of it, north of it and south of it
set first ""
foreach stage [instances_of grenadier_stage] {
  if {$first eq "" || [lindex [$stage getLocation] 0] < [lindex [$first getLocation] 0]} {
    set first $stage
  }
}
set first_box [$first getBBox]
set front_net [gate_net front]
set gate_inst [[block] findInst u_gate_front.u_icg]
lassign [$gate_inst getLocation] gate_x gate_y
if {![info exists west_regions]} {
  set west_regions {west}
}

proc west_region {buffer box} {
  lassign [$buffer getLocation] x y
  if {$x < [$box xMin]} {
    return west
  }
  if {$x < [$box xMax] && $y > [$box yMax]} {
    return north
  }
  if {$x < [$box xMax] && $y < [$box yMin]} {
    return south
  }
  return ""
}

set region_leaves [dict create]
foreach entry [leaf_nets_below $front_net] {
  lassign $entry net driver
  set buffer [$driver getInst]
  set region [west_region $buffer $first_box]
  if {[lsearch -exact $west_regions $region] >= 0} {
    dict lappend region_leaves $region $buffer
  }
}
if {[dict size $region_leaves] == 0} {
  error "west trunk: no front leaf in the regions $west_regions"
}

set old_nets {}
set removed 0
dict for {region leaves} $region_leaves {
  set sum_x 0
  set sum_y 0
  foreach buffer $leaves {
    incr sum_x [lindex [$buffer getLocation] 0]
    incr sum_y [lindex [$buffer getLocation] 1]
    set net [[$buffer findITerm A] getNet]
    if {[lsearch -exact $old_nets $net] < 0} {
      lappend old_nets $net
    }
  }
  set tap_x [expr {$sum_x / [llength $leaves]}]
  set tap_y [expr {$sum_y / [llength $leaves]}]

  # Repeaters: west along the gate's row and down to a west tap; down the
  # channel east of the first block and west to a south tap
  if {$region eq "south"} {
    set corner_x [expr {[$first_box xMax] + 2000}]
    set legs [list [list $gate_x $gate_y] [list $corner_x $gate_y] [list $corner_x $tap_y] [list $tap_x $tap_y]]
  } else {
    set legs [list [list $gate_x $gate_y] [list $tap_x $gate_y] [list $tap_x $tap_y]]
  }
  set length 0
  foreach a [lrange $legs 0 end-1] b [lrange $legs 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(0, int(ceil(double($length) / $west_repeater_span)) - 1)}]
  set net $front_net
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {double($length) * $i / ($count + 1)}]
    foreach a [lrange $legs 0 end-1] b [lrange $legs 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$along <= $leg} {
        set f [expr {$leg == 0 ? 0.0 : $along / $leg}]
        set x [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set net [west_new_buffer $west_repeater clk${region}_rep$i $net [expr {int($x)}] [expr {int($y)}]]
  }
  set tap_net [west_new_buffer $west_tap_master clk${region}_tap $net $tap_x $tap_y]

  # Sub-taps: the west strip grouped by height, the channels by width
  set axis [expr {$region eq "west" ? 1 : 0}]
  set sorted [lsort -command [list apply {{axis a b} {expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}}} $axis] $leaves]
  set groups [expr {max(1, int(ceil(double([llength $sorted]) / $west_leaves_per_subtap)))}]
  set per [expr {int(ceil(double([llength $sorted]) / $groups))}]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $sorted [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach buffer $members {
      incr x [lindex [$buffer getLocation] 0]
      incr y [lindex [$buffer getLocation] 1]
    }
    set sub_net [west_new_buffer $west_subtap_master clk${region}_sub$g $tap_net \
      [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    foreach buffer $members {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $sub_net
    }
  }
  puts [format "region trunk %s: %d leaves on %d sub-taps, tap at (%.1f, %.1f) um, %d repeaters over %.1f um" \
    $region [llength $leaves] $groups [microns $tap_x] [microns $tap_y] $count [microns $length]]
}
# Builder buffers left without loads
set removed 0
set nets [lmap net $old_nets {$net getName}]
while {[llength $nets] > 0} {
  set nets [lassign $nets name]
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend nets [$input getName]
  }
}
puts "region trunks: $removed builder buffers removed"
